Register port: one registration and SETTLE, by a logic ECO on the routed top
============================================================================

Two faults of the register port's ``clk_reg`` side, left by ``5762c64``,
were mended in one RTL change (``e31f183``) and one layout of the top. The
slice and the allocator did not change. Their layouts are those of
signoff-slice-15 and final-alc-12, bit for bit.

Faults and mends
----------------

Every access took one ``clk_reg`` cycle more than the interface
specification had stated. ``IDLE`` started a request only once it was
registered at two edges (``request`` and ``request_seen``), so ``reg_ack``
rose at edge *E* + 6 for a request raised just after edge *E*, against *E* +
5 before ``5762c64``. The second register guarded one case only, a request
raised between the release of a ``rst_reg_n`` pulse that spans no edge and
the next rising edge. ``e31f183`` takes it out, and the interface
specification (section Resets) now states the rule that makes one register
enough: after the release the initiator raises ``reg_req`` no earlier than
the first rising ``clk_reg`` edge. An initiator on ``clk_reg`` leaves its
own reset at such an edge.

After a pulse that spans no ``clk_reg`` edge the handshake is held in reset
at one edge. The core could still acknowledge the withdrawn access for one
``clk`` cycle ending at the fifth ``clk`` edge after that edge, and at 5
``clk`` edges per ``clk_reg`` period the acknowledge synchronizer showed it
after ``WAKE`` had passed to ``DRAIN``, so it reached ``IDLE`` (protocol
model, case R4). ``e31f183`` adds ``SETTLE`` after ``WAKE``, so ``DRAIN``
first looks at the acknowledge one edge later and waits for it to fall.

Tests that fail before the mend and pass after it:

.. list-table::
   :header-rows: 1

   * - test
     - before (RTL of ``b0d4770``)
     - after (``e31f183``)
   * - ``make regtime-lanes`` (new), ``LANES`` = 2, 3, 4, 5 to 7 ``clk``
       periods per ``clk_reg`` period
     - 963 of 963 accesses acknowledged at *E* + 6, at each ``LANES``
     - ``REGTIME PASS``, 963 accesses at each ``LANES``
   * - register-port model as built (``make model``)
     - "acknowledge seen while idle" (R4; the model with ``WAKE_CYCLES`` = 1,
       131,679 states on 2 threads)
     - pass, 4,261,759 states on 2 threads, with a bound of 14 edges

``make regreset-lanes`` raised its next request at the falling edge after a
short pulse, which can come before the first rising edge after the release.
On ``e31f183`` that initiator got 6 ``BASE`` writes made twice at
``LANES`` = 4, which is the case that the new rule excludes (model case R6,
"access made twice for one request" with ``EARLY_REQUEST``). The bench now
raises it just after that edge and passes at ``LANES`` = 2, 3 and 4. The
main testbench's initiator takes a ``clk_reg`` register of its own, cleared
by ``rst_reg_n``, and acts only once it is set.

The faster port moved the core's start of a ``REG`` read one ``clk_reg``
cycle earlier, and none of the eight register-port resets that the
``resets`` case placed inside such a read withdrew it while the core was
busy any more. The allocator's branch that abandons an access went
uncovered (685 lines and 187 branches over the twelve runs: 680 and 185
covered). The sweep now starts at the read's raise (13 points, ``3d7dc86``),
and the runs cover all 685 lines and 187 branches again.

Layouts
-------

The top laid out anew from ``e31f183``'s netlist (pnr-kelowna-61, in its
own build) routed globally with 2 gcell edges over capacity, but its clock
tree put the partition clock pins 38 ps apart at SS after the tree (15.7 ps
in pnr-kelowna-60). The ECO's pin trim left 23.1 ps, its four rounds kept
resizing clock buffers, and it ended at -1.5 ps on ``res_data_s0`` into
``u_slice0``, whose pin was the earliest::

    eco: partition clock pins before: ss 345.9 367.1 364.2 384.0 356.9, ff 236.7 256.8 251.9 268.9 246.0 ps, spread 38.1 ps
    eco: after round 3: SS setup 3.7 hold 30.7, FF setup 164.0 hold 7.5, ...
    eco: after round 4: SS setup -1.5 hold 30.7, FF setup 165.8 hold 7.5, ...
    FAIL: kelowna:slack:setup/func/SS -1.5

The change is five gates and one flip-flop fewer on ``clk_reg``, so
pnr-kelowna-60 was kept and patched. The floorplan now reads the netlist of
a layout base, synthesized with the register port of ``15435b7``
(``flow/kelowna/base``), which comes out byte for byte as
pnr-kelowna-60's netlist, so every stage up to the timing ECO is unchanged.
A logic ECO stage (``flow/kelowna/logic_eco.tcl``) then removes
``request_seen`` and its gate, joins the ``IDLE`` gate to the registered
request, and adds five gates for ``WAKE`` to ``SETTLE`` on ``state[2]`` and
``state[1]``, placed among the locked cells, with the touched nets routed
again.

