PAIRS count and reset fan-out
=============================

Two faults of the RTL were mended after the layout had been signed off, and
the levels that they touch were laid out again: the allocator for the first,
the top for the second. The slice's RTL is unchanged, and its layout came out
bit for bit as before (MD5 of its final DEF ``d1d3f5f6``).

PAIRS lost the pair that ended one clock before a write
--------------------------------------------------------

The allocator's register-port unit counts a pair from ``pair_to_count``, a
register of ``pair_done``, one clock after the last clock of its last issue
cycle. A ``PAIRS`` write in clock *e* returned the count without the pair
that had ended in clock *e* - 1 and then loaded zero, so that pair was lost.
A read or write now returns ``pairs`` plus ``pair_to_count`` (``f5b75ac``).

The bench case ``pairs`` and the directed bench ``make pairs-lanes`` check
that the value a ``PAIRS`` write returns plus the count left after it equals
the pairs issued (``b4cc71b``). On the RTL before the mend::

    ERROR cycle 352 model 348: PAIRS access 2 returns 25 and the write before it 51, for 77 pairs
    ERROR LANES=2 write at offset 8, clk low: returned 8 and left 17, against 26 pairs issued
    ERROR LANES=4 write at offset 9, clk low: returned 18 and left 32, against 51 pairs issued

The bench case failed with 89 errors, and the directed bench missed 26 of 50
writes at ``LANES`` = 2, 26 at 3 and all 50 at 4. After the mend both pass.

Core reset sampled by one flip-flop before its fan-out
------------------------------------------------------

The core synchronizer cleared its output at once when ``rst_n`` fell, and the
single flip-flop ``rst_station_n`` sampled that asynchronous fall before six
copies at the allocator, the strip and above each slice took it in the next
cycle. A late or metastable station could be caught by the near copies and
missed by the one above slice 3. The register-port synchronizer's output,
also cleared at once, was sampled by the five flip-flops of the register
port's handshake.

In ``reset_sync`` only the first flip-flops are cleared at once; a last
plain flip-flop samples them and alone feeds a station (``8e0d3a6``). The
register port got a station of its own, and ``reg_ack`` is gated by it so
that it is low from the second ``clk_reg`` edge of a reset. A directed
simulation then found that an ``rst_n`` pulse spanning no ``clk`` edge reset
the core for one edge and let a pair in flight through, so the core's
synchronizer clears two flip-flops at once (``710c9e5``). The bench's
``resets`` case gives the register port one ``clk_reg`` cycle more after each
reset of its BASE sweep (``a1aec99``), since the handshake leaves reset a
cycle later: without it, one write started 18 cycles late against a slip of
12.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core reset copies, after ``rst_n`` falls
     - 2nd ``clk`` edge
     - 3rd ``clk`` edge (takes hold at the 4th)
   * - core reset copies, after ``rst_n`` rises
     - 4th ``clk`` edge
     - 5th ``clk`` edge
   * - register-port handshake, after ``rst_reg_n`` falls
     - 1st ``clk_reg`` edge
     - 3rd (``reg_ack`` low from the 2nd)
   * - flip-flops that sample an asynchronously asserted reset
     - 8, with 7 findings of the reset check
     - 3, no finding

The structural check ``make reset-check`` (``a2e90b6``) reads the top's
synthesized netlist and fails where one asynchronously asserted net is
sampled by more than one flip-flop, or where a flip-flop that samples one
drives more than one flip-flop or a partition input. On the netlist of
``76ed7bd``::

    FINDING flip-flop rst_station_n$_DFF_P_ samples asynchronously asserted net _02395_ (QN of u_core_reset.rst_sync_n$_DFF_PN0_) and drives the data inputs of 6 flip-flops: rst_alc_n$_DFF_P_, rst_slice_n[0]$_DFF_P_, rst_slice_n[1]$_DFF_P_, rst_slice_n[2]$_DFF_P_, rst_slice_n[3]$_DFF_P_, rst_strip_n$_DFF_P_
    reset check FAIL: 7 findings; asynchronously asserted nets: 3 from rst_n, 3 from rst_reg_n; 8 sampling flip-flops; 2427 registers in 5137 cells

On the mended RTL::

    reset check PASS: 0 findings; asynchronously asserted nets: 3 from rst_n, 2 from rst_reg_n; 3 sampling flip-flops; 2429 registers in 5144 cells

