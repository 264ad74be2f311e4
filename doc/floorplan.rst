Partition floorplans
====================

Both partitions are placed by the layout scripts in ``flow/``. The slice
(``slice``) is one database for all four slice sites, and slices 1 and 3 are
its mirrored copies (MY). The allocator (``alc``) is placed once. Each
partition hands the top a LEF abstract and one Liberty view per corner.

.. list-table::
   :header-rows: 1

   * - partition
     - outline (um)
     - rows
     - macros
     - routing layers
     - supply straps
     - scan chains
   * - ``slice``
     - 174.528 x 101.52
     - 376
     - 16 ``fakeregfile_128x64``
     - M2 to M6
     - M5, M6 (block pins on M6)
     - 4
   * - ``alc``
     - 44.928 x 101.52
     - 376
     - 1 ``fakeram_256x128``
     - M2 to M5
     - M5 (block pins on M5)
     - 2

The die and the core coincide in both partitions. Every outline is a whole
number of 1.728 um steps wide (the common multiple of the site width and of
the M3, M5 and M7 pitches) and an even number of 0.27 um rows high, so a copy
placed at a multiple of 1.728 um, mirrored or not, keeps the top's rows.

Slice
-----

The slice carries data from top to bottom. Its 16 register-file macros stand
in one row against the upper edge, four for each lane in the order even xy,
even zw, odd xy, odd zw, lane 0 on the left. The macros of a lane form two
pairs. The first macro of a pair is mirrored (MY) so that its pins face right,
the second stays unrotated with its pins facing left, and the 5.1 um channel
between them takes both pin edges. Neighbouring pairs stand back to back.

.. list-table:: Macro row
   :header-rows: 1

   * - quantity
     - value
   * - macro size
     - 8.36 x 33.6 um, pins on one long edge on M4
   * - pair pitch
     - 21.816 um (an eighth of the width)
   * - channel between the pin edges
     - 5.096 um, of which 3.1 um carry rows
   * - macro origin height
     - 67.92 um (a multiple of the M4 pitch, so the pins sit on M4 tracks)
   * - keep-out around each macro
     - 1.0 um, no rows

Rows in the channels are meant for the hold buffers of the macro inputs,
which the repair after the clock tree adds, and for the ends of the read data
nets. Each channel receives the nets of 420 macro pins. In
5.1 um it offers 141 M3 and 106 M5 tracks, and the nets that do not fit there
leave on M5 and M6 over the macros, which block M1 to M4 only.

Below the macros each lane's read data registers, crossbar and operand
registers are placed above that lane's operand and result pins. The placer is
not fenced. The pins alone keep every lane under its own macros. In the
placement of record, 367 to 384 of the 384 operand registers of each lane
stand inside their lane's quarter of the width.

Slice pins
~~~~~~~~~~

All slice pins are on vertical layers and on the slice's own tracks. Their
shapes are widened by one pitch (0.072 um on M5, 0.054 um on M3), because the
platform's track offsets are not symmetric about a multiple of 1.728 um. In a
mirrored copy every track falls half a pitch off the top's tracks, and the
wider shape keeps one of the top's tracks inside each pin in both copies.

The upper edge is read in quarters of 43.632 um, one above each lane. Each
quarter has its lane's scan input at its left end and its scan output at its
right end, so every chain starts and ends at the top of its own strip. The
control, constant and debug pins fill the quarters in between, in one
sequence from left to right.

.. list-table:: Upper edge, left to right, all on M5
   :header-rows: 1

   * - quarter
     - pins
   * - 0
     - ``scan_in[0]``, ``issue_ctl[0]`` to ``[86]``, ``scan_out[0]``
   * - 1
     - ``scan_in[1]``, ``issue_ctl[87]`` to ``[125]``, ``write_ctl[0]`` to
       ``[47]``, ``scan_out[1]``
   * - centre (87.264 um)
     - ``clk``
   * - 2
     - ``scan_in[2]``, ``write_ctl[48]`` to ``[57]``, ``rst_n``, ``scan_en``,
       ``dbg_rdata[0]`` to ``[31]``, ``const_data[0]`` to ``[42]``,
       ``scan_out[2]``
   * - 3
     - ``scan_in[3]``, ``const_data[43]`` to ``[127]``, ``scan_out[3]``

