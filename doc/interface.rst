Kelowna-RF interface specification
==================================

Kelowna-RF receives decoded pairs from the instruction sequencer, reads their
sources from a banked vec4 register file, a constant file and a forwarding
network, and drives the operands of both operations of each pair, for all 16
lanes of a thread group, to the ALU datapath. The ALU returns both results
``ALU_LATENCY`` = 4 cycles after the operands leave, and they are written back
with component masks. This document states what is seen at the ports and in
the registers of the register port, to the cycle. The structure behind it is
described in the design plan.

Conventions
-----------

Edges of ``clk`` are numbered. Cycle *t* is the clock period that follows edge
*t*. A signal "in cycle *t*" is the value that the receiving register samples at
edge *t* + 1. Every functional output of the block is driven by a register,
or for ``reg_ack`` by a register gated with the register-port reset, so an
output that changes "at edge *t*" holds its new value throughout cycle *t*.

Components are numbered 0 to 3 for x, y, z and w. A vec4 word has component
*c* at bits [32c+31:32c]. Operand and result values are 32-bit words, treated as
FP32 only by the negate and absolute-value modifiers.

``LANES`` is 4 as built. Where ``LANES`` is 2 or 3 the changes are given in
the section on fewer lanes. Until then every statement is for ``LANES`` = 4.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.2 GHz
   * - ``clk_reg``
     - in
     -
     - register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - async
     - register-port reset, active low
   * - ``seq_valid``
     - in
     - ``clk``
     - a pair is presented on ``seq_pair``
   * - ``seq_pair[124:0]``
     - in
     - ``clk``
     - the pair word
   * - ``seq_stall``
     - out
     - ``clk``
     - the block takes no pair at the next edge
   * - ``opnd_valid_s<k>[1:0]``
     - out
     - ``clk``
     - bit 0: the vec3 operation is delivered; bit 1: the scalar operation is delivered
   * - ``opnd_data_s<k>[1535:0]``
     - out
     - ``clk``
     - operands of lanes 4k to 4k+3
   * - ``res_data_s<k>[511:0]``
     - in
     - ``clk``
     - results of lanes 4k to 4k+3
   * - ``cload_valid``
     - in
     - ``clk``
     - a constant load is presented
   * - ``cload_addr[7:0]``
     - in
     - ``clk``
     - constant number
   * - ``cload_data[127:0]``
     - in
     - ``clk``
     - vec4 value
   * - ``cload_ready``
     - out
     - ``clk``
     - the load on the port is taken at the next edge
   * - ``reg_req``
     - in
     - ``clk_reg``
     - register-port request
   * - ``reg_we``
     - in
     - ``clk_reg``
     - write (1) or read (0)
   * - ``reg_addr[15:0]``
     - in
     - ``clk_reg``
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``scan_in[20:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[20:0]``
     - out
     -
     - scan chain outputs

Slice *k* (``k`` = 0 to 3) serves lanes 4k to 4k+3. Within a slice the lane
number *l* = 0 to 3 is also the pixel of the quad, and it selects the storage
of that lane.

Scan chains on ``scan_in`` and ``scan_out``:

.. list-table::
   :header-rows: 1

   * - bits
     - chain
   * - 4k+3 to 4k
     - slice *k*, four chains
   * - 17 to 16
     - allocator
   * - 19 to 18
     - top level, ``clk`` flip-flops
   * - 20
     - top level, ``clk_reg`` flip-flops

Pair word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - thread group
   * - 4
     - vec3 operation enabled
   * - 5
     - scalar operation enabled
   * - 9:6
     - vec3 destination component mask (bit 6 is x)
   * - 17:10
     - vec3 destination register
   * - 18
     - scalar destination write enable
   * - 20:19
     - scalar destination component
   * - 28:21
     - scalar destination register
   * - 29+18i+17 to 29+18i
     - vec3 source *i* (i = 0 to 2), 18 bits
   * - 83+14i+13 to 83+14i
     - scalar source *i* (i = 0 to 2), 14 bits

.. list-table:: Source fields
   :header-rows: 1

   * - bits
     - vec3 source
     - scalar source
   * - 0
     - used
     - used
   * - 1
     - constant (1) or register (0)
     - constant (1) or register (0)
   * - 9:2
     - register or constant index
     - register or constant index
   * - 15:10
     - swizzle: bits 11:10 select the source component of operand component
       0, bits 13:12 of component 1, bits 15:14 of component 2
     - bits 11:10 select the source component
   * - 16 / 12
     - negate
     - negate
   * - 17 / 13
     - absolute value
     - absolute value

A register index is relative to the thread group. The physical register is
``p = (base[group] + index) mod 256``. Its bank is ``p[0]`` and its row is
``p[7:1]``. Every lane has 256 physical registers. A constant index is absolute.

An operation that is not enabled reads no source, writes nothing and is not
delivered. Sources that are not used read nothing. A pair with neither
operation enabled still takes one issue cycle.

Operand modifiers are applied to each component after the swizzle: the
absolute value clears bit 31, and then negate inverts bit 31, so a source with
both flags gives -\|x\|.

Destinations
~~~~~~~~~~~~

The vec3 operation's results R0, R1 and R2 are written to the set bits of its
component mask, in the order x, y, z, w: the lowest set bit receives R0, the
next R1 and the next R2. A mask with all four bits set writes x, y and z only.
A mask of zero writes nothing.

.. list-table:: Mask to result mapping
   :header-rows: 1

   * - mask
     - written
   * - ``xyz``
     - x=R0, y=R1, z=R2
   * - ``yz``
     - y=R0, z=R1
   * - ``yzw``
     - y=R0, z=R1, w=R2
   * - ``xw``
     - x=R0, w=R1
   * - ``w``
     - w=R0

The scalar result S is written to the one component named by the scalar
destination when its write enable is set.

When both results of a pair write the same component of the same physical
register, the scalar result is written and the vec3 result's component is
dropped.

Operand and result words
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits of lane *l*
     - contents
   * - ``opnd_data_s<k>``
     - slot *j* at [32(12l+j)+31 : 32(12l+j)]
     - slots 0-2: vec3 source 0 components 0-2; slots 3-5 and 6-8: vec3
       sources 1 and 2; slots 9, 10, 11: scalar sources 0, 1, 2
   * - ``res_data_s<k>``
     - value *v* at [32(4l+v)+31 : 32(4l+v)]
     - v = 0-2: vec3 results R0-R2; v = 3: scalar result S

Pair acceptance and ``seq_stall``
---------------------------------

A pair is accepted at edge *t* when ``seq_valid`` is high and ``seq_stall`` is
low in cycle *t*-1. ``seq_pair`` is ignored when ``seq_valid`` is low. The
accepted pair is held in the pair input register in cycle *t* and moves to the
issue register, or to the skid register, at edge *t*+1.

``seq_stall`` is a register output. It is high in cycle *t*+1 exactly when

* the core was in reset in cycle *t* (see Resets), or
* the pair in the issue register in cycle *t*+1 has issue cycles left after
  cycle *t*+1, or does not issue in cycle *t*+1 because it waits on the data
  interlock or on a forced cycle.

``seq_stall`` thus shows the issue register of the same cycle, and the block
decides it a cycle ahead from the pair in the pair input register and the
state that the issue register will have. A pair that needs a stall therefore
raises it in the cycle after its acceptance.

A pair that reaches the issue register while it still holds the previous pair
is kept in a one-entry skid register and enters the issue register at the edge
at which the previous pair leaves it. No pair is dropped, duplicated or
reordered, and the sequencer may present a new pair in every cycle in which
``seq_stall`` is low, whatever ``seq_stall`` was before.

Issue cycles
------------

A pair enters the issue register at edge *e* (the edge after its acceptance,
or the edge at which it moves in from the skid register). Its first issue
cycle is the first cycle *t* >= *e* in which it does not wait. It then issues
in *k* consecutive cycles and leaves the issue register at the edge after the
last. Cycles in which no pair issues are idle issue cycles. Each issue cycle,
idle or not, counts in the distances below.

Reads and splitting
~~~~~~~~~~~~~~~~~~~

In each issue cycle the block can read one row of the even bank, one row of
the odd bank and one constant. Forwarding supplies any number of components.
Sources of one pair that name the same physical register, or the same
constant, share one read.

The pair's distinct reads are listed in source order (vec3 sources 0, 1, 2,
then scalar sources 0, 1, 2). The *n*-th distinct even-bank register, the
*n*-th distinct odd-bank register and the *n*-th distinct constant are read
in the pair's *n*-th issue cycle (counting from 0). A pair therefore has
``k_read = max(1, even reads, odd reads, constant reads)`` read cycles, at most
6.