The directed simulation of the reset (624 trials at ``LANES`` = 4, outside
the repository) found the six copies at the same edge in every trial, and no
pair in flight written or delivered after pulses that span no, one or two
``clk`` edges. With one cleared flip-flop, a pulse that spans no edge let one
pair through in every slice.

Layouts
-------

The allocator's layout (final-alc-11, MD5 of its final DEF ``619dd206``) reads setup
+24.2 ps at SS and hold +8.9 ps at FF in its own final report, with 9,865
cells. Its ``cl_ready`` output arc came out some 13 ps slower than in
release 1.0's view.

The top took five runs:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - pnr-kelowna-50
     - reset RTL of ``8e0d3a6`` with one cleared flip-flop in the core
     - stopped in the ECO for ``710c9e5``
   * - pnr-kelowna-51
     - RTL of ``710c9e5``
     - detailed route left 6 RECTONLY violations on the wide clock nets,
       where a 0.16 um wire meets a narrow stub
   * - pnr-kelowna-52
     - the route stage routes the nets with violations once more
       (``1783033``)
     - 0 violations after the second pass; the ECO ended at -20.2 ps at SS
       on ``scan_out[14]``
   * - pnr-kelowna-53
     - the inverters behind all 64 pipeline flip-flops of the slices' chains
       placed with them
     - global route stopped with GRT-0232 beside the allocator (usage 36
       against 28 tracks)
   * - pnr-kelowna-54
     - only the 16 inverters between the edge flip-flops and ``scan_out``
     - ECO: setup +4.6 ps at SS, hold +9.2 ps at FF, pins 8.8 ps apart, no
       finding

In pnr-kelowna-52 the edge flip-flop ``scan_pipe_out_edge[14]`` stood at the
left edge beside its port, and the inverter that synthesis put behind its QN
stayed at x = 370 um, where global placement had put it before the scan
stitch moved the flip-flop::

    48.6  620.0 v scan_pipe_out_edge[14]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
    ...
    20.5  860.4 ^ _05495_/Y (INVx11_ASAP7_75t_SL)
    ...
    2.3 1056.7 ^ scan_out[14] (out)
    -20.2   slack (VIOLATED)

The same run also missed on ``res_data_s0`` into slice 0 (-12.8 ps) and on
``cload_ready`` (-9.1 ps), whose pins ended earliest and latest. In
pnr-kelowna-54 the ECO's first round put the pins 7.8 ps apart before
routing and 18.2 ps after it, the second round resized the last buffers of
slices 1 and 3, and the rounds ended with the pins 8.8 ps apart.

.. list-table::
   :header-rows: 1

   * - figure
     - pnr-kelowna-49
     - pnr-kelowna-54
   * - partition clock pins, late arrival (clock report)
     - 384.6 to 396.6 ps (FF 264.7 to 275.5)
     - 365.2 to 374.0 ps (FF 246.7 to 255.2)
   * - slice registers behind the pins, by the views
     - 618.7 to 631.8 ps
     - 596.9 to 607.3 ps
   * - allocator registers, by its view
     - 597.2 ps
     - 569.3 ps
   * - cells at the top
     - 22,313
     - 22,831
   * - hold buffers at the top
     - 5,514
     - 6,036
   * - global-route overflow
     - 18 gcell edges
     - 15 before the incremental reroute

Sign-off
--------