.. list-table:: Lower edge, per lane, left to right, M5 and M3 in turn
   :header-rows: 1

   * - lane
     - span (um)
     - pins, in this order
   * - *l*
     - 43.632 *l* + 0.5 to 43.632 (*l* + 1) - 0.5
     - operand slots 0 to 2, result value 0, slots 3 to 5, value 1, slots 6 to
       8, value 2, slots 9 to 11, value 3, with bit 0 of each word first

The four lanes follow each other from left to right. Lanes 1 and 2 stop 1 um
short of the centre, where ``opnd_valid[0]`` and ``[1]`` stand. At the mirrored sites
(slices 1 and 3) the whole lower edge reads from right to left: lane 3 is on
the left, and within a lane the words and bits run in reverse order. The ALU's
pin order must follow this at those two sites.

Allocator
---------

The constant memory stands in the lower left corner of the allocator,
mirrored (MY) so that its pins face the logic on its right. The 16.5 um band
above it holds the left edge's pins and the load buffer next to them.

.. list-table:: Allocator pins
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pins, in order of rising coordinate
   * - right (sequencer)
     - M4
     - 1.0 to 100.52
     - ``seq_valid``, ``seq_pair[0]`` to ``[124]``, ``seq_stall``
   * - left (above the memory)
     - M4
     - 85.0 to 101.02
     - ``cl_data[0]`` to ``[127]``, ``cl_addr[0]`` to ``[7]``, ``cl_valid``,
       ``cl_ready``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0:1]``,
       ``scan_out[0:1]``, ``rac_req``, ``rac_we``, ``rac_addr[0:15]``,
       ``rac_wdata[0:31]``, ``rac_ack``, ``rac_rdata[0:31]``
   * - lower (towards the strip)
     - M5 and M3 in turn
     - 17.72 to 43.928
     - ``const_data[0:127]``, ``dbg_rdata[0:31]``, ``issue_ctl[0:125]``,
       ``write_ctl[0:57]``

Signals from the left edge cannot cross the memory, which blocks M1 to M4
over its whole area and leaves only vertical M5 free. They enter in the band
above it, so the band is sized for its 228 pins at about 1.4 M4 tracks each.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pair spacing (um)
     - pitch (um)
     - offset (um)
     - partitions
   * - M1, M2 rails
     - 0.018
     -
     - 0.54
     -
     - both
   * - M5 straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - both
   * - M6 straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - slice

The macros' M4 supply rails are joined to the M5 straps that cross them. The
top layer of each grid (M6 in the slice, M5 in the allocator) is given as the
block's supply pins, for the top's straps to reach from above.

Sizing
------

The outlines are set by the routed utilization of the plan: cells, taps and
macros over the core, 56% in the slice and 62% in the allocator. The cell
area at routing is taken from a trial on the placed design that builds the
clock tree and repairs setup at SS and hold at FF, with ``scan_en`` free for
hold so that shift paths are padded too. A further 2% is allowed for the
repairs after routing. For a core area *A*, taps *t* (as a share of the core),
routed cell area *C* and macro area *M*:

   *A* = (*C* + *M*) / (*U* - *t*)

