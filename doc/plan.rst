Kelowna-RF design plan
======================

Kelowna-RF is the operand register file of one shader core. It takes decoded
pairs (a vec3 operation and a scalar operation for a 16-lane thread group)
from the instruction sequencer, reads their sources from a banked vec4
register file, a 256-entry constant file and a forwarding network, and drives
12 FP32 operand components for every lane to the ALU datapath. Both results
return ``ALU_LATENCY`` = 4 cycles later and are written back with component
masks. The block runs at 1.2 GHz in ASAP7 and is built from three levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - memories
     - routing layers
   * - top
     - ``kelowna``
     - 1
     - none
     - M1 to M7, power on M8 and M9
   * - allocator partition
     - ``alc``
     - ``u_alc``
     - 1 ``fakeram_256x128``
     - M1 to M5
   * - slice partition
     - ``slice``
     - ``u_slice0`` to ``u_slice3``
     - 16 ``fakeregfile_128x64`` each
     - M1 to M6

The four slices are one database placed at four sites, with slices 1 and 3
mirrored about the vertical axis. What is seen at the ports, the pair format,
the allocation rules and the register map are given in the interface
specification. This plan gives the structure behind them.

Pipeline
--------

Edges are counted from the edge at which a pair enters the issue register,
for a pair that issues in that cycle (issue cycle *t* = edge 0). The pair
input register captures it one edge earlier, at acceptance, so a pair that
issues on entry reaches the operand register 9 edges after its acceptance.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
   * - -1
     - alc
     - pair input register at the notch edge; load input register;
       register-port request register
   * - 0
     - alc
     - issue register and skid register; ``seq_stall`` and hold decision,
       both taken from the issue register's next state
   * - 1
     - alc
     - allocation register; constant memory read
   * - 2
     - alc
     - output register (issue control, constant data, write control)
   * - 3
     - top
     - station 1, at the mouth of the strip
   * - 4
     - top
     - station 2, one copy above each slice
   * - 5
     - slice
     - control input register at the upper edge
   * - 6
     - slice
     - bank read (memory clock edge); control and constant delay register
   * - 7
     - slice
     - read data register; control and constant delay register
   * - 8
     - slice
     - operand output register at the lower edge; debug word register
   * - 12
     - slice
     - result input register and write control input register
   * - 13
     - slice
     - bank write; forwarding register 1
   * - 14
     - slice
     - forwarding register 2

The swizzle and forwarding crossbar, with negate and absolute value, lies
between the read data register (edge 7) and the operand output register
(edge 8). In the crossbar cycle of issue cycle *t*, forwarding register 1
holds the results of issue cycle *t* - 6 and forwarding register 2 those of
issue cycle *t* - 7. A bank read at edge *t* + 6 sees every write made at edge
*t* + 5 or earlier, which are the results of issue cycles up to *t* - 8. The
write of issue cycle *t* - 7 falls on the read edge, so the memory returns X
on the components that it writes, and the crossbar takes those from
forwarding register 2.

Write controls
~~~~~~~~~~~~~~

The allocator emits the write control of every issue cycle at edge 2, beside
its issue control. The top stages it through station 1 (edge 3), seven staging
registers at the mouth of the strip (edges 4 to 10,
``ALU_LATENCY`` + 3 of them) and a copy above each slice (edge 11), so that
it reaches the slice's write control input register at edge 12, the edge at
which the results are sampled.

Debug word
~~~~~~~~~~

A register-port read of the register file issued in cycle *t* selects its
word in the addressed slice at edge *t* + 8. The top registers each slice's
word at edge *t* + 9 and the OR of all four at edge *t* + 10, and the
allocator captures it at edge *t* + 11. Slices that are not addressed drive
zero.

Partition interfaces
--------------------

Bundles are packed vectors whose fields are given by ``kelowna_pkg``.

