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
window (old or new, never a mix), or a range (``PAIRS`` under traffic). For
``STATUS`` the set holds bits 3:2 with and without the load in the model's
load input register. The generator places port-needing accesses only where a
free port appears within every eight cycles of the window, except in the
marked windows of the forced cycle tests, where the port is used in every
cycle. A write is checked for the old word that it returns in the same way,
with zero for ``CONST``, ``REG`` and unmapped words.

A ``PAIRS`` access can be marked instead (bit 38 of its register-access
word). The generator marks it only where it and the ``PAIRS`` write before
the last one are made while the block is idle, with no core reset between
them. The testbench adds the value that the last ``PAIRS`` write returned to
the value that the marked access returns, and the sum must equal the model's
exact count of pairs since the earlier write.

A ``CONST`` read that the generator marks as ordered is judged against the
loads instead of a window. It must return the newest load of its constant that
entered the buffer at or before any edge at which the core can start it (see
Readings of the specification). The generator places such a read behind a load
that older pairs hold back, so that all these edges give the same value,
except in the sweep of the ``loads`` run against a load's entry, where a load
that enters among these edges leaves either value.

A core reset is asserted in some model cycle *c*. The model then sorts the
register writes by the edge at which they are made (edge *w* + 13 for issue
cycle *w*):

.. list-table::
   :header-rows: 1

   * - write edge
     - the component after the reset
   * - *c* or earlier
     - holds the written value
   * - *c* + 1 to *c* + 6
     - unknown, since the reset may or may not have taken effect
   * - *c* + 7 or later
     - holds the value from before the write, which belongs to a lost pair

Pairs in the input and skid registers write nothing. Every constant that a
load in flight could have written is unknown. Unknown words are not compared
until they are written again.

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
     - start cycle, write, address, data, check kind and values, the
       ``PAIRS`` mark, acknowledge bound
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
delivered are random too. The register-port initiator is reset with the
port. It lowers ``reg_req`` at the first ``clk_reg`` falling edge inside
``rst_reg_n`` and raises no request before the first rising ``clk_reg`` edge
after the release.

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
       9 edges for a pair that issues on entering the issue register
     - every delivery
   * - result-to-operand latency of at most 3 edges, assertion
     - every forwarded component, both forwarding registers
   * - read data, and the old word that a write returns: exact, one of the
       window's values, within range, or for a marked ``PAIRS`` access exact
       once the last ``PAIRS`` write's value is added
     - every register-port access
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
   * - every output changes only at a rising edge of its clock (``clk_reg``
       for ``reg_ack`` and ``reg_rdata``, ``clk`` for the others)
     - every change after the first rising edge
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
     - 3,514
     - producer and consumer at distances 1 to 8 with split producers,
       conflict producers, split consumers, masked writes at distance 7 and
       forced cycles in between; a scalar-wins component read at distances
       6, 7 and 8; forwarding at distances 6, 7 and 8; 550 dependent random
       pairs on eight registers
   * - ``+test=loads``
     - 4,404
     - reloads with different data, loads accepted one edge before, at and
       after pairs that read them, late reads in splits, a load accepted
       with a pair that enters the skid register behind a conflict pair, a
       ``CONST`` read swept against the entry of a load of its constant,
       one and two loads
       under constant reads in every cycle, register-port ``CONST`` reads
       under constant reads in every cycle, ordered ``CONST`` reads behind a
       load that two older pairs hold back, 450 random pairs with loads on
       four constants
   * - ``+test=regport``
     - 9,709
     - every address space at rest, writes to read-only and unmapped words,
       ``PAIRS`` and its clear, ``BASE`` of six groups, a base change under
       pairs in flight, ``REG`` reads on the write edge of their row, ``REG``
       reads of a component written in every other cycle, a ``REG`` read of
       the odd bank under even-bank reads in every cycle, a ``REG`` read
       under reads of both banks in every cycle, ``STATUS`` and ``PAIRS``
       under split pairs
   * - ``+test=resets``
     - 10,666
     - core resets in mid-traffic with a pair and a load offered inside the
       reset, register-port resets with an access cut off and the next access
       at once, register-port resets at 13 delays across a ``REG`` read,
       register-port resets at 26 delays over a ``BASE`` write and its
       acknowledge, core resets at 13 delays inside a register read
   * - ``+test=reset_pulses``
     - 845
     - core resets of 5 to 9 cycles, each asserted in a stream of pairs
       that write xyz + w, or one vec3 and one scalar component, of a
       different register in every cycle, even and odd in turn. Every
       register of the stream is read back after the reset.
   * - ``+test=pairs``
     - 21,579
     - ``PAIRS`` cleared, a stream of pairs with a ``PAIRS`` write 20 to 50
       cycles into it, and a read once the block is idle, 62 times: first
       one-cycle pairs with no operation enabled, then pairs of 1 to 3 issue
       cycles. The clears after the first and the reads are marked
       ``PAIRS`` accesses.
   * - ``+test=random +seed=1`` to ``3``
     - about 5,200 each
     - 1,300 random pairs in four groups with their own bases, random loads,
       gaps and register-port reads