Every register source takes its bank read, even where all of its components
are forwarded.

Write-port conflict
~~~~~~~~~~~~~~~~~~~

Each bank of a lane is two memories, one for x and y and one for z and w. The
two results conflict when they write the same memory of the same bank at
different rows. Writes to the same row of one memory are merged into one
masked write and do not conflict.

Delivery
~~~~~~~~

Both operations of a pair are delivered in its last read cycle, with
``opnd_valid`` bits 0 and 1 for the enabled operations. On a write-port
conflict the scalar operation is delivered one issue cycle later, from the
operands collected before, and the pair takes ``k = k_read + 1`` issue cycles;
otherwise ``k = k_read``. The results of an operation belong to the issue
cycle in which it is delivered.

All sources of a pair are read before either of its results is written, so a
pair never sees its own results, whatever its packing.

Operand collection
~~~~~~~~~~~~~~~~~~

Each operand slot loads in the issue cycle that reads its source, and holds
otherwise. A slot whose source is not used, or whose operation is not enabled,
loads +0 (all bits zero, whatever its modifiers) in the pair's first issue
cycle. In idle issue cycles every slot
holds. Every slot of every slice loads at edge *t* + 8 for issue cycle *t*,
and ``opnd_valid`` is high for exactly one cycle, from edge *t* + 8 of the
delivery cycle *t*.

