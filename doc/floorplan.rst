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
     - 174.528 x 108.0
     - 400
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
keeps the top's rows. The M5 tracks of every level are made at an x offset of
0.015 um instead of the platform's 0.012 um, so that a mirrored slice can
stand where its pins meet the top's tracks (see Top level).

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

All slice pins are on vertical layers and on the slice's own tracks, at the
layer's minimum width (0.018 um on M3, 0.024 um on M5). They meet the top's
tracks in the mirrored copies too, which stand off the 1.728 um grid for this
(see Top level).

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
     - 0.306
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

Where an M5 strap crosses a rail, the via stack down to M2 lands on an M3 pad
0.09 um across and 0.034 um high. Its 0.034 um sides are tips by the ASAP7
design rule manual, section 3.12 (an edge of 36 nm or less), so a wire's side
must keep 25 nm from them (M3.S.2), where the technology LEF gives the router
18 nm. The strap offset sets how close the nearest usable M3 track comes: at
0.3 um the pad under each VDD strap stood 21 nm from the wire on the track to
its left, in every row of every level. At 0.306 um the nearest usable track
on each side of either pad of a pair stands 27 nm or more away; the track just
right of each pad lies within 18 nm of it and stays unused beside it, as before.
The top's own M5 straps use the same offset. ``make short-edges`` measures
these gaps (see the verification document, section Own checks).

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
   * - first outline (um)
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

The per-lane copies of the slice's issue control, added after these trials,
took the routed slice to 58.5% of its 376 rows (run final-slice-10). Its
outline was therefore sized again from the routed cell area of that run:
400 rows (108.0 um) give 55.0% (run final-slice-11), and the width stays at
101 steps.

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
The lengths below are those that the scan shift check of release 1.0
shifted through.

.. list-table::
   :header-rows: 1

   * - partition
     - chain lengths
     - last cell
   * - ``slice``
     - 1,301 each
     - an inverter on every chain
   * - ``alc``
     - 906 each
     - a buffer on both chains

Views for the top
-----------------

The LEF abstract and the Liberty views (``ss``, ``ff``, ``tt``) are written
from the routed database and its extraction, each view in a session with its
one corner loaded, from the functional constraints without their driving
cells. With several corners loaded, the fast view would take the slow
corner's clock-to-output delays and hide hold misses at the top. The clock is
propagated, so each view carries the insertion delay of the partition's own
tree (its ``max_clock_tree_path``).

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the platform's LEF files,
the partition's flow settings and its limits file, and fails on any of these:

* an outline off the 1.728 um grid or of an odd number of rows
* M3 or M5 tracks along x other than one pattern of 0.009 um offset and
  0.036 um pitch on M3, and of 0.015 um offset and 0.048 um pitch on M5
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

On the placed top it also fails where a partition that is not mirrored
stands off the 1.728 um grid, a mirrored slice stands anywhere but 0.018 um
left of it, or the M3 or M5 pins of a partition, taken on the partition's
own tracks, miss the top's tracks.

``tests/floorplan/run.py`` runs it on small slice and top layouts and on flow
settings that break these rules, and expects each stated failure.

Top level
---------

The top ``kelowna`` is an L. Its die is a box of 729.216 x 227.88 um, from
whose upper right the sequencer's notch of 544.32 x 102.6 um is cut by a
placement blockage and by routing obstructions on M1 to M9. The four slices
stand in a row on the bottom edge, the allocator in the left arm against the
notch's vertical edge, and the strip above slices 1 to 3 joins them under
the notch. Every size is read from the partitions' abstracts when the
floorplan is made.

As built the die is 3.20:1 (729.216 over 227.88 um), and the notch takes
74.6% of the width and 45.0% of the height, against the requirements'
shape of about 3.5:1 with a notch of three quarters of the width and 40% of
the height. The width is four slices and three channels. The height is a
slice (108.0 um), the strip and the allocator's arm, and the arm is as tall
as the allocator (101.52 um), whose constant memory alone stands 84 um high.
At the slices' 56% utilization their outline cannot be lower for the same
width, so a die of 3.5:1 (208 um high at this width) would need an
allocator some 20 um lower than its memory allows.

