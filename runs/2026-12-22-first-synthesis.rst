First synthesis
===============

All three levels were synthesized at full size from the RTL in the working
tree on top of commit 08f47d8, with the functional constraints, the SS
libraries of all three thresholds and the flip-flops that have a scan twin.
The slice was also synthesized at ``LANES`` = 2 and 3 from copies of the
package in the build folder. The top was built with ``alc`` and ``slice`` as
black boxes. Slack is that of the synthesis timing report, with ideal clocks
and estimated wires, and includes a late cell derate 5% above the
constraints' that synthesis alone applies.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
     - of it in memories
     - SLVT
     - worst slack (ps)
   * - slice
     - 26,311
     - 4,903
     - 8,310
     - 4,494
     - 0.4%
     - +27.6
   * - alc
     - 8,157
     - 1,671
     - 2,504
     - 1,404
     - 8.6%
     - +7.0
   * - kelowna
     - 4,851
     - 2,363
     - 813
     - none
     - 0%
     - +238.5

The top's count includes its five partition instances.

Size of the slice
-----------------

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area (um2)
   * - 2
     - 15,543
     - 2,861
     - 6,637
   * - 3
     - 21,012
     - 3,885
     - 7,477
   * - 4
     - 26,311
     - 4,903
     - 8,310

No size comes near the estimate of 55,000 cells per slice. ``LANES`` = 4 comes
nearest, at 48% of it, and stays well inside the slice's limit of 110,000.
The crossbar (48 operand slots of 32 bits, each a 21-way choice) and the
4,903 flip-flops of operands, read data, results and forwarding make up most
of the slice. The placed count will be higher by the scan, hold and clock-tree
cells, which the layout adds.

Pair input of the allocator
---------------------------

The first synthesis of ``alc`` met its clock by the synthesis estimate, but
its timing report showed the pair input 93 ps short::

    Endpoint u_issue.ir_rec[35]/D, slack -92.8279
    Startpoint seq_pair[50], rising edge of clk
      350.0000   350.0000   input delay and latency
       ...
                 892.3286   arrival at u_issue.ir_rec[35]/D (DFFHQNx1_ASAP7_75t_L)
                 799.5007   required

The estimate counted the input delays from the clock's source and gave the
port paths the depth of the clock tree (116 ps) as extra time. The budgets
count from the mean clock arrival at the port registers, so that time does
not exist. The synthesis script now sets the clock tree of the estimate to
zero. The port paths were then built for the real budget and met with 23 ps
to spare, for 140 more cells. High effort and the extra late derate followed,
to leave room for placement.

.. list-table::
   :header-rows: 1

   * - ``alc``
     - cells
     - worst slack (ps)
   * - clock tree credited at the ports
     - 8,055
     - -92.8
   * - no credit
     - 8,195
     - +23.0
   * - no credit, high effort, extra derate
     - 8,226
     - +10.4 (with the derate)
   * - the same, scan budget of version 1
     - 8,157
     - +7.0 (with the derate)

Worst paths
-----------

These paths end within a few tens of picoseconds of the clock before any
wire is placed, and are described for the RTL owners.

``alc``, forwarding select. From the write history register ``w_sreg`` of
issue cycle *t* - 6 (``e_sreg[1]``) through the 8-bit comparison with the
allocation register's source address ``a_addr[i]`` and the phase tag, the
per-component hit and the priority choice of the select code, to the select
field of slot 4 in the output register ``u_output.issue_ctl[53]``::

    u_issue.w_sreg[53]/CLK -> QN (DFFHQNx1_ASAP7_75t_L)             86.2
    _12402_/B -> Y (AO21x1_ASAP7_75t_R)    fanout 9             511.3
    _12422_/A1 -> Y (OA21x2_ASAP7_75t_R)                        784.7  (791.8 required)

The comparison could be made a cycle earlier against ``w_sreg[5]`` and
``ir_addr`` and registered with the allocation register.

