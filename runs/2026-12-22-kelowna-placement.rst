Top placement
=============

The top was placed from its synthesized netlist (4,851 cells, partitions as
black boxes linked to their placed abstracts and slow views). The first
placements used the partitions' timing-driven global placement and lost up to
465 ps from station 1 to site 3. Their repeaters stood in the band under the
slices, because the placement's estimate led the strip's nets down the
channel between slices 0 and 1, along the band and up again. Repair buffers
also joined the fence of the register that drove them, and detailed
placement then pulled strip repeaters back into the mouth, up to 342 um from
where repair had put them::

    max displacement          342.4 u
    load_slew9022 group mouth

Global placement now goes by wire length and the repair that follows does
the timing, every cell but a register leaves its fence before detailed
placement, and port buffers are moved to their pins.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - timing-driven, slew and load repair only
     - -465.0
     - -14,960
     - ``issue_station[64]`` to ``site_issue[3][64]``
   * - by wire length, with setup repair, fences released
     - -94.6
     - -414
     - ``u_slice3/scan_out[0]`` to ``scan_out[12]``
   * - of record, strip of 56 rows
     - -126.1
     - -485
     - ``u_slice3/scan_out[0]`` to ``scan_out[12]``

The strip was first 44 rows (11.88 um), as planned. A first global route
found 468 wires at the mouth and 356 above slice 3, against the plan's 300,
and overflowed in the strip and in the channel between slices 0 and 1::

    GRT-9012 2% of the die asks for more than detailed routing can fill,
    up to 360% near (184.7, 120.8) um

.. list-table::
   :header-rows: 1

   * - strip rows
     - band rows
     - die height (um)
     - overflowing gcells (strip, channels, elsewhere)
     - overflow (tracks)
     - WNS (ps)
   * - 44
     - 28
     - 223.56
     - 102, 74, 261
     - 1,220
     - -123.0
   * - 52
     - 20
     - 223.56
     - 26, 0, 135
     - 491
     - -124.9
   * - 56
     - 16
     - 223.56
     - 4, 0, 63
     - 151
     - -126.1
   * - 60
     - 28
     - 227.88
     - 2, 0, 69
     - 216
     - -128.0

The band grows until the allocator stands on a multiple of 4.32 um, so the
56-row strip keeps the die of the 44-row one. What overflows at 56 rows lies
at the notch edge and at the allocator's lower right corner, where pins meet
an obstruction.

The 12 endpoints that miss are scan ports of slices 2 and 3, timed in the
functional mode. The far end of the strip is 690 um from the left edge, and
the repeaters there cost 0.68 ps/um with the placement's wire values, where
the budgets gave 280 ps for 700 um. Hand-built chains of ten BUFx12f on the
worst one reached -99 ps, so no repair at this stage reaches -42 ps. All
other paths meet by 28 ps or more.

The early sign-off on the placed DEF passed lock, taps, exceptions,
constraints and SDC (SIGNOFF PARTIAL).

Not checked: routing, the clock tree and hold. At the first global route,
setup reads -246 ps from station 1 and from site 3's debug word across the
strip, where the placement's estimate read at least +28 ps; the routing
stage has to keep the strip's long wires on M4 and M6. The supply grid was
checked for connection only, not for drop.