.. list-table:: Top floorplan
   :header-rows: 1

   * - region
     - lower left (um)
     - size (um)
     - orientation
   * - die
     - 0, 0
     - 729.216 x 227.88 (422 steps, 844 rows)
     -
   * - port band
     - 0, 0
     - 729.216 x 5.4 (20 rows)
     -
   * - ``u_slice0``
     - 0, 5.4
     - 174.528 x 108.0
     - R0
   * - ``u_slice1``
     - 184.878, 5.4
     - 174.528 x 108.0
     - MY
   * - ``u_slice2``
     - 369.792, 5.4
     - 174.528 x 108.0
     - R0
   * - ``u_slice3``
     - 554.67, 5.4
     - 174.528 x 108.0
     - MY
   * - strip
     - 0, 113.4
     - 729.216 x 11.88 (44 rows)
     -
   * - ``u_alc``
     - 134.784, 125.28
     - 44.928 x 101.52
     - R0
   * - notch
     - 184.896, 125.28
     - 544.32 x 102.6
     -

The channels between the slices hold no rows and are 10.35, 10.386 and
10.35 um wide from left to right. Every slice origin is a whole number of row
pairs, and the origins of slices 0 and 2 are whole 1.728 um steps. A pin on
the slice's track at x lands at x0 + W - x in a mirrored copy at x0, which
lies on a top track of pitch p and offset o exactly when x0 + W = 2o (mod p).
With the platform's offsets (0.009 um on M3, 0.012 um on M5) no x0 meets both
layers, and with M5 at 0.015 um both hold where x0 + W = 0.126 um
(mod 0.144 um). W is a multiple of 0.144 um, so slices 1 and 3 stand 0.018 um
left of the 1.728 um grid, the side on which slice 3 stays inside the die.
They are placed exactly as given, because the macro placer's track alignment
would move them. Rows keep
0.54 um (one row pair) from every partition, and none are made in the notch.
The rows in the channels, up to one row pair above the slices' upper edge
(over the channels' mouths), are closed to cells by hard blockages and hold
no taps: the supply grid does not reach the rails of the two rows over a
mouth, which ran some 9 um to the channel's one M5 strap. They are kept so
that the rows are numbered without a gap from the die's lower edge up,
which the sign-off's placement check needs (it indexes its row table by
that number, and stopped with a range error while the channels had no
rows). The strip's top row ends at the notch edge, since the upper rail of
a row under the notch would lie on the notch edge, where no via stack fits
under the notch's obstruction (see the supply grid).
The partitions' abstracts cover each layer inside the outline with one
obstruction. The rows at the outline draw past it: the M1 and M2 rails and
their vias by 9 nm, the supply grid's via stacks on those rails by 12 nm on
M4 and 17 nm on M3 (M5 23 nm). The top's router saw none of it and laid the
M3 wires to the slices' lower pins with their tips 14 nm under the stacks'
M3 pads, 25 nm being the rule (pnr-kelowna-63). The abstracts therefore add
each M3 shape past the outline as an obstruction of its own, read from the
partition's GDS (``flow/common/abstract_edges.py``), 1 nm clear of the
outline. On the other layers the top's tracks keep its wires clear of what
lies past the outline (a one-off space measurement of pnr-kelowna-63's GDS,
not a committed check, found no gap below the deck's minimum spacing on M1,
M2, M4 or M5), since the rails lie on an M2 track and M4
and M5 wires keep their tracks' pitch, while an M3 wire's tip can end
anywhere along its track. Two trial layouts went further and were not
kept: with every layer's shapes added and touching the whole-layer
obstructions, the router merged them and cut the result into slabs as tall
as the partition, and a slab as wide as an M5 strap took M5's wide-metal
spacing from every upper pin beside it (107 router violations, pnr-kelowna-64); kept 1 nm
apart, the full-width obstructions under the rails took the global router's
tracks beside the partitions, and the column between the allocator and the
notch ran out of them (GRT-0232, pnr-kelowna-65).

The allocator's right edge stands 5.184 um (3 steps) from the notch edge,
which leaves a column of rows for the pair port's buffers. Its lower edge
lies on the notch's lower edge at a multiple of 4.32 um, where the rows and
the M2, M4 and M6 tracks meet, so its M4 pins lie on the top's tracks. The
band grows in row pairs, from 16 rows, until this holds, which gives it 20
rows with the strip of 44.

Strip
~~~~~

