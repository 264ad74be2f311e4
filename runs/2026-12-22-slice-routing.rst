Slice routing
=============

The first detailed route of the slice ended with 5,427 violations and did
not close. Two causes stood behind nearly all of them, and both lay in the
floorplan rather than in the router's settings.

Pin widths
----------

The slice pins had been widened by one pitch (0.072 um on M5, 0.054 um on
M3), so that a mirrored copy keeps one of the top's tracks inside each pin.
Neither width is in the width tables of M3 and M5 (0.018, 0.09 and up on M3,
0.024, 0.12 and up on M5), so every widened pin was a marker by itself, and
a wire that joined one broke the rule that shapes stay rectangles. The
router's report counted 1,381 width-table markers on M5 and 1,024 on M3,
about one for each widened pin, and 247 on the rectangle rule.

A legal width that still covers both track grids does not fit either: a
0.12 um M5 pin needs 0.072 um of spacing, four tracks a pin, where the
operand edge has 3.5. The pins are now of the layers' least width, on the
slice's own tracks. In the mirrored copies (slices 1 and 3) they then lie
half a pitch off the top's M3 and M5 tracks, which the top must reach.

Memory pins
-----------

With plain pins, 1,382 violations were left, all at the register-file pins
on M4. Each pin is a 0.024 um square at the memory's edge, and 78 of the
210 pins of each memory overlap or touch one of its M4 supply rails in y,
0.024 um away in x. The router dropped onto most pins from an M5 track
right at the edge, and the M4 left between via and pin was shorter than
the least area of M4 (0.002 um2). Its patch then ran 0.057 um into the
memory, past the start of the rails at 0.048 um. The router's report gave
705 spacing markers, 297 shorts and 195 end-of-line markers on M4, nearly
all within 0.1 um of a memory's pin edge.

These were tried at the detailed route, from one global route:

.. list-table::
   :header-rows: 1

   * - change
     - violations
   * - none
     - 1,382
   * - vias kept inside M4 pins
     - 1,382
   * - M4 blocked between pins and rails
     - 8,610
   * - memories moved off the M5 grid, so the nearest via is farther out
     - 6,112
   * - no rows in the pin channels
     - 1,322
   * - M5 blocked over each memory's pin edge (0.08 um wide)
     - 28

With M5 blocked over the pin edges, every pin is reached along M4 from the
channel, as in the allocator, whose memory routed clean from the start. The
28 left were 21 markers between back-to-back memories 0.010 um apart on
M1 to M3, and 7 at upper-edge pins whose track lay in a blocked strip. The
second memory of each pair now moves left onto the site grid with at least
0.018 um of space, and the upper pins keep clear of the blocked strips.
The route then closed with no violation.

Global route
------------

The platform's reserve of 25% of the tracks left 48 gcell edges one track
into the reserve, all with free tracks, and the detailed route closed from
it. Most lay in the pin channels and at their mouths, where the channel
rows and their cells took M1 and M2. The channels now keep no rows, and the
reserve is 10%:

.. list-table::
   :header-rows: 1

   * - channel rows
     - reserve
     - edges into the reserve
     - setup WNS at SS (ps)
   * - yes
     - 25%
     - 48
     - +1.6
   * - no
     - 25%
     - 21
     - +9.6
   * - no
     - 15%
     - 0
     - +2.4
   * - no
     - 10%
     - 0 to 1
     - +7.2 (with port buffers)

The stage fails on an edge over its tracks. Edges inside the reserve are
counted in the log, since a new netlist moved the single edge at 15% from
one place to another.

Not checked
-----------

The top has not yet routed to the mirrored slices' pins, which now sit
half a pitch off its M3 and M5 tracks. The hold buffers that the channel
rows were meant for now stand below the memories, and no figure compares
the two.
