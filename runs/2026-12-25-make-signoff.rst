make signoff with the wide clock trunk
======================================

A fresh clone of commit ``f8749e6``, with an empty build folder, ran ``make
signoff`` on this machine. Every layout came out bit for bit as in the
working build (final DEF ``720196e2`` for the top, ``d1d3f5f6`` for the
slice), and the partitions as in release 1.0, so the runs below judge the
top of pnr-kelowna-49 and the partitions of release 1.0. A CI rehearsal of
``.ci/run`` on the same commit ran beside the first two sign-off runs and
ended with 32 passed, 0 failed, in 5,238 s; it slowed those two runs.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - layout (synthesis, both partitions, their views, the top, the
       marked views)
     - pass
     - 1,918
   * - sign-off of ``slice`` (signoff-slice-12)
     - SIGNOFF OPEN: 28 passed, open: mutants (the 'tool:' row)
     - 3,493
   * - sign-off of ``alc`` (signoff-alc-9)
     - SIGNOFF PASS: 29 passed
     - 1,716
   * - sign-off of ``kelowna`` (signoff-kelowna-12)
     - SIGNOFF OPEN: 29 passed, open: levels (the 'tool:' row)
     - 3,666
   * - scan shift through all 21 chains of the top and every partition
       chain
     - pass
     - 1,000
   * - four-state reset check
     - pass
     - under 1
   * - flat timing, both modes at SS and FF (flat-timing-11)
     - still running when this record was written
     -
   * - targets (SLVT, utilization, latency, IR sum)
     - not yet run then
     -
   * - floorplan and scan rules
     - not yet run then
     -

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
     - +3.4
   * - hold, worst corner (ps)
     - +8.8 (FF)
     - +9.4 (FF)
     - +7.5 (FF)
   * - static drop, worst rail
     - 0.64%
     - 0.32%
     - 1.66%
   * - power on the workload at TT
     - 194.2 mW
     - 14.16 mW
     - 812.0 mW, the whole block
   * - placed cells
     - (as release 1.0)
     - (as release 1.0)
     - 22,313
   * - committed views (``rebuilt``)
     - 4 of 4 equal
     - 4 of 4 equal
     - 1 of 1 equal (the LEF)

The top's sign-off gives a mean clock latency of 568 ps at its registers
and 31 ps of port skew. Its DRC ran on 336 of the die's 1,679 windows and
passed; no further draw was run on this layout. The release bars were not
run.

The last three steps had not ended when this record was written. Flat
timing (flat-timing-11) was run beside it, with ``make flat-timing`` on the
same sign-off folders, in four sessions at once; the SLVT and IR-sum targets
were run the same way. The utilization and latency targets and the
floorplan and scan rules passed in the CI rehearsal on the same layouts.
Flat timing: setup +11.7 ps at SS, hold +21.6 ps at SS and
+7.5 ps at FF, the partition clock pins 11.3 ps apart at SS and 10.5 ps at
FF (target 15), and the port registers of every slice site within 11.3 ps
of their mean (target 30), at 550.6 to 563.0 ps at SS. Targets: SLVT 0.0%,
2.5% and 14.1%, the top's drop with a partition's 2.30% at most, latency 9
cycles and forwarding 3 at most.

Sign-off excerpt of the top::

    PASS  slack        45 of 45 items passed, 782 s
    PASS  drc          3 of 3 items passed, 3651 s
            note: the deck ran on 336 of the die's 1679 windows; --seed draws others
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF OPEN kelowna (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

Not regenerated from these runs: the hand-off folder and its manifest in
``views/``, the interface notes, the edge risks and the pin tables, which
still give release 1.0's layout. The top's pins did not move (its LEF view
is unchanged).
