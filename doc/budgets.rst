Partition port budgets
======================

The slice and allocator partitions are closed alone, each against delays at
its ports that stand for the top level around it. This document gives
version 1 of those budgets, derived from the floorplan before any layout
existed, and the versions that followed the layouts. Each is compared with
the flat timing of the routed levels below.

Derivation
----------

A budget is the time that the top takes outside the partition's pin, counted
from the mean clock arrival at the partition's port registers, in the same
way as the requirements at the top's own ports. For an input it is the latest
arrival after the clock edge, and for an output the time that must remain
after the pin before the next edge. The partition keeps the rest of the
833 ps period, from which the 25 ps setup uncertainty is also taken.

A port that faces a die edge gets the top's requirement at that edge plus the
top's wire between the die pin and the partition pin. The slices stand on the
bottom edge and the allocator's pair pins face the notch edge, so that wire
is a port buffer and a few um of metal, taken as 20 ps. The
allocator's ``cl_ready`` drives ``cload_ready`` across the left arm, about
120 um to the left edge with one repeater, taken as 80 ps.

A port that faces a top station (station 1, station 2, the write-control
copy, the debug registers, the constant-load input register or the reset
pipeline) gives the top side 35% of the period, 292 ps. That covers the
station's clock-to-output and the wire to the pin for an input, and the wire
and the station's setup for an output. The partition gets the other 65%.

The register-port signals of the allocator cross between ``clk_reg`` and
``clk``. They have no port delay in the functional mode and are bounded
instead, with no hold check. The whole crossing is bounded by one core period
at the top, and the allocator's share of it is 65%, 541 ps, from the pin to
the first register for the inputs and from the register's clock pin to the
pin for the outputs.

The scan ports run from the left edge straight to the partitions, and the
scan inputs of the flip-flops keep a check in the functional mode. They get
the top's requirement there, 40% of the core period (333 ps), plus the wire:
80 ps to the allocator, and 280 ps along the strip to the farthest slice
site, about 700 um with repeaters, since one slice database serves all four.
In the ``shift`` mode every port of a partition takes 40% of the 10 ns shift
period, 4 ns, as at the top.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
4 fF, as at the top. The minimum delays are zero at every port in version 1,
so each partition keeps its own hold margin at its inputs.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 34 6 24 12 12

   * - ports
     - dir
     - faces
     - budget (ps)
     - rest (ps)
   * - ``rst_n``, ``issue_ctl``, ``const_data``, ``write_ctl``
     - in
     - reset pipeline, station 2, write-control copy
     - 292
     - 541
   * - ``dbg_rdata``
     - out
     - debug register of the site
     - 292
     - 541
   * - ``opnd_valid``, ``opnd_data``
     - out
     - bottom edge (300 ps)
     - 320
     - 513
   * - ``res_data``
     - in
     - bottom edge (415 ps)
     - 435
     - 398
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - left edge, through the strip
     - 613
     - 220

Allocator
---------

.. list-table::
   :header-rows: 1
   :widths: 34 6 24 12 12

   * - ports
     - dir
     - faces
     - budget (ps)
     - rest (ps)
   * - ``seq_valid``, ``seq_pair``
     - in
     - notch edge (330 ps)
     - 350
     - 483
   * - ``seq_stall``
     - out
     - notch edge (300 ps)
     - 320
     - 513
   * - ``cl_valid``, ``cl_addr``, ``cl_data``
     - in
     - constant-load input register
     - 292
     - 541
   * - ``cl_ready``
     - out
     - left edge (455 ps)
     - 535
     - 298
   * - ``rst_n``, ``dbg_rdata``
     - in
     - reset pipeline, debug merge register
     - 292
     - 541
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - out
     - station 1
     - 292
     - 541
   * - ``rac_req``, ``rac_we``, ``rac_addr``, ``rac_wdata``
     - in
     - ``clk_reg`` side of the top
     - bound
     - 541
   * - ``rac_ack``, ``rac_rdata``
     - out
     - ``clk_reg`` side of the top
     - bound
     - 541
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - left edge
     - 413
     - 420

The tightest budgets are the slice's scan ports, whose first and last
flip-flops of each chain must stand near the pins, ``res_data`` into the
slice, which leaves 398 ps before the result input register, and
``cl_ready``, which must leave the allocator straight from its register. The
pair input, at 483 ps, carries the allocator's decode ahead of the pair
input register and is the one most likely to change in version 2.

Version 2
---------

