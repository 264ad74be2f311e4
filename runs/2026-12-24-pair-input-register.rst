The allocator's pair input register
===================================

The top's whole sign-off signoff-kelowna-9 (commit ``68a1923``, layout
pnr-kelowna-34) missed setup by 38.2 ps at SS and hold by 12.3 ps at FF on
``seq_pair`` into the allocator, and flat timing (flat-timing-7) missed
both on the same pins. Inside the allocator one pin fed the pair's decode
(base-table add, bank and read-cycle assignment) and, in the same cycle,
direct captures into the skid and issue records, so each pin needed a long
setup path and a hold-padded short one inside a window that the clock
tree's derates had closed.

The change
----------

The allocator now captures ``seq_valid`` and ``seq_pair`` in a plain pair
input register, with no logic ahead of it, and the decode runs behind it
into the issue or skid register. The load port (its valid bit) and the
register port's synchronized request pass one register each, and the issue
logic leaves reset one clock after the allocator's reset input, so the
issue logic is the old one delayed by exactly one clock. ``seq_stall`` and
``cl_ready`` keep their timing at the port: their next values are taken from
the issue logic's next-clock state, and so are the hold decision and the
load pop, which are registered. The sequencer sees the same stall in every
cycle as before; a pair reaches the operand register 9 edges after its
acceptance instead of 8.

Checks on the RTL (commits ``2382101`` and ``49a7dfd``):

* Lint at LANES 2, 3 and 4 is clean.
* The reference model counts 9 edges to the operands; the cases were
  regenerated and every bench run passes (``make bench``), with the same
  stall checks as before (the regport run checks 9,688 stall cycles and
  2,278 latencies, 2,056 of them at the reference of 9 edges).
* The operand pipeline model, with the pair and load input registers and
  the stall and ready of the cycle in which they are seen, passes every
  check (16,817,479 states, 147 s on 2 threads). With the stall taken from
  the previous cycle's state it fails after four cycles (a pair accepted
  with the skid register full).

The allocator's area
--------------------

The first layout placed at 63.5% of the outline against the 62% target.
The load input register then kept only its valid bit (address and data go
straight into the buffer entry that the load takes a clock later, which is
empty or being written to the memory in that clock), and the load pop was
registered, which removed the current-cycle order compares. The pair input
budget became version 3 (600 ps, minimum 30 ps), so the top pads the pins'
minimum delay, and the allocator's hold repair may use the kit's delay
cells.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - placed
     - routed
     - hold buffers
     - setup / hold at SS / FF (layout)
   * - final-alc-7 (before, pnr of commit ``9c61ced`` rebuilt)
     - 7,935
     - 60.6%
     - 61.8%
     - 485
     -
   * - final-alc-8 (``2382101``)
     - 8,356
     - 63.5%
     -
     -
     - placement check failed
   * - final-alc-9 (``49a7dfd``, budget version 2)
     - 8,261
     - 61.9%
     - 63.3%
     - 683
     - +19.4 / +9.2 ps
   * - final-alc-10 (``dab99b9``)
     - 8,261
     - 61.9%
     - 62.5%
     - 358
     - +15.7 / +9.4 ps

The allocator's whole sign-off signoff-alc-7 on final-alc-10 passed: 28
checks, setup +15.1 ps and hold +9.4 ps.

The top with the new allocator
------------------------------

With the allocator's new views the top's placement repair put 141 buffers
within 15 um of the notch's corner (58 before), 541 nets crossed the
corner (300 before), and the first global route stopped there
(pnr-kelowna-35). The strip's cells now keep 10 um right of the corner
instead of 1.5; 117 gcell edges then stood over their adjusted capacity
after hold repair, each with free tracks, and detailed routing left no
violation, so the gate is 150 edges (pnr-kelowna-36 and -37).

pnr-kelowna-37 met the pair input in its own timing, but the sign-off's
slack check on it (signoff-kelowna-slack-1) still read hold at FF of
-10.1 ps on ``seq_pair`` (90 endpoints, +18.6 ps in the layout's report)
and setup of -44.7 ps on the strip's paths to and from slice 3's site:

.. code-block:: text

   fail setup/func/SS: -0.044658 ns (at least 0), site_debug[3][30]$_DFF_P_/QN to debug_merged[30]$_DFF_P_/D; 23 of 8424 endpoints miss
   fail hold/func/FF: -0.010117 ns (at least 0), seq_pair[9] to u_alc/seq_pair[9]; 90 of 8373 endpoints miss

The hold repair at global route now gives the pair pins 30 ps more. A delay
cell beside each pin instead stopped global routing (pnr-kelowna-38). The
ECO stage on the routed top was extended, each step judged on the next
layout:

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - setup at SS, layout / sign-off (ps)
   * - pnr-kelowna-37
     - buffers stronger and delay cells smaller
     - -46.7 / -44.7
   * - pnr-kelowna-39
     - the last two buffers of each clock branch sized to bring the
       partition pins together (405.7 to 428.5 ps became 425.5 to
       430.8 ps), and gates too get stronger copies or a faster flavour
     - -26.8 / not run
   * - pnr-kelowna-40
     - a second setup turn after the ECO's hold repair
     - -8.2 / -16.2
   * - pnr-kelowna-41
     - a 10 ps aim with one more round: 419 cells resized, and routing 543
       nets again lost 140 ps on detours; two slew findings left
     - -13.9 / not run
   * - pnr-kelowna-42
     - a 0 ps aim with up to three more rounds
     - -1.0 / -14.0
   * - pnr-kelowna-43 (``f00bcd4``)
     - a 15 ps aim with up to three more rounds, which the sign-off's
       slower reading of the strip's long wires (13 ps) calls for
     - +7.8 / +2.3

The top's whole sign-off signoff-kelowna-10 on pnr-kelowna-43 is OPEN on
the levels check only, which takes nothing but a PASS from the slice:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 360 s
   PASS  ir           2 of 2 items passed, 774 s
   PASS  drc          3 of 3 items passed, 1844 s
   OPEN  levels       1 of 2 items passed, 0 s
   SIGNOFF OPEN kelowna (not signed off): 28 passed; open: levels

Flat timing on the three sign-off extractions (flat-timing-8) meets hold
(+21.6 ps at SS, +8.8 ps at FF), and the port registers of every slice site
lie within 11.3 ps. It misses setup by 1.2 ps at SS on slice 0's result
inputs, and the partition clock pins lie 18.4 ps apart at FF against 15
(12.1 ps at SS): the ECO trims the branches on the SS arrivals only, and
slice 0's pin came 4.8 to 12.1 ps before the others there. Both stay
open.

The CI rehearsal of ``05f2313`` failed three steps, each mended: the
coverage exclusion of the phase counter and the reset fault test of the
four-state check followed the old register code, and the equivalence fault
test's flipped gate now sat where the checker gave no answer within its
budget. The rehearsal of ``f00bcd4`` in a fresh clone with an empty home
passed 31 of 31 steps.
