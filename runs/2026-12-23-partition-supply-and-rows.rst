The partitions' supply pins, the channels' rows and the notch's corner
======================================================================

These runs followed the top's whole sign-off signoff-kelowna-7 (commit
``814b5dc``, layout pnr-kelowna-24), which was OPEN on the static drop at
the partitions' supply pins (3.77% on VDD, 3.73% on VSS, against 2%), on
the placement check (a range error of the command on the top's rows) and
on the pair input's timing.

Where the partitions' drop came from
------------------------------------

The current file of signoff-kelowna-7 (``ir/VDD.current.csv``) was summed
by layer pair over each partition's area. In slice 0 the current rose from
the slice's M6 pins into the top's M7 straps at three columns only: 78 mA
at the slice's left edge, 136 mA around its middle and 33 mA at its right
edge, out of 277 mA. Along one M6 pin strap (y = 54.9 um) the current ran
from x = 0.016, 87.264 and 174.512 um to the nearest straps. The analysis
thus draws a partition's power at both ends and the middle of each supply
pin shape. With the top's M7 straps 2.0 um from the slice's edge and every
10.8 um, those points lay 3.1, 2.2 and 9.4 um of M6 (0.288 um wide,
1.3 ohm/um) from the nearest strap, about 18 mV of the 26 mV.

At the allocator the current left each M5 pin (0.12 um wide, 3.9 ohm/um) at
its middle only, y = 176.04 um, and ran 2.8 um up to the nearest VDD stack
(1.52 mA a pin) and 7.7 um down; each stack has four cuts a level, about
7 ohm. On VSS the middle lies under a VSS strap, and the stack alone made
the 14.5 mV.

The router's own drop analysis does not model this: on the same layout,
with only the partitions' power set, it read 10 mV at the slices and
79 mV at the allocator, so the changes below were judged by the sign-off's
ir check alone, in runs with ``--only ir`` on a copy of the configuration
whose DEF was the routed top of pnr-kelowna-24 with the new supply wiring
put in place of the old (experiments' DEFs, not kept):

.. list-table::
   :header-rows: 1

   * - run
     - supply
     - worst drop
     - slices' pins (mV)
     - allocator's pins (mV)
   * - signoff-kelowna-ir-2
     - slices' M7 straps from the slice's edge; a VDD M8 strap 0.4 um
       below the allocator's middle (breaks M8 spacing)
     - 1.99% (13.9 mV, slice 3 VSS)
     - 9.3 to 13.9
     - 13.0 VDD, 8.1 VSS
   * - signoff-kelowna-ir-3
     - straps from the edge; narrow M8 straps (VDD only: the generator
       left the VSS ones out); VDD strap over the allocator widened
     - 2.33% (16.3 mV, allocator VDD)
     - 8.0 to 13.9
     - 16.3 VDD, 7.4 VSS
   * - signoff-kelowna-ir-4
     - straps from the edge; narrow M8 pair; the allocator's VDD strap
       widened, with an M7 wire from cuts at the pins' middles
     - 1.84% (12.9 mV, the top's own cells)
     - 8.0 to 10.7
     - 8.4 VDD, 6.9 VSS

Trial layouts
-------------

Each was built in a scratch checkout with the partitions of the landed
build, from the floorplan on:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - pnr-kelowna-26
     - slices' straps from the edge, allocator feeds
     - global route stopped: 6,270 overflow after hold repair (9,417
       buffers), worst at the notch's corner; the placement had moved
   * - pnr-kelowna-27
     - and rows in the channels, closed to cells; DEF without fences
     - routed, 19 gcell edges over at global route; 19 router violations,
       all the allocator's added M8 (0.4 um spacing, stacks' M8 pads out
       of the strap); layout setup +0.1 ps, hold -30.9 ps at FF
   * - pnr-kelowna-28
     - and the narrow M8 pair, the widened VDD strap and the M7 wires
     - global route stopped at 26 gcell edges over (gate 20), at x = 183 um
   * - pnr-kelowna-29
     - and the narrow straps' stacks taken out over the allocator
     - clock tree stage stopped: a trunk buffer over a tap (the search for
       a free site ended after 8 sites without a check)
   * - pnr-kelowna-30
     - and the wider search
     - 11 gcell edges over; 27 router violations, M7 spacing between the
       new M7 wires and the VSS stacks (0.04 um, 0.072 needed)
   * - pnr-kelowna-31
     - as pnr-kelowna-30, with the strip closed to cells at the notch's
       corner
     - 1 gcell edge over; the same 27 violations
   * - pnr-kelowna-32
     - and the M7 wires on a track, 0.13 um from the VSS stacks
     - clock tree stage stopped: slice 0's trunk buffer inside the corner's
       blockage
   * - pnr-kelowna-33
     - and the tree buffers' search keeps out of hard blockages (commit
       ``940c46d``, built by ``make signoff SIGNOFF_LEVELS=kelowna``)
     - 5 gcell edges over, no router violation, 6,291 hold buffers;
       24,428 cells; the same DEF as the scratch build of that commit
   * - pnr-kelowna-34
     - the channels' rows keep their end caps, the blockage between them
       (commit ``68a1923``)
     - 12 gcell edges over, no router violation, 11,353 hold buffers;
       28,833 cells; layout setup -41.5 ps at SS and hold -8.9 ps at FF,
       on the pair input

The placement check
-------------------

``signoff run --only placement`` on the DEF of pnr-kelowna-27 (rows in the
channels, no fences) passed, 4 of 4 items in 92 s, with the note that
nothing failed under the row ``kelowna:placement:legal``
(signoff-kelowna-pl-1). The command is the same version (1.6d) that
stopped with the range error; the layout's rows are now numbered without a
gap.

The pair input
--------------

The allocator's views (final-alc-7) give the ``seq_pair`` pins setup times
up to 212 ps at SS (median 161 ps) and hold times up to 95 ps at FF (median
86 ps). The top's input delay
counts from its registers' mean arrival, the slice sites' port registers,
whose clock runs through delay chains; the allocator's registers are
clocked 63 ps before that reference at SS (late against early, 5% OCV over
some 600 ps of clock path that the two share only up to the root) and
52 ps after it at FF. The pins whose setup time passes 194 ps miss setup,
and those whose hold time passes 70 ps miss hold; ten pins do both. In the
allocator's own layout 32 of its 126 pair input pins carry a hold buffer ahead of
their port buffer, on the path that the decode shares (35 ps at SS on
``seq_pair[85]``), but ``seq_pair[2]`` and ``[3]`` carry none and still
need 206 and 204 ps: moving the hold buffers would not close setup. The
remedy stays the pair input register in the allocator, an RTL change with
a cycle of latency, which was not made in these runs.

Whole sign-off of the top
-------------------------

signoff-kelowna-8 signed off pnr-kelowna-33 (commit ``940c46d``) in full,
with the pending list of before. Its verdict was FAIL only because the rows
for the static drop and the placement check no longer had anything under
them; both were removed::

    FAIL  ir           2 of 3 items passed, 1083 s
            fail pending/drop/*: nothing fails under the pending row kelowna:ir:drop/*: remove the row
    PASS  placement    4 of 4 items passed, 276 s
            note: nothing fails under the pending row kelowna:placement:legal in signoff 1.6d: remove the row if its fault is mended
    OPEN  slack        38 of 45 items passed, 580 s
            fail setup/func/SS: -0.033538 ns (at least 0), seq_pair[54] to u_alc/seq_pair[54]; 157 of 8424 endpoints miss, by 1.084 ns in all
            fail hold/func/FF: -0.025683 ns (at least 0), seq_pair[56] to u_alc/seq_pair[56]; 63 of 8373 endpoints miss, by 0.8376 ns in all
    PASS  drc          3 of 3 items passed, 2827 s
    SIGNOFF FAIL kelowna (not signed off): 26 passed; failed: ir; open: slack, levels

The drop there: 1.63% on VDD (11.4 mV, at a buffer of the top beside the
allocator, (133.9, 146.6) um) and 1.53% on VSS (10.7 mV, at slice 3's
pins); the slices' pins 8.0 to 10.7 mV, the allocator's 9.0 mV on VDD and
7.4 mV on VSS.

CI's early sign-off of the placed top then failed on that layout: 11.1% of
the rows lay over 30 um from a tap, the channels' rows, whose taps had been
taken out. The channels' rows now keep their end caps (commit
``68a1923``); an early run on that floorplan passed its placement check,
and the top was built again (pnr-kelowna-34) and signed off in full
(signoff-kelowna-9, below).

signoff-kelowna-9 signed off pnr-kelowna-34 (commit ``68a1923``, built by
``make signoff SIGNOFF_LEVELS=kelowna``) with the two rows removed::

    OPEN  slack        40 of 45 items passed, 497 s
            fail setup/func/SS: -0.038199 ns (at least 0), seq_pair[51] to u_alc/seq_pair[51]; 74 of 8424 endpoints miss, by 1.279 ns in all
            fail hold/func/TT: -0.00472 ns (at least 0), seq_pair[73] to u_alc/seq_pair[73]; 3 of 8373 endpoints miss, by 0.01077 ns in all
            fail hold/func/FF: -0.012337 ns (at least 0), seq_pair[73] to u_alc/seq_pair[73]; 22 of 8373 endpoints miss, by 0.08017 ns in all
    PASS  placement    4 of 4 items passed, 497 s
    PASS  ir           2 of 2 items passed, 1069 s
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 2878 s
            note: the deck ran on 336 of the die's 1679 windows; --seed draws others
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF OPEN kelowna (not signed off): 27 passed; open: slack, levels

The drop: 1.66% on VDD (11.6 mV) and 1.57% on VSS (11.0 mV), both at the
top's buffers beside the allocator near (133.5, 146) um; the partitions'
pins as in signoff-kelowna-8. Power 814.3 mW with the partitions. The
remaining misses are the pair input's setup and hold, whose fix is the
allocator's pair input register, and the levels check, which takes only a
PASS from the slice (OPEN on its two control mutants).

The rehearsal of CI in a fresh clone of commit ``68a1923`` with an empty
home passed: 29 checks passed, 0 failed.

The project's checks after it
-----------------------------

The same ``make signoff`` went on with the project's checks: scan shift,
the four-state check, the targets and the floorplan check passed; flat
timing (flat-timing-7, on the extractions of signoff-slice-9, signoff-alc-6
and signoff-kelowna-9) failed on the pair input alone:

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
     - partition clock pins
     - port registers
   * - func SS
     - -14.3 (``seq_pair[51]`` into the skid record)
     - -11.8 (``seq_pair[67]``, ``[73]``)
     - 10.4 ps apart
     - within 11.3 ps
   * - func FF
     - met
     - -19.9 (``seq_pair[67]``)
     - 10.2 ps apart
     - within 10.4 ps

The shift mode misses the same hold paths. Flat setup was +2.2 ps in
flat-timing-6 on pnr-kelowna-24: the pair input's window moves with the
clock tree from layout to layout, as its pending rows say. The targets:
static drop of the top and a partition together 2.36% at most (limit 3%),
SLVT 12.4% of the top's cells, channels 10.350 to 10.386 um and the strip
11.88 um.