The strip is 44 rows (11.88 um) high, within the specification's 12 um. Each
bit of the issue control, the constants and the write control crosses it on
one buffered net, which runs from station 1 or the last staging register at
the mouth past the four station 2 copies. The debug words of the four sites
are ORed in a chain from site 3 towards the mouth, with one gate above each
of slices 2 and 1 and the last at the mouth, so that one word runs along the
strip. The chain's links are kept as nets in the RTL, so synthesis builds
them as single OR gates and does not fold them into one wide gate at the
mouth, and placement puts each gate above its own slice.

The strip's long nets (pins 40 um or more apart in x, within 8 um of the
strip) are routed on M4 to M6 only, which the repairs' buffers take over.
Station 1, the write staging and the debug merge stand left of the notch
edge, since every wire to slices 1 to 3 crosses the strip there. With the
staging 20 um past that edge, as before, the registers' own wires crowded
the corner of the notch and the router led strip wires down the channel
between slices 0 and 1. The strip itself holds no cells from 5 um left of
the notch's corner to 1.5 um right of it, below its two top rows, whose end
caps stand there: in trial layouts with cells there, global routing ran
19 to 26 gcell edges over capacity in the column at x = 183 um, over the
detailed router's gate of 20, and one layout with that blockage ran
1 edge over.

.. list-table:: Strip at a first global route of the placed design
   :header-rows: 1

   * - where
     - wires
     - issue, constants, write, debug, scan, other
     - on M2, M4, M6
   * - 5 um into slice 1
     - 383
     - 129, 130, 57, 32, 23, 12
     - 135, 154, 102
   * - 5 um into slice 2
     - 381
     - 129, 129, 58, 32, 15, 18
     - 111, 164, 115
   * - 5 um into slice 3
     - 344
     - 123, 112, 57, 22, 15, 15
     - 111, 141, 107

No gcell of the strip, the mouth, the channels, the band or the arm
overflows. Four of the 313 bus bits cross a cut on two nets, where a
repeater stands just past it. The chain's gates stand at x 464 to 491 um
(site 2), 238 to 274 um (site 1) and 104 to 134 um (mouth). The router
reserves 10% of M4 and M6 and 15% of the other layers.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placement
   * - bottom
     - M3 and M5, as the slice pin above
     - ``opnd_valid_s<k>``, ``opnd_data_s<k>``, ``res_data_s<k>`` (8,200)
     - on the top's track inside the slice pin's shape
   * - notch, vertical edge
     - M4
     - ``seq_valid``, ``seq_pair``, ``seq_stall`` (127)
     - level with the allocator's pin on the same net
   * - left
     - M4
     - ``scan_in`` and ``scan_out`` in pairs, ``scan_en``, ``clk``,
       ``rst_n``, ``rst_reg_n``, ``clk_reg``, ``reg_*``, ``cload_*`` (268)
     - in that order upwards from the strip, spread evenly

The bottom pins follow the slice pins, so their order reverses at the
mirrored sites. Where an M5 strap of the band covers the top's track inside
the slice pin, the port takes the nearest free track instead (the edge risks
document counts these pins at each site). The
pair-port pins end 72 nm short of the notch edge, because the router treats
the notch's obstruction as wide metal, which needs that spacing on M4.

Every port but the two clocks has a cell of its own at its pin: a buffer,
inserted as ``BUFx2_ASAP7_75t_R`` and sized by the repair, the first of the
scan enable's delay buffers, the first or last scan pipeline flip-flop, or
the last cell of one of the top's scan chains. The operand and result
buffers stand in the band, the pair port's in the column beside the
allocator, and those of the left edge in a 4 um column along it.

Fences
~~~~~~

The top's registers are fenced by their instance names. Repair buffers would
join the group of the cell that drives them, so every cell but a register
leaves its fence before detailed placement. Once the clock tree is built,
the buffers of each group's tree join the group's fence.

.. list-table::
   :header-rows: 1

   * - fence
     - registers
     - area
   * - mouth
     - station 1, write staging, debug merge, ``rst_strip_n``,
       ``rst_station_n`` (752)
     - strip from 30 um left of the allocator to 1 um short of the notch
       edge, and 20 um above the strip beside the allocator's left edge
   * - site *k*
     - ``site_issue``, ``site_const``, ``site_write``, ``site_debug``,
       ``rst_slice_n`` and the two scan pipeline flip-flops of each chain of
       slice *k* (353 each)
     - lower 16 rows of the strip above slice *k*
   * - left edge
     - register port, register-port reset synchronizer, constant-load input
       registers (228)
     - 4 to 24 um from the left edge, beside the allocator's height