``alc``, pair decode ahead of the pair input register. From ``seq_pair``
(the thread group, bit 2, and the indexes of vec3 sources 0 and 1, bits 37
and 49) through the base-table read,
the base addition, the comparisons for shared reads and the read-cycle counts
of ``alc_decode`` to ``u_issue.ir_rec`` and ``u_issue.sk_rec``. About 430 ps
of logic behind a 350 ps budget, 4 ps to spare in the estimate with wires.
The plan puts the pair input register at the notch edge, and this logic sits
between the pins and it.

``alc``, pair counter. From the input register's record (``ir_rec[214]``)
through the issue decision (``pair_done``) into the 32-bit increment of
``u_regport.pairs``, 22 ps to spare in the estimate. Counting
``pair_done`` one cycle later would take the issue decision off it.

``slice``, crossbar select. From ``slot_ctl_e7`` (the select field of one
slot, shared by the four lanes) through a decoded select that drives 128
multiplexer inputs across all four lanes, the 21-way choice and the negate
to ``g_lane[l].g_slot[j].u_slot.operand[31]``::

    slot_ctl_e7[52]/CLK -> QN (DFFHQNx1_ASAP7_75t_L)          69.2
    _32478_/A -> Y (OR3x4_ASAP7_75t_L)     fanout 137    300.1
    _32479_/A -> Y (OR3x4_ASAP7_75t_SL)    fanout 128    519.8
    _32843_/A -> Y (XOR2x2_ASAP7_75t_R)                  763.9  (791.5 required)

The select wire spans the lanes' columns across the slice,
which the estimate does not see. A copy of ``slot_ctl_e7`` for each lane
would keep the decode local.

``slice``, debug word. From ``dbg_index_e7`` through a 64-way word choice with
select nets of 17 and 32 loads to ``u_debug.word``, 2 ps to spare in the
estimate.

The top has no path under 238 ps.

Constraint runs
---------------

The first constraint run of the slice failed its SDC check because the
configuration gave no port budgets and the clock port had no driving cell.
The partitions' configurations now carry the version 1 budgets, and every
input, clocks included, has the driving cell. The first run of the top could
not read its SDC: the timer takes no wildcard inside a bus index
(``scan_in[?]``), so the scan ports of the ``clk`` chains are now listed by a
loop over the chain numbers.

Once the layout had written timing views of both partitions, the top's bound
on the acknowledge side, written from ``clk`` through ``u_alc/rac_ack`` and
``u_alc/rac_rdata`` to ``clk_reg``, matched no path, since the timer starts
those paths at the pins of the view. Written from those pins instead, it
dropped the launch clock, and the paths from ``clk`` to ``clk_reg`` counted
as unbounded. The bound now runs from clock to clock, which at the top takes
exactly these 33 paths, and it passes with the views and without them.

The crossing check, run on the synthesized netlists (the top linked with the
partitions' placed views), passed the allocator at once. At the top it found
the 58 register-port paths unlisted in the ``shift`` mode, where both clocks
run at 10 ns in one phase and the paths are timed. They now have an entry of
their own for that mode, and both levels pass.

.. list-table::
   :header-rows: 1

   * - run
     - slice
     - alc
     - kelowna
   * - first
     - FAIL sdc
     - PASS
     - ERROR (SDC not read)
   * - with the partitions' views
     - PASS
     - PASS
     - FAIL exceptions, then FAIL constrained
   * - last
     - PASS
     - PASS
     - PASS

Not checked
-----------

Synthesis does not time hold. In the open timer with ideal clocks the slice
misses hold by 17 ps at SS at the write-control inputs, whose minimum input
delay is zero, and the allocator meets it by 8 ps. The same timer on the
unbuffered netlists shows the wide nets that synthesis leaves to placement
(one write-mask bit drives 128 memory pins, 4.3 ns unbuffered), so its setup
figures were not used. The top's runs used a stand-in design description,
because the integrator's is not written yet. The crossing checks ran on
synthesized netlists, so they say nothing yet about the scan stitching.
