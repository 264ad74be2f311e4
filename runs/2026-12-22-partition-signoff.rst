Partition sign-off
==================

Both partitions were run through the whole sign-off once their layouts
closed in the flow's own final stage. Timing, clocks, routing, DRC and LVS
passed in the first runs. What failed came from the configuration, the
layout's ports, the supply grid and, in the end, from the RTL and the bench
alone.

Allocator
---------

The first run failed every check that runs the bench, because the bench
builds the whole top and found no model for the slices' register files. Each
partition's configuration now names the other partition's memory with its
model. The structure check found the scan outputs driven twice: synthesis
had put a buffer behind the tie cell that held each scan output low, and
stitching left that buffer and its net, which kept the port's name in the
netlist written from the layout. Stitching now removes all logic that only
fed the old port net. The electrical check asked for a buffer at each port
(150 ports met logic directly), so placement puts a buffer on every port.

Slice
-----

The slice drew 193 mW at the workload, 154 mW of it in the 16 memories, and
the static drop was over its 1% share:

.. list-table::
   :header-rows: 1

   * - supply grid
     - drop VDD
     - drop VSS
     - worst place
   * - M5 straps 5.4 um apart, one or two pairs over each memory
     - 1.28%
     - 1.22%
     - memory centres
   * - M5 straps of the memories' own, 2.16 um apart
     - under 1%
     - 1.18%
     - buffers in the row just below the memories
   * - core M5 straps 2.7 um apart as well
     - under 1%
     - under 1%
     -

With the denser grid, one hold buffer (BUFx2) in front of a mask bit that
fans out to the memory's mask pins had a slew of 0.567 ns at SS, against a
limit of 0.32 ns. The limits are now repaired again after each hold repair,
and the final stage fails on a slew or capacitance over its limit.

The slice's netlist had grown by 11% of cell area since its outline was
sized, and the routed slice filled 58.5% against its target of 56%. The
outline was sized again from the routed figures: 10,370 um2 of cells, taps
and memories fill 55.0% of 400 rows (108.0 um), against 376 rows before. A
multiple of eight rows keeps the memories flush with the upper edge and
their pins on M4 tracks.

.. list-table::
   :header-rows: 1

   * - run
     - rows
     - utilization
     - setup at SS (ps)
     - hold at FF (ps)
     - drop VDD / VSS
     - verdict
   * - slice, first
     - 376
     - 58.5%
     - +18.6
     - +2.2
     - 1.28% / 1.22%
     - FAIL
   * - slice, grid and limits repaired
     - 376
     - 58.5%
     - +24.5
     - +6.8
     - under 1%
     - OPEN
   * - slice, outline sized again
     - 400
     - 55.0%
     - +23.8
     - +8.2
     - 0.55% / 0.70%
     - OPEN
   * - allocator
     - 376
     - 61.9%
     - +20.5
     - +8.2
     - 0.70% / 0.39%
     - OPEN

Left open
---------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``alc:structure:unread_input``
     - 25 inputs
     - the register port reads only ``rac_wdata[7:1]``
   * - ``slice:structure:unread_input``
     - 6 inputs
     - the slice reads neither the phase fields nor the debug slice number
   * - ``slice:mutants:control``
     - 2 of 4 caught, 70% asked
     - the bench misses ``we_e12[3]`` and ``ren_even_e5`` stuck at 1

Excerpts of the last run of each partition stand beside this record.

Not checked: the drop is static and with ideal supplies at the M6 pins,
and the memories' power is their Liberty figure plus the limits file's.
The DRC deck ran on a sample of windows (40 of 198 in the slice).
