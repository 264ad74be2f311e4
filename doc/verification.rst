Kelowna-RF verification
=======================

The block is verified at its ports by one self-checking testbench,
``kelowna_tb`` in ``tb/kelowna_tb.sv``, against an executable reference model
of the interface specification, ``model/kelowna_model.py``. The model plays
every case cycle by cycle before simulation and records the stimulus and all
that the block must show in case files under ``tests/cases``. The testbench
replays a case against ``kelowna``, plays the ALU, and compares the outputs in
every clock cycle in which the specification defines them. The case generator
``model/gen_cases.py`` builds the directed and random cases, and ``make cases``
(from ``model/cases.mk``) writes all of them again. Both scripts need Python 3
and nothing beyond its standard library, and they take every field offset from
the package.

Reference model
---------------

The model holds the architectural state (16 pixels of 256 physical registers
of four components, 256 constants, 16 bases and the pairs counter) and the
pipeline state that the specification implies (input and skid registers, the
load buffer and the load input register, the issue history, and the
``seq_stall`` and ``cload_ready`` registers). A register component keeps its
history of writes, so that a read in issue cycle *t* returns the newest write
of an issue cycle up to *t* - 6, as the specification states.

Each model cycle is resolved in this order:

#. A forced cycle is taken if the oldest load has waited eight cycles in the
   buffer, no pair is part-way through its issue cycles and the load is not
   held back by an older pair that still has to read its constant.
#. Otherwise the pair in the input register issues its next cycle. Before its
   first issue cycle it waits while a component that it reads was written in
   the last five issue cycles, or while an older load of one of its constants
   is in the buffer.
#. The issue cycle reads the *n*-th distinct even register, odd register and
   constant. Each slot loads in the cycle that reads its source, unused slots
   load zero in the first cycle, and both operations are delivered in the last
   read cycle, the scalar one cycle later on a write-port conflict.
#. The constant port, when no pair reads a constant, writes the oldest load
   unless an older pair still has to read that constant.
#. At the edge, pairs and loads are accepted, the skid register moves, and
   ``seq_stall`` and ``cload_ready`` are computed for the next cycle.

The ALU is a fixed function of the operands, shared by the model and the
testbench. For lane *l* (0 to 15) and slot values ``a[0..11]``::

   key(l, v) = 0x9E3779B9 * (4l + v + 1)                  mod 2^32
   R[j]      = (a[j] ^ rotl(a[3+j], 7)) + rotl(a[6+j], 13) + key(l, j)
   S         = (a[9] ^ rotl(a[10], 7)) + rotl(a[11], 13) + key(l, 3)

The register-port side is modelled by windows. An access that starts at model
cycle *R* can be served in any cycle from *R* to *R* + 80, so the model gives
each read either one value, the set of values that the word takes in that
window (old or new, never a mix), or a range (``PAIRS`` under traffic). The
generator places port-needing accesses only where a free port appears within
every eight cycles of the window, except in the marked windows of the forced
cycle tests, where the port is used in every cycle.

After a core reset the model marks as unknown every register component that a
pair in flight could have written and every constant that a load in flight
could have written. Unknown words are not compared until they are written
again.

Case files
----------

Each case is a set of files ``tests/cases/NAME.KIND.hex`` for
``$readmemh``, one word per line, whose first line names the command that
generated it.

.. list-table::
   :header-rows: 1

   * - kind
     - one line for
     - contents
   * - ``info``
     - the case
     - counts of cycles, pairs, loads, accesses and candidates; expected
       register-port forced cycles
   * - ``cycles``
     - each model cycle
     - expected ``seq_stall`` and ``cload_ready``, check enables, reset
       levels, window flags; the issue record: source, modifiers and known bit
       of every loading slot, ``opnd_valid``, the result writes, the load
       written, the pair delivered with its latency from acceptance, and a
       checksum of the expected operands
   * - ``pairs``
     - each pair
     - pair word, first cycle offered, and whether it stays offered while
       ``seq_stall`` is high
   * - ``loads``
     - each load
     - constant number, data, first cycle offered
   * - ``regs``
     - each register-port access
     - start cycle, write, address, data, check kind and values,
       acknowledge bound
   * - ``cands``
     - each candidate value
     - 32-bit word

Testbench
---------

``clk`` runs at ``+period_ns`` (0.833 ns, the two halves differ by 1 ps) and
``clk_reg`` at 5 ns from 1.732 ns. Because 5 ns is not a multiple of 0.833 ns,
the phase between the clocks drifts by 2 ps per ``clk_reg`` cycle and sweeps
the whole core period every 2,500 core cycles. Inputs are driven and outputs sampled at
the falling edges. ``seq_pair``, ``cload_*`` and ``res_data_s*`` carry random
data whenever they are not valid, and results of operations that were not
delivered are random too.