The upper rows of the strip stay open for the repeaters of its long wires.

Supply grid
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pair spacing (um)
     - pitch (um)
     - offset (um)
     - where
   * - M1, M2 rails
     - 0.018
     -
     - 0.54
     -
     - the top's rows
   * - M5 straps
     - 0.12
     - 0.072
     - 5.4; 10.8 in the strip within 10 um of the notch corner; one pair
       more at each of three row ends (below)
     - 0.306
     - the top's rows
   * - M6 straps
     - 0.288
     - 0.096
     - 10.8
     - 0.513
     - the top's rows and over the allocator
   * - M7 straps
     - 0.544
     - 0.544
     - 10.8
     - 0.272, from the slice's left edge
     - over each slice
   * - M8 straps
     - 1.6
     - 1.6
     - 10.8
     - 3.0
     - the whole L
   * - M8 narrow straps
     - 0.6
     - 0.6
     - 10.8
     - 9.0
     - the whole L
   * - M9 straps
     - 1.6
     - 1.6
     - 10.8
     - 2.0
     - the whole L, the design's supply pins

The rows' grid joins M6 to the mesh by via stacks to M9 wherever the straps
cross: 67 to 69 on each net along the strip and the bottom band, 14 on every
M6 row of the left arm and one on each M6 row of every channel. Each slice
joins the mesh from its M6 pins through the M7 straps to M8, and the
allocator from its M5 pins by via stacks to M8. The wide M8 straps stand at an
offset of 3.0 um: at 2.0 the grid generator
placed the stacks from M6 to M9 only on the die's upper edge, and the top's
rows reached the mesh through the slices' pins alone (a static drop of 689%
in signoff-kelowna-2). V6 in those stacks takes bar cuts 0.288 um long,
0.34 um apart across (V6.S.1-2-3 wants 0.045 um between cuts), in two
columns, which keeps the stack's M7 pad 0.628 um wide (M7.W.2 allows 0.64 um
across M7's direction) and its M8 pads 0.394 um wide (one column left them
0.054 um wide, under M8.W.2's 0.06); the 27 vias of stacks where an M9 strap
meets M6 over only 0.172 um, which still get one column, are taken out after
the grid is built. The allocator's stacks take four rows of cuts, which keeps
their M6 pads 0.374 um tall (M6.W.2). The slices' V6 cuts are 0.078 um apart
and every other cut 0.114 um. M8 and M9 get the resistance of the extraction
rules (8.4 and 8.9 mohm/um), which the kit leaves out.

The top's static drop (6.1% on VDD and 8.5% on VSS in signoff-kelowna-5)
came from three causes, each seen on the drop map of the router's own
analysis at the typical corner (``make pnr-kelowna-drop``; runs
pnr-kelowna-21 to -23 in the run records):

- rails that the grid does not reach: the two rows over each channel's mouth
  had rails about 9 um long fed from one end, and the top row under the
  notch an upper rail 545 um long fed at one point. Those rows are not made
  (see the top floorplan).
- clock buffers in a line: the tree builder's buffers of each register
  group's tree belong to no fence, so legalization put them along the
  fence's edge, 14 ``BUFx12f_ASAP7_75t_L`` of the mouth's tree in one row.
  They now stand at the centre of their loads and join their group's fence
  (see the clock tree).
- the rails' run to the nearest M5 strap, which at a pitch of 10.8 um made
  most of the rest. M5 straps stand every 5.4 um, as in the partitions,
  except in the strip between x = 175 and 195 um, within 10 um of the notch
  corner, where every wire to slices 1 to 3 turns and the extra straps' via
  stacks took the M3 and M4 tracks (32 gcell edges over capacity in
  pnr-kelowna-17 with straps every 5.4 um throughout): there the extra
  straps and their vias are taken out after the grid is built. A second M6
  pair in the strip's height barely moved the drop.

.. figure:: images/kelowna_drop_vss_before.png

   VSS drop of the top's rows before (pnr-kelowna-20, commit ``d36c93b``),
   in the router's estimate at the typical corner, 1 um a pixel, red at
   14 mV and above (worst 39.1 mV, along the strip's top rail under the
   notch). Drawn by ``scripts/drop_map.py`` from the pin voltages of
   ``make pnr-kelowna-drop``; the partitions' area is black.

