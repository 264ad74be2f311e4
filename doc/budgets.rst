Partition port budgets
======================

The slice and allocator partitions are closed alone, each against delays at
its ports that stand for the top level around it. This document gives
version 1 of those budgets, derived from the floorplan before any layout
exists. Version 2 follows the first flat extraction across both levels.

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
