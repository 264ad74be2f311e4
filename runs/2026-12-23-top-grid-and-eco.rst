The top's supply stacks, scan pipeline and ECO stage
====================================================

These runs followed the top's second whole sign-off (signoff-kelowna-2),
which failed on DRC in the supply grid's via stacks and on the levels check,
and left the top's static drop at 689%.

Partitions judged again
-----------------------

The partitions' GDS had been streamed again after their whole runs, since a
new pending list rebuilt every level's final stage. The final stage no
longer reads the pending list (its judge is a step of its own) and the GDS
is written without time stamps, so the same database streams to the same
bytes. Both partitions were then signed off whole on the GDS that the top
reads (commit ``f3b640e``, layouts of final-slice-13 and final-alc-7)::

    signoff-slice-8: SIGNOFF OPEN slice (not signed off): 26 passed; open: mutants
        setup_slack_ns=0.011787 hold_slack_ns=0.008796
    signoff-alc-5:   SIGNOFF PASS alc: 27 passed
        setup_slack_ns=0.027806 hold_slack_ns=0.00958

Supply stacks of the top's rows (pnr-kelowna-13, commit ``1a81463``)
--------------------------------------------------------------------

The grid generator placed the stacks from M6 to M9 only on the die's upper
edge (17 on each net), which also broke V6.S.1-2-3 (bar cuts of V6 0.034 um
apart) and M7.W.2 (M7 pads as wide as the 1.6 um M9 strap). A scratch
session on the top's floorplan rebuilt the grid with one change at a time:
without the M8 straps it placed 304 stacks, and with M8 at offsets of 3.0 or
5.0 um as many (17 at 2.0, 67 at 7.0). With M8 at 3.0, V6 cuts 0.34 um apart
across and one column, the stacks stand at 279 crossings on each net, with
M7 pads 0.288 um wide and cuts 0.052 um apart across. The allocator's stacks
from M5 to M8 take four rows of cuts, which makes their M6 pads 0.374 um
tall (M6.W.2 had flagged 29 pads 1.536 um tall). The top routed with 19 gcell
edges over capacity at global route and no router violations.

Scan pipeline in the RTL (commit ``e266bd3``)
---------------------------------------------

The four pipeline flip-flops of each slice chain now stand in the top's RTL
and are placed by the scan stage; the floorplan check finds 64 of them on
the partitions' paths, the scan shift passes through every chain of the top
(chains 18 to 20: 1,135, 1,135 and 89 flip-flops), the four-state reset
check passes, and the routed top's netlist is proved equal to the RTL. Lint,
the bench and coverage pass with the change.

ECO stage and the pair input (pnr-kelowna-14 to pnr-kelowna-18)
---------------------------------------------------------------

Each run below rebuilt the top and ended in its final stage; the figures are
the layout's own timing at SS (setup) and FF (hold) on its extraction.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - pins over the slew limit
   * - pnr-kelowna-13
     - supply stacks
     - +0.1
     - -30.9
     - 41
   * - pnr-kelowna-14
     - scan pipeline in the RTL; first ECO stage
     - -51.8
     - -16.7
     - 1
   * - pnr-kelowna-15
     - global route's hold repair kept off the pair input's nets
     - -50.1
     - -29.3
     - 1
   * - pnr-kelowna-16
     - and off its port buffers; the ECO stage makes buffers stronger
     - -18.3
     - -30.6
     - 1
   * - pnr-kelowna-17
     - M5 straps every 5.4 um
     - stopped: 32 gcell edges over capacity at global route
     -
     -
   * - pnr-kelowna-18, eco-1
     - M5 back at 10.8 um; repair_design on the nets over the limit alone
     - -41.2
     - -30.4
     - 1
   * - pnr-kelowna-18, eco-2
     - instead, a buffer in place of a delay cell that drives a long wire
     - -18.8
     - -30.7
     - 1
   * - pnr-kelowna-18, eco-3
     - and a buffer halfway along a wire that the strongest driver reaches
       too slowly
     - -16.2
     - -30.4
     - 2
   * - pnr-kelowna-18, eco-4
     - and slew judged 20 ps under the limit in the stage
     - -16.6
     - -30.1
     - 0

The runs eco-1 to eco-4 are the ECO stage run again on the one routed and
filled layout of pnr-kelowna-18. In eco-1, repair_design strung four small
buffers along a station net and lost 23 ps of setup; in eco-3 routing the
changed nets again moved two pins 6 and 13 ps over the limit.

