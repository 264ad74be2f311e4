Flat timing and port budgets
============================

The flat timing reads the top's routed netlist, both partition netlists and
the parasitics of each level from the sign-off extraction, with each slice
copy annotated at its instance (``make flat-timing``). It runs one session
for each of func and shift at SS and FF. Run flat-timing-1 timed the
layouts of pnr-kelowna-11 with the version 1 budgets::

    flat timing func SS: worst setup slack 18.4 ps
    FAIL flat timing func SS: worst hold slack -42.4 ps
    FAIL flat timing func SS: partition clock pins u_slice0 395.7, u_slice1 374.1, u_slice2 401.8, u_slice3 399.7, u_alc 405.0 ps, spread 30.9 ps (target 15)
    flat timing func SS: u_slice0 port registers: 2388, mean arrival 592.3 ps, within 11.6 ps of it (target 30)
    FAIL flat timing func FF: worst hold slack -39.0 ps

The hold misses were on the pair input into the allocator and, at FF, on
the slices' result inputs (-14.6 ps at slice 2). The first buffer of the
allocator's clock took 83 ps in the flat path against about 25 ps in the
allocator's own layout, because the top's branch reached the clock pin over
some 100 um of wire. The top's timing, which reads the partitions' views
written with an ideal clock edge, did not see this. Each branch now ends in
a buffer beside the partition clock pin, and the slice's result inputs keep
25 ps of hold margin inside (budgets version 2).

Run flat-timing-2 timed the layouts of pnr-kelowna-12::

    FAIL flat timing func SS: worst setup slack -3.5 ps
    FAIL flat timing func SS: worst hold slack -35.3 ps
    FAIL flat timing func SS: partition clock pins u_slice0 390.9, u_slice1 412.5, u_slice2 407.1, u_slice3 410.4, u_alc 418.1 ps, spread 27.2 ps (target 15)
    flat timing func SS: u_slice1 port registers: 2388, mean arrival 597.9 ps, within 11.3 ps of it (target 30)
    FAIL flat timing func FF: worst hold slack -34.1 ps
    FAIL flat timing func FF: partition clock pins u_slice0 277.0, u_slice1 296.5, u_slice2 289.2, u_slice3 293.4, u_alc 297.9 ps, spread 20.9 ps (target 15)

.. list-table::
   :header-rows: 1

   * - result
     - flat-timing-1
     - flat-timing-2
   * - worst setup at SS (ps)
     - +18.4 (pair input)
     - -3.5 (the top's constant-load input registers)
   * - worst hold at SS / FF (ps)
     - -42.4 / -39.0 (pair input)
     - -35.3 / -34.1 (pair input)
   * - result inputs, setup / hold at FF, worst site (ps)
     - +57.0 / -14.6
     - -2.7 / +13.9
   * - allocator's first clock buffer (ps, SS)
     - 83.0
     - 26.1
   * - partition clock pins, spread at SS / FF (ps)
     - 30.9 / 18.2
     - 27.2 / 20.9
   * - port registers of each slice site, within (ps)
     - 11.6
     - 11.3
   * - top hold repair (cells)
     - 10,963
     - 4,673

The pair input's miss stays. Its window is taken by the allocator's decode
and its direct capture of the pair, which both start at the pin, and by the
clock difference between the port's reference register and the allocator's
registers. The partition clock pins still spread by 27 ps: the branches are
padded to within 4 ps on global routes, and detailed routing moved them
apart again. Neither was worked on further in these runs. The budget
tables are in the partition port budgets document.
