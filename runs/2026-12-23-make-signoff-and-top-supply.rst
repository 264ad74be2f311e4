Whole run from a clean checkout, and the top's supply
=====================================================

These runs were made on a new machine from a clean checkout of commit
``d36c93b`` (the records' commit ``c6d83f5`` with the sign-off script's
jobs set), with an empty build folder.

``make signoff`` on a clean checkout
-------------------------------------

``make signoff`` (``scripts/signoff.sh``) built every level from synthesis
to GDS in 1,371 s and signed off the partitions, each in a run of its own::

    == layout           pass (1371 s)
    == signoff-slice    SIGNOFF OPEN slice (not signed off): 26 passed; open: mutants   (3814 s)
    == signoff-alc      SIGNOFF PASS alc: 27 passed                                     (1639 s)

The layouts came out as the previous machine's (final-slice-13, final-alc-7
and pnr-kelowna-19): the top's judge found the same five findings with the
same figures (setup -14.6 ps at SS, hold -17.7 ps at FF), and both
partitions' sign-off figures equal those of signoff-slice-8 and
signoff-alc-5 to the last digit:

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - drop VDD, VSS (%)
     - power (mW)
   * - signoff-slice-9
     - +11.8
     - +8.8
     - 0.50, 0.64
     - 194.2
   * - signoff-alc-6
     - +27.8
     - +9.6
     - 0.70, 0.39
     - 14.0

The top's layout in this run (pnr-kelowna-20) is pnr-kelowna-19 again,
whose whole sign-off is signoff-kelowna-5. Its own sign-off was stopped as
it began, since the supply changes below were ready; the run then went on
from the top at commit ``01cbd4a`` with ``make signoff
SIGNOFF_LEVELS=kelowna``, which rebuilt the top alone (the partitions'
inputs had not changed, so their layouts and GDS stayed as signed off) and
signed it off with the project's checks after it.

The top's static drop
---------------------

The drop was read on the router's own supply analysis at the typical corner
(the commands of ``flow/kelowna/drop.tcl``, now ``make pnr-kelowna-drop``),
which takes seconds against some 16 minutes for the sign-off's ir check and
finds the same places. On pnr-kelowna-20 it reads 4.86% on VDD and 5.59% on
VSS (sign-off: 6.08% and 8.48%). By row of the strip, the drop stood at
5 to 10 mV everywhere but three rails:

.. list-table::
   :header-rows: 1

   * - rail
     - drop (mV)
     - feed
   * - VSS at y = 125.28 um, x = 180 to 729 um (the strip's top edge under the notch)
     - 39.1
     - one via in 545 um: no M5 strap reaches a rail on the notch edge
   * - VDD at y = 113.67 um over each channel's mouth
     - 34.0
     - one via at one end of 9 um, the channel's one M5 pair
   * - VSS at y = 113.40 um over each channel's mouth
     - 18.1
     - likewise

Both places held clock buffers of the register groups' trees: the tree
builder's buffers belong to no fence, so legalization put them just outside
their fence, into the mouth's two rows and the strip's top row.

.. list-table:: Layouts (the layout's own timing on its extraction; drop in the router's estimate)
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - gcell edges over
     - drop VDD, VSS (%)
   * - pnr-kelowna-20
     - as pnr-kelowna-19
     - -14.6
     - -17.7
     - 13
     - 4.86, 5.59
   * - pnr-kelowna-21
     - no rows over the mouths or under the notch edge, and each group
       tree's buffers at the centre of their loads and in their fence. On
       the tree stage's database, with the rows alone the mouth's buffers
       moved to a line just above its fence (14 ``BUFx12f_ASAP7_75t_L`` in
       one row, 2.11% and 2.56%), and joined to the fence but not moved, to
       a line along its upper edge (2.49% and 1.82%)
     - -25.7
     - -6.4
     -
     - 1.45, 1.21
   * - pnr-kelowna-22
     - and M5 straps every 5.4 um but between x = 150 and 215 um
     - -32.9
     - -24.7
     - 16
     - stopped: the grid's check found M3 pads of the removed stacks left
       unconnected
   * - pnr-kelowna-23
     - and the removed stacks' M3 and M4 pads taken out too
     - -29.2
     - -13.1
     - 10
     - 0.80, 0.71

On the tree stage's database of pnr-kelowna-21, the grid rebuilt with a
second M6 pair in the strip (M6 every 5.4 um) read 1.34% and 1.14% against
1.38% and 1.15%, and with M5 every 5.4 um throughout 0.88% and 0.82%; the
rails' run to the nearest M5 strap made most of what was left, so M5 went to
5.4 um outside the notch corner. pnr-kelowna-21 and -22 were not kept.

An ir-only sign-off run on pnr-kelowna-23 (commit ``f3d3593``)::

    signoff run signoff/kelowna.toml --only ir -j 4
    FAIL  ir           2 of 3 items passed, 943 s
            pass drop/VDD: 1.8403 % (at most 2), 12.9 mV at _07045_ (133.866, 146.07)
            pass drop/VSS: 1.7824 % (at most 2), 12.5 mV at _07045_ (133.866, 145.8)
            fail pending/drop/*: nothing fails under the pending row kelowna:ir:drop/*: remove the row

The row was then removed, which was wrong: this run was made in a build
folder that held no sign-off reports of the partitions, so their power was
left out (``power`` takes each partition's power from its own run's
report), and the partitions' pins drew no current. The whole run below
reads 3.77% and 3.73% at those pins, and the row stands again. The top's
own cells read the same in both runs: the worst is at the mouth's registers
beside the allocator's left edge, in the left arm, where the rails run 4 um
to an M5 strap and 5 um to an M6 pair.

pnr-kelowna-24 is pnr-kelowna-23 built again in the whole run (the same
DEF, byte for byte).

Hold buffers
~~~~~~~~~~~~

The top now has 26,399 cells (2,821 um2), against 18,485 (2,253 um2) in
pnr-kelowna-19. Global route's hold repair inserted 9,019 buffers at 1,362
endpoints, most of them on the operand outputs of slices 1 and 3 at FF
(628 and 277 endpoints on the placed tree, from ``u_slice1/opnd_data`` to
the ports ``opnd_data_s1``, likewise slice 3): the padding of the branches
on global routes ended with the partition pins 12.7 ps apart (438.4 to
448.7 ps at SS, after ten rounds of 45, 30, 17, 19, 19, 27, 15, 10, 9 and
11 ps), against 3.8 ps in pnr-kelowna-19, which put the mirrored slices'
outputs early against the ports' budgets. Putting back the padding of the
best round once the rounds ended (pnr-kelowna-25, stopped at the tree)
read 24.8 ps after the reroute, worse than the last round, so that change
was not kept. The rounds' spread is listed as the next step for the
partition clock pins.

Sign-off of the top (signoff-kelowna-6 and -7)
-----------------------------------------------

``make signoff SIGNOFF_LEVELS=kelowna`` at commit ``01cbd4a`` rebuilt the
top (pnr-kelowna-24: 26,399 cells, 10 gcell edges over capacity, no router
violations, judge: three findings, all listed) and signed it off whole
(signoff-kelowna-6, 3,875 s). Its verdict is FAIL on ir alone, because the
ir row had been taken off the list on the ir-only run above. With the row
back (commit ``814b5dc``), the same layout was signed off whole again
(signoff-kelowna-7, ``signoff run signoff/kelowna.toml -j 6 --record``)::

    OPEN  slack        38 of 45 items passed, 451 s
            fail setup/func/SS: -0.01478 ns (at least 0), seq_pair[85] to u_alc/seq_pair[85]; 26 of 8424 endpoints miss
            fail hold/func/SS: -0.016447 ns (at least 0), seq_pair[48] to u_alc/seq_pair[48]; 10 of 8373 endpoints miss
            fail hold/func/TT: -0.021777 ns (at least 0), seq_pair[73] to u_alc/seq_pair[73]; 44 of 8373 endpoints miss
            fail hold/func/FF: -0.026974 ns (at least 0), seq_pair[56] to u_alc/seq_pair[56]; 78 of 8373 endpoints miss
    OPEN  placement    3 of 4 items passed
            error legal: check_placement gave no verdict (vector::_M_range_check: 613 >= 444)
    OPEN  ir           0 of 2 items passed, 1283 s
            fail drop/VDD: 3.765 % (at most 2), 26.4 mV at u_alc (173.014, 181.919)
            fail drop/VSS: 3.7266 % (at most 2), 26.1 mV at u_slice3 (641.931, 48.728)
    PASS  drc          3 of 3 items passed, 4011 s
            note: the deck ran on 336 of the die's 1679 windows; --seed draws others
    OPEN  levels       1 of 2 items passed (the slice's own run is OPEN)
    SIGNOFF OPEN kelowna (not signed off): 25 passed; open: placement, ir, slack, levels

Both runs give the same figures; 25 checks pass, among them drc, lvs,
equiv, rtl, clocks, electrical, power (813.7 mW with the partitions) and
gatesim. Against signoff-kelowna-5, setup on the pair input is better
(-14.8 against -18.8 ps, 26 endpoints against 102; the constant-load and
scan inputs now meet setup) and hold worse (-27.0 against -16.0 ps at FF).

The static drop at the top's own cells is 1.84% (VDD) and 1.78% (VSS),
within the 2% limit; the partitions' supply pins, where the sign-off draws
each partition's power from its own run, read 3.77% and 3.73% (22 to
26 mV at every slice and at the allocator). That path (M9 pins, M8, the
slices' M7 straps every 10.8 um and their cuts to the slices' M6 pins, the
allocator's stacks) is the next supply work; the router's estimate leaves
the partitions' current out and cannot judge it.

The placement check's tool error: OpenROAD's own check_placement on the
same DEF stops alike; with rows added in one channel, so that the rows'
numbers from the die's lower edge run unbroken, it runs and reports 300
instances against the fences' regions (``DPL-0008``: site and mouth
registers, some of the group trees' buffers and a few hold buffers outside
their fence or inside another's). The layout's own check does not judge
regions. Both stand in the pending row.

The project's checks after the sign-off (``scripts/signoff.sh``)::

    == scan-shift      pass (727 s)
    == xcheck          pass (1 s)
    == flat-timing     FAIL (704 s)
    == targets         FAIL (15 s)
    == floorplan-check pass (14 s)

The targets: SLVT 9.9% of the top's 26,399 cells (1.8% with four slices),
slice 0.0%, allocator 10.8%; utilization and latency pass; the sum of the
top's drop and a partition's is 4.41% (slice) and 4.47% (allocator)
against 3% (``targets-ir`` fails).

Flat timing stopped after its first session, since the script ran it
without ``-k``; the script now passes ``-k``, and the other sessions were
run by ``make -k -j3 flat-timing`` on the same extraction (flat-timing-6,
below). At SS, functional mode::

    flat timing func SS: worst setup slack 2.2 ps
    FAIL flat timing func SS: worst hold slack -27.9 ps
    flat timing func SS: partition clock pins u_slice0 404.8, u_slice1 409.7, u_slice2 406.9, u_slice3 407.7, u_alc 413.3 ps, spread 8.6 ps (target 15)
    flat timing func SS: u_slice0 port registers: 2388, mean arrival 589.3 ps, within 11.3 ps of it (target 30)

The hold miss is on the pair input (``seq_pair[73]`` to
``u_alc/u_issue.sk_rec[190]``); through the port groups the slices' result
inputs keep +6.2 ps of setup and +79 ps of hold or more at every site.

The other sessions of flat-timing-6 (``make -k -j3 flat-timing``)::

    FAIL flat timing func FF: worst hold slack -29.2 ps
    flat timing func FF: partition clock pins u_slice0 288.4, u_slice1 292.4, u_slice2 287.3, u_slice3 290.6, u_alc 294.3 ps, spread 7.0 ps (target 15)
    flat timing shift SS: worst setup slack 3094.6 ps
    FAIL flat timing shift SS: worst hold slack -27.9 ps
    FAIL flat timing shift FF: worst hold slack -29.2 ps
    flat timing shift FF: u_slice0 port registers: 2388, mean arrival 399.9 ps, within 10.4 ps of it (target 30)

Every hold miss is on the pair input. The partition clock pins meet the
15 ps target at both corners (8.6 ps at SS, 7.0 ps at FF; 29.2 and 26.9 ps
in flat-timing-5), and the port registers of every slice site stand within
11.3 ps (SS) and 10.4 ps (FF).