Version 2 changes one budget of the slice. Every other port of both
partitions keeps its version 1 budget.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ports
     - version 1
     - version 2
     - reason
   * - ``res_data`` (slice)
     - max 435 ps, min 0
     - max 435 ps, min -25 ps
     - Flat timing missed hold on the result inputs at FF by up to 14.6 ps
       (slice 2). The top's path from the bottom edge to these pins is one
       port buffer and a short wire, which is also the setup path, while
       inside the slice the short paths to the result registers part from
       the long ones. The hold margin is therefore kept inside the slice.

The allocator's pair input (``seq_valid``, ``seq_pair``) was also tried with
a minimum of -40 ps, after flat timing missed hold there by 42.4 ps. Its
hold repair then added 1,013 buffers, which took the allocator to 63.2% of
its outline against the 62% target, and the top's setup on the pair input
fell from -17.2 to -43.5 ps at global route, since the buffers stood on
the input nets that the decode shares. That budget stays at version 1.

Version 3
---------

Version 3 changes the allocator's pair input, after the allocator gained a
plain pair input register at its pins (see the plan's changes after the
freeze). Every other budget keeps its version 2 value.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ports
     - version 2
     - version 3
     - reason
   * - ``seq_valid``, ``seq_pair`` (allocator)
     - max 350 ps, min 0
     - max 600 ps, min 30 ps
     - The pins now feed only the pair input register, so the allocator
       needs little of the period and the top gets the rest. The top's hold
       repair pads the pins' minimum delay, which keeps some 200 hold
       buffers out of the allocator, whose outline has no room left at its
       62% utilization.

Version 4
---------

