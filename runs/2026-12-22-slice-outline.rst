Slice outline
=============

The first placement of the synthesized slice (26,311 cells) used the plan's
outline of 210.816 x 126.36 um. It met the clock with room to spare, but its
utilization was far from the routed target of 56%::

    worst slack max 75.64
    core_area_um2 26638.7
    utilization_pct 35.21      (placed)
    utilization_pct 36.41      (trial: clock tree, setup and hold repair)

The plan's outline assumed 55,000 cells, and the netlist has under half of
that. The outline was therefore derived again from the trial's cell area, at
the width that the macro row needs: 16 macros and eight pin channels of
5.1 um give 174.528 um (101 steps of 1.728 um). At 372 rows the trial reached
55.3%, and its first global route found 675 gcell edges over the adjusted
capacity, every one with free tracks left.

The trial was then extended to pad the shift paths for hold as well, by
lifting the case analysis on ``scan_en`` for hold repair alone. At 374 rows
that took the trial's cell area from 5,083 to 5,267 um2 and its utilization
from 54.9% to 55.9%.
Over five placements the trial's cell area spread from 5,060 to 5,270 um2,
so the height was set at 376 rows, which keeps the largest of them under
the target.

Moving the scan pins from the centre of the upper edge to the ends of each
lane's quarter took the worst scan output path from 14 ps to 65 ps of slack,
since chain 0 and chain 3 had ended some 45 um and 85 um away from their
outputs.

.. list-table::
   :header-rows: 1

   * - outline (um)
     - placed WNS (ps)
     - placed utilization
     - trial utilization
     - trial hold buffers
   * - 210.816 x 126.36
     - +75.6
     - 35.2%
     - 36.4% (no shift hold)
     - 3,343
   * - 174.528 x 100.44
     - +35.9
     - 53.0%
     - 55.3% (no shift hold)
     - 4,171
   * - 174.528 x 101.52
     - +15.7
     - 52.7%
     - 54.5%
     - 3,475

Slack varies by some 70 ps between placements of nearly the same outline
(from +14 to +90 ps), so the outlines were compared by utilization and
congestion, not by slack.

Not checked: the trial's tree is an unbounded stock tree with the memories on
it, and no detailed routing was run, so the 2% allowed for repairs after
routing is an estimate. The plan's top floorplan still shows slices of
210 x 126 um.
