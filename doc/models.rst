Kelowna-RF protocol models
==========================

Two Murphi models check the protocols of Kelowna-RF before and beside the
RTL. The register-port model follows the four-phase handshake across the
``clk_reg`` and ``clk`` domains as built in ``top_reg_port`` and
``alc_regport``, with both synchronizers and both resets. The pipeline model
follows the allocator's pipeline of the interface specification cycle by
cycle, with all its tables, and compares every operand that it delivers with
an architectural state that is updated in acceptance order. Both are written
for rumur at the smallest size at which requests collide. In either model a
message that the receiving state does not expect is an error.

Running the models
------------------

``make model`` installs rumur from the distribution when it is missing and
runs the Makefile in ``model/murphi``, outside CI. For each model it
translates the model with ``rumur --threads 2``, compiles the checker with
``cc -O2 -mcx16`` and runs it under a limit of 300 s, with all output under
``build/murphi``. A model passes only when the checker exits with status 0 and
ends with ``No error found``. A failed assertion, a deadlock, a liveness
property that is violated or not proved, and a run past the limit all fail the
target.

.. list-table:: Runs of ``make model`` on 2 threads
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
     - memory
   * - ``regport.m``
     - pass
     - 4,261,759
     - 15,555,631
     - 20 s
     - 200 MB
   * - ``pipeline.m``
     - pass
     - 16,817,479
     - 45,202,087
     - 144 s
     - 1.1 GB

Both models pass, so ``make model`` passes.

The pipeline checker is generated with ``--pack-state off``, which takes 40%
more memory than packed states and a fifth less time (about 200 s packed).

Liveness in rumur
~~~~~~~~~~~~~~~~~

A rumur ``liveness`` property holds when, from every reachable state, a state
that satisfies it can be reached. It does not require every path to reach such
a state, so it rules out lock-up but not starvation under an unfair schedule.
The checker decides it after the search. It marks every state from which a
satisfying state was seen, and sweeps the stored states until no mark is
added. If any state is still unmarked, it reports the property as violated
with a trace to that state and exits with status 1. The line
``N constraints remaining`` is printed before that sweep, and the lines
``... proved in 1s, with M remaining`` are progress reports printed at most
once a second. Neither is a final count, and the checker prints none. A run
that shows a large remaining figure and then ``No error found`` has proved the
property for every state.

Because possibility is weaker than the requirement, both models state
completion as bounded response. A counter for each waiting request fails an
assertion when it passes a stated number of cycles in which no reset is
asserted, and the exhaustive search decides these assertions like any other.
``regport.m`` also keeps a liveness property. ``pipeline.m`` has none, because
its bounds imply it and the final sweep would triple its run time.

Register-port model
-------------------

The model interleaves edges of the two clocks. Each ``clk`` edge updates the
core side, the request synchronizer and ``req_core``, and each ``clk_reg``
edge updates the ``clk_reg`` side, the acknowledge synchronizer, the
register-port reset's synchronizer and station, and the initiator. Either
reset can be asserted or released between any two edges.

.. list-table:: Contents
   :header-rows: 1
   :widths: 25 75

   * - part
     - modelled as
   * - initiator
     - raises ``reg_req`` with its fields, holds them until it sees
       ``reg_ack``, lowers ``reg_req`` at that edge or later, waits for
       ``reg_ack`` low, and may raise the next request at that edge or later.
       It is reset when ``rst_reg_n`` is asserted, lowers ``reg_req`` at once
       and may drive any fields. After the release it raises a request no
       earlier than just after the first ``clk_reg`` edge.
   * - ``clk_reg`` side
     - the states ``IDLE``, ``BUSY``, ``DONE``, ``DRAIN``, ``WAKE`` and
       ``SETTLE`` of ``top_reg_port``, with ``WAKE`` as the reset state, and
       the registered ``reg_req``, which is cleared with the handshake and
       on which ``IDLE`` raises ``rac_req``. The request word is loaded while
       both the registered request and ``rac_req`` are low, ``reg_ack`` is
       gated with ``rst_reg_sync_n`` and the station, and ``reg_rdata`` is
       loaded in ``BUSY`` with the acknowledge seen, in reset too.
   * - core side
     - idle, busy or acknowledging, as in ``alc_regport``. It acts on
       ``req_core``, the synchronized request registered once more. It starts
       on a high ``req_core``, abandons the access when ``req_core`` falls,
       and makes it 1 to 28 cycles after the start. In reset it keeps
       ``rac_ack`` while ``req_core`` is high, and an access that ends on a
       reset edge loads ``rac_rdata`` without raising ``rac_ack``.
   * - synchronizers
     - two flip-flops in each direction, and ``req_core`` behind the request
       synchronizer, none of them reset
   * - resets
     - the core reset as the allocator sees it, at least one ``clk`` edge
       long, and ``rst_reg_n`` as it reaches the flip-flops. It is asserted
       and released between ``clk_reg`` edges and may span any number of
       edges, or none. The cleared flip-flop of ``u_reg_reset`` reads low from
       the assertion until the first edge after the release,
       ``rst_reg_sync_n`` and the station follow, and the handshake's
       registers take the reset at each edge before which the station is low.
       The handshake is thus held from the third edge after the assertion to
       the third edge after the release, and ``reg_ack`` is low from the first
       edge after the assertion.

Between two ``clk_reg`` edges there are 5 to 7 ``clk`` edges, which is the
block's 6 with the drift of the phase of the two clocks. The design plan
bounds the crossing paths to one core period. A synchronizer may therefore
sample a signal that changed at the last edge of the other clock old or new,
and a word that changed then may be captured mixed, while any earlier change
has arrived. A request is named by its age, the current one, one of the four
before it, or older. Only the current request may be acknowledged, and an
access that a register-port reset cuts is made, if at all, before the
initiator raises a fourth request after it. With pulses that span no
``clk_reg`` edge it can raise three, each cut by the next pulse. The fifth age
serves the initiator of R6, which can raise four. Every access is modelled as
a read, since a write differs only in its effect, and an effect counts as the
access being made.