The slice was signed off on its own first (signoff-slice-13 failed on
``rebuilt`` alone, since the marked views were made after it had started;
signoff-slice-14 ran again whole). ``SIGNOFF_LEVELS="alc kelowna" make
signoff`` then ran on the working build, whose layouts a CI rehearsal on a
clean clone of ``b67968b`` rebuilt bit for bit (MD5 of the final DEFs ``d1d3f5f6``,
``619dd206`` and ``35552ffa``).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - sign-off of ``slice`` (signoff-slice-14)
     - SIGNOFF OPEN: 28 passed, open: mutants (the 'tool:' row, the same
       two survivors)
     - 1,624
   * - sign-off of ``alc`` (signoff-alc-10)
     - SIGNOFF PASS: 29 passed
     - 895
   * - sign-off of ``kelowna`` (signoff-kelowna-13)
     - SIGNOFF OPEN: 29 passed, open: levels (the 'tool:' row)
     - 2,056
   * - scan shift through every chain
     - pass
     - 684
   * - four-state reset check
     - pass
     - under 1
   * - flat timing, both modes at SS and FF (flat-timing-12)
     - pass
     - 1,636
   * - targets
     - SLVT, latency and IR sum pass; the allocator's utilization fails
       (62.7% against its 62%), listed in the pending list
     - 6
   * - floorplan and scan rules
     - pass
     - 6

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - alc
     - kelowna
   * - setup at SS (ps)
     - +11.8
     - +25.1
     - +3.1
   * - hold, worst corner (ps)
     - +8.8 (FF)
     - +8.0 (FF)
     - +9.2 (FF)
   * - static drop, worst rail
     - 0.64%
     - 0.29%
     - 1.83%
   * - power on the workload at TT
     - 194.2 mW
     - 14.2 mW
     - 811.6 mW, the whole block
   * - committed views (``rebuilt``)
     - 4 of 4 equal
     - 4 of 4 equal (the Liberty views committed with the new layout)
     - 1 of 1 equal (the LEF)

The top's sign-off gives a mean clock latency of 548 ps at its registers
and 40 ps of port skew. Its DRC ran on 336 of the die's 1,679 windows and
passed. Two further draws ran on the same layout (``signoff run --only drc
--seed 2`` and ``--seed 3``, drc-kelowna-seed2-2 and drc-kelowna-seed3-2,
3,182 s and 3,022 s side by side) and passed. ``make drc-windows`` tells
each window's tile by the small shapes in it:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - tiles told
     - tiles not in an earlier run
   * - signoff-kelowna-13 (default draw)
     - 336
     - 305
     - 305
   * - drc-kelowna-seed2-2
     - 336
     - 298
     - 108
   * - drc-kelowna-seed3-2
     - 336
     - 284
     - 58

Together the three runs covered at least 471 of the 1,679 tiles (28.1% of
the die's box; the notch, a third of the box, holds nothing to check). The
release bars were not run.

Flat timing: setup +14.0 ps at SS, hold +21.6 ps at SS and +8.7 ps at FF,
the partition clock pins 7.6 ps apart at SS and 9.4 ps at FF (target 15),
and the port registers of every slice site within 11.3 ps of their mean
(target 30), at 530.7 to 539.7 ps at SS. Targets: SLVT 0.0%, 2.7% and
3.5%, the top's drop with a partition's 2.48% at most, latency 9 cycles and
forwarding 3 at most.

Sign-off excerpt of the top::

    PASS  crossings    9 of 9 items passed, 179 s
    PASS  bench        16 of 16 items passed, 370 s
    PASS  slack        45 of 45 items passed, 370 s
    PASS  drc          3 of 3 items passed, 2047 s
            note: the deck ran on 336 of the die's 1679 windows; --seed draws others
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF OPEN kelowna (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

The allocator's utilization of 62.7% misses its target of 62% (the check
allows under 62.5%): its new layout has 504 hold buffers against 358 in
release 1.0's and 9.4 um2 more cell area. It is listed in the pending list
and not mended, since a new layout of the allocator also means a new top
and new sign-off runs.

The CI rehearsal of ``.ci/run`` on ``b67968b`` ended with 34 passed and 1
failed (targets-utilization, the miss above) in 3,398 s, before the miss was
listed.

Generated documents
-------------------

After the sign-off runs, ``make handoff`` and ``make views`` wrote the
hand-off folder and its manifest (``make handoff-check``: 36 of 36 files
equal), ``make port-slack`` and ``make interface-notes`` the interface notes,
whose Resets row gives the fifth ``clk`` edge, and ``make edge-risks`` the
edge risks, with edge slack sessions at SS and FF. ``make pin-tables`` left
the pin tables unchanged, since the top's pins did not move. The budgets'
flat-timing table and the floorplan's clock arrivals are of pnr-kelowna-54.

Not done
--------

* The allocator's utilization miss is listed, not mended.
* The release bars were not run; they allow no open row.
* The ECO's rounds 3 and 4 still run a detailed route when little has
  changed, and the partitions' views still take the layout tool's own
  extraction rather than OpenROAD's.
* ``reg_ack`` can carry a glitch of a few tens of picoseconds at the second
  ``clk_reg`` edge of a register-port reset (the plan, section Register
  port), while the initiator is in reset.