.. figure:: images/kelowna_drop_vss_after.png

   The same after (pnr-kelowna-24, commit ``01cbd4a``): worst 5.0 mV in the
   estimate. In the sign-off the top's own cells read 1.78% (12.5 mV) on
   VSS and 1.84% on VDD, at the mouth's registers beside the allocator, and
   the partitions' supply pins, where each partition's power is drawn,
   3.73% and 3.77% (signoff-kelowna-6), which the supply described below
   mended.

The partitions' supply pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off's drop analysis draws each partition's power (its own run's:
194.2 mW a slice, 14.0 mW the allocator) at both ends and the middle of
each of its supply pin shapes, as its current file shows (run record "The
partitions' supply pins, the channels' rows and the notch's corner",
section "Where the partitions' drop came from"). With the slices' M7 straps 2.0 um from the
slice's edge, those points lay up to 10 um of the pins' M6 from the nearest
strap, and the allocator's pins' middles 2.8 um of their 0.12 um M5 from
the nearest VDD stack: 22 to 26 mV at every partition (signoff-kelowna-7),
against the top's limit of 14 mV (2%). Now:

- the slices' M7 straps start at the slice's edge (offset 0.272 um), so a
  VSS strap covers the pins' left ends, the middle lies 0.3 um from a VSS
  strap and 0.2 um from a VDD one, and a VDD strap ends over the right
  ends; the mirrored copies keep this, since the points are symmetric;
- a narrow M8 pair (0.6 um, VSS at 9.0 um and VDD at 10.2 um in each
  10.8 um) halves the run on M7 from a pin to M8. It keeps clear of the
  stacks on the M6 straps; the generator would not place a narrow VSS strap
  1.1 um from a wide VDD one, nor two narrow pairs given one net each;
- over the allocator the VSS strap that covers the pins' middles gets two
  more stacks on each pin, 0.53 um above and below its own, built from the
  generator's stack whose M8 part is only as tall as its cuts; the VDD
  strap above is widened to M8's largest width (2.0 um) and gets a stack
  2 um from the middles and one more beside its own; at each VDD pin's
  middle, and 0.53 um either side, cuts from M5 to M7 meet an M7 wire
  0.544 um wide, on an M7 track 0.13 um clear of the VSS stacks, which runs
  up to the widened strap's stack. The narrow straps' stacks over the
  allocator are taken out, since their pads closed tracks over it.

In the top's whole sign-off on this supply, with the rows' ends below
(signoff-kelowna-20, layout pnr-kelowna-70), the drop passes: 1.50% on VDD
(10.5 mV) and 1.53% on VSS (10.7 mV), both at the slices' supply pins, where
the analysis draws each slice's power (slices 7.99 to 10.49 mV on VDD and
8.81 to 10.71 mV on VSS, the allocator 9.15 and 7.51 mV). The top's own
cells read at most 7.1 mV on VDD, at the rows' end beside the allocator's
left edge (134.19, 146.07) um, and 6.1 mV on VSS, at a clock buffer in the
strip.

.. figure:: images/kelowna_drop_vdd.png

   VDD drop of signoff-kelowna-20 (``make kelowna-drop-map`` from the
   sign-off's pin voltages), 1 um a pixel, red at 14 mV (the top's 2%) and
   above; the partitions' area is black but for the points where the
   analysis draws their power.

Rows' ends
^^^^^^^^^^