.. list-table:: Properties
   :header-rows: 1
   :widths: 25 75

   * - property
     - assertion
   * - every request completes
     - With both resets released, ``reg_ack`` rises by the 14th ``clk_reg``
       edge after ``reg_req`` rises. For a request raised before the
       register-port reset has left the handshake, the edges are counted from
       the third edge after the release. The initiator sees ``reg_ack`` low
       within 2 edges of lowering ``reg_req``, and it can always return to
       idle (liveness).
   * - data
     - An acknowledged read returns the data of its own request, and
       ``reg_rdata`` holds it while ``reg_ack`` is high. Neither the request
       word nor ``rac_rdata`` is captured at an edge at which it may be
       changing.
   * - ownership
     - An access is made at most once per request and never for an older
       request or with the fields that the initiator drives without one. An
       access that a core reset abandoned before it was made is made after
       the reset.
   * - order
     - No ``reg_ack`` comes without a request or before the access, and
       ``rac_req`` rises only when the core is idle.
   * - unexpected messages
     - The acknowledge seen in ``IDLE``, ``reg_req`` low in ``BUSY`` while no
       register-port reset is on its way, and ``req_core`` falling under a
       busy core other than by a register-port reset are errors.

Results
~~~~~~~

The handshake as built passes the model at the block's 5 to 7 ``clk`` edges
per ``clk_reg`` period, with ``rst_reg_n`` pulses of every length. The ratio
and the length of the reset decide the argument for ``WAKE`` and ``SETTLE``,
so the model is also run with ``WAKE`` alone (``WAKE_CYCLES`` = 1, ``WAKE``
goes to ``DRAIN``), with neither (``WAKE_CYCLES`` = 0, the reset state
``DRAIN``), with lower limits of the ratio down to 2, always up to 7 edges,
and with ``PORT_RESET_EDGES`` = 1, by which ``rst_reg_n`` spans at least one
``clk_reg`` edge. These runs use a bound of 20 edges on ``reg_ack``, so that
only the handshake decides them. R3 is "request word sampled while it
changes", and R2 and R4 are "acknowledge seen while idle".

.. list-table:: Fewest ``clk`` edges per period against ``WAKE`` and reset length
   :header-rows: 1

   * - handshake
     - ``rst_reg_n``
     - 2 and 3
     - 4 and 5
     - 6
   * - ``WAKE`` and ``SETTLE``, as built
     - any length
     - R3
     - pass
     - pass
   * - ``WAKE`` and ``SETTLE``, as built
     - across an edge
     - R3
     - pass
     - pass
   * - ``WAKE`` alone
     - any length
     - R3
     - R4
     - pass
   * - ``WAKE`` alone
     - across an edge
     - R3
     - pass
     - pass
   * - neither
     - any length
     - R3
     - R2
     - R2
   * - neither
     - across an edge
     - R3
     - R2
     - pass

A pulse that spans no ``clk_reg`` edge holds the handshake in reset at one
edge, the third after the assertion, and a longer one at two edges or more.
With ``WAKE`` and ``SETTLE`` the handshake is safe from 4 ``clk`` edges per
period for a reset of any length. ``WAKE`` alone is safe from 4 edges only for
a reset that spans an edge, and for the shortest resets only from 6. Without
either, the handshake is safe only for a reset that spans an edge and from 6
``clk`` edges per period.

.. list-table:: Bound on ``reg_ack`` in ``clk_reg`` edges, as built
   :header-rows: 1

   * - ``clk`` edges per period
     - ``rst_reg_n`` of any length
     - ``rst_reg_n`` across an edge
   * - 6 and 7
     - 12
     - 12
   * - 5 to 7
     - 14
     - 13
   * - 4 to 7
     - 16
     - 15

Each bound is the lowest with which the model passes, all for the same access
time, and counts the edges as the property does, from the third edge after
the release for a request raised before the register-port reset has left the
handshake. The model keeps ``REQUEST_LIMIT`` = 14. The longest waits belong to
requests raised during a register-port reset or just after it, which wait for
``WAKE``, ``SETTLE`` and ``DRAIN``. After a pulse that spans no edge the core
may still give a one-cycle acknowledge for the access that the reset
withdrew, and at 5 ``clk`` edges per period ``u_ack_sync`` may still show it
when ``DRAIN`` first looks, so ``DRAIN`` waits one edge more. A request raised
at the third edge after the release, behind an access of 28 ``clk`` cycles,
then sees ``reg_ack`` rise at the 14th edge after it.

A variant of the model counts the ``clk_reg`` edges after the release of
``rst_reg_n`` and checks a separate bound for the requests raised at a given
edge after the release or later that meet no reset. Its lowest bounds are
these, for the model's access time of 1 to 28 ``clk`` cycles, which covers
``LANES`` = 4, and for one of 1 to 33 cycles, which covers ``LANES`` = 2 and 3,
where an issue cycle lasts two clocks:

.. list-table:: Bound on ``reg_ack`` by the edge after the release at which the request is raised
   :header-rows: 1

   * - access time, ``clk`` edges per period
     - 1st
     - 2nd
     - 3rd
     - 4th
     - 5th
     - 6th or later
   * - 1 to 28 cycles, 5 to 7
     - 16
     - 15
     - 14
     - 13
     - 12
     - 11
   * - 1 to 28 cycles, 6 and 7
     - 14
     - 13
     - 12
     - 11
     - 10
     - 10
   * - 1 to 33 cycles, 5 to 7
     - 17
     - 16
     - 15
     - 14
     - 13
     - 12
   * - 1 to 33 cycles, 6 and 7
     - 15
     - 14
     - 13
     - 12
     - 11
     - 11

The handshake is back in ``IDLE`` by the sixth edge after the release at 6
and 7 ``clk`` edges per period, and by the seventh at 5, where ``u_ack_sync``
may still show the acknowledge of an access that a pulse withdrew. A request
registered by then waits as long as any other, and one raised earlier waits
an edge more for each edge by which it is earlier. With the model's access
time, a request raised at the fifth edge after the release or later keeps the
bound of 12 edges at 5 to 7 ``clk`` edges per period, and one raised at the
fourth may wait 13. The model allows 5 ``clk`` edges in every period, while
the block's clocks give 6 on average, so it takes a long access as longer
than it is, and the bound for the longer access time is derived from the RTL.