The eleven runs other than ``pairs`` take about 8 s together in the
testbench's own build and 27 to 28 s in the sign-off build, depending on the
load of the machine. The ``pairs`` run takes about 4 s in the testbench's own
build.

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
   * - ``PAIRS`` write that meets the last issue cycle of a pair, for pairs
       of 1 to 3 issue cycles
     - ``pairs``
     - the value that the write returns plus the value read once the block
       is idle equals the model's count of pairs since the clear
   * - each reset in mid-traffic, then an access in the first cycle that the
       port accepts
     - ``resets``
     - pair and load offered inside the core reset are taken in the first
       cycle with ``seq_stall`` low; a register read is raised at the first
       ``clk_reg`` edge after ``rst_reg_n`` rises
   * - core reset with register writes in flight, released while their
       write controls are still on their way to the slices
     - ``reset_pulses``
     - a write made before the assertion is read back with its value, and a
       write of a lost pair leaves the older value in every memory of both
       banks
   * - register-port reset after the core has taken a ``REG`` read and before
       it is done
     - ``resets``
     - the read is dropped and the next access is served and acknowledged
       within its bound
   * - ``CONST`` read that enters behind a load which an older pair holds
       back
     - ``loads``
     - the read waits for the load and returns its value
   * - ``REG`` read from each forwarding register
     - ``regport``
     - one of the component's values over the access
   * - ``REG`` read of the odd bank while every pair reads the even bank
     - ``regport``
     - served in an issue cycle of a pair, so no forced cycle and no extra
       ``seq_stall``
   * - pipeline model case P1: scalar-wins component read back through
       forwarding
     - ``interlock``
     - consumer offered in the next cycle and after idle cycles, issued at
       distances 6, 7 and 8; the generator confirms each distance
   * - pipeline model case P2: forwarding register 2 on the write edge
     - ``interlock``
     - the masked producer at distance 7, which writes x alone, read in x,
       y, z and w (design review 6)
   * - pipeline model case P3: load behind an older pair in the skid
       register
     - ``loads``
     - pair and load pass at one edge behind a conflict pair of 3 issue
       cycles; the pair reads the old constant and a younger pair the new one
   * - pipeline model case P4: ``CONST`` read that starts as a load enters
       the buffer
     - ``loads``
     - the load's entry swept from 7 to 23 cycles after the read may be
       raised; the value that the order gives, or either value where the
       start edge cannot be told
   * - register-port model case R1: ``reg_req`` held through a register-port
       reset
     - every run
     - excluded by the interface specification; the initiator lowers
       ``reg_req`` at the first ``clk_reg`` falling edge inside
       ``rst_reg_n`` and raises nothing before the first rising ``clk_reg``
       edge after the release
   * - register-port model case R2: register-port reset across the core's
       acknowledge
     - ``resets``
     - reset asserted at 26 delays over a ``BASE`` write; the next write
       returns the old word from before or after the cut write, and the
       following one shows that neither write was lost or repeated

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over the twelve runs
and plays the mutants of its draw against them. The runs cover every line and
branch that a legal input can reach. Three places are excluded in
``signoff/kelowna.toml``, each with its reason: the phase counter of the
allocator, which stays at zero at ``LANES`` = 4, the default of the slice's
debug source decode, since a debug read always names a bank or a forwarding
register, and the wait of the register-port side in ``DRAIN`` for the core's
acknowledge to fall, which has always fallen by then.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - lines
     - 100% (685 of 685)
     - 90%
   * - branches
     - 100% (187 of 187)
     - 90%