Version 4 gives the allocator's load inputs a minimum and lets the pair and
load inputs keep their minimum in the shift mode. Every other budget keeps
its version 3 value.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ports
     - version 3
     - version 4
     - reason
   * - ``cl_valid``, ``cl_addr``, ``cl_data`` (allocator), ``func``
     - max 292 ps, min 0
     - max 292 ps, min 30 ps
     - The pins are driven by the top's constant-load input register across
       the left arm, and flat-timing-12 had 84.6 ps of hold at FF through
       them. With a minimum of 0 the allocator pads the load bits (78 hold
       cells on the load buffer's data inputs in final-alc-11).
   * - ``seq_valid``, ``seq_pair``, ``cl_valid``, ``cl_addr``, ``cl_data``
       (allocator), ``shift``
     - max 4,000 ps, min 0
     - max 4,000 ps, min 30 ps
     - The pins reach the same registers in both modes over the same top
       wires and hold padding, so the shift mode takes the functional
       minimum. With 0 the pair register's data inputs, which the shift mode
       does not capture, took 129 hold cells in final-alc-11, and 5 in
       final-alc-12 under version 4.

Flat timing against the budgets
-------------------------------

The tables give the worst slack through each slice port group at each of
the four sites in the flat timing of both levels (the top with each
partition copy and its own parasitics, in the functional mode). The worst
setup slack is at SS and the worst hold slack at SS and FF. Port groups
whose slack is large in both versions are kept in the tables, so that all
four sites of every group stand side by side.

Version 1, on the layouts of run pnr-kelowna-11 (partitions final-slice-12
and final-alc-6), parasitics from the sign-off extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 14 14

   * - ports
     - budget, max / min (ps)
     - site
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice0``
     - 179.1
     - 144.9
     - 62.9
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice1``
     - 414.8
     - 124.9
     - 46.9
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice2``
     - 397.1
     - 129.0
     - 52.1
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice3``
     - 310.2
     - 151.6
     - 60.8
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice0``
     - 419.8
     - 90.5
     - 38.1
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice1``
     - 411.8
     - 108.7
     - 46.0
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice2``
     - 420.5
     - 103.7
     - 45.4
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice3``
     - 370.4
     - 145.1
     - 77.2
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice0``
     - 219.2
     - 144.7
     - 67.5
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice1``
     - 168.1
     - 173.7
     - 77.9
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice2``
     - 149.2
     - 193.0
     - 91.1
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice3``
     - 150.7
     - 185.3
     - 82.3
   * - ``res_data``
     - 435 / 0
     - ``u_slice0``
     - 67.7
     - 34.9
     - -5.2
   * - ``res_data``
     - 435 / 0
     - ``u_slice1``
     - 57.0
     - 41.2
     - 2.8
   * - ``res_data``
     - 435 / 0
     - ``u_slice2``
     - 78.4
     - 17.9
     - -14.6
   * - ``res_data``
     - 435 / 0
     - ``u_slice3``
     - 64.5
     - 20.3
     - -5.7
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice0``
     - 511.6
     - 91.9
     - 47.6
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice1``
     - 514.4
     - 98.5
     - 38.1
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice2``
     - 481.9
     - 80.3
     - 46.8
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice3``
     - 489.7
     - 71.3
     - 42.0

Version 2, on the layouts of run pnr-kelowna-12, in which the partitions were
rebuilt with the version 2 budgets and each partition clock pin is driven
from a buffer beside it:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 14 14

   * - ports
     - budget, max / min (ps)
     - site
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice0``
     - 184.0
     - 155.7
     - 67.4
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice1``
     - 410.9
     - 135.8
     - 54.0
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice2``
     - 401.9
     - 135.9
     - 56.1
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice3``
     - 311.4
     - 160.0
     - 65.9
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice0``
     - 419.2
     - 89.2
     - 39.6
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice1``
     - 431.4
     - 93.3
     - 38.8
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice2``
     - 430.0
     - 102.7
     - 43.8
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice3``
     - 362.9
     - 141.3
     - 73.3
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice0``
     - 213.5
     - 112.8
     - 44.8
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice1``
     - 187.1
     - 133.7
     - 64.0
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice2``
     - 162.9
     - 144.1
     - 64.3
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice3``
     - 174.9
     - 134.6
     - 62.5
   * - ``res_data``
     - 435 / -25
     - ``u_slice0``
     - -2.7
     - 103.2
     - 35.3
   * - ``res_data``
     - 435 / -25
     - ``u_slice1``
     - 19.4
     - 75.2
     - 13.9
   * - ``res_data``
     - 435 / -25
     - ``u_slice2``
     - 13.6
     - 77.8
     - 20.5
   * - ``res_data``
     - 435 / -25
     - ``u_slice3``
     - 16.1
     - 82.9
     - 18.6
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice0``
     - 503.3
     - 112.1
     - 55.3
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice1``
     - 370.3
     - 138.3
     - 49.2
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice2``
     - 497.8
     - 130.1
     - 57.1
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice3``
     - 473.2
     - 118.2
     - 59.4

The result inputs now keep hold at every site and corner (at least +13.9 ps
at FF), but their setup fell from at least +57.0 ps to -2.7 ps at slice 0,
whose clock pin came 20 ps before the others in that run, and to +13.6 to
+19.4 ps at the other sites. The slice's own worst setup slack fell from
+22.5 to +11.2 ps at SS in its final stage with the new budget's hold
repair. The other groups keep more than 38 ps at every site.

The allocator's pair input is the one port of either partition that misses
in both versions: setup +18.4 and +12.5 ps, hold -42.4 and -35.3 ps at SS
(-39.0 and -34.1 ps at FF). Its window is short because the allocator's
decode path and its direct capture of the pair into the skid and issue
records both start at the pin, while in the worst hold check the
allocator's register is clocked 117 ps after the port's reference register
at SS (666.8 ps late against 549.6 ps early), with no reconvergence credit
for the clock trunk that both share. The remedy lies in the allocator's
pair input, which is not changed in this version.

Version 3, on the layouts of release 1.0 (pnr-kelowna-44, with the slice
of signoff-slice-11 and the allocator of signoff-alc-8), parasitics from the
sign-off extraction, in flat timing run flat-timing-10:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 14 14

   * - ports
     - budget, max / min (ps)
     - site
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice0``
     - 173.6
     - 131.0
     - 51.3
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice1``
     - 369.2
     - 129.7
     - 50.9
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice2``
     - 416.3
     - 132.7
     - 50.6
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice3``
     - 306.4
     - 148.6
     - 59.7
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice0``
     - 429.4
     - 110.9
     - 53.2
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice1``
     - 430.0
     - 95.7
     - 41.8
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice2``
     - 419.4
     - 110.6
     - 50.2
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice3``
     - 344.3
     - 162.0
     - 86.8
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice0``
     - 164.7
     - 194.4
     - 88.1
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice1``
     - 182.9
     - 189.6
     - 88.0
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice2``
     - 207.6
     - 148.6
     - 68.6
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice3``
     - 150.8
     - 212.2
     - 98.3
   * - ``res_data``
     - 435 / -25
     - ``u_slice0``
     - 2.5
     - 90.1
     - 25.4
   * - ``res_data``
     - 435 / -25
     - ``u_slice1``
     - 19.3
     - 77.7
     - 17.5
   * - ``res_data``
     - 435 / -25
     - ``u_slice2``
     - 14.7
     - 82.5
     - 18.5
   * - ``res_data``
     - 435 / -25
     - ``u_slice3``
     - 16.6
     - 82.4
     - 19.7
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice0``
     - 469.9
     - 75.9
     - 39.6
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice1``
     - 448.8
     - 156.0
     - 64.8
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice2``
     - 453.6
     - 99.7
     - 46.0
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice3``
     - 41.5
     - 70.3
     - 41.4

Every slice port group keeps its setup at SS and its hold at SS and FF at
every site. The least setup is +2.5 ps on the result inputs of slice 0,
whose clock pin is still the earliest of the five (419.1 ps against 424.6 to
427.8 ps at SS), and the least hold +17.5 ps on the result inputs of slice 1
at FF. In flat-timing-8, before the top's ECO trimmed the partition clock
pins at both corners, the result inputs of slice 0 missed setup by 1.2 ps
with that pin 12.1 ps early. One slice database, mirrored at sites 1 and 3,
therefore serves all four contexts, and the result inputs' margin follows
the top's clock tree rather than the slice's budgets. The allocator's pair
input keeps +42.8 ps of setup at SS and +32.2 ps of hold at FF.

On the layouts of pnr-kelowna-63 (the wide clock trunk, with the slice of
signoff-slice-16 and the allocator of signoff-alc-13), parasitics from the
sign-off extraction, in flat timing run flat-timing-14. The budgets are
those of version 4. The table was not made again on the present layouts
(pnr-kelowna-70 with final-slice-14 and final-alc-14), whose flat timing
run flat-timing-17 passes in every session (setup +25.3 ps at SS, hold
+0.8 ps at FF).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 14 14

   * - ports
     - budget, max / min (ps)
     - site
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice0``
     - 186.1
     - 149.0
     - 65.9
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice1``
     - 404.4
     - 140.7
     - 55.0
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice2``
     - 383.7
     - 155.9
     - 69.4
   * - ``issue_ctl``, ``const_data``, ``write_ctl``
     - 292 / 0
     - ``u_slice3``
     - 307.3
     - 166.8
     - 72.0
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice0``
     - 447.2
     - 94.3
     - 40.2
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice1``
     - 428.5
     - 97.8
     - 42.5
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice2``
     - 449.3
     - 83.2
     - 33.5
   * - ``dbg_rdata``
     - 292 / 0
     - ``u_slice3``
     - 332.6
     - 186.1
     - 85.9
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice0``
     - 208.7
     - 134.0
     - 60.7
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice1``
     - 205.9
     - 138.1
     - 65.0
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice2``
     - 203.5
     - 140.2
     - 65.6
   * - ``opnd_valid``, ``opnd_data``
     - 320 / 0
     - ``u_slice3``
     - 215.4
     - 125.3
     - 56.1
   * - ``res_data``
     - 435 / -25
     - ``u_slice0``
     - 20.3
     - 85.3
     - 23.9
   * - ``res_data``
     - 435 / -25
     - ``u_slice1``
     - 23.6
     - 82.4
     - 21.4
   * - ``res_data``
     - 435 / -25
     - ``u_slice2``
     - 25.6
     - 77.4
     - 19.2
   * - ``res_data``
     - 435 / -25
     - ``u_slice3``
     - 15.9
     - 88.6
     - 27.6
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice0``
     - 465.7
     - 156.9
     - 68.4
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice1``
     - 469.3
     - 121.6
     - 59.4
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice2``
     - 338.9
     - 145.3
     - 66.9
   * - ``scan_in``, ``scan_out``
     - 613 / 0
     - ``u_slice3``
     - 108.4
     - 127.1
     - 58.8

Every slice port group keeps its setup at SS and its hold at SS and FF at
every site. The least setup is +15.9 ps on the result inputs of slice 3,
whose clock pin is the earliest of the slices (346.2 ps against 352.7 to
356.0 ps at SS), and the least hold +19.2 ps on the result inputs of slice 2
at FF. One slice database, mirrored at sites 1 and 3, still serves all four
contexts. Under version 4 the allocator's pair input keeps +120.9 ps of
setup at SS and +28.4 ps of hold at FF, and its load inputs +98.9 ps of
setup and +58.7 ps of hold at FF.