The derivation uses ``clk`` at 0.833 ns, ``clk_reg`` at 5 ns and crossing
paths of up to one core period. ``top_reg_port`` raises ``rac_req`` at the
second ``clk_reg`` edge after ``reg_req`` rises, the edge after the one that
registers it. The acknowledge of the previous access is seen low in ``DRAIN``
by the edge at which the initiator raises its next request, so ``DRAIN`` adds
no edge. The allocator starts the access within five core cycles of
``rac_req`` (the crossing, ``u_req_sync`` and ``req_core``). Its acknowledge
crosses back within one core period and passes ``u_ack_sync``, and
``reg_ack`` rises at the next edge. The longest accesses are these, with
clocks and edges counted from the edge at which the allocator starts the
access:

* At ``LANES`` = 4, a ``REG`` read whose forced cycle is delayed from clock 8
  to clock 13 by a pair that starts in clock 7 and reads its bank in six
  issue cycles. The debug word returns 11 clocks later, and the acknowledge
  rises at edge 24.
* At ``LANES`` = 2 and 3, the same ``REG`` read behind a pair that starts in
  clock 7 and takes seven issue cycles of two clocks, the last a write-port
  conflict. A pixel of phase 1 is served in the second clock of that cycle,
  clock 20, and the acknowledge rises at edge 31.
* At ``LANES`` = 2 and 3, a ``CONST`` read behind a load that an older pair
  in the skid register holds back. The pair in the issue register waits for
  the interlock until clock 2 and takes seven issue cycles. The skid pair
  then waits for the interlock until clock 20 and reads the load's constant
  as its fifth, in clocks 28 and 29. The load is written in clock 30, the read
  is served in clock 31, and the acknowledge rises at edge 33.

The acknowledge thus reaches ``u_ack_sync`` at most 30 core periods after
``rac_req`` at ``LANES`` = 4, which is five ``clk_reg`` periods, so it may miss
the fifth edge, and at most 39 at ``LANES`` = 2 and 3, between the sixth and
the seventh. ``reg_ack`` then rises at the 10th ``clk_reg`` edge after
``reg_req`` at the latest at ``LANES`` = 4, and at the 11th at ``LANES`` = 2
and 3, as in the model's variant with 33 cycles at 6 and 7 ``clk`` edges per
period. After a register-port reset the handshake is back in ``IDLE`` by the
seventh edge after the release (the synchronizer, the station, ``WAKE``,
``SETTLE`` and two edges of ``DRAIN``), since the acknowledge of a withdrawn
access may reach ``u_ack_sync`` at the fourth edge. A request raised at the
fifth edge after the release therefore gets ``rac_req`` one edge late and
sees ``reg_ack`` by the 12th edge at ``LANES`` = 2 and 3, and one raised at
the fourth by the 13th. At ``LANES`` = 4 the bound of 12 holds from the fourth
edge. The interface specification gives 12 edges for every ``LANES``, for
requests raised at least five ``clk_reg`` cycles after the release, that is
at the fifth edge after it or later.

Register-port decisions
~~~~~~~~~~~~~~~~~~~~~~~

* The initiator belongs to the register-port reset domain. It lowers
  ``reg_req`` when ``rst_reg_n`` is asserted and raises no request before
  the first ``clk_reg`` edge after the release, as the interface
  specification requires in section Resets. While the reset is asserted it
  ignores ``reg_ack``, which may still show the cut request up to the first
  ``clk_reg`` edge after the assertion. An initiator that holds ``reg_req``
  through the reset gets a second access with whatever fields it then drives
  (R1), and one that raises a request between the release and the next
  ``clk_reg`` edge can have it made twice (R6).
* The initiator changes its outputs only after ``clk_reg`` edges, except at
  the assertion of ``rst_reg_n``.
* A request that a register-port reset cut off may or may not have been made.
  It is made at most once.
* A synchronizer flip-flop resolves within one cycle. Two-flop resolution is
  the synchronizer's own design margin, not part of the protocol.
* The access time on the core side is 1 to 28 ``clk`` cycles, enough at
  ``LANES`` = 4 for a ``REG`` read that takes its forced cycle and then waits
  for its debug word.
* The model starts with both resets asserted and the handshake in reset, as
  the power-up rule of the interface specification (section Resets) makes
  it. ``u_req_sync`` and ``req_core`` then read low, because ``rac_req`` is
  low before ``rst_n`` is released and the allocator leaves reset five
  ``clk`` edges after the release. The acknowledge synchronizer may read
  either value.