Each partition's configuration draws its own mutants from its own RTL and
plays them against the same runs. A mutant proved equivalent is replaced and
not counted.

.. list-table:: Mutants caught
   :header-rows: 1

   * - draw
     - ``kelowna``
     - ``slice``
     - ``alc``
     - bar
   * - over all modules
     - 30 of 30
     - 30 of 30
     - 26 of 30
     - 85%
   * - in control logic
     - 20 of 20
     - 2 of 4
     - 19 of 20
     - 70%

The slice's control draw finds only four mutants that are not equivalent,
and two of them survive: ``ren_even_e5`` and ``ren_odd_e5`` stuck at 1. No
output can show them. The allocator raises a bank's read enable in every
issue word in which a loading operand slot or a debug read selects that bank.
A read that the mutant adds therefore changes only the memory's read data,
and every slot or debug word that takes this data is preceded by a read of
its own, which replaces it. The only other way to the outputs is the test
enable of the operand clock gates, and ``scan_en`` is low outside scan shift.
The miss stands in the pending list.

The allocator's draw leaves four survivors over all modules and one in
control logic, all in the constant buffer and the issue logic: a bit of
``u_const.sk_addr_next`` stuck at 1 in the skid register's hit compare, a
term of ``u_issue.now_odd`` stuck at 0, a bit of ``u_issue.w_vreg`` stuck at
0, a bit of ``u_const.cr_ahead`` inverted, and a constant bit of
``u_const.cr_ahead_next`` inverted. The same five survive the bench of
``b0d4770`` (a run of the mutants check alone), so none follows from the
register port. The runs meet the bars with them, but no test that kills
them has been written yet, and they stand as a known weakness.

A slice write enable stuck at 1 writes the row, mask and data of a write that
the reset has cleared but whose controls are still on their way to the slices
when they leave reset. Only ``reset_pulses`` shows it, since a core reset of 10
cycles or more lets those controls drain before the slices leave reset.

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

* A pair waits before its first issue cycle for every older load of any
  constant that it reads, so that its issue cycles stay consecutive.
* A forced cycle writes at most one load, the oldest, and a second overdue
  load takes the next cycle in which no pair is part-way.
* At ``LANES`` = 2 each phase of a delivery raises ``opnd_valid``.
* A register-port request reaches the core 9 to 21 cycles after the model
  cycle from which the testbench may raise it. The testbench raises it at the
  next ``clk_reg`` falling edge, and the specification's acknowledge of about
  four ``clk_reg`` cycles leaves about two of them for the way in. Only the
  ordered ``CONST`` reads depend on this range.

Target checks
-------------

Some targets of the plan are not judged by sign-off. They are checked by
``scripts/check_floorplan.py`` for the placed top and by
``scripts/check_targets.py`` and ``scripts/flat_timing.tcl`` for the rest,
from the make targets in ``scripts/checks_targets.mk``, which write under
``build/checks``. A check whose input is missing fails.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - check
     - target
     - reads
     - limit
   * - top floorplan and scan
     - ``pnr-kelowna-check``
     - placed DEF of the top, the partitions' LEF abstracts, the kit's LEF
       files, the top's flow settings and limits
     - the rules below
   * - SLVT share
     - ``targets-slvt``
     - final DEF of each level, else its placed DEF
     - 32% of the standard cells at every level
   * - routed utilization
     - ``targets-utilization``
     - final DEF of each partition, else its placed DEF
     - 56% in the slice, 62% in the allocator
   * - latency
     - ``targets-latency``
     - testbench logs of the top's whole sign-off run, else of the sign-off
       bench run
     - 10 edges from pair input to operand output, 3 edges from a result to
       an operand
   * - static drop
     - ``targets-ir``
     - ``ir_drop_pct`` in the report of the top's and of each partition's
       whole sign-off run
     - 3% for the top and a partition together
   * - flat timing
     - ``flat-timing``
     - final netlist and extracted parasitics of every level's whole sign-off
       run
     - no negative slack, partition clock pins within 15 ps of each other,
       port registers of every slice site within 30 ps of their mean

