Top route on clipped abstracts
==============================

The top's detailed route ended with 20,498 violations, nearly all at the
slices' lower edges. The partitions' abstracts take each occupied layer's
obstruction as the bounding box of its shapes, and the cells' rails and
implants reach 23 nm below the outline (23 nm above it as well at the
allocator). Every top wire that came up to a bottom pin crossed the M3, M5
and M6 obstructions there. The abstract stage now cuts every obstruction
back to the block's outline, as read from the die area, after the abstract
is written::

    abstract: 12 obstructions cut back to the outline

The pins are written as before.

The 127 pair-port pins (``seq_*``) ended on the notch's vertical edge, where
the notch's M4 obstruction starts, so each one touched it. They now end
72 nm short of the edge. The router counts the obstruction as wide metal,
which needs 72 nm from a least-width M4 shape. A first try at one M4 pitch
(48 nm) left one spacing fault at each pin::

    Violations left: 127 Metal Spacing on M4.
      2 at ( 184.85 123.89 ) - ( 184.90 124.73 ): pins or wires hemmed in by obstructions or supply wires

At 72 nm the pin placer no longer warns about the obstruction (PPL-0217)
and the route closes. The notch keeps its obstruction on every layer from
its edge on, and the floorplan check now allows the pair port to end up to
72 nm short of the notch edge.

The partitions were rebuilt from their floorplans first, since their
layouts in the build area still had the M5 tracks at 12 nm and gave
DRT-0073 on 5,524 slice pins. They match the previous record (slice +25.0
and +8.6 ps, ``alc`` +16.6 and +9.3 ps, no DRC).

.. list-table::
   :header-rows: 1

   * - result
     - before
     - after
   * - top detailed route violations
     - 20,498
     - 0
   * - global route, gcell edges over capacity
     - 19
     - 10
   * - setup WNS and TNS at SS (ps)
     - -90.9, -5,943 (global routes)
     - -79.4, -4,983.5 (extracted)
   * - hold at FF and SS (ps)
     - +10.0 at FF (global routes)
     - -48.0, -65.2 (extracted)
   * - final stage
     - not reached
     - ran, 44 findings off the pending list
   * - GDS
     - not reached
     - written (kit cells, both partitions and the top)

The pair input to the allocator is still the worst setup path (-79.4 ps from
``seq_pair[66]``). Hold does not close. The global route's hold repair
stops at its buffer limit (RSZ-0508, 4,013 buffers). The worst paths left
at SS run from input ports into their first flip-flop, such as
``scan_in[20]`` and ``reg_req`` into ``u_reg_port.request`` (-65.2 and
-60.9 ps) and ``scan_in[8]`` into ``scan_pipe_in_edge_8`` (-60.4 ps).
The final stage's findings are these five slack results and 39 slew limits
(worst -45.5 ps at ``load_slew8761/A``).

The floorplan check and its tests pass, and the check also passes on the
routed DEF, so no wire enters the notch. The early sign-off of the placed
top passes lock, placement, exceptions, constrained and sdc. Sign-off of the
routed top was not run.
