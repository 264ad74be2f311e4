Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later in a second round on the plan alone.
Each finding below was fixed in the plan or the interface specification, and
the last column names the test or run that covers it. Bench runs are those of
the top-level testbench (see the verification document).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - A pair that reads a register written by the previous pair reads the
       bank before the result returns, and splits, skid waits and forced
       cycles move issue cycles by amounts the sequencer cannot count.
     - Data interlock in the allocator: a pair waits until every component it
       reads was written at least ``ALU_LATENCY`` + 2 = 6 issue cycles
       earlier. No spacing rule for the sequencer.
     - Bench run ``interlock`` (dependent chains at distances 1 to 8 with
       splits, skid waits and forced cycles); pipeline model (data property).
   * - 2
     - medium
     - vec3 to ``r4.xyz`` and scalar to ``r4.w`` both land in the even bank,
       so a bank-wide write port splits every usual co-issue.
     - Each bank is an xy and a zw memory with bit-masked writes; same memory
       and row merge, and only different rows of one memory conflict. The
       scalar wins a shared component.
     - Bench run ``workload`` (xyz + w co-issue at one pair per cycle);
       directed conflict and merge cases in ``splits``.
   * - 3
     - medium
     - A second crossbar stage after the read data register would put the
       r = b - 1 result 4 cycles from its capture, over the bound of 3.
     - Spare edges only ahead of the bank read. A second crossbar stage moves
       the bank write to edge r and the window to r = b, b + 1.
     - Bench assertion of the result-to-operand latency (at most 3) for both
       forwarding registers.
   * - 4
     - medium
     - A pair that waits in the skid register or splits reaches its operands
       11 to 13 cycles after capture, against a claimed 8 with no stated
       reference.
     - The latency counts from the issue cycle: 8 edges from it, 9 from
       acceptance for a pair that issues on entering the issue register, and
       every wait is a cycle of ``seq_stall``.
     - Bench check of the latency of every operation from its issue cycle in
       every run.
   * - 5
     - medium
     - A register-port constant read under pairs that read a constant in
       every cycle never gets the single port.
     - Register-port accesses get the same forced cycle as loads after 8
       waiting cycles, oldest first.
     - Bench run ``loads`` (constant reads every cycle, a register-port
       constant read and a load in flight, both within the stated bound).
   * - 6
     - medium
     - A masked write at r = b - 1 and a read of the same row share an edge;
       the kit defines no collision behaviour and its models OR writes into
       old data.
     - The register-file wrapper's property (unwritten bits unchanged, written
       bits undefined) and the project's own models of both memories.
     - Bench cases of a masked write at r = b - 1 against a read of the same
       row, and a constant reload with different data.
   * - 7
     - medium
     - At ``LANES`` = 2 a per-lane grouping gives 8 memories, and pixel 2
       overwrites pixel 0.
     - Storage belongs to pixels: 16 memories per slice at every ``LANES``,
       with a pixel select on read data and write enables.
     - Elaboration at ``LANES`` = 2 and 3 in CI, and the own simulation at
       ``LANES`` = 2 that writes and reads back every pixel.
   * - 8
     - medium
     - The top's ``clk_reg`` flip-flops cannot share a ``clk`` chain, and the
       crossing exception would hide shift-mode hold on such a hop.
     - A ``clk_reg`` chain of its own at the top, bus scan ports, and the
       crossing exceptions in the ``func`` mode only.
     - Scan shift simulation through every chain at every level; shift-mode
       hold at FF in sign-off.
   * - 9
     - high
     - One trunk along the strip clocks slice 3 about 300 ps after slice 0,
       breaking the port-register skew rule and hold in one shared database.
     - A trunk to a root near the middle of the strip and equal branches to
       the five partition clock pins, padded with wire.
     - Flat timing across both levels: clock arrival at each partition pin and
       port-register skew per site, at SS and FF.
   * - 10
     - medium
     - Sizing at 56% from synthesized area leaves the routed slice at 63 to
       78%.
     - Utilization is the routed figure, and outlines come from a trial
       placement with scan and hold repair.
     - The floorplan check on the placed and routed partitions in CI.
   * - 11
     - medium
     - With a 1%/2% split that gives the top the smaller share, and a feed
       over every strap, the top's thin M8/M9 grid drop is hidden.
     - Top 2.0% and each partition 1.0%; the top's analysis is fed at stated
       points on the M9 straps.
     - Sign-off ``ir`` at each level and the own script that adds the drops.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 12
     - high
     - A split pair delivered operation by operation changes meaning with its
       packing: the later operation overwrites a component that both write,
       or reads the earlier one's result through the interlock.
     - Both operations are delivered in the pair's last read cycle, so every
       source is read before either result. The scalar result wins a
       component that both write, and on a write-port conflict the scalar is
       delivered one cycle later from its collected operands.
     - Bench run ``splits`` (split pairs whose operations write one component,
       and a scalar reading the vec3's destination); pipeline model.
   * - 13
     - medium
     - The mapping of the three vec3 results to a four-bit mask is undefined
       for masks other than ``xyz``, so ``r4.yz`` and ``r4.yzw`` can be
       written wrongly by one side.
     - R0 to R2 go to the set mask bits in the order x, y, z, w. A full mask
       writes x, y and z.
     - Bench run ``masks`` (every vec3 mask, written and read back).
   * - 14
     - medium
     - A load accepted before a pair that reads the same constant can be
       written after the pair's read, and a load accepted after a waiting
       pair can be written before it.
     - Acceptance order between loads and pairs, with the edge at which a
       load enters the buffer deciding ties: a pair waits for older loads of
       its constants, and a load waits for older pairs that read it.
     - Bench run ``loads`` (both orders, and same-edge acceptance); pipeline
       model (order property).
   * - 15
     - medium
     - A register-port read of a register on the edge of its bank write
       returns undefined bits.
     - Register-port reads take the same per-component forwarding selection
       as pair sources.
     - Bench run ``regport`` (a register read on the write edge of the same
       row).
   * - 16
     - medium
     - A core reset while an acknowledge crosses to ``clk_reg`` completes the
       read with cleared data, or makes the access twice.
     - The core reset clears the acknowledge only while the request is low,
       and the read data register is not reset, so an acknowledge in transit
       completes with its data and the access is not repeated.
     - Bench run ``resets``; register-port handshake model.