A row between two strap pairs draws its cells' current along the rails from
both sides, from at most 2.7 um away. A row that ends at a partition's
keep-out or at the die's edge draws the current of its last cells from one
side only, and the drop along the rail grows with the square of that run.
After the grid is built, ``feed_row_ends`` (``flow/kelowna/grid.tcl``) finds,
at each such end, the nearest strap of each net; where either lies more than
2.7 um from the rows' end, it adds a pair, a copy of the nearest pair moved
towards the end by a multiple of 0.144 um (the common pitch of the M3 and M5
tracks, so that its M3 pads keep the others' spacing from the tracks), with
the stacks down to each rail and the vias up to each M6 strap of its net
that it crosses. The copy keeps 1 um clear of the partition's pins on that
edge, since the M4 pads of its stacks close the M4 tracks that lead to them;
where those pins take more than half the rows' span, no pair is added:

.. list-table::
   :header-rows: 1

   * - rows' end
     - nearest pair (VSS strap, um)
     - added pair (VSS strap, um)
     - longest run of rail to a stack (um)
   * - allocator's left keep-out, x = 134.244 um
     - 129.906
     - 132.210, from y = 124.44 to 209.25 um, below the allocator's left
       pins
     - 2.03
   * - allocator's right keep-out, x = 180.252 um
     - 183.906
     - none: the pair port's pins stand along 98% of that edge
     - 3.85, the rows' last 1.0 to 1.1 um closed to cells
   * - die's right edge, x = 729.216 um
     - 723.906
     - 727.506
     - 1.80

The shift is the one where the larger of the rows' run to the new pair and
half the gap between the pairs is least, among those where each new strap
still meets at least half the M6 straps that its model meets (beside the
allocator the M6 straps end short of its keep-out). Then ``close_far_spans``
closes to cells, by hard blockages, every stretch of a row that still lies
more than 2.7 um along either rail from a stack: 493 stretches, 184 um2,
beside the allocator's pins (x 132.606 to 134.136 um from y = 209.25 um up,
and x 180.360 to 181.398 um along its right edge), in the strip at the
notch corner (x 175.806 to 179.896 um, 40 rows, and one row under the notch
edge from 186.606 to 192.198 um) and in the channels' mouths.
``make row-runs`` lists each stretch of rail that lies farther from
a stack than between two pairs, with its cells and its worst drop in the
top's sign-off run.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - last cell
   * - 18
     - ``clk``
     - 1,135
     - inverter
   * - 19
     - ``clk``
     - 1,135
     - inverter
   * - 20
     - ``clk_reg``
     - 90
     - inverter

The ``clk`` flip-flops are dealt to chains 18 and 19 in turn along x, and
each chain runs out along the lower half of every 10 um band and back along
the upper half, so that it starts and ends at the left edge. The five
flip-flops of the two reset synchronizers are not scanned. The first two of
``u_core_reset`` and the first of ``u_reg_reset`` keep their asynchronous
clear, and the last of each is a plain flip-flop. No chain ends on the
acknowledge synchronizer's first stage.

Each slice chain (chains 0 to 15) crosses the strip between plain
flip-flops of ``clk`` (``DFFHQNx1``), which the top's RTL declares
(``scan_pipe_in_edge``, ``scan_pipe_in_site``, ``scan_pipe_out_site`` and
``scan_pipe_out_edge``, one bit for each chain) and which belong to no chain
of the top's own: the scan swap leaves them plain, and the scan stage places
one at the left edge beside the chain's port and one above the slice beside
its pin on the way in, and the same on the way out. Every crossing of the
strip then has a full cycle in the functional mode, in which the slice's
scan pins are still timed, and the slice's scan ports face a top station.

.. list-table:: Scan pipeline of chain *c* (slice *c* / 4, chain *c* mod 4)
   :header-rows: 1

   * - stage
     - instance
     - place
   * - in, 1
     - ``scan_pipe_in_edge[c]``
     - left edge, at ``scan_in[c]``
   * - in, 2
     - ``scan_pipe_in_site[c]``
     - above the slice, at its ``scan_in``
   * - out, 1
     - ``scan_pipe_out_site[c]``
     - above the slice, at its ``scan_out``
   * - out, 2
     - ``scan_pipe_out_edge[c]``
     - left edge, at ``scan_out[c]``

The pipeline flip-flops take every ``clk`` edge, the capture edge too, and
have no enable. For the tester a slice chain of *N* scan cells is therefore
*N* + 4 flip-flops long in a flush test, and each pattern needs *N* + 2
shift cycles with load and unload overlapped: the scan-in data is applied
two cycles ahead of the first scan cell and the scan-out data is seen two
cycles after the last. The allocator's chains (16 and 17) and the top's own
(18 to 20) have no pipeline.

Clock tree
~~~~~~~~~~

``clk`` enters at the left edge and runs as a trunk of three buffers through
the arm and along the strip to a root above slice 1, where the branch to the
allocator (left along the strip and up beside it) is as long as the straight
one to slice 3. From the root, five branches of a head and three buffers
each reach the five partition clock pins, the last buffer beside the pin,
and each branch but the slowest is padded with wire at its turn: slice 0's
climbs into the arm, slices 1 and 2 overshoot their pins along the strip and
turn back, and the allocator's and slice 3's reach past their turns. The
cells of the trunk and branches are placed by script and fixed, and their
nets are routed on M6 and M7 ahead of the other signals and without
detours. Every hop but the last one into each pin has a rule of 0.16 um
width and 0.072 um spacing, the next width that M6 and M7 allow. With
narrow branches the extracted pins stood at 400 to 457 ps at SS, against
370 to 391 ps with wide ones (record "Clock trunk on wide wire, merged").