.. list-table:: ``alc`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset from the top's reset pipeline
   * - ``seq_valid``, ``seq_pair``
     - in
     - 1, 125
     - from the top-level ports
   * - ``seq_stall``
     - out
     - 1
     - to the top-level port
   * - ``cl_valid``, ``cl_addr``, ``cl_data``
     - in
     - 1, 8, 128
     - a transferred constant load, from the top's input register (one edge
       after the port transfer)
   * - ``cl_ready``
     - out
     - 1
     - drives ``cload_ready``
   * - ``rac_req``
     - in
     - 1
     - register-port request from the ``clk_reg`` side, synchronized inside
   * - ``rac_we``, ``rac_addr``, ``rac_wdata``
     - in
     - 1, 16, 32
     - held stable while ``rac_req`` is high
   * - ``rac_ack``, ``rac_rdata``
     - out
     - 1, 32
     - acknowledge and read data, to the ``clk_reg`` side
   * - ``dbg_rdata``
     - in
     - 32
     - OR of the slices' debug words (edge 10)
   * - ``issue_ctl``
     - out
     - ``ICTL_W``
     - issue control (edge 2)
   * - ``const_data``
     - out
     - 128
     - constant read data (edge 2)
   * - ``write_ctl``
     - out
     - ``WCTL_W``
     - write control (edge 2)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

.. list-table:: ``slice`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset from the top's reset pipeline
   * - ``issue_ctl``, ``const_data``
     - in
     - ``ICTL_W``, 128
     - from station 2 (captured at edge 5)
   * - ``write_ctl``
     - in
     - ``WCTL_W``
     - from the write staging (captured at edge 12)
   * - ``opnd_valid``, ``opnd_data``
     - out
     - 2, ``LANES`` x 384
     - to the top-level ports of this slice
   * - ``res_data``
     - in
     - ``LANES`` x 128
     - from the top-level ports of this slice
   * - ``dbg_rdata``
     - out
     - 32
     - debug word (edge 8), zero when not addressed
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The top qualifies the debug enable of ``issue_ctl`` with the slice number in
each station 2 copy, because the four slices are one database and do not know
their site.

Crossbar select codes
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - source of a slot or of the debug word
   * - 0 to 3
     - even-bank read data, component 0 to 3
   * - 4 to 7
     - odd-bank read data, component 0 to 3
   * - 8 to 11
     - constant data, component 0 to 3
   * - 12 to 15
     - forwarding register 1, value R0, R1, R2, S
   * - 16 to 19
     - forwarding register 2, value R0, R1, R2, S
   * - 20
     - zero

Memories
~~~~~~~~

Each pixel of a slice has four ``fakeregfile_128x64`` memories: macro 0 holds
x and y of the even bank, macro 1 z and w of the even bank, macros 2 and 3 the
same for the odd bank. The write control gives each macro a write enable, a
row, a mask bit for each of its two components and a data select (R0, R1, R2,
S) for each. The read port of macros 0 and 1 is addressed by the even row of
the issue control, that of macros 2 and 3 by the odd row.

The register-file wrapper has this stated property: a read on the edge of a
write to the same row returns the bits that the write's mask leaves alone
unchanged, and the written bits are undefined. The project's own simulation
models of both memories give X on the written bits, and write without OR-ing
into the old contents.

Register port
-------------

The register port's ``clk_reg`` side sits in the top. It registers
``reg_req``, captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the edge
that registers the request, and raises ``rac_req`` to the allocator at the
next edge or later with those fields held stable. The allocator synchronizes
``rac_req`` with two flip-flops, makes the access and raises ``rac_ack`` with
the read data in ``rac_rdata``, which stays unchanged until the request
falls. The top synchronizes ``rac_ack`` into ``clk_reg`` with two flip-flops,
captures ``rac_rdata`` once the synchronized acknowledge is high, raises
``reg_ack`` and lowers ``rac_req`` at once, so that the internal handshake
finishes while ``reg_ack`` waits for ``reg_req`` to fall. The read data is
therefore a held word, qualified by a synchronized handshake signal in each
direction.

The ``clk_reg`` side lowers ``rac_req`` before ``reg_req`` falls because a core
reset after the access must not find the request still high, or the access
would be made twice. The acknowledge synchronizer is not reset, so it shows
the core's real acknowledge when the register-port reset ends. After that
reset the ``clk_reg`` side waits two more cycles (``WAKE`` and ``SETTLE``)
before it trusts a low acknowledge, because the core may still acknowledge a
request that the reset has just withdrawn. The allocator drops that
acknowledge within about five ``clk`` cycles of the request falling, and a
pulse that spans no ``clk_reg`` edge holds the handshake in reset for one
edge only, so at 5 ``clk`` edges per ``clk_reg`` period, where the edges of
the two clocks nearly meet, the synchronizer can show the acknowledge at the
second edge after the reset edge. ``DRAIN`` looks at it from the third.

