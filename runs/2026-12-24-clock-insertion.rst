Clock insertion at the top and its hold padding
===============================================

Every port path of the top counts from a reference register whose clock
arrival is taken early against the other register's late one, with 5%
derates and no credit for a common part of the tree. The hold that such a
path needs grows with the insertion from ``clk`` to the registers, which
was some 630 ps at SS.

Where the insertion goes
------------------------

Arrivals at SS on the layout's own extraction, from ``make
pnr-kelowna-clocks`` and a walk along each branch (``report`` of
``arrival_max_rise`` at every tree buffer), on the layout of commit
``9c61ced`` rebuilt on this machine (the same flow as pnr-kelowna-34) and on
pnr-kelowna-41:

.. list-table::
   :header-rows: 1

   * - part
     - cells and wire
     - SS (ps)
     - FF (ps)
   * - trunk, port to root
     - four ``BUFx12f``, 335 um along the arm and the strip on M6 and M7
     - 196
     - 122
   * - branch, root to a partition pin
     - four ``BUFx12f`` each, some 312 um, shorter branches padded with wire
     - 209 to 243
     - 150 to 186
   * - slice, pin to its registers
     - the slice's own tree
     - 232
     - 152
   * - allocator, pin to its registers
     - its own tree and 66 ps of root delay
     - 205
     - 122
   * - top's registers
     - a tap on the branch of the partition they face, a delay chain of
       four or five ``BUFx4`` and a short tree, aimed at the partition's
       registers
     - 595 to 664
     - 387 to 431

The hops between tree buffers are 115 to 153 um of M6 and M7 (11.9 and
12.5 ohm/um), which give 25 to 45 ps of wire delay each and input slews of
80 to 136 ps at the next buffer, so each stage costs 60 to 85 ps. A
stronger buffer was no faster: on pnr-kelowna-37 ``BUFx16f`` and ``BUFx24``
in place of the branch's ``BUFx12f`` made slice 3's pin 2 to 14 ps later, since
the wire, not the driver, sets the delay.

The hold buffers by port group
------------------------------

Counted by the first sink of each hold buffer's chain in the routed top:

.. list-table::
   :header-rows: 1

   * - sink
     - ``9c61ced`` (as pnr-kelowna-34)
   * - operand outputs ``opnd_data_s0`` to ``s3``
     - 2,580, 3,077, 1,790 and 3,450
   * - registers of the left edge
     - 484
   * - site registers 0 to 3
     - 177, 34, 35 and 20
   * - the mouth and the rest
     - 81 and 60
   * - allocator pair pins
     - 55
   * - scan outputs
     - 10

Nearly all of the padding (10,897 of 11,353 buffers) is on the operand
outputs, whose minimum output delay of 0 counts from the reference
register's late arrival while the slices' operand registers launch on their
early arrival, some 60 ps apart at 630 ps of insertion. pnr-kelowna-41 has
9,868 hold buffers from the same repair.

What was tried
--------------

A wide trunk (a rule of 0.16 um on M6 and M7, the next width that the
layers' width tables allow, on the port-to-root nets) in a scratch build:
the global routes' estimate put the partition pins at 450 to 468 ps, later
than the 417 to 433 ps of the normal trunk, and the strip at the notch's
corner stood 367 gcell edges over capacity. The estimate does not model
the rule's lower resistance, so the run does not show what the rule would
give once extracted; it was not routed, and not kept. The same rule on the
branches stopped the tree step, because padding a wide branch with wire
needs more length than the die has (the allocator's branch was moved to
x = -0.56 um).

What limits it
--------------

The clock port stands on the left edge, and slice 3's clock pin lies some
640 um of wire away at the right end of the strip, on the top's highest
routing layer M7. With the present stages that path alone takes about
400 ps at SS, and the slices' own trees 232 ps more. Reaching about 450 ps
to the slices' port registers would need the trunk and branches on wide
wires with padding by buffers rather than wire (or on M8, which the
specification reserves for power), and a faster tree inside the slice. Neither was
done in this round: the insertion stays at some 630 ps, and the hold
padding with it.
