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

Edges are counted from the edge that captures a pair into the input register,
for a pair that issues in that cycle (issue cycle *t* = edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
   * - 0
     - alc
     - pair input register and skid register, at the notch edge
   * - 1
     - alc
     - allocation register and ``seq_stall``; constant memory read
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
     - constant load from the top's input register (one edge after the port)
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