``make -k targets`` runs the four checks of ``check_targets.py``.
``test-floorplan`` and ``test-targets`` run the checks on small bad inputs in
``tests/floorplan`` and ``tests/targets`` and expect every stated failure.

Top floorplan
~~~~~~~~~~~~~

The notch is the placement blockage at the die's upper right corner. The
check fails on any of these:

* a routing obstruction missing over the notch on one of M1 to M9, or an
  instance, row, pin, wire or via inside it (metal may reach 0.05 um above
  its lower edge, where the strip's top rail is centred)
* a slice at site 1 or 3 that is not mirrored (MY), any other partition that
  is, slices out of order or out of one row, or overlapping partitions
* a die, partition width or partition origin off the 1.728 um grid, or a
  height or origin off a row pair
* a channel between neighbouring slices wider than 12 um, or more than 12 um
  between the slices' upper edge and the notch
* ``seq_*`` off the notch's vertical edge, ``opnd_*_s<k>`` and
  ``res_*_s<k>`` off the bottom edge or outside slice *k*'s width,
  ``cload_*``, ``reg_*``, the clocks, the resets and ``scan_*`` off the left
  edge, or a port with no planned edge
* a flow setting of routing layers that differs from the limits, a port or
  signal wire above M7, or supply wires above M9
* top chains other than 18 and 19 on ``clk`` and 20 on ``clk_reg``, a chain
  with a flip-flop of the other clock, a chain that forks, loops, does not
  reach its output, is unbalanced or ends on the acknowledge synchronizer's
  first stage, a scan flip-flop on no chain, a scan flip-flop or clock gate
  without ``scan_en``, a flip-flop without scan, or a scanned flip-flop of
  ``u_core_reset`` or ``u_reg_reset``
* ``scan_in[4k+j]`` not reaching ``u_slice<k>/scan_in[j]`` alone and
  without inversion, and ``u_slice<k>/scan_out[j]`` not reaching
  ``scan_out[4k+j]`` (bits 16 and 17 with ``u_alc``)

A partition's scan path may pass buffers, inverters and pipeline flip-flops,
which must be clocked by ``clk`` and are counted in the check's output.

Counts and figures
~~~~~~~~~~~~~~~~~~

The SLVT share counts the kit's standard cells of each level in its own DEF,
without taps, fillers and decaps, and takes as SLVT every cell whose master
ends in ``_SL``. Memories and partitions are not counted. The share over all
levels, with four slices, is printed beside them.

Utilization is the area of cells, taps and macros over the core, which is the
die in both partitions. Fillers and decaps are left out. A partition that is
not routed yet is judged on its placed DEF, and the output says so. Both
checks note a placed DEF that is newer than the final one, since the final
DEF may then be from an earlier layout.

The forwarding latency is the longest one that any passing run prints
(``forwarding: longest result-to-operand latency N edges``), and at least one
result must have been forwarded. The pipeline latency is the longest that a
passing run prints for the pairs that issue on entry (``latency: longest
input-to-operand latency N edges``), against the limit of 10, and every run
must print it.

Sign-off gives one ``ir_drop_pct`` figure for each run, and the check adds
the top's figure to each partition's.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` times the top with all five partition instances
from their netlists, each with its own parasitics read at its instance, in one
session for each mode and corner: ``func`` and ``shift`` at SS for setup and
hold, and at FF for hold. The constraints are the top's, read once the
parasitics are in, with propagated clocks and the memories' 10% derates of the
partitions' own constraints. In the flat netlist the allocator's register-port
inputs are no endpoints, so the bound on that crossing is set again through
them. The mean clock arrival that the port delays count from takes in the
partitions' registers too.

A partition clock pin is a hierarchical pin in the flat netlist, so its
arrival is taken at the cells that its net reaches inside the partition. The
port registers of a slice site are its flip-flops in the fan-out of its input
pins and in the fan-in of its output pins, without the clock, reset and scan
pins, which reach nearly every register. Arrivals are midway between early
and late, and both clock targets are judged in the ``func`` mode. Each session
writes ``summary.txt`` and the worst setup and hold paths under
``build/checks/flat_timing``.

``flat-timing-trial`` runs the script on the netlists of the early sign-off
runs of the placed levels, without parasitics and before any clock tree. It
shows only that the script runs, and every line it prints is marked as a
trial.

Own checks
----------

Seven checks of the project's own stand beside the testbench: a scan shift
simulation of each placed level, a four-state simulation of the RTL through
reset, a directed bench of ``PAIRS`` writes into streams of pairs, directed
benches of register-port resets and access times, a structural check of
the resets in the top's synthesized netlist, and a measurement of the gaps at
short edges on M1 to M3 of each level's GDS. The targets of the first two and
the last are in ``scripts/checks.mk``, those of the benches in
``tests/pairs/pairs.mk``, ``tests/regreset/regreset.mk`` and
``tests/regtime/regtime.mk``, and those of the reset check in
``scripts/resets.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - run
     - output
   * - ``scan-slice``, ``scan-alc``, ``scan-kelowna``
     - scan shift simulation of one level
     - ``build/scan/LEVEL/STAGE``
   * - ``scan-faults``
     - the scan check on broken copies of the allocator's netlist
     - ``build/scan/faults``
   * - ``xcheck``
     - four-state run of ``kelowna`` through both resets
     - ``build/xcheck``
   * - ``xcheck-faults``
     - the same run on a copy of the RTL with one reset removed
     - ``build/xcheck/faults``
   * - ``pairs-lanes``
     - directed bench of ``PAIRS`` writes at ``LANES`` = 2, 3 and 4
     - ``build/pairs/lanesN``
   * - ``regreset-lanes``
     - directed bench of register-port resets at ``LANES`` = 2, 3 and 4
     - ``build/regreset/lanesN``
   * - ``regtime-lanes``
     - directed bench of register-port access times at ``LANES`` = 2, 3
       and 4
     - ``build/regtime/lanesN``
   * - ``reset-check``
     - reset check of the top's synthesized netlist
     - ``build/resets/report.txt``
   * - ``reset-check-bad``
     - the reset check on hand-written netlists
     - ``build/resets/fixtures``
   * - ``short-edges-slice``, ``short-edges-alc``, ``short-edges-kelowna``
     - gaps at short edges on M1 to M3 of one level's final GDS, whole die
     - ``build/short_edges/LEVEL.txt``
   * - ``short-edges-faults``
     - the same check on drawn layouts that break each rule once
     - a temporary folder

Gaps at short edges
~~~~~~~~~~~~~~~~~~~

The sign-off's DRC runs the flow's KLayout deck for ASAP7, on a sample of
the 10 um windows of a large die (336 of the top's 1,679). Each of that
deck's spacing rules for M1 to M3 (``M3.S.1`` to ``M3.S.4-5``) drops every
marker that touches an edge of another length class than its own, so no
rule reports a gap between a short edge (a wire's tip, or the 0.034 um side
of a via pad) and a long one. The top's M3 wires to the slices' lower pins
ended 14 nm under the M3 pads of the slices' supply stacks, and a run of the
drc check alone with ``--seed 1`` (drc-seed1, on pnr-kelowna-63), whose
windows cover the first of those places, passed with no M3 marker.
``signoff/pending`` lists this as a 'tool:' row, ``drc-deck``.

``scripts/short_edge_gaps.py`` stands in. It reads M1, M2 and M3 of a
level's final GDS, drawing and pin datatypes merged, over the whole layout,
finds every pair of facing edges (projection metrics, whole edges) closer
than 31 nm and every corner pair closer than 20 nm, and holds each to the
value that the ASAP7 design rule manual, section 3.12, gives for the two
edges' lengths: 18 nm side to side (both edges over 36 nm), 25 nm tip to
side, 27 nm tip to tip (both 24 to 36 nm), 31 nm where a tip is narrower
than 24 nm, and 20 nm corner to corner. Every gap is judged, the kit's cells
included. It fails on any gap below its value, and stops (exit 2) on a
missing file or a layer without shapes. ``make short-edges-faults`` draws a
layout that meets each value exactly, which must pass, one that breaks each
rule once (a pad's side 21 nm from a wire, a tip 14 nm under a pad, sides
16 nm apart, tips of 18 nm 27 nm apart, tips of 30 nm 24 nm apart, corners
19.8 nm apart, and a pin shape on the pin datatype alone), each of which
must fail with that rule alone, a layout without M3 and a missing file.

On the layouts of pnr-kelowna-63 (run short-edges-1, 2026-12-26) the check
found 1,649 gaps in the slice, 169 in the allocator and 7,176 in the top,
all of rule M3.S.2 and none on M1 or M2: every one but five a wire's side
21 nm from the 0.034 um side of the M3 pad under a VDD strap, the five the
top's wire tips 14 nm under the slices' pads at slice 2's lower edge,
(388.947, 5.369) to (453.837, 5.383) um. The strap offset of 0.306 um and
the abstracts' M3 obstructions past the outline (floorplan document,
sections Supply grid and Top level) remove both causes: on the present
layouts (pnr-kelowna-70, run short-edges-4, and final-slice-14 and
final-alc-14, run short-edges-2) the check finds no gap below its value on
M1, M2 or M3 of any level. The drawn layouts of ``make short-edges-faults`` each fail with
their rule, and the first trial of the top with the new abstracts, whose
mirrored slices the GDS merge had placed one width off, failed with 247,391
gaps, among them M1 shapes 6 nm apart where slice 1 lay over slice 2.

The check covers M1 to M3 only. M4 and above keep the deck's rules, on the
deck's windows, and the deck's handling of their tips was not reviewed.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift.py`` writes a gate-level netlist of the level from the
DEF of a layout stage, the placed one for the partitions
(``SCAN_STAGE=placed``, or ``final`` for the routed database) and the final
one for the top, whose logic ECO changes a chain after placement
(``SCAN_STAGE_kelowna``), and traces every
chain from ``scan_in[i]`` through buffers and inverters to ``scan_out[i]``.
The chain order is the one found in the netlist. The trace fails on a chain
that breaks, forks, loops, ends on another output, mixes clocks or inverts
its input, on a scan flip-flop that is on no chain, on a net with two drivers,
and on an inner net that bears the name of a port, which the netlist writer
would short to that port. A plain flip-flop counts as a stage only where no
scan stage follows, as on the top's pipeline flip-flops of the slice chains.

The netlist is then simulated in Verilator with the kit's cell models, copied
for the three thresholds, and the memory models in ``models/``. The testbench
``tests/scan/scan_tb.sv`` holds ``scan_en`` high and shifts a pseudo-random
pattern of the chain's length plus 100 bits through all chains at once, with
every clock port on the same 10 ns waveform. Each output must show the
pattern delayed by exactly the traced number of flip-flops, with the traced
inversion, at every bit once the chain has filled. On a mismatch the script
reports the delay and inversion that the output shows instead, where one
fits.

The kit's flip-flop tables change their outputs at once. In a zero-delay run a
flip-flop behind a clock gate, whose edge comes a delta later, then took the
new value of the flip-flop ahead of it, and two slice chains came out 10 and 2
stages short. The copy of the models therefore updates flip-flop outputs in the
non-blocking region, which is what the clock tree and hold repair ensure in
the layout.

At the top the partitions are hard macros. Their chains are simulated at
their own level, and at the top a stub passes each partition's ``scan_in`` to
its ``scan_out``. The check requires that top chain 4k + j passes
``scan_in[j]`` of ``u_slice<k>`` and that chains 16 and 17 pass those of
``u_alc``, with even inversion and nothing but buffers, inverters and the
top's pipeline flip-flops between port and pin. The top's own chains 18 to
20 are simulated on the top netlist.

The check leaves out timing (the run has no delays and no SDF), the capture
cycle and test coverage.

X check after reset
~~~~~~~~~~~~~~~~~~~

``tests/xcheck/xcheck_tb.sv`` simulates the RTL of ``kelowna`` with the
memory and clock-gate models in the four-state simulator, where every
register and memory starts at X. The inputs are idle: ``seq_valid``,
``cload_valid``, ``reg_req`` and ``scan_en`` are low, and the data inputs
that an idle port ignores (``seq_pair``, ``cload_addr``, ``cload_data``,
``res_data_s*``, ``reg_we``, ``reg_addr``, ``reg_wdata``) are X. Both clocks
run (833 ps and 5 ns), and both resets are low from 1 ns for 20 ns.

``seq_stall``, ``cload_ready`` and ``opnd_valid_s0`` to ``opnd_valid_s3``
are sampled at every falling edge of ``clk`` from the sixth cycle after the
assertion, and ``reg_ack`` at every falling edge of ``clk_reg`` from the
second, through the reset and 1,000 cycles after it. None may be X or Z, and
``seq_stall`` must fall and ``cload_ready`` rise within 10 cycles of the
release. ``scan_out`` is not checked. The data outputs ``opnd_data_s*`` and
``reg_rdata`` are not reset and stay X throughout an idle run, which is
allowed, since ``opnd_valid`` and ``reg_ack`` qualify them.

The check leaves out traffic, a reset in mid-traffic, the netlists, and X
that only a read of an unwritten memory word would bring.

``PAIRS`` under streams of pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/pairs/run.sh`` copies the package into the build folder with
``LANES`` = 2, 3 and 4 and simulates the block at each with the bench
``tests/pairs/pairs_tb.sv``. The bench offers a pair with neither operation
enabled whenever ``seq_stall`` is low. Each trial clears ``PAIRS`` while the
block is idle, starts a stream of pairs, writes ``PAIRS`` a chosen number of
clocks into the stream, ends the stream and reads ``PAIRS`` once the block
is idle again. The value that the write returned plus the value read must
equal the number of pairs issued, and the next clear must return the value
read.

The write is placed at every offset from 8 to 31 clocks into the stream,
each with ``clk_reg`` rising once in the high half and once in the low half
of ``clk``, and an offset that is not reached in both halves fails the run.
Every lane count is run, and a failure at any one fails the target.

Register-port resets
~~~~~~~~~~~~~~~~~~~~

``tests/regreset/run.sh`` builds ``tests/regreset/regreset_tb.sv`` at
``LANES`` = 2, 3 and 4 in the same way. The initiator drives the port at the
falling edges of ``clk_reg``, except at the assertion of ``rst_reg_n``, where
it lowers ``reg_req`` and drives other fields at once, as an initiator reset
with the port may, and after a short pulse, where it raises its next request
just after the first rising edge after the release, the earliest that the
interface specification allows. The bench has three kinds of trial:

* 720 trials with ``rst_reg_n`` asserted at ten points of each of the cycles
  before, at and after the registration of a request (a read of ``ID`` or a
  write of ``BASE``), with a ``BASE`` write, a ``PAIRS`` write, a ``CONST``
  read or a ``REG`` read driven in reset and the release four to six edges
  later. Every ``BASE`` word and ``PAIRS`` are then read back. A word must
  hold its value from before the trial, and a write in progress may have
  been made once or not at all. Reads driven in reset are judged only by the
  values read back.
* 24 pulses that span no ``clk_reg`` edge across a request, each followed by
  a new ``BASE`` write, which must return the old value of its word and be
  made once.
* 90 such pulses in the three cycles before ``reg_ack`` would rise for a
  request, found by an undisturbed run of the same request first, each
  followed by a new request that must be answered with its own data while
  ``reg_ack`` stays low until then. The bench fails unless some pulses land
  while the handshake sees the core's acknowledge.

The bench runs at one clock ratio, 6 ``clk`` edges per ``clk_reg`` period,
and without crossing delays, so it cannot reach the case of the
register-port protocol model that needs 5 (Kelowna-RF protocol models,
section R4). The model covers that case.

Register-port access timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/regtime/run.sh`` builds ``tests/regtime/regtime_tb.sv`` at ``LANES``
= 2, 3 and 4 in the same way. One simulation runs ``clk`` at 0.833 ns and
``clk_reg`` at 5, 6 and 7 ``clk`` periods, each without and then with idle
pairs streaming. Both clocks come from one process of delays, with
``clk_reg`` 0.4 ns after ``clk``, so that no ``clk`` edge falls close to a
``clk_reg`` edge. The initiator raises ``reg_req`` just after a rising edge
*E* for a read of ``ID``, ``PARAMS``, ``STATUS``, ``PAIRS``, a ``BASE`` word
or an unmapped word, or a write of ``BASE`` or ``PAIRS``, in eight shuffled
rounds at each setting with random groups, data and gaps. ``reg_ack`` must be
low just after edges *E* + 1 to *E* + 4 and high just after *E* + 5, and the
read data and the old words that writes return must be right. Each run checks
963 accesses.

Reset check
~~~~~~~~~~~

``scripts/check_resets.py`` reads the top's synthesized netlist with the
kit's and the memories' Liberty. The partitions are black boxes, whose pin
directions come from their RTL. From each reset port (``rst_n`` and
``rst_reg_n``) the check follows the asynchronous clears of the flip-flops
that the port reaches, and takes the outputs of those flip-flops as
asynchronously asserted nets too. It fails where one asynchronously asserted
net is sampled by more than one flip-flop, or where a flip-flop that samples
one drives more than one flip-flop or a partition input. A missing file, an
unknown cell, an unparsed statement, an unknown port, or a reset that reaches
no flip-flop that samples it, stops the check with an error.

``reset-check-bad`` runs the check through ``tests/resets/run.py`` on
hand-written netlists, each with the result that it must give. Two pipelines
must fail: a core reset whose single station samples the synchronizer's
asynchronously cleared output and drives all six copies, and a register-port
reset whose synchronizer output, cleared at once, is sampled by the three
handshake registers. A pipeline in which each reset is sampled once
and handed on by one flip-flop must pass, and the broken inputs must stop the
check with their error.

Results
~~~~~~~

The runs of 2026-12-22 were made in the working tree at commit ``0108a99``,
on the layouts written that day, with two threads.

.. list-table:: Scan shift simulation
   :header-rows: 1

   * - level
     - stage
     - chains
     - flip-flops per chain
     - result
     - time
   * - ``slice``
     - placed
     - 4
     - 1,301 each
     - pass
     - 507 s
   * - ``slice``
     - final
     - 4
     - 1,301 each, with 273 to 353 buffers on the paths
     - pass
     - 522 s
   * - ``alc``
     - placed
     - 2
     - 840 each
     - pass
     - 55 s
   * - ``alc``
     - final
     - 2
     - 840 each, with 32 and 44 buffers on the paths
     - pass
     - 48 s
   * - ``kelowna``
     - placed
     - 21
     - 0 to 15: 4 pipeline flip-flops and their slice's chain, so 1,305
       at the ports; 16 and 17: the allocator's chains, wired straight; 18
       and 19: 1,135 each; 20: 89 of ``clk_reg``
     - pass
     - 71 s

Every scan flip-flop of each level is on a chain, every chain passes its
input unchanged, and every compared bit matched. Most of the slice's time is
the build of its simulation. Earlier runs of the same day, on layouts
written before the scan stitching removed the tie cells and buffers that had
held the scan outputs low, failed every level on the name check::

    FAULT netlist: inner net scan_out[0] is not the net of port scan_out[0]

.. list-table:: Bad inputs
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``scan-faults``
     - two neighbours in the middle of the allocator's chain 0 exchange
       their scan inputs
     - caught by the trace: ``1 of 1680 scan flops are on no chain``,
       ``chain 0 inverts its input``
   * - ``scan-faults``
     - the first of them has its scan enable tied low
     - caught by the shift: ``chain 0: 456 of 940 bits differ, no delay
       fits``
   * - ``xcheck-faults``
     - the reset of ``ir_valid`` in ``alc_issue`` is removed
     - caught: ``seq_stall`` is X from core cycle 29, the cycle in which
       it falls in the good run

The unchanged allocator netlist passes in the same ``scan-faults`` run.

The X check passed in under a second. All control outputs were X at the
assertion of the resets and known from the sixth cycle on. ``rst_n`` was
sampled high from core cycle 25, ``seq_stall`` low and ``cload_ready`` high
from cycle 29, and 1,029 core cycles and 171 ``clk_reg`` cycles were
checked. After the run every bit of ``opnd_data_s0`` to ``opnd_data_s3``
and of ``reg_rdata`` was still X.