The register-port reset reaches the handshake at the third ``clk_reg`` edge
after ``rst_reg_n`` falls, while the initiator, reset with the port, may drive
any fields from the fall on. After the release it raises a new request no
earlier than the first rising ``clk_reg`` edge (interface specification,
section Resets). The handshake therefore acts on the port in the two cycles
before its reset only in ways that the reset makes safe:

* The fields are held from the edge that registered the request and are not
  taken from the port again until the request and ``rac_req`` are both low,
  so a request registered before the fall keeps its own.
* ``rac_req`` rises at the edge after the one that registers the request. A
  request registered before the reset reaches the handshake was raised
  before the assertion, because one raised after a pulse that spans no edge
  is registered at the second edge after the pulse at the earliest, and the
  reset reaches the handshake at the edge at which ``rac_req`` could rise.
  An access is therefore never made before the reset and again after it.
* ``reg_ack`` is gated with the synchronizer's output
  ``rst_reg_sync_n`` as well as the station, so it is low from the first
  edge after the fall and an acknowledge that the handshake still raises
  for a cut request is never shown.

The registered request is cleared with the handshake, so the first request
after a reset takes its own fields even when ``reg_req`` never fell in the
registered view of a pulse that spans no edge. The synchronizer's output
drives the station and, through the gate, only the ``reg_ack`` port, so it
is still sampled by one flip-flop alone.

The core reset clears the allocator's acknowledge only while its synchronized
request is low, and it does not clear the request synchronizer, so that the
state of the request is known across the reset. An access that was done before a core reset therefore
completes with its data and is not made twice, and one that was not done is
made after the reset. The ``clk_reg`` side starts no request after its own
reset until it sees the acknowledge low.

If ``ack_raised`` rises at the first ``clk_reg`` edge after ``rst_reg_n``
falls, the edge at which ``rst_reg_sync_n`` falls, ``reg_ack`` can carry a
glitch of a few tens of picoseconds just after that edge. An initiator on
``clk_reg`` samples ``reg_ack`` half a cycle or more later, when it has long
settled low.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func`` period
     - ``shift`` period
     - reaches
   * - ``clk``
     - ``clk``
     - 833 ps
     - 10 ns
     - every level
   * - ``clk_reg``
     - ``clk_reg``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - top only

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for
hold, with 25 ps setup and 8 ps hold uncertainty, 5% derates on cells and
nets and 10% on the memories, which have only a typical view. Paths between
``clk`` and ``clk_reg`` are bounded by ``set_max_delay -ignore_clock_latency``
at one core period, with no hold check, in ``func`` only, so that shift paths
keep their hold checks.