.. list-table::
   :header-rows: 1

   * - quantity
     - slice
     - alc
   * - synthesized cells
     - 26,311
     - 8,157
   * - synthesized standard-cell area (um2)
     - 3,907
     - 1,128
   * - placed, with scan and design repair (um2)
     - 4,734
     - 1,285
   * - trial, with tree, setup and hold repair (um2)
     - 5,060 to 5,270 over five placements
     - 1,341 to 1,343
   * - hold buffers in the trial
     - 3,475 to 4,356
     - 464 to 520
   * - routed cell area *C*, trial plus 2% (um2)
     - 5,250
     - 1,368
   * - macro area *M* (um2)
     - 4,494.3
     - 1,404.5
   * - taps *t*
     - 0.54%
     - 0.60%
   * - utilization target *U*
     - 56%
     - 62%
   * - core area *A* (um2)
     - 17,570
     - 4,516
   * - outline chosen (um)
     - 174.528 x 101.52
     - 44.928 x 101.52
   * - utilization expected at routing
     - 55.5%
     - 61.4%

In the slice the macro row fixes the width: 16 macros of 8.36 um and eight
channels of 5.096 um make 101 steps of 1.728 um. The area then asks for 373
rows. 376 rows are taken, which keep the largest of the trials within the
target (56.2%) and put the smallest at 54.9%. In the allocator the memory and
the pin band fix the height (84 um of memory, 1 um of keep-out and 16.5 um of
band make 376 rows), and the width follows from the area as 26 steps.

The netlists came in at half the plan's estimates (55,000 and 30,000 cells),
so both outlines are far smaller than the plan's 210 x 126 um and
100 x 95 um. The placed utilization is held within 8 points below the target
by the floorplan check, so an outline that no longer fits its netlist is
found at the next placement.

Scan
----

After the floorplan, every flip-flop is replaced by its scan twin (DFFHQN to
SDFH, same drive and threshold), with ``scan_en`` on SE. Clock gates keep
``scan_en`` on their test pin from the RTL. After the first global placement
the scan flip-flops are split by x into balanced chains, and each chain is
ordered down the left half of its strip and back up the right half in 10 um
bands, so that it starts and ends at the top of its strip. In the slice the
strips are close to the lanes, whose quarters of the upper edge hold the
chain's pins. SDFH has only the inverted output, so every stage inverts. A
chain of odd length ends on an inverter (INVx3) and one of even length on a
buffer (BUFx4), placed at the last flip-flop, and each chain then passes its
input through unchanged after as many cycles as it has flip-flops. No chain
ends on the first stage of the register-port synchronizer in the allocator.

.. list-table::
   :header-rows: 1

   * - partition
     - chain lengths
     - last cell
   * - ``slice``
     - 1,225, 1,226, 1,226, 1,226
     - inverter on chain 0, buffers on chains 1 to 3
   * - ``alc``
     - 835, 836
     - inverter on chain 0, buffer on chain 1

Views for the top
-----------------

The LEF abstract and the Liberty views (``ss``, ``ff``, ``tt``) are written
from the placed database, each view in a session with its one corner loaded,
from the functional constraints without their driving cells. The clock is
ideal at this stage, so the views carry no insertion delay of the partition's
own tree.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the platform's LEF files,
the partition's flow settings and its limits file, and fails on any of these:

* an outline off the 1.728 um grid or of an odd number of rows
* placed utilization above the routed target, or more than 8 points below it
* a cell or a row within the 1.0 um keep-out of a macro, or overlapping macros
* slice macros out of lane and bank order, off the upper edge, or with a pin
  edge that does not face its pair's channel
* an allocator memory away from the left edge or facing away from the logic
* a port on another edge than planned, an operand or result pin outside its
  lane, or the slice clock away from the centre of the upper edge
* a port above the partition's top routing layer, supply wires above its top
  supply layer, or a flow setting of routing layers that differs from the
  limits
* a flip-flop without scan, a scan flip-flop or clock gate without
  ``scan_en`` on its test pin, a chain that forks, loops or does not reach its
  output, unbalanced chains, a chain count that differs from the plan, or a
  chain that ends on a synchronizer's first stage

``tests/floorplan/run.py`` runs it on a small slice layout and on flow
settings that break these rules, and expects each stated failure.