The testbench returns the ALU's results at edge *t* + 12 for every delivery it
sees at edge *t* + 8, computed from the operands that the block showed. It
keeps its own copy of the register file and constants, written with the
results it returned and the loads it sent, and evaluates each slot of the
issue record against that copy with the visibility of the specification
(results of issue cycles up to *t* - 6). At every delivery the model's
checksum must agree with the testbench's expected operands, so that all
compared values are the model's values.

The model's cycles follow the block's with an offset that changes in two
places only:

* After a core reset the model waits at its first cycle out of reset until
  ``seq_stall`` falls.
* In a window marked for a register-port access that needs a port used in
  every cycle, one unexpected cycle of ``seq_stall`` is taken as that access's
  forced cycle, the issue cycle before it becomes an idle issue cycle, and the
  model waits one cycle. The number of such forced cycles must equal the
  number of these accesses.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - when
   * - ``seq_stall`` and ``cload_ready`` equal to the model
     - every cycle outside core resets
   * - every operand slot of every lane of every slice, loaded or held
     - every cycle, for every slot whose value is known
   * - ``opnd_valid`` equal to the model, the same in all slices
     - every cycle
   * - latency from acceptance to delivery equal to the model's, and exactly
       8 edges for a pair that issues when it enters
     - every delivery
   * - result-to-operand latency of at most 3 edges, assertion
     - every forwarded component, both forwarding registers
   * - read data: exact, one of the window's values, or within range
     - every register-port read
   * - ``reg_ack`` within 12 ``clk_reg`` cycles of ``reg_req`` (42 with a core
       reset inside the access), falling within 8 cycles after ``reg_req``
       falls, never high without a request, ``reg_rdata`` stable while it is
       high
     - every register-port access
   * - ``seq_stall`` high, ``cload_ready`` low and ``opnd_valid`` low from 6
       cycles after ``rst_n`` falls; ``seq_stall`` low within 10 cycles of
       ``rst_n`` rising, with ``cload_ready`` rising in the same cycle
     - every core reset
   * - ``reg_ack`` low from 6 ``clk_reg`` cycles into a register-port reset
     - every register-port reset
   * - all pairs accepted, all loads transferred, all accesses done
     - end of run

The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``. A run prints at
most 30 mismatches, then counts of what it checked. A watchdog fails a run
that passes its case's length by 4,000 cycles or 2 ms of simulated time.
``+trace_from=N +trace_to=M`` prints the block's and the model's
``seq_stall``, ``cload_ready`` and ``opnd_valid`` for those cycles, and
``+reg_phase=PS`` moves the first ``clk_reg`` edge.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - contents
   * - ``+test=workload``
     - 1,737
     - 1,600 pairs back to back, each with six sources in one issue cycle (an
       even and an odd register and a constant, each read by the vec3 and the
       scalar operation) and an ``xyz`` + ``w`` write of one register
   * - ``+test=splits``
     - 2,590
     - 2 to 6 distinct reads per bank or constant port, write-port conflicts
       at ``k_read`` 1, 2, 3 and 6, same-row merges, scalar-wins, pairs that
       read their own destination, disabled operations and unused sources,
       modifiers, then 500 split-heavy random pairs
   * - ``+test=masks``
     - 511
     - every vec3 mask with the scalar on another register and on the same
       one, each read back
   * - ``+test=interlock``
     - 4,179
     - producer and consumer at distances 1 to 8 with split producers,
       conflict producers, split consumers, masked writes at distance 7 and
       forced cycles in between; forwarding at distances 6, 7 and 8; 700
       dependent random pairs on eight registers
   * - ``+test=loads``
     - 3,075
     - reloads with different data, loads accepted one edge before, at and
       after pairs that read them, late reads in splits, one and two loads
       under constant reads in every cycle, register-port ``CONST`` reads
       under constant reads in every cycle, random pairs and loads on four
       constants
   * - ``+test=regport``
     - 8,944
     - every address space at rest, writes to read-only and unmapped words,
       ``PAIRS`` and its clear, ``BASE`` of six groups, a base change under
       pairs in flight, ``REG`` reads on the write edge of their row, a ``REG`` read
       under reads of both banks in every cycle, ``STATUS`` and ``PAIRS``
       under split pairs
   * - ``+test=resets``
     - 5,749
     - core resets in mid-traffic with a pair and a load offered inside the
       reset, register-port resets with an access cut off and the next access
       at once, core resets at 13 delays inside a register read
   * - ``+test=random +seed=1`` to ``3``
     - about 7,000 each
     - 1,800 random pairs in four groups with their own bases, random loads,
       gaps and register-port reads

All ten runs take about 11 s together in the testbench's own build and
26 s in the sign-off build.

Further seeds of the random case, and a denser ``stress`` case with core
resets at random points, are written by ``model/gen_cases.py --seeds 4-40
random stress`` and run with ``+test=stress +seed=N``. They are not sign-off
runs.

Figures
-------

