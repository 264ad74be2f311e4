Allocator outline
=================

The first placement of the synthesized allocator (8,195 cells) used an
outline near the plan's, 100.224 x 100.44 um, with the constant memory in the
lower left corner::

    worst slack max 27.27
    core_area_um2 10066.5
    utilization_pct 27.87      (trial: clock tree, setup and hold repair)

The plan's 100 x 95 um assumed 30,000 cells. The netlist has 8,200, and its
standard cells take 1,128 um2 against 1,404 um2 of memory. The height cannot
shrink: the memory is 84 um tall, and the 228 pins of the left edge must
enter above it, since the memory blocks every horizontal layer up to M4 and
the partition routes no higher than M5. A band of 16.5 um gives them about
1.4 M4 tracks each, so the height stays at 376 rows (101.52 um). The width
follows from the area, 26 steps of 1.728 um (44.928 um).

.. list-table::
   :header-rows: 1

   * - outline (um)
     - placed WNS (ps)
     - placed utilization
     - trial utilization
     - trial setup WNS (ps)
   * - 100.224 x 100.44
     - +27.3
     - not kept
     - 27.9%
     - not read
   * - 44.928 x 101.52
     - +48.4
     - 59.6%
     - 60.8%
     - +4.5

The worst path after the trial's tree runs from ``seq_pair[3]`` (the thread
group) through the base table and the 8-bit base addition to the skid record
``u_issue.sk_rec[197]``. It keeps 4.5 ps, and it carries a hold buffer that
the zero minimum input delay of ``seq_pair`` asked for.

Not checked: no routing beyond the trial's global route, which had three
gcell edges over the adjusted capacity, all with free tracks. The 2% allowed
for repairs after routing is an estimate. The plan's top floorplan still
shows the allocator at 100 x 95 um.