The padding is first set on wires estimated from the placement until the
pins meet within 2 ps, then trimmed on global routes in damped steps,
rerouting only the moved nets. From the tree on, the estimates follow the
extraction rules, which know the rule's width. The sign-off's extraction
takes little from the width, so the routed pins stand some 70 ps later than
these estimates and up to 20 ps apart. The ECO stage, on OpenROAD's
extraction of the routed layout, first sizes the last two buffers of each
branch for the least spread at SS and FF, then each slice's last buffer for
the most setup slack through that slice's pins within 8 ps of spread, and
the allocator's to follow.

The top is laid out from the netlist of its layout base, which holds the
register port of ``15435b7`` (``flow/kelowna/base``), and a logic ECO stage
after the timing ECO takes the routed layout to the RTL. It removes
``request_seen`` and its gate, puts an inverter in its place in the scan
chain, which keeps the chain's parity, and adds five gates that send
``WAKE`` to ``SETTLE``. The new gates are placed among
the fixed cells beside the handshake, at the left edge, and the 11 nets at
the changed pins are routed again. The equivalence check compares the
routed netlist with the RTL.

The top's registers are balanced to the registers of the partition that
they face, which each partition's timing view puts its own insertion delay
(its ``max_clock_tree_path``) behind its pin: each site's to its slice, the
mouth's to the allocator, and the rest, with the port registers at the left
edge, to the mean of those, where the ports' budgets count from. Each group
has its own tree under a tap on the branch that it faces, behind a chain of
``BUFx4_ASAP7_75t_L`` whose length is set on global routes once the tree is
built. The tree builder's buffers of each group then stand at the centre of
their loads, leaves first, and join the group's fence, so that legalization
keeps them among their registers rather than in a line at the fence's edge.
``clk_reg`` has a small tree at the left edge behind a chain of buffers,
which brings its registers to the mean of the ``clk`` registers, because
the tester runs both clocks in one phase while shifting and the register
port's paths cross between them there.

The scan enable, timed from the ports' clocks with no delay, would reach the
2,300 enable pins ahead of the trees. Buffers between its port and its tree
delay it for all of them at once (two in pnr-kelowna-70).

.. list-table:: Late clock arrivals of pnr-kelowna-70 on OpenROAD's extraction (ps, make pnr-kelowna-clocks)
   :header-rows: 1

   * - corner
     - partition pins
     - registers in the slices, in the allocator
     - site registers, mouth, rest (means)
   * - SS
     - 372.4 to 376.6
     - 614.3 to 617.6, 572.2
     - 596.9 to 624.6, 574.3, 574.8
   * - FF
     - 251.6 to 257.9
     - 405.6 to 412.2, 373.3
     - 383.3 to 405.8, 365.8, 355.8

The slices' views put some 242 ps (SS) and 154 ps (FF) behind their pins,
the allocator's 196 ps and 117 ps. The trunk and a branch take some 355 ps
at SS from the left-edge port, and the slices' own trees the rest, so the
insertion to the slices' registers stays well above the plan's aim of about
450 ps.

Placement
~~~~~~~~~

Global placement goes by wire length. Placed by timing, the strip's repeaters
followed estimated routes through the band, down one channel and up another.
Setup is repaired before detailed placement, since the strip's wires run up
to 690 um.

In the placement of record, setup at SS with the constraints' derates and
uncertainty and ideal clocks meets by 27 ps, on the pair input into the
allocator. The scan ports of the slices, which missed by up to 126 ps while
their chains crossed the strip in one cycle, meet through the pipeline.

After the clock tree and hold repair, on global routes, setup at SS misses
only on the pair input (86 endpoints, up to 82 ps), because the top's
reference stands some 60 ps after the allocator's registers. Hold is met by
31 ps at SS and 6 ps at FF there, with 5,478 hold buffers, most of them on
the band's operand and result ports. The clocks' insertion of some 650 ps at
SS, with derates of 5% on each side, leaves every port path about 65 ps of
hold to pad.
