Partition clock pins at SS and FF
=================================

Flat timing on pnr-kelowna-43 (flat-timing-8) missed two targets: the
partition clock pins were 18.4 ps apart at FF against 15 (12.1 ps at SS),
and setup at SS missed by 1.2 ps on slice 0's result inputs
(``res_data_s0[407]`` into ``u_slice0/result_e12[407]``), whose capture
register is clocked through slice 0's pin, the earliest of the five.

Cause
-----

The top's ECO sized the last two buffers of each clock branch so that the
pin came nearest the latest pin at SS alone. The sizes that do that are not
the same at FF, where a weak first buffer (slice 0 took ``BUFx4f`` and
``BUFx16f``) slows the branch less. On pnr-kelowna-43 the layout's own
extraction read the pins at 432.1, 437.2, 429.8 and 430.8 ps (slices, SS)
and 293.1, 305.8, 299.7 and 298.5 ps (FF), so slice 0 was 12.7 ps early at
FF in the layout already. Flat timing reads slice 0 some 6 ps earlier again
at both corners, at the root of the partition's own tree.

Change
------

The trim (``flow/kelowna/eco.tcl``, step 0) now reads each pin's late
arrival in both functional scenes, from the expanded clock of a path that
the partition launches, and gives each branch in turn the two sizes (from
``BUFx4f`` to ``BUFx24``) that give the least spread of all five pins, the
worse scene counting plus a quarter of both scenes' sum. The passes repeat
until none moves a pin. Two first attempts were not kept:

* aiming each pin at the latest pin in both scenes left 7.9 ps, and two
  passes of the spread measure left 13.0 ps, since the pin that set the
  spread changed after each move;
* trimming again in the ECO's later rounds moved the allocator's pin by
  12 ps when its nets were routed once more (14.8 ps apart).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - pnr-kelowna-43 / flat-timing-8
     - pnr-kelowna-44 / flat-timing-9
   * - pins in the layout after the trim, SS / FF (ps)
     - 425.5 to 430.8 (SS only)
     - 427.3 to 430.5 / 294.3 to 297.8
   * - pins in the layout after routing, spread (ps)
     - 7.4 (SS), 12.7 (FF)
     - 4.6
   * - flat pins, SS (ps)
     - 417.5 to 429.6, 12.1 apart
     - 419.1 to 427.8, 8.6 apart
   * - flat pins, FF (ps)
     - 287.5 to 305.9, 18.4 apart
     - 292.9 to 301.3, 8.4 apart
   * - flat setup at SS (ps)
     - -1.2
     - +1.3
   * - flat hold, SS / FF (ps)
     - +21.6 / +8.8
     - +21.6 / +8.8
   * - port registers of each site, within (ps)
     - 11.3
     - 11.3
   * - sign-off slack, setup / hold (ps)
     - +2.3 / +2.9 (signoff-kelowna-10)
     - +1.3 / +5.8 (signoff-kelowna-slack-5)

Every flat session passes (``make flat-timing`` on the extraction of
signoff-slice-10, signoff-alc-7 and signoff-kelowna-slack-5). The worst
setup path at the top is now ``issue_station[125]`` to
``site_issue[3][125]`` in the strip (+1.3 ps at SS in both the sign-off and
flat timing). The ECO's fourth round changed no cell and still routed
once, about a minute.
