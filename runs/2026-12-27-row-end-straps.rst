Rows' ends far from a strap: the top's static drop
===================================================

The top's layout pnr-kelowna-67 missed its share of the static drop
(signoff-kelowna-17: 2.36% on VDD and 2.02% on VSS against 2%), and with it
the requirements' sum of 3% (the top and the allocator 3.058%, the top and
the slice 3.010%), where the layout before it, pnr-kelowna-63, had held
1.53% on the same grid but for the straps' 6 nm. The RTL, the partitions'
layouts (final DEFs ``b4975398`` and ``363b5b08``) and their sign-off runs
did not change.

Cause
-----

A row between two M5 strap pairs (5.4 um apart) draws its cells' current
along its rails from both sides, from at most 2.7 um away. A row that ends
at a partition's keep-out or at the die's edge draws the current of its
last cells from one side only, and the drop along the rail grows with the
square of that run. All 21 VDD nodes over 14 mV in signoff-kelowna-17 stood
on one row at y = 146.07 um between x 131.4 and 134.2 um, where the rows end
at the allocator's left keep-out (x 134.244 um), 4.15 um (VDD) and 4.34 um
(VSS) from the last pair, at x 129.906 um; the timing ECO had put some 110
slew buffers in the rows there. In the rows between x 130.1 and 134.3 um
and y 140 and 152 um, pnr-kelowna-63 had 98 slew buffers among 299 cells
(fillers, taps and end caps not counted), pnr-kelowna-67 119 among 301, and
pnr-kelowna-69 has 114 among 324; the drop follows their currents as well as
their number, which was not broken down further.

Rows looked at
--------------

``make row-runs`` (``scripts/row_runs.py``, committed with this change)
lists every stretch of the top's M2 rails that lies farther from a stack to
the M5 straps than a row between two pairs does: each end beyond the last
stack, and each gap between two stacks more than 5.4 um apart, with the
cells on it (fillers, taps and end caps not counted) and the worst drop of
its pins in the sign-off run. Before, on pnr-kelowna-67 with the pin
voltages of signoff-kelowna-18 (the same layout and figures as
signoff-kelowna-17); stretches with cells only; "run" is the longest run of
rail from a point of the stretch to its nearest stack, in um::

    stretch                     rails  y span (um)     run    cells  worst VDD              worst VSS
    end at x 175.068 (channel)    403  5.13-113.67     9.030      6  2.74 mV                2.61 mV
    gap x 184.098-194.898          30  0.27-125.01     5.400    187  6.43 mV (189.189, 125.010)
    gap x 194.898-205.698          30  0.27-125.01     5.400    540  8.20 mV (199.098, 118.530)
    gap x 205.698-216.498          30  0.27-125.01     5.400    276  7.81 mV (210.357, 118.530)
    gap x 151.698-162.498          29  0.27-124.47     5.400    204  6.83 mV (158.436, 122.310)
    gap x 162.498-173.298          29  0.27-124.47     5.400    234  6.43 mV (169.128, 120.690)
    gap x 173.298-184.098          29  0.27-124.47     5.400    116  4.95 mV (174.150, 121.770)
    gap x 151.506-162.306 (VSS)    31  0.00-124.74     5.400    206                         7.20 mV (158.436, 122.040)
    gap x 162.306-173.106 (VSS)    31  0.00-124.74     5.400    234                         6.99 mV (169.182, 120.960)
    gap x 173.106-183.906 (VSS)    31  0.00-124.74     5.400    120                         4.88 mV (181.845, 124.740)
    gap x 183.906-194.706 (VSS)    31  0.00-124.74     5.400    184                         6.32 mV (189.189, 124.740)
    gap x 194.706-205.506 (VSS)    31  0.00-124.74     5.400    541                         7.09 mV (197.991, 123.660)
    gap x 205.506-216.306 (VSS)    31  0.00-124.74     5.400    273                         6.58 mV (210.222, 118.260)
    end at x 729.216 (die edge)    61  0.00-125.01     5.310    140  4.00 mV                3.67 mV
    end at x 134.244 (alc left)   382  125.01-227.88   4.338    522 16.51 mV (133.974, 146.070) 14.12 mV (134.055, 146.340)
    end at x 180.252 (alc right)  382  125.01-227.88   3.846    541  6.46 mV (180.576, 125.550) 6.66 mV (180.576, 125.820)
    end at x 184.896 (notch)        1  125.28          0.990      6                         4.82 mV
    end at x 184.878 (notch)      380  125.55-227.88   0.972     99  5.22 mV                5.18 mV
    all other pins                                                  11.15 mV (129.573, 146.070) 10.71 mV (641.931, 48.728) u_slice3

Besides the allocator's left edge, three more places lay as far from a
strap: the rows starting at the allocator's right keep-out (3.7 to 3.8 um),
the rows ending at the die's right edge (5.1 to 5.3 um), and the gaps of
10.8 um between x 151 and 216 um, where the grid had taken every other
strap pair out for the notch corner's routing, in the strip and, needlessly,
in the bottom band below the slices too. Those read 4 to 8 mV with today's
load, but hold cells that a later ECO can load as it loaded the allocator's
edge. The channels' rows (end at x 175.068 um) are closed to cells but for
a few stretches at their mouths.

