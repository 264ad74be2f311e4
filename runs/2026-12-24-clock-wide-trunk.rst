Clock trunk on wide wire (trial, not yet in the release)
========================================================

The top's trunk and branches are wire-bound. On the release layout
(pnr-kelowna-44) each hop of 115 to 150 um of narrow M6 or M7 costs 60 to
90 ps at SS whatever the buffer, and the clock reaches the partition pins
at 434 ps. The next width that M6 and M7 allow is 0.16 um, with a fifth of
the resistance. The trial puts every trunk and branch hop on that width,
except the last one into each partition pin. It is on the branch
``clock-cut`` (commit 3259a08), built in a scratch build from the release's
partitions, which are unchanged.

What changed in the flow
------------------------

* ``create_ndr`` and ``assign_ndr`` of a 0.16 um rule (spacing 0.072 um) on
  18 trunk and branch nets.
* The global-route estimates from the clock tree on take the extraction
  rules (``set_extraction_rules_file``). With the layers' own values, the
  estimate put slice 3's pin at 477 ps where the extraction gives 320, and
  the padding added 406 um of wire to slice 0's branch; with the rules it
  read 296, with the same order between branches.
* The ECO reads the constraints again after each extraction, so that the
  ports' budgets count from the register that sign-off takes as the
  reference. Read before extraction, the round ended at -2.3 ps of setup at
  SS where the final report read -8.4.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - release, pnr-kelowna-44
     - trial, clock-cut
   * - partition clock pins
     - 434 ps (pin spread 8.6 ps SS, 8.4 FF, flat-timing-10)
     - 330 to 332 ps, FF 194 to 197 ps (ECO report)
   * - slice registers
     - 604 to 616 ps to the port registers, flat (flat-timing-10)
     - 564 ps by the slices' views, not flat (allocator 536 ps), clock report of the trial
   * - global-route overflow
     - 110 gcell edges
     - 45 gcell edges; detailed route with 0 violations
   * - hold buffers at the top
     - 10,121
     - 3,790
   * - operand outputs of slices 0 to 3
     - 2,854, 2,338, 738 and 3,004
     - 1,134, 850, 843 and 1
   * - ECO's last round
     - setup +8.8 ps, hold FF +9.5 ps
     - setup +1.5 ps, hold FF +9.4 ps

The hold buffers are counted by ``scripts/hold_sinks.py`` from each final
DEF, by the sink at the end of each chain.

The trial's slack and clocks checks alone were run with the sign-off
command on the trial layout: setup at SS misses by 0.67 ps on one endpoint
(``res_data_s0[407]`` into slice 0), hold passes with +8.4 ps at FF and
+31.0 ps at SS. The run was stopped before its clocks check had finished.
No whole sign-off, flat timing, DRC or LVS was run on the trial.

A second change, a faster tree inside the slice (clock gates of three
times the drive in the registers' threshold, larger leaf clusters), took
19 ps off the slice's register arrival but put one more hold buffer (41 ps
at SS) on its result inputs, and the top then missed setup on those inputs
by 33 ps. It was not kept.

Left
----

The trial is not merged: its last 0.67 ps of setup, the whole sign-off of
the top, flat timing at SS and FF, the views of the top and the documents
built from the release layout are still to be done on it.
