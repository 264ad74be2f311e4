Clock trunk on wide wire, merged
================================

The wide trunk of the trial (record "Clock trunk on wide wire") is now in
the flow, at commit ``bc18ce7``. The partitions were rebuilt from the same
commit and came out bit for bit as in release 1.0 (their final DEF, SPEF and
views compared), so every change below is the top's.

What the first layout showed
----------------------------

Layout pnr-kelowna-45 carried the trial's changes: a 0.16 um rule with
0.072 um spacing on M6 and M7 for the 20 trunk and branch nets, every hop
but the last one into each partition pin, and estimates from the extraction
rules from the clock tree on. The ECO stage now extracted the routed top
with OpenROAD, as the sign-off does, instead of the router's own
extraction. The two disagree on the wide nets:

.. list-table::
   :header-rows: 1

   * - ``clock_trunk_1_net``, same routed layout
     - router's extraction
     - OpenROAD's extraction
   * - resistance
     - 719 ohm
     - 1,875 ohm
   * - capacitance
     - 30.7 fF
     - 21.4 fF

The OpenROAD extraction, which the sign-off reads, takes little from the
width. The clock tree stage's estimates put the partition pins at 304 to
307 ps at SS, and the ECO read them at 370 to 391 ps, 20.3 ps apart. The
ECO's trim brought them to 3.9 ps apart, routing its changes moved slice 0's
pin 5 ps earlier, and the final report read::

    slack: setup/func/SS -4.1 ps
    u_slice0/res_data[407] (slice)       1039.8 1043.8   -4.1 (VIOLATED)

The path is a result input into slice 0, whose clock pin was then the
earliest at 381.7 ps against 391.9 ps for slice 1. A later pin gives the
results more setup and the slice's operand outputs less.

What changed
------------

* The ECO sizes the last clock buffer of each slice for the worst setup
  slack through that slice's pins, with hold there kept at 0 or more and
  the pins within 8 ps, and trims the allocator's pin to follow
  (``size_for_ports``).
* After the first round of routing, the clock changes only when the pins
  have moved more than 13 ps apart, and then only the last buffers. In
  pnr-kelowna-47, which also resized the allocator's second buffer in the
  later rounds, the allocator's pin moved 9 ps once routed again and the
  pins ended 18.5 ps apart with setup at -2.6 ps. That run was stopped.
* Each later round repairs hold where hold misses, and rounds also run
  while the pins stand over 13 ps apart.
* Narrow branches with a wide trunk only (pnr-kelowna-48) were tried, since
  the wide branch nets moved more when routed again. The ECO read the pins
  at 399.9 to 457.3 ps, 57.3 ps apart, and setup at -100 ps, so the branches
  keep the wide rule. That run was stopped in the ECO.

Result
------

Layout pnr-kelowna-49, on the ECO's OpenROAD extraction. The first round
put the pins 7.6 ps apart before routing and 13.5 ps after it, and the
second round resized slice 3's last buffer to 12.4 ps. The final report
reads setup +3.5 ps at SS and hold +7.5 ps at FF, with no finding. The
sign-off's slack, electrical and clocks checks alone passed on this layout
(signoff-kelowna-slack-6), with setup +3.4 ps and hold +7.5 ps.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - release 1.0, pnr-kelowna-44
     - pnr-kelowna-49
   * - partition clock pins, late arrival (clock report)
     - 430 to 437 ps (pnr-kelowna-43)
     - 384.6 to 396.6 ps (FF 264.7 to 275.5)
   * - slice registers behind the pins, by the views
     - 662 to 671 ps (pnr-kelowna-43)
     - 618.7 to 631.8 ps (FF 417.4 to 428.4)
   * - allocator registers, by its view
     - 640 ps (pnr-kelowna-43)
     - 597.2 ps
   * - global-route overflow
     - 110 gcell edges
     - 18 gcell edges
   * - hold buffers at the top
     - 10,121
     - 5,514
   * - cells at the top
     - 26,885
     - 22,313

The hold buffers by sink (``scripts/hold_sinks.py`` on each final DEF):

.. list-table::
   :header-rows: 1

   * - sink
     - pnr-kelowna-44
     - pnr-kelowna-49
   * - operand outputs of slices 0 to 3
     - 2,854, 2,338, 738 and 3,004
     - 1,659, 882, 523 and 1,521
   * - registers of the left edge
     - 499
     - 502
   * - site registers of the strip
     - 337
     - 83
   * - partition input pins
     - 227
     - 125
   * - scan paths
     - 82
     - 169
   * - the rest, and other output ports
     - 42
     - 50

Left
----

The insertion to the slices' registers stays far above the plan's aim of
about 450 ps. The trunk from the left-edge port to the root and a branch of
some 312 um take the pins to about 390 ps, since the sign-off's extraction
gives the wide wire nearly the resistance of a narrow one, and the slice's
own tree adds some 235 ps by its view. The whole sign-off and flat timing
of this layout are in the record of the clean-checkout run that follows.