Left out: the address map and the data paths behind an access, the allocator's
pipeline (replaced by the access time), the core reset pipeline ahead of the
allocator (the model acts on the allocator's reset directly), scan and clock
gating.

Pipeline model
--------------

Each clock cycle is three rules. The issue rule takes a forced cycle or the
issue decision of the pair in the issue register, checks the reads of the
issue cycle, makes the deliveries, lets the requests use the ports that are
left free, writes the bank, and sets ``seq_stall`` and ``cload_ready`` of the
cycle. The mark rule may give one of the cycle's new results the marked value.
The edge rule applies the inputs of the cycle and the edge: a pair that moves
from the pair input register to the issue or skid register, a load that moves
from the top's load input register to the allocator's or a register-port
access that starts, and the load in the allocator's load input register, which
enters the buffer. The issue rule has no inputs, so its work is done once for
every state, and the edge rule only branches.

The allocator captures ``seq_valid`` and ``seq_pair`` in the pair input
register, with no logic ahead of it, and decodes the pair behind it. A pair
accepted at edge *t* enters the issue or skid register at edge *t* + 1. A load
transferred at edge *t* passes the top's load input register and the
allocator's own, and enters the buffer at edge *t* + 2. Nothing reads the pair
input register or the top's load input register before its content moves on,
so the model keeps each as the bit that it captured (``seq_stall`` or
``cload_ready`` of the cycle before) and chooses the pair or the load at the
edge at which it moves on. The extra register on the register port's
synchronized request (``req_core``) only delays the start of an access, which
the model chooses freely.

``seq_stall`` and ``cload_ready`` keep their timing at the pins, so the RTL
computes each from the state of the next cycle and registers it. The model
computes them in the issue rule of that cycle from the same state, which gives
the same values and adds no state. ``seq_stall`` is high when the issue
register holds a pair that has issue cycles left after the cycle or does not
issue in it because it waits. ``cload_ready`` is high when the loads in the
buffer after the cycle's edge, plus one for a high ``cload_ready`` in the cycle
before, are at most one.

The model has 16,817,479 states and fires 45,202,087 rules in 147 s on 2
threads, with 1.1 GB of memory. That is two states more than before the
input registers were added (the first cycle, in which both are still closed),
because the change is a retiming. The issue logic sees every input one clock
later, and the stall and ready that admit the inputs are the same functions of
its state as before.

.. list-table:: Tables
   :header-rows: 1
   :widths: 30 70

   * - table
     - content
   * - pair input register
     - the ``seq_stall`` that it captured
   * - issue and skid registers
     - the pair, the issue cycles it has taken, its acceptance tag and the
       constants as left by the loads accepted before it
   * - issue history
     - the writes of issue cycles *t* - 1 to *t* - 4 with their values, of
       which *t* - 1 and *t* - 2 serve the interlock, *t* - 3 forwarding
       register 1 and *t* - 4 forwarding register 2 (its write falls on the
       read edge)
   * - bank
     - the writes of issue cycles up to *t* - 5
   * - constant file, load input registers and load buffer
     - the ``cload_ready`` that the top's load input register captured, the
       load in the allocator's, and two loads in the buffer with their ages
       and their order against the pairs in the issue and skid registers
   * - register-port access
     - a ``REG`` read of one bank, or a ``CONST`` read with the loads that
       entered before it and its expected value, and its age
   * - architectural state
     - registers updated at each delivery in acceptance order, the vec3
       results before the scalar result, and constants updated at the edge at
       which each load enters the buffer

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - block
     - model
   * - ``ALU_LATENCY``
     - 4
     - 1
   * - interlock distance, forwarding registers 1 and 2
     - 6, 6, 7
     - 3, 3, 4
   * - ``FORCE_WAIT``
     - 8
     - 2
   * - physical registers
     - 256 per lane in two banks
     - 4, two rows in each bank
   * - components
     - 4, in two memories per bank
     - 2 (x and z), one per memory
   * - constants
     - 256
     - 2
   * - sources per pair
     - 3 vec3 and 3 scalar
     - 1 vec3 (two slots) and 1 scalar
   * - thread groups, lanes
     - 16, 16
     - 1 with base 0, 1
   * - pairs
     - any
     - the 7 pairs below
   * - register-port reads
     - any word
     - ``REG`` on either bank, ``CONST`` of constant 0

A shorter ``ALU_LATENCY`` keeps the structure of the forwarding window: the
interlock distance and forwarding register 1 are ``ALU_LATENCY`` + 2,
forwarding register 2 is one more, its write falls on the bank read edge and
leaves the written components undefined, and the bank holds every older
write.

.. list-table:: Pair alphabet (r0 and r2 even, r1 and r3 odd)
   :header-rows: 1
   :widths: 6 34 60

   * - pair
     - operations
     - collision
   * - 0
     - r0.x = f(r0.xz)
     - a pair that reads its own destination
   * - 1
     - r0.xz = f(r2.zx), r2.z = g(r0.z)
     - two even reads in two cycles, a write-port conflict, 3 issue cycles
   * - 2
     - r1.xz = f(r1.xz), r1.z = g(r0.x)
     - both banks, the scalar wins r1.z, a same-row merge
   * - 3
     - r2.x = f(c0), r0.z = g(c1)
     - two constant reads, one bank at two rows in different memories
   * - 4
     - r3.z = f(r2.xz), r2.x = g(r2.z)
     - one read shared by both operations
   * - 5
     - r1.x = f(c0), r3.x = g(r3.x)
     - a constant and the odd bank, a conflict with one read cycle
   * - 6
     - r0.x = g(c1)
     - the scalar operation alone

Values are abstracted by one mark. Every register, constant and result is 0
except one, which the mark rule gives to a single new result component or the
edge rule to a single load. A read that returns the wrong write differs from
the newest write in the run in which one of the two carries the mark, so one
marked value finds every misrouted read.

.. list-table:: Properties
   :header-rows: 1
   :widths: 25 75

   * - property
     - assertion
   * - data
     - Every register operand, taken from forwarding register 1, forwarding
       register 2 or the bank, equals the architectural state. Every constant
       operand equals the constant left by the loads accepted before its pair,
       and a ``CONST`` read the one left by the loads that entered before it.
   * - order
     - Pairs are delivered in acceptance order and loads are written in
       order. No issue cycle reads a constant while an older load of it is in
       the buffer.
   * - completion
     - A pair waits at most 4 cycles in the issue register, a load is written
       within 5 cycles of entering the buffer, and a register-port access is
       served within 6 cycles of starting.
   * - unexpected messages
     - A pair that reaches the skid register while it is full, a load that
       finds the buffer full, a forced cycle inside a pair, a pair issued in a
       forced cycle, one memory written at two rows in one cycle, and a free
       constant port inside a pair that still has a constant to read are
       errors.

The specification as written passes. Four larger variants were run once
each, by hand.

.. list-table:: Variants
   :header-rows: 1

   * - variant
     - states
     - time
     - result
   * - ``CONST`` reads of both constants
     - 23,347,136
     - 228 s
     - pass
   * - pair 7 added: neither operation enabled
     - 20,186,379
     - 196 s
     - pass
   * - ``ALU_LATENCY`` = 2 (distances 4, 4, 5), bounds of 8 cycles
     - 56,212,167
     - 554 s
     - pass
   * - a load to the allocator's load input register and a register-port
       access at one edge, loads written within 6 cycles
     - 31,498,445
     - 201 s on 4 threads
     - pass

The bound of 5 cycles on a load in the buffer holds only with one of those
two inputs per edge. With both at one edge the model fails with "load not
written in time". A load of ``c0`` enters the buffer behind another that waits
for an older pair in the skid register to read ``c0``, and behind a ``CONST``
read of ``c0`` that started at the edge at which the other entered, and it is
written after 6 cycles.

Each check was shown to catch the rule that it guards. With the rule weakened
as below, the model fails, and each failing scenario is a test case (P1 to P4
below, the others in the bench runs named).

.. list-table:: Weakened rules
   :header-rows: 1
   :widths: 34 30 36

   * - rule weakened
     - failure
     - scenario, bench run
   * - interlock one cycle short
     - operand is not the newest write
     - consumer at distance 5, ``interlock``
   * - forwarding register 2 ignored
     - operand is not the newest write
     - consumer at distance 7 reads the bank on the write edge (P2)
   * - forwarding register 1 selected by the writes of register 2
     - operand is not the newest write
     - two writes at distances 6 and 7, ``interlock``
   * - vec3 result taken where the scalar wins
     - operand is not the newest write
     - consumer of the shared component at distance 6 (P1)
   * - no extra cycle on a write-port conflict
     - one memory written at two rows
     - pair 1 alone, ``splits``
   * - no wait for an older load
     - constant read with an older load in the buffer
     - load then pair, ``loads``
   * - load not held by an older pair in the skid register
     - constant differs from the loads accepted before the pair
     - P3
   * - ``CONST`` read not behind the loads that entered first
     - constant read differs from the loads before it
     - P4
   * - ``cload_ready`` without the load in flight
     - load buffer overflow
     - two loads back to back, ``loads``
   * - no forced cycles
     - load not written in time
     - constant reads in every cycle, ``loads``
   * - ``seq_stall`` low while a pair still issues
     - pair accepted with the skid register full
     - any split pair, ``workload``

The look-ahead of the two port registers was weakened in the same way, on the
model only, and each weakened model fails within a second. With ``seq_stall``
taken from the state of the cycle before, as it was without the pair input
register, the model fails with "pair accepted with the skid register full"
after four cycles (503 states). Pair 1, which takes three issue cycles,
enters the issue register and pair 0 the skid register at the next edge, and
a third pair, let in by the low stall of the cycle in which the issue
register was still empty, finds the skid register full. With ``cload_ready``
taken from the state of the cycle before, as it was without the allocator's
load input register, the model fails with "load buffer overflow" (57,640
states).

Pipeline decisions
~~~~~~~~~~~~~~~~~~

* Within a cycle the issue decision comes first, and a request uses only the
  ports that the issuing pair leaves free, in waiting cycles too. A forced
  cycle writes one load, the oldest.
* A new register-port access may start at the edge after the last one is
  served, which is sooner than the handshake allows.
* At one edge either a load moves to the allocator's load input register or a
  register-port access starts, to limit the branching.
* A ``REG`` read is served on its bank's port by the same rule as a pair's
  source read. Its value is not compared separately.

Three rules that an earlier text of the interface specification left open
are now stated in it, and the model follows them. A pair waits before its
first issue cycle for every older load of a constant that it reads (section
Constant loads), and the model confirms that no later issue cycle then meets
an older load. Loads and ``CONST`` reads take the constant port strictly in
the order of entry, so a request behind one that is held back is held back
too and forces no cycle (section Forced cycles). ``cload_ready`` follows the
rule of section Constant loads with the buffer taken a clock later, since
each load passes one more register on its way in.

Left out: the core reset (and the clock by which the issue logic leaves it
after the pins), ``BASE`` writes and more than one thread group, ``LANES``
below 4, modifiers and slots of unused sources, the operand and result timing
after the issue cycle (edges *t* + 8 to *t* + 13), and the ``PAIRS`` and
``STATUS`` words. With one source per operation a pair has at
most two read cycles and three issue cycles, and the rule for the *n*-th
distinct read is checked for *n* = 0 and 1 only.

Counterexamples and test cases
------------------------------

The register-port model gives seven counterexamples. R1 and R6 are initiators
that the interface specification excludes. R2 and R4 guard ``WAKE`` and
``SETTLE``, and R5 and R7 the rules of ``top_reg_port`` by which the request
word is loaded and ``reg_ack`` is gated with ``rst_reg_sync_n``. R3 shows the
lowest ratio of the clocks that the handshake takes. Each is taken at the
block's 5 to 7 ``clk`` edges per period unless its section names another
ratio. The pipeline model gives none on the specification. Its test cases
come from the weakened rules above. Each case is written for the block's own
timing.

.. list-table:: Variant runs on 2 threads
   :header-rows: 1

   * - case
     - setting
     - result
     - states
     - time
   * - R1
     - ``HOLD_REQUEST``
     - access made for a request that is gone
     - 5,020,896
     - 12 s
   * - R2
     - ``WAKE_CYCLES`` = 0
     - acknowledge seen while idle
     - 20,283
     - 0.05 s
   * - R3
     - ``CLK_MIN`` = 2
     - request word sampled while it changes
     - 20,951
     - 0.06 s
   * - R3
     - ``CLK_MIN`` = 3
     - request word sampled while it changes
     - 28,488
     - 0.06 s
   * - R4
     - ``WAKE_CYCLES`` = 1
     - acknowledge seen while idle
     - 131,679
     - 0.3 s
   * - R4
     - ``WAKE_CYCLES`` = 1, ``CLK_MIN`` = 6
     - pass
     - 3,824,808
     - 16 s
   * - R5
     - ``WORD_FOLLOWS_PORT``
     - access made for a request that is gone
     - 5,082
     - 0.02 s
   * - R6
     - ``EARLY_REQUEST``
     - access made twice for one request
     - 349,753
     - 0.9 s
   * - R7
     - ``ACK_LOW_FROM_EDGE`` = 2
     - acknowledge without a request
     - 61,620
     - 0.15 s

Where a run fails, its count of states depends on the schedule of the
threads.

.. list-table:: Cases and bench runs
   :header-rows: 1
   :widths: 12 28 60

   * - case
     - bench run
     - how
   * - R1
     - none, rule of the initiator
     - excluded by the interface specification, section Resets. The
       testbench's initiator lowers ``reg_req`` at the assertion of
       ``rst_reg_n`` or at the first ``clk_reg`` falling edge inside it, and
       raises no request before the first rising ``clk_reg`` edge after the
       release, in every run.
   * - R2
     - ``resets``, ``regreset-lanes``
     - register-port reset swept over a ``BASE`` write, and pulses within one
       ``clk_reg`` cycle around the cycle in which ``reg_ack`` would rise
   * - R3
     - none
     - not reachable in the block
   * - R4
     - none
     - needs 5 ``clk`` edges in a ``clk_reg`` period, which the bench's
       clocks do not give
   * - R5
     - ``regreset-lanes``
     - ``rst_reg_n`` asserted in the cycles around the registration of a
       request, with ``BASE``, ``PAIRS``, ``CONST`` or ``REG`` fields driven
       in reset, at ``LANES`` = 2, 3 and 4
   * - R6
     - none, rule of the initiator
     - excluded by the interface specification, section Resets. After a
       pulse within one ``clk_reg`` cycle, ``regreset-lanes`` raises the new
       request just after the first rising ``clk_reg`` edge after the
       release, at ``LANES`` = 2, 3 and 4.
   * - R7
     - ``regreset-lanes``
     - pulses around the cycle in which ``reg_ack`` would rise, each followed
       by a new request, at ``LANES`` = 2, 3 and 4
   * - P1
     - ``interlock``
     - directed, distances 6, 7 and 8
   * - P2
     - ``interlock``
     - already covered by the masked producer at distance 7 of the
       dependent chains, which writes x alone and whose consumer reads x, y,
       z and w
   * - P3
     - ``loads``
     - directed, for two constants
   * - P4
     - ``loads``
     - the load's entry swept over the read's possible start edges

R1: ``reg_req`` held through a register-port reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``HOLD_REQUEST`` the model fails with "access made for a request that is
gone", and it touches the interface specification, sections Register port
and Resets. A pulse asserted just after the edge at which ``reg_ack`` rises
leaves ``reg_ack`` high up to the next edge, where the initiator that holds
``reg_req`` through the reset sees it and may then drive any fields. After
the reset the port takes the held ``reg_req`` for a new request with those
fields and makes an access that the initiator did not ask for.

#. Release both resets and wait until ``seq_stall`` falls.
#. Raise ``reg_req`` for a write of 0x10 to ``BASE[1]``.
#. At the ``clk_reg`` edge at which ``reg_ack`` is seen high, assert
   ``rst_reg_n`` and keep ``reg_req`` high. Drive a write of 0x20 to
   ``BASE[1]`` on ``reg_addr`` and ``reg_wdata``, which the protocol allows
   once ``reg_ack`` has been seen.
#. Release ``rst_reg_n`` two ``clk_reg`` cycles later. Keep ``reg_req`` high
   for 12 more cycles, then lower it and wait for ``reg_ack`` low.
#. Read ``BASE[1]``.

As built, the port takes the held ``reg_req`` for a new request after
``WAKE``, ``SETTLE`` and ``DRAIN`` and writes 0x20, and ``reg_ack`` rises for
a request that the initiator has finished. With the initiator of the
interface specification, which lowers ``reg_req`` at step 3, the bench must
read 0x10 and see no ``reg_ack`` until its next request.

R2: acknowledge in flight at a register-port reset, without ``WAKE``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``DRAIN`` as the reset state (``WAKE_CYCLES`` = 0) the model fails with
"acknowledge seen while idle" at 4 to 7 ``clk`` edges per period when
``rst_reg_n`` may span no ``clk_reg`` edge, and at 4 and 5 when it spans
one. The reset drops ``rac_req`` as the core makes the access and
raises ``rac_ack``, the synchronizer's first flip-flop catches the
acknowledge at the last reset edge, and ``DRAIN`` trusts the low acknowledge
that the second flip-flop still shows at the next edge and goes to ``IDLE``.
A request raised then would take the stale acknowledge and the old data. A
pulse that spans no edge gives a single reset edge, and ``rac_req`` may rise
at the edge before it, so the case is reached at the block's own ratios. The
block keeps ``WAKE`` and ``SETTLE``, so the case guards them.

#. Release both resets. Raise ``reg_req`` for a read of ``ID``.
#. Assert ``rst_reg_n`` for two ``clk_reg`` cycles so that its first edge
   falls in one of the 12 ``clk`` cycles after the allocator's
   ``req_sync`` rises. Repeat for each of those 12 cycles.
#. Lower ``reg_req`` at the assertion. Just after the first ``clk_reg`` edge
   after the release, raise a read of ``BASE[1]``, written with 0x20
   beforehand.
#. Expect 0x20 on ``reg_rdata`` when ``reg_ack`` rises, and assert on
   ``top_reg_port`` that the synchronized acknowledge is low in ``IDLE``.

The ``resets`` run takes the case at the ports, since the testbench may not
reach inside the block. The access cut by the reset is a write of a new value
to ``BASE[9]``, and the first request after the release is another write to
it, whose old word must be the value before the cut write or the cut write's
own. A stale acknowledge would return the word of the cut access and leave
the second write unmade, which the next iteration's old word shows, and a
repeat of the cut write after the release shows there too. The reset, two
``clk_reg`` cycles long, is asserted 5 to 42 ``clk`` cycles after the cut
write may be raised, in steps of one cycle from 14 to 33, so that its first
``clk_reg`` edge falls before the core starts the access, on each edge of
the acknowledge's way back, and after ``reg_ack``. Both outcomes of the cut
write occur in the run. Pulses that span no ``clk_reg`` edge are taken in the
``regreset-lanes`` run.

R3: two and three ``clk`` edges per ``clk_reg`` period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As built, the model fails with "request word sampled while it changes" at 2
and 3 ``clk`` edges per period, with resets of any length. A register-port
reset drops a request that the core has just seen rise while the core is in
reset. The core leaves reset while ``req_core`` still shows the request, and
starts an access in the ``clk`` cycle in which the port's request word is
loaded again from the port. At 4 or more edges ``req_core`` has fallen by
then, so the case bounds the model's assumption and needs no bench test
beyond R2 and the ``resets`` run (core resets at 13 delays inside a register
read).

R4: short ``rst_reg_n`` pulse with ``WAKE`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``WAKE`` alone (``WAKE_CYCLES`` = 1) the model fails with "acknowledge
seen while idle" at 4 and 5 ``clk`` edges per period when ``rst_reg_n`` may
span no ``clk_reg`` edge. It passes at 6 and 7 edges, and from 4 when
``rst_reg_n`` spans an edge. Such a pulse holds the handshake in reset at the
third edge after the assertion only, and that edge withdraws ``rac_req``
while the core is about to make the access. The core makes it while
``req_core`` still shows the request and raises ``rac_ack`` for one ``clk``
cycle, which ends at the fifth ``clk`` edge after the reset edge at the
latest. With 5 ``clk`` edges per period that is the last ``clk`` edge before
the next ``clk_reg`` edge, so the synchronizer may still catch the pulse
there, as ``WAKE`` goes to ``DRAIN``. ``DRAIN`` then goes to ``IDLE`` on the
low acknowledge of the edge before, as in R2, and the acknowledge reaches
``IDLE`` at the next edge. In the block ``SETTLE`` takes that edge, and
``DRAIN`` waits until ``u_ack_sync`` shows the acknowledge low again, so the
case guards ``SETTLE``.

#. Release both resets and write 0x20 to ``BASE[1]``.
#. Raise ``reg_req`` for a write of a new value to ``BASE[9]``.
#. Just after a ``clk_reg`` edge, assert ``rst_reg_n`` and release it before
   the next edge, and lower ``reg_req`` at the assertion. Place the pulse so
   that its third edge after the assertion falls in one of the ``clk``
   cycles before the core's acknowledge rises, with 5 ``clk`` edges in the
   ``clk_reg`` period after it. Repeat for each of those cycles.
#. Just after the first ``clk_reg`` edge after the release, raise a read of
   ``BASE[1]``.
#. Expect 0x20 on ``reg_rdata`` when ``reg_ack`` rises, and assert on
   ``top_reg_port`` that the synchronized acknowledge is low in ``IDLE``.

No bench run shows the case. It needs 5 ``clk`` edges in a ``clk_reg``
period, and the bench's clocks, 0.833 ns and 5 ns, give 6 or 7 in every
period.

R5: request registered before a register-port reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``WORD_FOLLOWS_PORT`` the request word is loaded at every edge at which
``rac_req`` is low, and the registered request is not reset. The model then
fails with "access made for a request that is gone". When ``rst_reg_n`` is
asserted between edges *N* and *N* + 1, a request registered at *N* still
raises ``rac_req`` at *N* + 1, since the reset reaches the handshake only at
*N* + 3. A word that follows the port takes at that edge the fields that the
initiator drives in reset, so the core makes an access that nobody
requested. The block loads the word only while both the registered request
and ``rac_req`` are low, so it keeps the fields of the registered request
until ``rac_req`` has fallen. It clears the registered request with the
handshake, so that a request raised while the handshake is still in reset
loads its own fields and does not repeat the cut one. The case guards both
rules.

#. Release both resets and wait until ``seq_stall`` falls.
#. Raise ``reg_req`` for a read of ``ID`` just after a ``clk_reg`` edge, so
   that it is registered at the next edge, *N*.
#. Assert ``rst_reg_n`` between edges *N* and *N* + 1. At the assertion
   lower ``reg_req`` and drive a write of a new value to ``BASE[1]`` on
   ``reg_we``, ``reg_addr`` and ``reg_wdata``.
#. Release ``rst_reg_n`` four to six ``clk_reg`` edges later, then read every
   ``BASE`` word and ``PAIRS``.
#. Expect ``BASE[1]`` unchanged. The read of ``ID`` may or may not be made.

The ``regreset-lanes`` run has the case at ``LANES`` = 2, 3 and 4. The cut
request is a read of ``ID`` or a ``BASE`` write, the fields driven in reset
are a ``BASE`` or ``PAIRS`` write or a ``CONST`` or ``REG`` read, and the
assertion is swept from before edge *N* to edge *N* + 2. Every ``BASE`` word
and ``PAIRS`` must then hold its old value, or for the cut write the
requested one.

R6: request raised between a short ``rst_reg_n`` pulse and the next edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``EARLY_REQUEST`` the initiator may raise ``reg_req`` between the
release of ``rst_reg_n`` and the next ``clk_reg`` edge, and the model fails
with "access made twice for one request". A pulse asserted and released
between edges *N* and *N* + 1 reaches the handshake only at *N* + 3. A
request raised after the release and before *N* + 1 is registered at
*N* + 1 and raises ``rac_req`` at *N* + 2. The reset withdraws ``rac_req`` at
*N* + 3, but ``req_core`` still shows it for some ``clk`` cycles, in which the
core may make the access. The request, still high, is registered again after
the reset and made a second time.

Section Resets of the interface specification excludes the case. An
initiator on ``clk_reg`` leaves its reset at a ``clk_reg`` edge, so it raises
the request just after *N* + 1 at the earliest. The request is then
registered at *N* + 2, the reset clears it at *N* + 3 before ``rac_req`` can
rise, and it is served once, after the reset.

#. Release both resets and wait until ``seq_stall`` falls.
#. Just after a ``clk_reg`` edge *N*, assert ``rst_reg_n`` and release it
   before the falling edge of ``clk_reg``.
#. At that falling edge raise ``reg_req`` for a write of a new value to
   ``BASE[1]``, against the rule of the initiator.
#. The block as built may return the new value on ``reg_rdata`` when
   ``reg_ack`` rises, since a write made twice returns its own value. Raised
   just after edge *N* + 1 instead, the write must return the old value.

The ``regreset-lanes`` run takes the rule's side of the case at ``LANES`` =
2, 3 and 4, with pulses in six windows of the ``clk_reg`` cycle across a
request that is registered before the pulse or raised in its cycle. Each is
followed by a new ``BASE`` write, raised just after the first rising
``clk_reg`` edge after the release, which must return the word it replaces.

R7: acknowledge raised at the edge after a short ``rst_reg_n`` pulse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``ACK_LOW_FROM_EDGE`` = 2, ``reg_ack`` is gated with the station alone
and is low only from the second ``clk_reg`` edge after the assertion. The
model then fails with "acknowledge without a request". When the synchronized
acknowledge of the request in progress rises at the edge before the
assertion, ``BUSY`` goes to ``DONE`` at the first edge after it and raises
``reg_ack``. The initiator leaves its reset at that edge, sees ``reg_ack``
low there, and sees the cut request's ``reg_ack`` at the second edge, with no
request of its own or with the one it has just raised, which then takes the
cut request's ``reg_rdata``. The block gates ``reg_ack`` with
``rst_reg_sync_n`` as well, which falls at the first edge after the
assertion, so ``reg_ack`` stays low until the handshake has left reset.

#. Release both resets and write 0x20 to ``BASE[1]``.
#. Raise ``reg_req`` for a read of ``ID``.
#. Assert ``rst_reg_n`` just after the ``clk_reg`` edge at which the
   synchronized acknowledge rises, release it before the next edge, and lower
   ``reg_req`` at the assertion. The testbench cannot see that edge, so sweep
   the pulse over the ``clk_reg`` cycles before ``reg_ack`` would rise.
#. Just after the next ``clk_reg`` edge, expect ``reg_ack`` low and raise a
   read of ``BASE[1]``.
#. Expect 0x20 on ``reg_rdata`` when ``reg_ack`` rises.

The ``regreset-lanes`` run has the case at ``LANES`` = 2, 3 and 4. It finds
the edge at which ``reg_ack`` rises for the request left alone, and places
the pulse in six windows of each of the three cycles before it. The cut
request is a read of ``ID`` or a ``BASE`` write, and the next request a read
or a write of another ``BASE`` word or, after a write, a write of the same
word, which may return the old value or the cut write's. The run counts the
pulses asserted while ``BUSY`` sees the acknowledge, and fails unless some of
them are released before the falling edge of ``clk_reg`` and some after it.

P1: scalar result forwarded where both results write a component
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Offer pair A: vec3 ``r1.xyz`` = f(r1) and scalar ``r1.z`` = g(r0.x), so
   that ``r1.z`` takes the scalar result.
#. Offer pair B in the next cycle, reading ``r1.xz``. B waits in the input
   register for 5 cycles with ``seq_stall`` high and issues 6 cycles after A.
#. Return S and R2 of A with different values. B's operand for ``r1.z`` must
   equal S, taken from forwarding register 1.
#. Repeat with one and two idle issue cycles inserted, for forwarding register
   2 and the bank.

The ``interlock`` run has the case as written, with the consumer offered
in the next cycle and, for distances 7 and 8, 7 and 8 cycles after the
producer.

P2: forwarding register 2 on the write edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Offer pair A writing ``r0.x`` only.
#. Offer pair B reading ``r0.xz`` so that it issues 7 cycles after A.
#. B's ``x`` must equal A's result from forwarding register 2, and its ``z``
   the value in the bank, read on the edge at which ``x`` is written. This is
   the case of design review 6, which the ``interlock`` run covers.

The ``interlock`` run has it already: its masked producer at distance 7
writes ``x`` alone, and the consumer that issues 7 cycles later reads ``x``,
``y``, ``z`` and ``w`` of the same register.

P3: load accepted behind a pair in the skid register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. In cycle 0 offer pair A with two even register reads and a write-port
   conflict (3 issue cycles, no constants). It is accepted at edge 1.
#. In cycle 1 offer pair B, which reads ``c0``. It is accepted at edge 2 and
   moves into the skid register at edge 3. In the same cycle offer a load of ``c0`` with
   new data. It is transferred at edge 2 and enters the buffer at edge 4, so B
   is older.
#. In A's last issue cycle the constant port is free, but the load must wait
   until B has read ``c0``.
#. B's operand must be the old ``c0``, and a pair accepted after the load must
   read the new one.

The ``loads`` run has the case for ``c0`` and ``c25``. The generator
confirms in the model that A takes 3 issue cycles, that B and the load pass
at the same edge, and that the load is written after B's read.

P4: ``CONST`` read that starts as a load enters the buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Transfer a load of ``c0`` with new data at edge *t*. It enters the buffer
   at edge *t* + 2.
#. Have the allocator start a ``CONST`` read of ``c0`` at edge *t* + 2, the
   same edge. Because the start edge follows the synchronizer, sweep the
   load's transfer over the ``clk`` cycles around the read's start.
#. A read that starts at the edge at which the load enters, or later, must
   return the new data, and one that starts earlier the old.

The ``loads`` run sweeps the load's entry from 7 to 23 cycles after the model
cycle from which the read may be raised, with no pair in flight. The
testbench cannot see the start edge, so where the load enters within the
read's possible start edges (9 to 21 cycles) either value is accepted, and
outside them only the one that the order gives.

Findings for the specification
------------------------------

Neither model finds a fault in the interface specification, and the block as
built passes both. R1 and R6 are excluded by section Resets, by which the
initiator of the register port is reset with it, lowers ``reg_req`` while
``rst_reg_n`` is asserted, and raises it after the release no earlier than
the first rising ``clk_reg`` edge. The same section holds ``reg_ack`` low from
the first ``clk_reg`` edge after the assertion, so an initiator that leaves
reset at that edge raises its next request only once the cut request's
acknowledge is gone (R7). The bound of 12 ``clk_reg`` cycles in section Access
timing holds for requests raised at least five ``clk_reg`` cycles after the
release, as that section states (see Results).

The register-port model is taken from the RTL, ``req_core`` included, and
leaves out only the parts that its section names. The pipeline model follows
the specification, and two simplifications of the allocator rely on
invariants that it checks. The skid register is never full when a pair is
accepted, which ``alc_issue`` needs because it would drop such a pair. A pair
that is part-way through its issue cycles never leaves the constant port free
while it still has a constant to read, so ``alc_const``, which holds a load
only against a pair that has not started, keeps the rule of the
specification.