The workload run prints, over its steady window of 1,520 issue cycles:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``packed_pairs_per_cycle``
     - 1.000
     - at least 1.0
   * - ``sources_per_lane_cycle``
     - 6.000
     - at least 6.0

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - run
     - how
   * - Design review 1: dependent chains at distances 1 to 8 with splits,
       skid waits and forced cycles
     - ``interlock``, ``random``
     - exact ``seq_stall`` and issue cycles against the model; the generator
       reports consumers at every distance, waits with the skid full and
       forced cycles between producer and consumer
   * - Design review 2: ``xyz`` + ``w`` co-issue at one pair per cycle, and a
       same-macro different-row conflict
     - ``workload``, ``splits``
     - figures above; conflict pairs take ``k_read`` + 1 cycles
   * - Design review 3: result-to-operand latency at most 3 for both
       forwarding registers
     - ``interlock``, ``workload``, ``random``
     - assertion on every component forwarded at distance 6 and 7, for R0,
       R1, R2 and S
   * - Design review 4: latency of every operation from its issue cycle, 8
       edges for pairs that do not wait
     - every run
     - latency check at every delivery
   * - Design review 5: a register-port constant read and a load under
       constant reads in every cycle, both within a stated bound
     - ``loads``
     - the load is written in its forced cycle 8 cycles after it enters the
       buffer; the ``CONST`` read takes one forced cycle and is acknowledged
       within 12 ``clk_reg`` cycles
   * - Design review 6: masked write at r = b - 1 against a read of the same
       row, and a constant reload with different data
     - ``interlock``, ``regport``, ``loads``
     - x written at distance 7 while y, z and w come from the bank on the
       write edge; ``REG`` reads of unwritten and written components of a row
       written in every cycle; reloads read back
   * - Design review 7: ``LANES`` = 2 storage per pixel
     - LANES = 2 simulation
     - see below
   * - Design review 8 to 11
     - none
     - scan and layout, outside this testbench
   * - Design review 12 and 14: split pairs, load and pair order
     - ``splits``, ``loads``
     - scalar-wins in split pairs, pairs reading their own destination, both
       orders and same-edge acceptance of loads and pairs
   * - Design review 13: every vec3 mask
     - ``masks``
     - all 16 masks written and read back
   * - Design review 15: ``REG`` read on the write edge
     - ``regport``
     - read data must be one of the row's values over the access
   * - Design review 16: core reset while an acknowledge is in transit
     - ``resets``
     - 13 reset delays inside a read; one acknowledge, correct data
   * - split pair whose vec3 and scalar write the same component
     - ``splits``, ``random``
     - scalar value read back
   * - vec3 masks ``yz``, ``yzw`` and ``xw``
     - ``masks``
     - written components read back, others unchanged
   * - load accepted before a pair that reads its constant, and pair accepted
       before a load of its constant
     - ``loads``
     - pair waits for the load; load held back until the pair's read
   * - register-port access to every space
     - ``regport``
     - ``ID``, ``PARAMS``, ``STATUS``, ``PAIRS``, ``BASE``, ``CONST``,
       ``REG`` and unmapped words
   * - each reset in mid-traffic, then an access in the first cycle that the
       port accepts
     - ``resets``
     - pair and load offered inside the core reset are taken in the first
       cycle with ``seq_stall`` low; a register read is raised at the first
       ``clk_reg`` edge after ``rst_reg_n`` rises

Fewer lanes
-----------

``tests/lanes2/run.sh`` copies the package into the build folder with
``LANES`` = 2 and simulates the block with its own testbench,
``tests/lanes2/lanes2_tb.sv``. It writes four registers (both banks, rows 0
and 127) with a value that names each pixel, answering each phase that
``opnd_valid`` marks as carrying pixels 2q and 2q + 1, then reads every
component of every pixel back through the operand slots and through ``REG``
reads. It is not bound by the testbench rules and is not a sign-off run.

Readings of the specification
-----------------------------

Where the interface specification leaves room, the model takes these
readings.

* ``cload_ready`` is high in cycle *t* exactly when the loads in the buffer at
  edge *t* plus ``cload_ready`` of cycle *t* - 1 are at most one. This is the
  most that the allocator can accept while it sees a load one edge after the
  port, and it never holds more than two loads ahead of their writes.
* A pair waits before its first issue cycle for every older load of any
  constant that it reads, so that its issue cycles stay consecutive.
* A forced cycle writes at most one load, the oldest, and a second overdue
  load takes the next cycle in which no pair is part-way.
* ``STATUS`` bits 3:2 may or may not count the load in the input register;
  both are accepted.
* The reset latencies are bounds (6 cycles to take effect, 10 cycles from the
  release of ``rst_n`` to ``seq_stall`` low), since the specification counts
  stations but not the edge of the asynchronous assertion.
* At ``LANES`` = 2 each phase of a delivery raises ``opnd_valid``.