Every level stitches its own scan chains on the bus ports ``scan_in`` and
``scan_out`` with the enable ``scan_en``, declared in its RTL: four chains in
each slice, two in the allocator, two of ``clk`` flip-flops in the top and one
of ``clk_reg`` flip-flops, 21 in all at the top's left edge. Chains do not mix
clock domains. The reset synchronizers are not scanned. The flip-flops that
take a reset port asynchronously (the first two of the core's synchronizer and
the first of the register port's) have an asynchronous clear, which ASAP7's
scan flip-flops lack, and the last flip-flop of each is a plain one. Clock
gates are ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` on
their test pin.

``clk`` enters at the left edge and runs as one buffered trunk to a root near
the middle of the strip. From the root, branches of equal length and equal
buffering reach the five partition clock pins, and the near branches are
padded with wire rather than delay cells so that they track across corners.
The partition clock pins are balanced within 15 ps of each other at SS and
FF, and the registers on the port paths of every slice site lie within 30 ps
of their mean arrival, measured flat. The trunk and branches run on wide
M6 and M7 wires. The insertion to the slices' registers was aimed at about
450 ps at SS; the trunk's length from the left edge and the slices' own
trees hold it at 551 to 563 ps (flat timing), which the port budgets absorb,
since they count from the registers' mean arrival.

Cell counts
-----------

The requirements' counts (about 55,000 a slice, 30,000 for the allocator and
25,000 at the top, some 275,000 in all) were first estimates, made before
any RTL. Every function is built at LANES = 4, and the counts below are the
planned sizes as built (the sign-off runs signoff-slice-10 and
signoff-alc-7, and the top's layout run pnr-kelowna-44), within the
sign-off's size bar of twice the first estimate.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesized
     - placed and routed
   * - ``slice`` (each of four)
     - 55,000
     - 29,055
     - 42,620
   * - ``alc``
     - 30,000
     - 8,260
     - 9,861
   * - ``kelowna`` (own cells)
     - 25,000
     - 5,132
     - 26,885
   * - all
     - 275,000
     - 129,612
     - 207,226

The slices and the allocator hold their storage in memories (16 register-file
memories a slice and the constant memory), so their logic is the operand
collection, forwarding and issue control around them, about half of the
first estimate. Layout adds taps, scan, the clock trees and hold repair: a
slice grows by half from synthesis, and the top by some 21,800 cells, most
of them hold buffers on its port paths and the strip's stations.

Floorplan
---------

The die is an L in a bounding box of 729.216 x 227.88 um. The sequencer's
notch takes the upper right, 544.32 um (75% of the width) by 102.6 um, and is
kept free of every layer by placement and routing blockages over it. The
outlines follow from the partitions, which were sized from trial placements
with scan and hold repair (see the floorplan document); the synthesized
netlists came out at about half the planned cell counts, so the die is
smaller than the 870 x 250 um first estimate.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - as built
   * - slices 0 to 3
     - a row on the bottom edge, left to right, slices 1 and 3 mirrored
     - 174.528 x 108.0 um each, 10.368 um channels
   * - strip
     - above slices 1 to 3, under the notch edge
     - 44 rows, 11.88 um high
   * - ``alc``
     - left arm, against the notch's vertical edge
     - 44.928 x 101.52 um
   * - top logic
     - left arm, between the left edge and ``alc``, and above slice 0
     - rest of the arm

The slice's width W and the origins of slices 0 and 2 are multiples of
1.728 um (the least common multiple of the 0.054 um site and the 0.036, 0.048
and 0.064 um pitches of M3, M5 and M7), and its height is an even number of
0.27 um rows. A mirrored slice at x0 puts a pin on its track at x onto
x0 + W - x, which is a top track of pitch p and offset o exactly when
x0 + W = 2o (mod p), and with the platform's offsets (0.009 um on M3,
0.012 um on M5) the two conditions have no common solution, because
2(0.009 - 0.012) um is no multiple of 0.012 um, the greatest common divisor of
the pitches. Every level therefore makes its M5 tracks at an offset of
0.015 um, which gives x0 + W = 0.126 um (mod 0.144 um), so slices 1 and 3
stand 0.018 um left of the 1.728 um grid.

Inside a slice the data flows from top to bottom. The 16 memories stand in one
row under the upper edge, grouped by lane (even xy, even zw, odd xy, odd zw),
in back-to-back pairs whose pins face a shared pin-access channel. Each lane's
crossbar, read data registers and operand registers lie below its memories,
and its operand and result pins below them on the bottom edge. The control,
constant, debug and scan pins and the clock pin (at the centre) are on the
upper edge. The bottom pin order is reversed at the mirrored sites.

In ``alc`` the pair input and stall pins face the notch edge, the constant
memory stands against the arm's left side with its pins towards the logic,
and the outputs to station 1 face down towards the strip.

The top's stations, the clock trunk, the reset pipeline and the slices' scan
and debug wires run in the strip on M2, M4 and M6. The top routes over
``alc`` on M6 and M7. Horizontal top wires cannot cross a slice, which uses
M6, so the strip is the only path to slices 1 to 3.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - memory row of a slice
     - 16 x 8.36 um wide, 33.6 um high, with 5.1 um pin channels
     - sets the slice width of 174.528 um
   * - memory area of a slice
     - 16 x 8.36 x 33.6 um2 of 174.528 x 108.0 um2
     - 4,494 of 18,849 um2, 24%
   * - cell area left in a slice at 56%
     - 0.56 x 18,849 - 4,494
     - about 6,060 um2
   * - constant memory area of ``alc``
     - 16.72 x 84 um2 of 44.928 x 101.52 um2
     - 1,404 of 4,561 um2, 31%
   * - cell area left in ``alc`` at 62%
     - 0.62 x 4,561 - 1,404
     - about 1,420 um2
   * - operand-edge pins of a slice
     - 2 + 1,536 + 512
     - 2,050 on 174.5 um, 11.7 per um
   * - vertical tracks on that edge
     - M3 at 0.036 um and M5 at 0.048 um
     - 4,848 and 3,636
   * - strip wires
     - issue control 126, constants 128 and write control 58 as one bus each,
       one debug word in a chain, scan, reset and clock
     - about 380 where slice 1 begins, on M4 and M6
   * - memory clock-to-output into the read data register
     - 218 ps x 1.10 + 50 ps setup margin of the next stage
     - about 290 ps of the 833 ps cycle

The outlines are set from a trial placement that includes scan and hold
repair, since these, the clock tree and timing repair add 15 to 40% to the
synthesized cell area. The floorplan document gives the measured outlines.

RTL freeze
----------

The RTL is frozen at commit ``72646d4`` (the last change to ``rtl/``), after
the first routed pass of every level. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outlines that the utilization targets led to are fixed with it.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
   * - ``slice`` (four copies)
     - 174.528 x 108.0
     - 18,849.0
   * - ``alc``
     - 44.928 x 101.52
     - 4,561.1
   * - ``kelowna``, bounding box
     - 729.216 x 227.88
     - 166,173.7
   * - ``kelowna``, the L without the notch (544.32 x 102.6 um)
     -
     - 110,326.5

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``e266bd3``
     - the top declares the four scan pipeline flip-flops of each slice
       chain, which the layout used to add
     - the top's sign-off (signoff-kelowna-1 and -2) found 16 slice scan
       inputs behind flip-flops that the RTL lacked (equiv and rtl, macros)
   * - ``2382101``
     - the allocator captures ``seq_valid`` and ``seq_pair`` in a plain pair
       input register, with the decode behind it; the load port and the
       register-port request pass one register each, and the issue logic is
       the old one a clock later, with ``seq_stall``, ``cl_ready`` and the
       hold decision taken from its next state; latency from acceptance 9
       edges instead of 8
     - the top's sign-off (signoff-kelowna-9) missed setup (-38.2 ps at SS)
       and hold (-12.3 ps at FF) on ``seq_pair`` into the allocator, whose
       pins fed both the decode and direct captures
   * - ``f5b75ac``
     - a read or write of ``PAIRS`` returns the count plus the pair waiting
       in ``pair_to_count``
     - a ``PAIRS`` write lost the pair whose last issue cycle ended one
       clock before it (interface specification, section Register port)
   * - ``8e0d3a6``
     - the reset synchronizers' last flip-flop samples the cleared ones and
       alone feeds a station; the register port gets a station of its own,
       with ``reg_ack`` gated by it
     - the core reset's station sampled the synchronizer's asynchronous fall
       and fanned it out to six copies, so slices could enter reset a cycle
       apart (interface specification, section Resets); the register port's
       handshake sampled its own the same way
   * - ``710c9e5``
     - the core's synchronizer clears two flip-flops at once
     - a directed simulation of ``8e0d3a6`` found that an ``rst_n`` pulse
       spanning no ``clk`` edge reset the core for one edge and let a pair in
       flight through
   * - ``5762c64``
     - the register port takes a request's fields at the edge that registers
       it, serves a request only once it is registered at two ``clk_reg``
       edges, and gates ``reg_ack`` with the reset synchronizer's output as
       well as the station
     - the bench test ``make regreset-lanes`` found that the handshake, in
       the two cycles before the register-port reset reached it, made an
       access from the fields that the initiator drove in reset, made a
       request raised after a short pulse twice, and showed a cut request's
       acknowledge to the next request (interface specification, section
       Resets)
   * - ``e31f183``
     - the register port passes a request to the core at the edge after the
       one that registers it, and holds off ``DRAIN`` for two ``clk_reg``
       cycles after its reset (``WAKE``, then ``SETTLE``)
     - ``5762c64`` made every access one ``clk_reg`` cycle slower than the
       interface specification had stated (section Access timing), and the
       register-port protocol model failed at 5 ``clk`` edges per
       ``clk_reg`` period with "acknowledge seen while idle" after a
       ``rst_reg_n`` pulse that spans no ``clk_reg`` edge