In pnr-kelowna-14 the hold repair of global route had padded the pair input
(a port buffer resized to ``HB3xp67``, 80 ps at SS): hold improved from
-30.9 to -16.6 ps while setup fell from +0.1 to -51.9 ps. The pins' window
is shorter than both checks need together, so the repair now leaves the
pair input's nets and port buffers alone and the hold miss stays listed.
In pnr-kelowna-18, eco-4, the ECO stage reads (from ``build/pnr/kelowna/logs/eco.log``)::

    eco: before: SS setup -21.7 hold -15.0, FF setup 151.5 hold -30.4, ... 54 pins over a limit
    eco: 102 drivers made stronger, 16 pins over the slew limit
    eco: 16 buffers halfway along long wires, 0 pins over the slew limit
    eco: after delay cells: SS setup -18.3 hold -15.0, FF setup 155.3 hold -30.4
    eco: hold repair stopped: RSZ-0060
    eco: 622 new or resized cells
    eco: 1240 nets routed again
    eco: 0 router violations left

(the counts of pins there are against the stage's own 300 ps bound). The
final stage then finds five findings, all on the pending list: setup at SS
-16.6 ps and hold at SS -14.5 and FF -30.1 ps in both modes. The top has
21,776 cells (4,947 hold cells) and 7 gcell edges over capacity at global
route.

Sign-off of some checks (signoff-kelowna-3, on pnr-kelowna-16)
--------------------------------------------------------------

``signoff run signoff/kelowna.toml --only equiv,rtl,ir,placement,slack,electrical,levels``::

    FAIL  equiv        6 of 7 items passed
            fail pending/macros: nothing fails under the pending row kelowna:equiv:macros: remove the row
    FAIL  rtl          6 of 7 items passed
            fail pending/macros: nothing fails under the pending row kelowna:rtl:macros: remove the row
    OPEN  placement    3 of 4 items passed
            error legal: check_placement gave no verdict (vector::_M_range_check: __n (which is 724) >= this->size() (which is 446))
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row kelowna:electrical: remove the row
    OPEN  slack        38 of 45 items passed
            fail setup/func/SS: -0.012844 ns, res_data_s2[407] to u_slice2/res_data[407]; 10 of 8424 endpoints miss
            fail hold/func/FF: -0.03259 ns, seq_pair[56] to u_alc/seq_pair[56]; 80 of 8373 endpoints miss
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 6.355 % (at most 2), 44.5 mV at clkbuf_leaf_15_clock_registers_mouth_net (175.662, 113.67)
            fail drop/VSS: 3.85 % (at most 2), 27 mV at load_slew10614 (272.322, 125.28)
    OPEN  levels       1 of 2 items passed
            fail slice: build/signoff/slice/report.json says OPEN

The scan-pipeline rows, the slew row and the DRC row left the pending list.
The drop map of the solver's ``VDD.voltage.csv`` reads at most 5 mV in the
bottom band, 26 mV in the left arm and 45 mV in the strip, whose worst 60 um
are at the mouth of the channel between slices 0 and 1 (10 mV elsewhere).
M5 straps every 5.4 um (pnr-kelowna-17) put their via stacks on the M4
tracks at the notch corner and overflowed global route there, so they were
taken out again.

Whole sign-off of pnr-kelowna-18 (signoff-kelowna-4), stopped
--------------------------------------------------------------

The run on pnr-kelowna-18 was stopped after 21 of its checks, once two new
misses were known; it has no verdict::

    PASS  lock size structure design equiv rtl parasitics electrical corners crossings grid
          bench coverage routing macros power gatesim lvs exceptions constrained sdc mutants
    OPEN  slack        setup/func/SS -0.011016 ns, res_data_s2[407] to u_slice2/res_data[407]; 5 endpoints
                       hold/func/FF -0.032026 ns, seq_pair[56] to u_alc/seq_pair[56]; 78 endpoints
    OPEN  ir           drop/VDD 6.3629 %, drop/VSS 4.3287 % (at most 2)
    OPEN  placement    tool error, as listed
    FAIL  clocks       slew/func/TT: 61.017 ps (at most 60), const_station[1]$_DFF_P_/CLK; 9 of 2427 pins over

- The ECO stage had made nine flip-flops stronger, whose larger clock pins
  slowed their clock net; it now leaves flip-flops at their size and routes
  no clock net again, and gives a flip-flop that drives a long wire a buffer
  beside it.
- The DRC windows done by then (131 of 336) showed M8.W.2 (M8 narrower than
  0.06 um over a length of 0.4 to 1.2 um) on the stacks' M8 pads, 0.054 um
  wide with one column of cuts. The stacks now take two columns (M7 pads
  0.628 um, under the 0.64 of M7.W.2; M8 pads 0.394 um), and the 27 vias of
  stacks where an M9 strap meets M6 over only 0.172 um, which still get one
  column, are taken out after the grid is built.
- Flat timing of pnr-kelowna-18 at SS (flat-timing-4, on the extraction of
  signoff-kelowna-4): setup -4.1 ps, hold -29.7 ps on the pair input,
  partition clock pins 407.3 to 431.2 ps (spread 23.9 ps against 15), port
  registers of each slice site within 11.3 ps. The FF sessions were stopped
  with the run.

Whole sign-off of pnr-kelowna-19 (signoff-kelowna-5)
----------------------------------------------------

pnr-kelowna-19 (commit ``4ddd549``) is the top rebuilt with two columns of
cuts in the rows' stacks and the ECO stage that leaves flip-flops and clock
nets alone: 18,485 cells, 13 gcell edges over capacity at global route, no
router violations, and in the layout's own timing setup -14.6 ps at SS and
hold -17.7 ps at FF, no pin over a limit. The ECO stage's second round
mended one pin that rerouting had taken over the slew limit.

The whole run, ``signoff run signoff/kelowna.toml -j 8 --record``::

    OPEN  placement    3 of 4 items passed, 536 s
    OPEN  slack        38 of 45 items passed, 536 s
    OPEN  ir           0 of 2 items passed, 1144 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail setup/func/SS: -0.018772 ns (at least 0), seq_pair[85] to u_alc/seq_pair[85]; 102 of 8424 endpoints miss, by 0.566 ns in all
            fail hold/func/FF: -0.015986 ns (at least 0), seq_pair[56] to u_alc/seq_pair[56]; 27 of 8373 endpoints miss, by 0.2117 ns in all
            fail drop/VDD: 6.075 % (at most 2), 42.5 mV at clkbuf_leaf_15_clock_registers_mouth_net (175.662, 113.67)
            fail drop/VSS: 8.4829 % (at most 2), 59.4 mV at clkbuf_2_1__f_clock_registers_site1_net (280.638, 125.28)
    PASS  drc          3 of 3 items passed, 3038 s
            note: the deck ran on 336 of the die's 1679 windows; --seed draws others
            note: 134449 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF OPEN kelowna (not signed off): 25 passed; open: placement, ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of the same layouts on the run's extraction (flat-timing-5,
``make flat-timing``)::

    FAIL flat timing func SS: worst setup slack -14.8 ps
    FAIL flat timing func SS: worst hold slack -5.1 ps
    FAIL flat timing func SS: partition clock pins u_slice0 395.0, u_slice1 399.9, u_slice2 401.6, u_slice3 414.0, u_alc 384.8 ps, spread 29.2 ps (target 15)
    flat timing func SS: u_slice3 port registers: 2388, mean arrival 598.2 ps, within 11.3 ps of it (target 30)
    FAIL flat timing func FF: worst hold slack -9.6 ps
    FAIL flat timing func FF: partition clock pins u_slice0 280.0, u_slice1 284.4, u_slice2 282.8, u_slice3 296.9, u_alc 270.0 ps, spread 26.9 ps (target 15)
    flat timing shift SS: worst setup slack 2948.9 ps

Through the port groups (``ports.csv``), only the allocator's pair input
misses (-14.8 ps setup, -5.1 ps hold at SS); the slices' result inputs keep
+5.2 ps of setup or more at every site.

The 25 checks that pass include drc, lvs, equiv, rtl, clocks and
electrical. The project's own target checks on these runs (``make
targets``): SLVT 9.8% at the top (1.5% with four slices), utilization 55.5%
(slice) and 61.8% (allocator), latencies 8 and 3 edges, and the sum of the
top's and a partition's drop 9.19% against 3% (``targets-ir`` fails, as the
top's drop stands listed).
