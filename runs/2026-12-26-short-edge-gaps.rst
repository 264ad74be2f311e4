Gaps at short edges on M3: the supply stacks' pads and the partitions' edges
==========================================================================

The top's final GDS of pnr-kelowna-63 broke the kit's M3 spacing rules in
places that the sign-off did not show. Two causes, both in every level's
supply grid, were found and mended; one more fault, in the top's GDS merge,
was found on the way. The RTL did not change.

Faults
------

The own check ``make short-edges`` (``scripts/short_edge_gaps.py``, run
short-edges-1 on the layouts of pnr-kelowna-63, final-slice-13's layout of
signoff-slice-16 and final-alc-12) measures every gap on M1 to M3 against
the ASAP7 design rule manual's value for the two edges' lengths (section
3.12). It found, all of rule M3.S.2 (tip to side, 25 nm):

.. list-table::
   :header-rows: 1

   * - level
     - gaps
     - what
   * - slice
     - 1,649
     - a wire's side 21 nm from the 34 nm side of the M3 pad under a VDD
       strap
   * - alc
     - 169
     - the same
   * - kelowna (whole die, partitions included)
     - 7,176
     - 7,171 the same; 5 the top's M3 tips 14 nm under the M3 pads of
       slice 2's stacks at its lower edge, (388.947, 5.369) to
       (453.837, 5.383) um

Excerpt of ``build/short_edges/kelowna.txt`` of short-edges-1::

    M3.S.2 14 nm < 25 nm at (388.947, 5.369) to (389.037, 5.383) um, edges 90 and 18 nm
    M3.S.2 21 nm < 25 nm at (389.034, 4.495) to (389.055, 5.369) um, edges 34 and 874 nm
    M3.S.2 14 nm < 25 nm at (399.747, 5.369) to (399.837, 5.383) um, edges 90 and 18 nm

The sign-off's DRC run alone with another draw of windows (``signoff run
signoff/kelowna.toml --only drc --seed 1``, run drc-seed1, 1,178 s) ran on
336 of the die's 1,679 windows; ``make drc-windows`` on it counts tile 38:0,
which holds (389.025, 5.376) um, among them. It passed::

    PASS  drc          3 of 3 items passed, 1178 s
            note: the deck ran on 336 of the die's 1679 windows; --seed draws others

and its ``violations.txt`` holds no M3 marker at all. Each of the deck's
rules M3.S.1 to M3.S.4-5 drops every marker that touches an edge of another
length class than its own, so a gap between a short and a long edge is
reported by none. This stands as the 'tool:' row ``drc-deck`` in
``signoff/pending``, with ``make short-edges`` in its place.

Causes and mends
----------------

1. The pads. Where an M5 strap crosses a rail, the stack down to M2 lands
   on an M3 pad 90 nm across and 34 nm high. The technology LEF holds the
   router to 18 nm from it, the manual asks 25 nm from its 34 nm sides. At
   the strap offset of 0.3 um the nearest usable track left of each VDD
   strap's pad was 21 nm away. At 0.306 um (``a2ac532``) the nearest usable
   track on either side of both pads of a pair is 27 nm or more away, in the
   partitions and at the top.
2. The partitions' edges. The abstracts' obstructions were cut back to the
   outline, while the rows at the outline draw their rails and stacks up to
   23 nm past it, the M3 pads 17 nm. The top's router did not see the pads
   and ended five M3 wires 14 nm under them. ``0330db7`` adds each M3 shape
   past the outline to the abstract as an obstruction of its own, read from
   the level's GDS, 1 nm clear of the outline.
3. The top's GDS merge (``85c94e4``). With the new abstracts the DEF reader
   placed the mirrored slices in place by itself, and the merge's fixed
   shift of one width then put slice 1 over slice 2 and slice 3 past the die
   (found by the check: 247,391 gaps, M1 shapes 6 nm apart among them). Each
   partition instance is now placed at its component's DEF location, by
   name.