Source values
~~~~~~~~~~~~~

For a component of a register source read in issue cycle *t*, the value is
that written by the newest issue cycle *w* <= *t* - 6 that wrote that
component of that physical register, or the register file's contents if no
result wrote it since they were loaded. Results of issue cycles *t* - 6 and
*t* - 7 come from the forwarding registers and older ones from the bank; the
value is the same.

A constant source read in issue cycle *t* sees every load written to the
constant file before cycle *t*. The order of loads against pairs is given under
Constant loads.

Data interlock
~~~~~~~~~~~~~~

A pair does not take its first issue cycle *t* while any component that one
of its register sources reads (the components that its swizzle names) was
written by an issue cycle in *t* - 5 to *t* - 1. It waits in the issue
register, with ``seq_stall`` high, until the distance is at least 6
(``ALU_LATENCY`` + 2). Because the rule is applied at the first issue cycle,
it also holds for the pair's later issue cycles.

Forced cycles
~~~~~~~~~~~~~

A constant load and a register-port access share the constant port and the
bank ports with the pairs, which have priority. A request enters at an edge
*e* (a load when it enters the load buffer, a register-port access when the
core side starts it). If it has not been served in cycles *e* to *e* + 7, the
first cycle from *e* + 8 on in which no pair is part-way through its issue
cycles, and the request is not held back by the order rule below, is a forced
cycle: no pair issues in it, and the waiting requests use the ports. A pair
delayed by a forced cycle shows one more cycle of ``seq_stall``.