Mend
----

``flow/kelowna/grid.tcl`` (commit ``4f83f73``), in the top's floorplan:

- ``feed_row_ends``: at the allocator's left and right keep-outs and at the
  die's right edge, where a strap of either net lies more than 2.7 um from
  the rows' end, a copy of the nearest pair, moved towards the end by a
  multiple of 0.144 um (the common pitch of the M3 and M5 tracks, so that
  the new M3 pads keep the others' spacing from the tracks), with its stacks
  to each rail and its vias to each M6 strap of its net that it crosses. The
  shift makes the larger of the rows' run and half the gap between the pairs
  least, among shifts where each new strap meets at least half the M6 straps
  that its model meets. In pnr-kelowna-69 (commit ``4f83f73``) pairs stood
  at VSS 132.210 um (run 2.03 um, 20 vias to M6), 182.178 um (2.12 um, 17)
  and 727.506 um (1.80 um, 4). Since ``cf746fe`` (pnr-kelowna-70) the copy
  keeps 1 um clear of the partition's pins on that edge, and where those
  pins take more than half the rows' span no pair is added: the left pair
  stops at y = 209.25 um, below the allocator's 228 left pins (18 vias to
  M6), the right edge gets none (its pins take 98% of the span), and the
  die's right edge keeps its pair.
- ``thin_corner_straps``: only the pairs in the strip within 10 um of the
  notch corner (x 175 to 195 um) are taken out; the band keeps all its
  straps.