The first patch (pnr-kelowna-62) closed the scan chain over the removed
flip-flop directly. Every scan flip-flop inverts, so chain 20 then inverted
its input, and the scan shift check on the final layout failed::

    FAULT trace: chain 20 inverts its input (90 flops, 1 inverters)

An inverter in ``request_seen``'s place mends it (pnr-kelowna-63). The top's
scan check now reads its final layout, since the logic ECO changes a chain
after placement.

.. list-table::
   :header-rows: 1

   * - run
     - final DEF (MD5)
     - setup SS (ps)
     - hold FF (ps)
     - router DRC
     - judge
     - equivalence with the RTL
   * - pnr-kelowna-60 (``15435b7``)
     - ``2a786acd``
     - +5.2
     - +5.6
     - 0
     - 0 findings
     - equivalent to ``15435b7``, not to ``e31f183``
   * - pnr-kelowna-61 (new netlist, not kept)
     -
     - -1.5
     - +7.5
     - 0
     - 1 finding
     -
   * - pnr-kelowna-62 (logic ECO)
     - ``b03e411d``
     - +5.2
     - +5.6
     - 0
     - 0 findings
     - equivalent; chain 20 inverts
   * - pnr-kelowna-63 (logic ECO with the inverter)
     - ``915b1c2f``
     - +5.2
     - +5.6
     - 0
     - 0 findings
     - equivalent; scan shift passes

The slack figures are the flow's, on OpenROAD's extraction. The logic ECO
routed 12 nets again in about two and a half minutes.

Sign-off
--------

The first whole sign-off of the top (signoff-kelowna-15, on pnr-kelowna-62)
found both partitions' reports older than the RTL change, so every level was
signed off again in turn, partitions first (``SIGNOFF_LEVELS="alc slice
kelowna" make signoff``). The first of those allocator runs
(signoff-alc-12) failed on coverage alone, because ``make cases`` rewrote
the bench cases while it read them, and it was run again.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - sign-off of ``alc`` (signoff-alc-13)
     - SIGNOFF PASS: 29 passed; setup +23.4 ps, hold +9.3 ps, IR 0.28%;
       mutants 26 of 30 and 19 of 20
     - 893
   * - sign-off of ``slice`` (signoff-slice-16)
     - SIGNOFF OPEN: 28 passed, open: mutants (the 'tool:' row, the same two
       survivors)
     - 1,647
   * - sign-off of ``kelowna`` (signoff-kelowna-16)
     - SIGNOFF OPEN: 29 passed, open: levels (the 'tool:' row); setup
       +6.5 ps, hold +5.4 ps, IR 1.53%, 812.1 mW; coverage 685 of 685 lines
       and 187 of 187 branches; mutants 30 of 30 and 20 of 20
     - 1,715
   * - flat timing (flat-timing-14)
     - pass: setup +15.9 ps, hold +21.6 ps at SS and +5.6 ps at FF;
       partition clock pins 10.6 ps apart at SS and 10.5 at FF; port
       registers within 11.3 ps
     - 1,582
   * - scan shift, four-state reset check, targets, floorplan checks
     - pass (SLVT 15.3% at the top, IR of the top and a partition 2.18% at
       most)
     -

The top's figures equal those of signoff-kelowna-14 and flat-timing-13 on
pnr-kelowna-60, since the logic ECO touched only ``clk_reg`` gates at the
left edge. From the top's report::

    OPEN  levels       1 of 2 items passed, 0 s
            fail slice: build/signoff/slice/report.json says OPEN [open: tool: ...]
    SIGNOFF OPEN kelowna (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

The allocator's mutants leave five survivors, four over all modules and one
in control logic, in its constant buffer and issue logic. A run of the
mutants check alone on ``b0d4770`` leaves the same five, so they do not
follow from this change. They meet the bars, and no test that kills them
has been written yet.

A CI rehearsal of ``.ci/run`` on a clean clone of ``3d7dc86`` with an empty
``HOME`` (ci-rehearsal-4), beside the sign-off runs, passed 37 of 37 steps in
about 57 minutes, and its final DEFs equal the working build's
(``d1d3f5f6``, ``21256413``, ``915b1c2f``).

Not done
--------

The release bars (``signoff run --release``) were not run, and no further
DRC draws of the top's windows were made. No bench run shows the protocol
model's case R4, since the bench's clocks give 6 ``clk`` edges per
``clk_reg`` period and the simulation has no crossing delays. The timing
ECO's rounds, which in pnr-kelowna-61 made setup worse from round 3 to round
4 while the pins stayed apart, were not changed. No ECO script of an earlier
layout was retired: the timing ECO still runs, and the logic ECO is new.
