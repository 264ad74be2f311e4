Release 1.0
===========

Release 1.0 is commit ``e40a2ca``. A fresh clone of it, with an empty build
folder, ran ``make signoff``, then ``make handoff``, then ``signoff run
--release`` at each level, on this machine. Every layout came out bit for
bit as on the working tree before (final DEFs ``91b2a4d0`` for the top,
``781a545d`` for the slice, ``361e7b65`` for the allocator), so the runs
below judge the layouts of pnr-kelowna-44 and of the partitions of
signoff-slice-10 and signoff-alc-7.

make signoff
------------

Every step passed, and the command exited 0 after 8,205 s.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - layout (synthesis, both partitions, their views, the top, the
       marked views)
     - pass
     - 1,160
   * - sign-off of ``slice`` (signoff-slice-11)
     - SIGNOFF OPEN: 27 passed, open: mutants (the 'tool:' row)
     - 1,910
   * - sign-off of ``alc`` (signoff-alc-8)
     - SIGNOFF PASS: 28 passed
     - 911
   * - sign-off of ``kelowna`` (signoff-kelowna-11)
     - SIGNOFF OPEN: 29 passed, open: levels (the 'tool:' row)
     - 1,961
   * - scan shift through all 21 chains of the top and every partition
       chain
     - pass
     - 545
   * - four-state reset check
     - pass
     - under 1
   * - flat timing, both modes at SS and FF (flat-timing-10)
     - pass
     - 1,707
   * - targets (SLVT, utilization, latency, IR sum)
     - pass
     - 5
   * - floorplan and scan rules
     - pass
     - 6

The check ``lock`` is N/A in the partitions' runs and passes in the top's:
the lock folder beside the clone was made only while the allocator's run
was going.

The main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - alc
     - kelowna
   * - setup at SS (ps)
     - +11.8
     - +15.1
     - +1.3 (``issue_station[125]`` to ``site_issue[3][125]``)
   * - hold, worst corner (ps)
     - +8.8 (FF)
     - +9.4 (FF)
     - +5.8 (FF, ``scan_in[19]`` to ``cl_data[35]``)
   * - static drop, worst rail
     - 0.64%
     - 0.32%
     - 1.70% (``VDD``)
   * - power on the workload at TT
     - 194.2 mW
     - 14.16 mW
     - 812.8 mW, the whole block
   * - committed views (``rebuilt``)
     - 4 of 4 equal
     - 4 of 4 equal
     - 4 of 4 equal

Flat timing: setup +1.3 ps at SS (the same strip path), hold +21.6 ps at
SS and +8.8 ps at FF, the partition clock pins 8.6 ps apart at SS and
8.4 ps at FF (target 15), and the port registers of every slice site within
11.3 ps of their mean (target 30). Targets: SLVT 0.0%, 2.5% and 4.4%,
utilization 55.5% (slice) and 62.5% (allocator), the top's drop with a
partition's 2.34% at most, latency 9 cycles and forwarding 3 at most.

make handoff
------------

The hand-off folder holds 36 files, 1,214.3 MB, with the manifest that
``views/manifest.txt`` keeps. The parasitics are those of the three sign-off
runs above, on the same DEFs; the SPEF of SS, TT and FF are one file each
level, since the kit has one set of extraction rules.

signoff run --release
---------------------

The release bars allow nothing open, so each 'tool:' row fails there.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time (s)
   * - release-slice-1
     - SIGNOFF FAIL: 29 passed, failed: mutants (the two read-enable
       mutants of the 'tool:' row)
     - 1,652
   * - release-alc-1
     - SIGNOFF PASS: 30 passed
     - 772
   * - release-kelowna-1
     - SIGNOFF FAIL: 30 passed, failed: levels (the slice's verdict)
     - 1,535

``lock`` and ``record`` passed in all three (the lock folder stood beside
the clone by then, and the figures lie within 2% of the recorded ones).
The top's figures equal those of signoff-kelowna-11: setup +1.3 ps at SS,
hold +5.8 ps at FF, 812.8 mW.

DRC windows of the top
----------------------

The top's deck runs on 336 of the die's 1,679 windows of 10 um in each run.
Two further draws ran on the same layout (``signoff run --only drc --seed
2`` and ``--seed 3``, on pnr-kelowna-44 before the clean build) and passed.
``make drc-windows`` tells each window's tile by the small shapes in it:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - tiles told
     - tiles not in an earlier run
   * - signoff-kelowna-11 (default draw)
     - 336
     - 304
     - 304
   * - drc-kelowna-seed2
     - 336
     - 299
     - 112
   * - drc-kelowna-seed3
     - 336
     - 285
     - 57

Together the three runs covered at least 473 of the 1,679 tiles (28.2% of
the die's box; the notch, a third of the box, holds nothing to check). The
draw favours windows with many wires, so the draws overlap. The count is
approximate: a window with little of its own (over a memory, at the notch)
can point to a neighbour's tile, and 120 windows of the three runs did so or
pointed to no single tile; those are not counted.

Not done
--------

* The slice's and the top's release runs cannot pass while their 'tool:'
  rows stand, since the release bars allow nothing open.
* The clock insertion to the slices' port registers stays at 604 to 616 ps
  at SS in flat timing, against the plan's aim of about 450 ps (see the
  clock insertion record).
