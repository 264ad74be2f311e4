Clock insertion at the top and its hold padding
===============================================

Every port path of the top counts from a reference register whose clock
arrival is taken early against the other register's late one, with 5%
derates and no credit for a common part of the tree. The hold that such a
path needs grows with the insertion from ``clk`` to the registers, which
was some 630 ps at SS.

Where the insertion goes
------------------------

Arrivals on the layout's own extraction, from ``make pnr-kelowna-clocks``
and a walk along each branch (``arrival_max_rise`` at every tree buffer),
on the layout of commit ``9c61ced`` rebuilt on this machine (the flow of
pnr-kelowna-34, before) and on pnr-kelowna-43 (after, with the ECO's branch
trim):

.. list-table::
   :header-rows: 1

   * - part
     - cells and wire
     - before, SS / FF (ps)
     - after, SS / FF (ps)
   * - trunk, port to root
     - four ``BUFx12f``, 335 um along the arm and the strip on M6 and M7
     - 196 / 122 (pnr-kelowna-37)
     - 195 / 132
   * - partition clock pins
     - four ``BUFx12f`` a branch, some 312 um, shorter branches padded with
       wire
     - 393 to 412 / 271 to 287
     - 430 to 437 / 293 to 306
   * - slice registers
     - the slice's own tree, 232 ps at SS and 152 at FF
     - 626 to 644 / 423 to 439
     - 662 to 671 / 445 to 459
   * - allocator registers
     - its own tree and 66 ps of root delay
     - 628 / 411
     - 640 / 419
   * - top's registers, group means
     - a tap on the branch of the partition they face, a delay chain of
       four or five ``BUFx4`` and a short tree, aimed at the partition's
       registers
     - 622 to 654 / not read
     - 616 to 674 / 398 to 426

The branch trim brought the pins together (7.4 ps apart at SS against 18.6)
by slowing the early branches, so the insertion rose by some 30 ps.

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
     - ``9c61ced`` (flow of pnr-kelowna-34)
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
early arrival, some 60 ps apart at 630 ps of insertion. The repair of
pnr-kelowna-43 inserted 9,931 hold buffers (31, 9,868 and 32 in its three
passes); they were not counted by sink there.

On the release layout (pnr-kelowna-44, release 1.0) the same count, taken
from the hand-off netlist, finds 10,121 hold buffers:

.. list-table::
   :header-rows: 1

   * - sink
     - pnr-kelowna-44
   * - operand outputs ``opnd_data_s0`` to ``s3``
     - 2,854, 2,338, 738 and 3,004
   * - registers of the left edge (constant load, register port, resets)
     - 499
   * - site registers of the strip
     - 337
   * - partition input pins (bus pins, which the count does not split
       further)
     - 227
   * - scan paths
     - 82
   * - the rest (stations, write staging, single gates)
     - 42

The operand outputs still take 88% of them, as the insertion stayed where
it was.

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
done in this round: the insertion stays at some 640 to 670 ps at SS, and
the hold padding with it.
