Mirrored slices on the top's tracks
===================================

The top's detailed route stopped with DRT-0073 on 4,810 pins of slices 1
and 3. The routed slice abstract has its M3 and M5 pins at the layers' least
width on the slice's own tracks. In a copy placed MY at x0, a pin at x lands
at x0 + W - x, which lies on a top track of pitch p and offset o only when
x0 + W = 2o (mod p). With the platform's offsets this asks for 0.018 um
modulo 0.036 um on M3 and 0.024 um modulo 0.048 um on M5, and the two differ
modulo 0.012 um, the greatest common divisor of the pitches, so no origin
serves both layers. Counted on the previous abstract and placed top, none of
the 1,024 M3 and 1,381 M5 pins of either mirrored slice held a top track,
and every pin of slices 0 and 2 did.

Every level now makes its M5 tracks at an x offset of 0.015 um, so the
conditions become 0.018 um modulo 0.036 um and 0.030 um modulo 0.048 um,
which meet at 0.126 um modulo 0.144 um. W (174.528 um) is a multiple of
0.144 um. Slice 1 at 184.896 + 0.126 um would fit, but slice 3 would then
end 0.126 um past the die's right edge::

    [ERROR MPL-0034] Cannot place u_slice3 at (554.814, 7.56) (729.342, 109.08), outside of the core (0, 0) (729.216, 223.56).

Both mirrored slices therefore stand 0.018 um left of the 1.728 um grid, at
184.878 and 554.67 um, which is the same residue modulo 0.144 um. The
channels are 10.35, 10.386 and 10.35 um. No standard cell or memory has an
M5 pin (the cells use M1 and M2, the memories M4), so the offset moves only
partition and port pins, which follow the tracks, and the router's M5 grid.
The allocator's M5 pins moved with it and stay on the top's tracks at its
grid origin. The floorplan check now reads the M3 and M5 tracks from the DEF
and holds every partition's pins to them.

.. list-table::
   :header-rows: 1

   * - result
     - before
     - after
   * - mirrored slice pins without a top track
     - 4,810
     - 0
   * - bottom ports off their slice pin's track at the floorplan
     - 4,274
     - 355 (under the band's M5 straps)
   * - slice final, setup SS, hold (ps), DRC
     - +7.2, +7.7, 0
     - +25.0, +8.6, 0
   * - ``alc`` final, setup SS, hold (ps), DRC
     - +13.0, +9.9, 0
     - +16.6, +9.3, 0
   * - top global route, setup WNS and TNS SS, hold FF (ps)
     - -83.0, -5,033, +6.0
     - -90.9, -5,943, +10.0
   * - top detailed route
     - stops at pin access (DRT-0073)
     - 20,498 violations, no DRT-0073

The router now reaches every slice pin but does not close::

    Violations left: 5154 Short on M6, 4279 Short on M5, 4270 Short on M3, 3478 Lef58EolKeepOut on M6, 1157 Cut Spacing on V6, 941 Cut Spacing on V5, 269 Lef58SpacingEndOfLine on M6, 267 Metal Spacing on M6.
      80 at ( 5.80 7.41 ) - ( 7.24 7.66 ): more nets than tracks

Nearly all of them lie at the slices' lower edge, in equal numbers at the
mirrored and the unmirrored slices: 1,024 M3 and 1,026 M5 shorts with the
slice instance at each, one at every one of its 2,050 bottom pins, and 1,026
on M6 above the M5 pins. The abstract's metal obstructions on M1 to M6 reach
0.023 um below the slice's edge, as far as its implant layers, so every wire
that comes up to a bottom pin crosses them. The allocator's abstract is
written the same way and gives one short at each of its 344 M3 and M5 pins.
That is left for the abstracts. On a copy of both abstracts with the metal
obstructions cut back to the outlines, the top routed to 254 violations, all
where the 127 pair-port pins touch the notch's M4 obstruction::

    Violations left: 127 Lef58SpacingEndOfLine on M4, 127 Short on M4.
      4 at ( 184.90 123.85 ) - ( 184.90 124.77 ): an obstruction takes the tracks

That trial's global route left 26 gcell edges over capacity, above the
stage's limit of 20, and was taken to the detailed route regardless. The pair
input to the allocator is still the worst setup path (-90.9 ps from
``seq_pair[66]``), as before.

Not checked: timing on extracted wires, which extraction refuses for the
1,641 faults of the layout (RCX-0577), and the top's final stage, GDS and
sign-off, which wait for a closed route.