- ``close_far_spans``: every stretch of a row still more than 2.7 um along
  either rail from a stack is closed to cells by a hard blockage. In
  pnr-kelowna-70: 493 stretches, 183.8 um2 (x 132.606 to 134.136 um beside
  the allocator's left pins, 67 rows; x 180.360 to 181.398 um along its
  right edge, 382 rows; x 175.806 to 179.896 um in 40 rows of the strip at
  the notch corner; 186.606 to 192.198 um in the row under the notch edge;
  and the channels' mouths). In pnr-kelowna-69 there were 44, 49.1 um2.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - pnr-kelowna-69
     - the top from the floorplan with the first mend (``4f83f73``), in a
       build folder of its own beside the partitions' unchanged layouts
     - global route: 20 gcells over capacity, by 24 in all (pnr-kelowna-67:
       18, by 19), setup +10.7 ps at SS before the ECO (+7.1); detailed
       route 0 violations; timing ECO in three rounds to +20.5 ps setup at
       SS and +8.2 ps hold at FF (own extraction), partition clock pins
       8.9 ps apart; judge 0 findings; final DEF ``a0e99122``
   * - ir-69
     - ``signoff run --only ir`` on pnr-kelowna-69, in its own out folder
     - PASS: 1.4981% on VDD (10.5 mV at u_slice0's pin), 1.5301% on VSS
       (10.7 mV at u_slice3's pin), 774 s
   * - short-edges-3
     - ``make short-edges-kelowna`` on pnr-kelowna-69's GDS
     - no gap below the rule on M1, M2 or M3
   * - signoff-kelowna-19
     - the whole sign-off of pnr-kelowna-69 (``SIGNOFF_LEVELS=kelowna make
       signoff``), 2,606 s
     - OPEN on ``levels`` alone: 29 pass, setup +20.7 ps, hold +8.2 ps,
       IR 1.50% / 1.53%, 811.24 mW; ``make targets`` passes (sum of drops
       2.230% and 2.182%); SLVT 9.1% of the top's 24,319 cells
   * - flat-timing-16
     - ``make -k flat-timing`` in that ``make signoff``
     - FAIL in func at SS: -0.3 ps, from ``u_reg_port.rac_addr[12]`` through
       the allocator's pin to ``u_alc/u_const.pop`` (the register port's
       crossing, bounded by one period). The top's part of it took
       314.4 ps against its share of 292 ps (partition port budgets
       document, section Derivation), through three ``BUFx2_ASAP7_75t_R`` in series;
       with the top's share set on the allocator's pins in a separate
       timing session on the router's extraction, nine of the 83 crossing
       pins missed it, by up to 47.3 ps (``rac_wdata[10]``), where
       pnr-kelowna-67 met it on every pin (worst +1.2 ps). The new pair's
       stacks stood 2.4 um in front of the allocator's 228 left pins, whose
       M4 tracks their pads close at every rail. The timing views do not
       show this: the allocator's view gives those pins a setup time of
       353 ps at SS against its clock pin, which counts its clock
       insertion, and the same session with the views as given read
       +165.5 ps on that path. The other three sessions passed.
   * - slice-mutants-14
     - ``signoff run signoff/slice.toml --only mutants``, own out folder,
       for the 'tool:' row ``slice:mutants:control``
     - the same two control mutants survive (90 and 92), 255 s
   * - drc-seed1-2
     - ``signoff run signoff/kelowna.toml --only drc --seed 1`` on the
       layouts of pnr-kelowna-63, own out folder, for the 'tool:' row
       ``drc-deck``
     - PASS again, 3,340 s; its markers lie in 17 rules that the sign-off
       does not judge, none of M3.S
   * - pnr-kelowna-70
     - the top from the floorplan with the pair clear of the allocator's
       pins (``cf746fe``)
     - global route: 5 gcells over capacity, by 5; setup +16.8 ps at SS
       before the ECO; detailed route 0 violations; timing ECO in four
       rounds (the partitions' clock pins 19.9 ps apart after routing its
       first changes, 6.3 ps at the end) to +25.3 ps setup at SS and +0.7 ps
       hold at FF (own extraction), 0 router violations; judge 0 findings;
       final DEF ``238ad842``; 4,531 hold buffers; every crossing pin
       within the top's share (worst +4.8 ps, ``rac_addr[6]``)
   * - short-edges-4
     - ``make short-edges-kelowna`` on pnr-kelowna-70's GDS
     - no gap below the rule on M1, M2 or M3
   * - signoff-kelowna-20
     - the whole sign-off of pnr-kelowna-70, 2,056 s of checks
     - OPEN on ``levels`` alone (the slice's 'tool:' row): 29 pass, setup
       +25.5 ps, hold +0.8 ps, IR 1.4981% on VDD and 1.5301% on VSS, both
       at the slices' supply pins, 809.88 mW, coverage, mutants, LVS and
       DRC on its windows among the passes
   * - flat-timing-17
     - ``make -k flat-timing`` on signoff-kelowna-20, signoff-slice-17 and
       signoff-alc-14
     - every session passes: setup +25.3 ps at SS, hold +25.9 ps at SS and
       +0.8 ps at FF, partition clock pins 4.0 ps apart at SS and 5.7 ps at
       FF, port registers within 9.4 ps of their mean

Excerpt of signoff-kelowna-20::

    PASS  ir           2 of 2 items passed, 837 s
            note: static, with ideal supplies: VDD over its 69 pin shapes on M9; VSS over its 71 pin shapes on M9
    PASS  drc          3 of 3 items passed, 2056 s
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF OPEN kelowna (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

``make targets`` on signoff-kelowna-20 passes: the top and the allocator
2.230%, the top and the slice 2.182% (limit 3%); SLVT 6.8% of the top's
21,332 cells; scan shift, the four-state reset check and the floorplan
checks pass.

After, on pnr-kelowna-70 with the pin voltages of signoff-kelowna-20
(``make row-runs``, the same columns as above)::

    stretch                     rails  y span (um)     run    cells  worst VDD              worst VSS
    gap x 184.098-194.898          21  114.21-125.01   5.400     13  2.76 mV (193.536, 125.010)
    gap x 173.298-184.098          20  114.21-124.47   5.400     25  2.12 mV (173.934, 120.690)
    gap x 173.106-183.906 (VSS)    21  113.94-124.74   5.400     30                         2.34 mV (173.232, 120.960)
    gap x 183.906-194.706 (VSS)    21  113.94-124.74   5.400     12                         2.79 mV (193.536, 124.740)
    end at x 134.244 (alc left)   382  125.01-227.88   4.338    327  7.05 mV (134.190, 146.070) 5.60 mV (133.920, 145.800)
    end at x 180.252 (alc right)  382  125.01-227.88   3.846    555  3.69 mV (181.602, 126.090) 4.09 mV (181.764, 147.420)
    end at x 729.216 (die edge)    61  0.00-125.01     1.710     15  1.84 mV                1.12 mV
    end at x 184.896 (notch)        1  125.28          0.990      5                         2.42 mV
    end at x 184.878 (notch)      380  125.55-227.88   0.972     86  2.74 mV                3.37 mV
    all other pins                                                  10.49 mV (87.293, 49.670) u_slice0  10.71 mV (641.931, 48.728) u_slice3

The rails' longest runs at the allocator's edges stay 4.3 and 3.8 um where
no pair stands (beside its pins); the cells there lie within 2.7 um of a
stack, since the rows' far stretches are closed. The gaps of 10.8 um at the
notch corner hold cells only within 2.7 um of their stacks for the same
reason. The band's and the strip's gaps between x 151 and 216 um, outside
the corner, are gone, as is the channel's stretch with cells.

Not done
--------

- The CI rehearsal of ``.ci/run`` on a clean clone of ``592422b``
  (ci-rehearsal-6) was read before it ended: its first 31 steps passed,
  none failed, and every level's final DEF equalled the working build's
  (MD5 ``b4975398``, ``363b5b08``, ``238ad842``); the steps from scan
  shift on had not ended.
- The release bars (``signoff run --release``) were not run.
- The top's hold margin at FF is now +0.8 ps in the sign-off and in flat
  timing (signoff-kelowna-17: +8.1 ps), on the limit of 0; it was not
  widened.
- The register port's crossing into the allocator is held to its bound by
  flat timing alone; the top's ECO does not time the top's share on the
  allocator's pins.