In any cycle each port serves the oldest waiting request that needs it and is
not held back. Requests that enter at the same edge are ordered load first.
Loads and ``CONST`` reads use the constant port strictly in the order of
entry, so a request queued behind one that is held back counts as held back
too, and a forced cycle is never taken for it. A ``REG`` read is never held
back. A request's age counts clock cycles.

Latency
~~~~~~~

For a pair that enters the issue register at edge *e* and issues at once, the
operands are in the operand register from edge *e* + 8 (the latency reference:
8 edges from the issue cycle). For every other pair, each issue cycle *t*
reaches the operand register at edge *t* + 8, and the delays that ``seq_stall``
shows are the only ones. A pair that is accepted into an empty pipeline is
therefore delivered 9 edges after its acceptance.

Results
-------

The results of issue cycle *t* are sampled on ``res_data_s<k>`` at edge
*t* + 12, that is 4 cycles after the operands were loaded at edge *t* + 8. They
are written to the register file at edge *t* + 13. ``res_data`` is ignored at
every other edge and for operations that were not delivered.

A result sampled at edge *r* reaches an operand output at edge *r* + 2 or
*r* + 3 at the earliest (for consumers issued 6 and 7 cycles after the
producer).

Constant loads
--------------

A load is transferred at edge *t* when ``cload_valid`` and ``cload_ready`` are
high in cycle *t*-1. ``cload_ready`` is a register output. The block takes up to
two loads ahead of their writes, and writes them in order, each in a cycle
without a pair's constant read, or in a forced cycle.

``cload_ready`` is high in cycle *t* + 1 exactly when the core is out of reset
and the loads in the buffer after edge *t* + 2, plus one if ``cload_ready``
was high in cycle *t*, number at most one. This leaves room for the load that
may be on its way, so a steady stream of loads is taken at two in every three
cycles.

A load transferred at edge *t* is held in the allocator's load input register
in cycle *t* + 1, enters the load buffer at edge *t* + 2 and can be written in
cycle *t* + 2 at the earliest. Between a load transferred at edge *t* and a
pair, a pair accepted at edge *t* + 1 or later is younger than the load, and
one accepted at edge *t* or earlier is older. Then:

* A pair does not take its first issue cycle while an older load of a
  constant that it reads is still in the buffer. It waits with ``seq_stall``
  high, and the load takes the port.
* A load of *c* is not written while an older pair that reads *c* has not yet
  read it.

So every pair reads each constant as left by all loads accepted before it and
by none accepted after it.

Register port
-------------

The register port is a four-phase request/acknowledge port on ``clk_reg``. The
initiator drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
``reg_req``; it keeps them stable until ``reg_ack`` is high. The block raises
``reg_ack`` when the access is done, and ``reg_rdata`` then holds the read
data. The initiator lowers ``reg_req``; the block lowers ``reg_ack`` in the
next ``clk_reg`` cycle or later. A new request may be raised once ``reg_ack``
is low.

Address map
~~~~~~~~~~~