4. The top's timing ECO (``689fc6d``) tries a cell's faster flavour where its
   stronger copy gains nothing. The path from the allocator's ``cl_ready``
   to ``cload_ready`` had ended 1.8 ps short.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - final-slice-14, final-alc-14
     - strap offset 0.306 um
     - slice +33.6 ps setup at SS, +6.6 ps hold at FF, 0 router violations,
       DEF ``b4975398``; allocator +18.9 ps, +9.8 ps, DEF ``363b5b08``
       (own extraction); short-edges-2: no gap
   * - final-slice-15
     - also pins kept clear of straps by M5's wide spacing
     - -2.9 ps setup at SS (a write mask into a far memory); not kept
   * - pnr-kelowna-64
     - abstracts with every layer's shapes past the outline, touching the
       whole-layer obstructions
     - 219 router violations left, 106 of them M5 spacing at the slices'
       upper pins (the merged obstructions cut into partition-high slabs);
       not kept
   * - pnr-kelowna-65
     - the same, 1 nm clear of the outline
     - global route stopped (GRT-0232): 910 nets across the column between
       the allocator and the notch, 896 tracks; not kept
   * - pnr-kelowna-66
     - M3 alone
     - route 0 violations; ECO ended at -1.8 ps setup at SS
       (``cl_ready`` to ``cload_ready``); not kept
   * - pnr-kelowna-67
     - ECO tries the faster flavour too
     - +14.5 ps setup at SS, +8.1 ps hold at FF (own extraction), router 0
       violations, judge 0 findings; GDS merged again after ``85c94e4``;
       DEF ``0ae9a77b``; short-edges-2: no gap at any level

The abstracts add 65 M3 obstructions in the slice, 14 in the allocator and
155 in the top's hand-off abstract.

Sign-off and checks on the new layouts
---------------------------------------

One whole run of each level at a time in the working build, then the
project's own checks (``make signoff``):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - signoff-slice-17
     - OPEN on ``slice:mutants:control`` alone (the 'tool:' row)
     - setup +35.0 ps, hold +5.0 ps, IR 0.65%, 28 pass, 2,128 s
   * - signoff-alc-14
     - PASS
     - setup +25.3 ps, hold +9.6 ps, IR 0.70%, mutants 26 of 30 and 19 of
       20 (the same five survivors), 1,068 s
   * - signoff-kelowna-17
     - FAIL on ``ir``, OPEN on ``levels``
     - setup +20.3 ps, hold +8.1 ps, 28 pass (LVS and DRC among them),
       coverage 685 of 685 and 187 of 187, mutants 30 of 30 and 20 of 20,
       810.3 mW; static drop 2.36% on VDD and 2.02% on VSS against 2%
   * - signoff-kelowna-18
     - OPEN on ``ir`` and ``levels``
     - the same layout with ``kelowna:ir`` listed: 29 pass, the same
       figures

Excerpt of signoff-kelowna-17::

    FAIL  ir           0 of 2 items passed, 919 s
            fail drop/VDD: 2.3583 % (at most 2), 16.5 mV at load_slew9415 (133.974, 146.07)
            fail drop/VSS: 2.0169 % (at most 2), 14.1 mV at _07148_ (134.055, 146.34)
    PASS  drc          3 of 3 items passed, 2112 s
            note: the deck ran on 336 of the die's 1679 windows; --seed draws others

The drop is a miss of the new layout. Of the 830,698 VDD nodes, 21 are over
14 mV, all on one row of cells between x 131.4 and 134.2 um, beside the
allocator's left edge, where some 110 slew buffers of the timing ECO stand
in the rows there, up to 5 um from the last M5 strap before the allocator's keep-out (the
drop rises along that row from 5.9 mV at x 120 um to 16.5 mV at 134 um);
everywhere else the worst is 10.5 mV (1.5%). The grid is the same as
pnr-kelowna-63's, which held 1.53%, but for the straps' 6 nm. It is listed
as ``kelowna:ir`` in ``signoff/pending``. A trial that kept the ECO's slew
buffers off SLVT (pnr-kelowna-68) ended at +0.9 ps setup and was not taken
further; a strap pair nearer the allocator's edge would need the top laid
out again, which was not done.

Flat timing (flat-timing-15, ``make -k flat-timing`` in ``make signoff``)
passes in every session: setup +20.3 ps at SS, hold +25.9 ps at SS and
+8.1 ps at FF, partition clock pins 9.0 ps apart at SS and 8.4 ps at FF,
port registers within 9.4 ps of their mean. Scan shift, the four-state
reset check and the floorplan checks pass. ``make targets`` fails on the
sum of drops alone (the top and the allocator 3.058%, the top and the slice
3.010%, against 3%; listed as ``targets-ir``); SLVT is 6.8% of the top's
cells, utilization 55.2% in the slice and 62.2% in the allocator.

A CI rehearsal of ``.ci/run`` on a clean clone of ``3143f47`` with an empty
HOME (ci-rehearsal-5) passed 39 of 39 steps in about 71 minutes, beside the
sign-off runs, and built the final DEFs bit for bit as the working build
(``b4975398``, ``363b5b08``, ``0ae9a77b``).

What was not done
-----------------

The check covers M1 to M3. M4 and above keep the deck's own rules on the
deck's windows; the deck's handling of their tips was not reviewed. No
further draws of the sign-off's DRC windows were run on the new layouts
beyond each whole run's own.
