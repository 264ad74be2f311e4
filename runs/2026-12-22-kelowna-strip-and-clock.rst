Top strip, scan pipeline and clock tree
=======================================

The strip was brought down from 56 to 44 rows (11.88 um). At 44 rows the
first placement had overflowed in the strip, at the notch's corner and in
the channel between slices 0 and 1. Three changes made it route: the debug
words are ORed in a chain from site 3 towards the mouth, so one word runs
along the strip where three had at slice 1; the mouth fence ends at the
notch edge and reaches up beside the allocator, so that the staging's own
wires stay out of the corner; and the strip's long nets are kept to M4 to
M6.

.. list-table::
   :header-rows: 1

   * - placement
     - wires 5 um into slices 1, 2, 3
     - overflowing gcells (strip, mouth, channels, notch edge, arm)
     - placed WNS (ps)
   * - 44 rows, before
     - 468, 410, 356
     - 102, 94, 141, 45, 139
     - -123.0
   * - 44 rows, OR chain
     - 464, 380, 344
     - 85, 86, 101, 40, 140
     - +47.0
   * - 44 rows, mouth left of the notch edge
     - 383, 381, 344
     - 0, 0, 0, 0, 0
     - +27.4

The placed WNS of +47 and +27 ps come with the scan pipeline in place. The
second number is with the partitions' routed views, the first with the views
of their placements. Synthesis keeps the chain as one OR2 a
bit and site (``debug_chain[k]`` nets), and placement puts the site 2 gates
at x 464 to 491 um and the site 1 gates at 238 to 274 um::

    OR2x2_ASAP7_75t_L _07226_ .Y(\debug_chain[2][0] ), .A(\debug_chain[3][0] ), .B(_04714_)
    debug_chain_2 gates 32 x from 463.8 to 490.9 um

Each slice chain now crosses the strip between pipeline flip-flops of
``clk``, two on each side, so the slices' scan ports, which missed by up to
126 ps, meet.

The clock trunk and branches were balanced on placement estimates first.
On global routes the pins then spread by up to 85 ps, since the strip's
signals add about half as much again to the capacitance of M6 beside the
branches. A rule of double spacing on the branches sent them to M2 and made
it worse (162 ps). Trimming on global routes towards the latest pin ran away
where each full route moved the branches by some 10 ps; trimming towards the
mean with damped steps and incremental reroutes settled at 3 ps, and a new
full route in the next stage read 18.8 ps at SS and 21.7 ps at FF.

Two repairs on global routes were taken out. Repairing slew and load there
put 13,341 buffers on nets into and over the partitions and lost 600 ps of
setup. Hold repaired in its own stage on one global route and again on the
next one added 4,190 and then 6,837 buffers and overflowed the mouth, so
hold is now repaired once, on the route that detailed routing takes (5,478
buffers, 12 gcell edges over their reserve).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - TNS (ps)
     - hold WNS SS, FF (ps)
   * - placed, ideal clocks
     - +27.4
     - 0
     - +6.6
   * - clock tree, placement estimate
     - -41.4
     - -1,749
     - -156.9, -134.7
   * - global route, repaired
     - -83.0
     - -5,033
     - +31.2, +6.0

What misses on the global route is the pair input into the allocator alone
(86 endpoints). The allocator's view puts 157 ps of insertion behind its
pin and the slices' 231 ps, and the top's reference, the mean of its own
registers, stands between them.

Detailed routing stops at once::

    [ERROR DRT-0073] No access point for u_slice3/dbg_rdata[0] (slice). 4810 pins have none

The routed slice abstract has pins 0.024 um wide, where the earlier one
widened each onto a track of the top, and at the mirrored sites they lie
half a pitch off the top's M3 and M5 tracks. A second grid of those tracks,
half a pitch over, let the router into the pins but left 16,429 markers,
13,553 of them shorts in the band, and was taken out again. Not done:
detailed route, fill, final reports, final DEF and GDS, and the routed
picture. The early sign-off on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc (SIGNOFF PARTIAL).