Addresses are of 32-bit words. Reads of unmapped addresses return zero, and
writes to them and to read-only words are acknowledged and have no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``ID``
     - read
     - 0x4B52_4601
   * - 0x0001
     - ``PARAMS``
     - read
     - [7:0] ``LANES``, [15:8] ``ALU_LATENCY``, [23:16] slices (4)
   * - 0x0002
     - ``STATUS``
     - read
     - [0] a pair is in the issue register, [1] the skid register is full,
       [3:2] loads in the buffer (not counting a load still in the top's or
       the allocator's load input register)
   * - 0x0003
     - ``PAIRS``
     - read, write clears
     - pairs issued since reset or the last write, modulo 2^32
   * - 0x0100 + g
     - ``BASE[g]``
     - read, write
     - [7:0] base of thread group g (0 to 15); bit 0 reads 0 and is not stored
   * - 0x1000 + 4c + j
     - ``CONST[c][j]``
     - read
     - component j of constant c (0 to 255)
   * - 0x8000 + 0x1000s + 0x400l + 4p + j
     - ``REG[s][l][p][j]``
     - read
     - component j of physical register p (0 to 255) of lane l of slice s

Bits that the table does not list read zero. ``BASE`` resets to zero.
``PAIRS`` counts a pair once, in its last issue cycle. A ``PAIRS`` write that
meets the last issue cycle of a pair leaves the count at one.

Access timing
~~~~~~~~~~~~~

The core side starts an access at edge *e*, the first edge after it sees the
synchronized request high while its acknowledge is low and the core is out of
reset. The synchronized request passes one more register before the core side
sees it. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are taken at that edge.

* ``ID``, ``PARAMS``, ``STATUS``, ``PAIRS``, ``BASE``, unmapped words and every
  write are made in cycle *e*, and the core's acknowledge rises at edge
  *e* + 1. ``STATUS`` and ``PAIRS`` are sampled in cycle *e*.
* A ``CONST`` read is served in the first cycle *t* >= *e* in which no pair
  reads a constant and no older load waits, or in a forced cycle, and the
  acknowledge rises at edge *t* + 2.
* A ``REG`` read is served in the first cycle *t* >= *e* in which its bank's
  read port is free, or in a forced cycle, and the acknowledge rises at edge
  *t* + 11.
* A write returns the old value of the word in ``reg_rdata`` (zero for
  ``CONST``, ``REG`` and unmapped words).
* The core drops its acknowledge at the edge after it sees the synchronized
  request low, also while it is in reset. A request that falls before its
  access is made is dropped and not acknowledged.

On the ``clk_reg`` side a request is registered at one edge and passed to
the core at the next, it reaches the core through three ``clk`` flip-flops,
and the acknowledge returns through two ``clk_reg`` flip-flops. An access
that needs no port is therefore acknowledged at ``reg_ack`` about four
``clk_reg`` cycles after ``reg_req`` rises, at the fifth ``clk_reg`` edge
after it, or at the sixth where a ``clk`` edge falls close to a ``clk_reg``
edge. At the rated clocks ``reg_ack`` rises within 12 ``clk_reg`` cycles
of ``reg_req`` rising, at every ``LANES``, and falls within 2 cycles of
``reg_req`` falling. This holds for a request that is raised at least five
``clk_reg`` cycles after the release of ``rst_reg_n`` and meets no reset.

Ordering at the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A ``BASE`` write takes effect for pairs accepted at or after the edge that
  ends the cycle in which the write is made. Pairs accepted earlier, including
  those still waiting in the issue or skid register, and results in flight keep the
  rows of the old base. ``reg_ack`` rises after the write, so a pair accepted
  after ``reg_ack`` is seen high uses the new base.
* A ``CONST`` read takes its turn with the loads by the order of entry (see
  Forced cycles). It returns the value left by every load that entered the
  buffer before it and by none after, and never a partly written word.
* A ``REG`` read takes a read port of its bank in an issue cycle *t* in which
  the issuing pair does not use that port, or in a forced cycle. It returns the
  component as a pair's source read in cycle *t* would (see Source values): the
  results of issue cycles up to *t* - 6 are seen, and those of the five cycles
  before *t* are not. Since the initiator cannot see *t*, a word that an
  in-flight result is writing can be read old or new, and it is never a mix
  of the two.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_reg_n`` the ``clk_reg`` domain.
Each is asserted asynchronously at its port and synchronized in its own
domain. The core reset's synchronizer has three flip-flops, of which the first
two are cleared at once, and the register-port reset's has two, of which the
first is cleared at once. The core reset then passes through two more
stations and reaches the allocator, the slices and the top's own ``clk``
registers at the same edge, the third ``clk`` edge after the port is asserted
and the fifth ``clk`` edge after the port is released. The register-port reset
passes one more station on its way to the ``clk_reg`` registers of the top.

An asserted ``rst_n`` takes hold at the fourth ``clk`` edge after the
assertion. From that edge no result or load is written, no register-port
access is made, and ``seq_stall``, ``cload_ready`` and ``opnd_valid`` show
reset.

While the core is in reset:

* ``seq_stall`` is high and no pair is accepted.
* ``cload_ready`` is low and no load is accepted.
* Results are dropped, and no register-file write is made.
* A register-port request is not acknowledged. An access is done when the
  core's acknowledge has risen by the edge at which the reset takes hold.
  That acknowledge is kept with its read data until the request falls, and
  the access is not made again. Every other access, a ``REG`` read already
  served included, is made after the release.
* ``opnd_valid`` is low.

Pairs in flight when the core reset takes hold are lost. Loads in the top's
and the allocator's load input registers are lost, as pairs in flight are.
The register file, the constant file, the operand registers and the
register-port read data are not reset, and after a core reset an operand slot
shows no defined value until it loads again. ``BASE``, ``PAIRS``, the load
buffer and the issue history are cleared. ``seq_stall`` falls in the cycle
after the allocator's reset input is released, and ``cload_ready`` rises in
the same cycle; a pair or a load offered in that cycle is taken. The
allocator's issue logic leaves reset one cycle after its reset input, in step
with its pair, load and register-port input registers.

While the register-port domain is in reset, ``reg_ack`` is low from the
first ``clk_reg`` edge after the assertion. From the third edge after the
assertion to the third edge after the release the register port's handshake
is held in reset and ``reg_req`` is ignored. The core side
sees the request fall, ends any access in progress and returns to idle. After
its reset the register-port side raises no request to the core until it sees
the core's acknowledge low, so the first request offered after the reset is
served normally.

The initiator of the register port is reset with it. It lowers ``reg_req``
while ``rst_reg_n`` is asserted, and after the release it raises
``reg_req`` no earlier than the first rising ``clk_reg`` edge. An access in
progress at the assertion may or may not have been made, but it is made at
most once, and a request raised after the assertion is served after the
release.

Either reset may be asserted for any length of time.

``clk_reg`` may stop while no register-port request is in progress. After
power-up it must give three edges while ``rst_reg_n`` is asserted, before
``rst_n`` is released.

Neither reset disturbs the other domain beyond this.

Fewer lanes
-----------

At ``LANES`` = 2 or 3 a slice serves ``LANES`` pixels of its quad in each clock
cycle, and ``PHASES`` = ceil(4/``LANES``) clock cycles serve the quad. Each issue
cycle then lasts ``PHASES`` clock cycles, and ``seq_stall`` is high for the
extra cycles. ``opnd_data_s<k>`` and ``res_data_s<k>`` carry ``LANES`` lanes;
in phase *q* of an issue cycle they carry pixels ``q*LANES`` and up. For an
idle or forced clock ``opnd_data`` may show the operand registers of either
phase. The interlock and forwarding distances of 6 and 7 count clock cycles,
so they are met by fewer issue cycles. Storage still belongs to pixels: every
slice keeps its 16 memories and one operand register per pixel and slot, and
``opnd_data`` is then selected from those registers by a registered phase, so
it is not driven by a register alone.

A pair's issue cycle lasts ``PHASES`` clocks, and a pair's constant read holds
the constant port for every clock of its issue cycle. Idle and forced cycles
last one clock, and a pair may start in any clock that does not continue an
issue cycle. The interlock counts writes of the issue cycles whose first clock
lies 1 to 5 clocks back, and forwarding takes results of the same phase 6 or 7
clocks back. A ``REG`` read is served in a clock whose phase carries its
pixel. An idle or forced clock may serve a ``REG`` read, and then counts as a
clock of its pixel's phase. ``opnd_valid`` is high in every clock of the
delivery issue cycle, and ``seq_stall`` is high for the extra clocks.
``PAIRS`` counts a pair once, in the last clock of its last issue cycle.
