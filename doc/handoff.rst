Hand-off to chip integration
============================

Each level (``kelowna``, ``slice`` and ``alc``) is handed to chip integration
as one folder of views written from its final, judged layout. ``make
handoff`` writes the folder, by default ``build/handoff``, and a manifest of
it. The text views that a neighbour reads are also kept in ``views/``, so
that a change to them shows in review. The generated documents Top-level
pins, Kelowna-RF interface notes and Operand edge risks give the pins, the
port budgets and slack, and the edge's figures from the same layouts.

Folder
------

Every file name starts with its level. The corners are ``ss``, ``tt`` and
``ff``, and the modes ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``LEVEL.lef``
     - abstract
     - ``flow/common/abstract.tcl`` at SS, then
       ``flow/common/abstract_edges.py``, which adds the M3 drawn past the
       outline; at the top, its obstructions are then cut out of the notch
       by ``scripts/handoff.py notch``
   * - ``LEVEL_CORNER.lib``
     - timing view
     - ``flow/common/abstract.tcl``, one corner alone in a session, from
       the functional constraints without ``set_driving_cell``
   * - ``LEVEL.v``
     - netlist, without fill, tap and decap cells
     - ``flow/common/netlist.tcl`` from ``final.odb``
   * - ``LEVEL_MODE.sdc``
     - constraints of the mode
     - committed in ``constraints/``
   * - ``LEVEL_CORNER.spef``
     - parasitics
     - the level's sign-off run, or else the layout's own extraction
   * - ``LEVEL.def``
     - routed layout, without the top's fences
     - the final stage
   * - ``LEVEL.gds``
     - layout; the top's holds the partitions' layouts
     - ``flow/common/gds.py``, and ``flow/kelowna/gds.py`` at the top
   * - ``manifest.txt``
     - each file's size, SHA-256 and source
     - ``scripts/handoff.py manifest``

The partitions' views are the ones that the top was built against
(``build/pnr/LEVEL/abstract``). The top's views are made in the same way by
``make pnr-kelowna-abstract``, which reads the partitions' views of the same
corner.

The parasitics of a level are taken from its sign-off run
(``build/signoff/LEVEL/parasitics/SS.spef`` and so on) when that run's
``report.json`` lists the level's DEF, by its SHA-256, among its inputs.
Its ``*DATE`` line is cleared in the copy, so that the same layout gives
the same file after every run. Otherwise ``final.spef`` of the final stage
is copied for every corner, since the kit has one set of extraction rules.
The manifest says which, with the run's verdict. Sign-off adds the vias' resistance, which the
layout's own extraction leaves out, so a hand-off for timing sign-off
should follow a sign-off run of each level.

The constraints source ``/opt/signoff/sdc.tcl`` for the port budgets
(``at_mean_arrival``), which the receiving team needs too.

The kit's technology has no OVERLAP layer, so the top's abstract keeps the
box outline (729.216 x 227.88 um). Its obstructions cover the box on every
layer that the top uses, and each one is cut around the notch, so that the
sequencer's block can stand there. The M3 pads of the supply stacks on the
rails at the die's edges reach 17 nm past the box; each stands in the
abstract as an obstruction of its own, 1 nm clear of the box, so that a
router above keeps its M3 tips clear of them.

Committed views
---------------

``make views`` copies each level's LEF, the partitions' Liberty and the
manifest into ``views/``. In each copy the first line names its generator,
as a comment in the format's own syntax (``#`` in LEF and the manifest,
``/* */`` in Liberty), in place of the layout tool's own first line. The
marked copies are first written to ``build/views``. The top's Liberty views,
some 20 MB a corner, are not committed, since every change of the top's
layout rewrites them whole. They stay in the hand-off folder, whose
committed manifest gives their size and checksum.

Every level's configuration names its committed views under
``[[rebuilt]]``, so that a whole sign-off run compares them with the ones
just built: Liberty by its values, within 1% or 0.5 ps, and LEF word by
word. The layout step of ``make signoff`` makes them
(``views-built``) before the first run. The views must be committed again
after every layout change that moves them, or the next whole run fails on
``rebuilt``.

The manifest is committed but not compared by the runs. It holds the
checksums of the sign-off runs' parasitics, which exist only once the runs
are over, so ``make handoff`` writes it after them. ``make handoff-check``
compares a hand-off folder with the committed manifest, file by file by size
and SHA-256, and fails on any file that is missing or differs
(``make handoff-check-bad`` shows it failing on a changed file).

The large views (netlists, DEF, GDS, SPEF) are not committed. ``make
handoff`` writes them from the closed layouts, and the manifest gives the
checksum of each.

Notes for the neighbours
------------------------

Each neighbour finds its ports in the generated documents. They are made
from the layouts of pnr-kelowna-70 (the top's final DEF ``56489078``), the
sign-off runs signoff-slice-17, signoff-alc-14 and signoff-kelowna-20, and
flat timing run flat-timing-17:

.. list-table::
   :header-rows: 1

   * - subject
     - document and section
   * - pins of the notch's vertical edge (sequencer), of each slice site
       on the bottom edge (ALU) and of the left edge, with layer, position
       and order
     - Top-level pins
   * - each port group's budget, its slack at SS and FF in the sign-off and
       in flat timing, the driver and load assumed, and what the neighbour
       must meet
     - Kelowna-RF interface notes, sections Port budgets, Slack at the ports
       and Partition port groups
   * - insertion from ``clk`` and ``clk_reg`` to the port registers at SS,
       TT and FF, and the spread
     - Kelowna-RF interface notes, section Clocking
   * - power on the sign-off's workload, supply pins and static drop
     - Kelowna-RF interface notes, section Supply
   * - fixed latencies
     - Kelowna-RF interface notes, section Fixed latencies
   * - pin density of the operand edge, the forwarding loop's slack at each
       site, and the allocator's reach to each slice
     - Operand edge risks

Resets, the register port's access to the register map (the debug path)
and the register map itself are specified in the interface specification,
sections Resets and Register port. ``rst_n`` is taken asynchronously by the
first two flip-flops of a three-stage synchronizer, and ``rst_reg_n`` by the
first flip-flop of a two-stage one, so neither needs to be timed to its
clock. The core reset takes hold at the fourth ``clk`` edge after ``rst_n`` is
asserted, and the core leaves reset at the fifth ``clk`` edge after it is
released.

Both supplies are fed on M9 only, at the top's pin shapes (69 for ``VDD``
and 71 for ``VSS``, as the top's abstract gives them), from which the
sign-off takes the static drop. M8 and M9 carry nothing but the supply
mesh, and the top routes signals up to M7.

Scan is shifted in the mode ``shift`` at 100 MHz (both clocks at 10 ns,
``scan_en`` high), with chain *n* from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 15 run through the slices (four each), 16 and 17 through the
allocator, 18 and 19 through the top's ``clk`` flip-flops and 20 through
its ``clk_reg`` flip-flops. Every chain passes its input through unchanged
after as many ``clk`` or ``clk_reg`` cycles as it has flip-flops. The
lengths are those that the scan shift check of release 1.0 shifted through
(``make scan``):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops in each
   * - 0 to 15
     - ``clk``
     - 1,305: a slice chain of 1,301 and four pipeline flip-flops of the
       top's
   * - 16, 17
     - ``clk``
     - 906, in the allocator
   * - 18, 19
     - ``clk``
     - 1,135, the top's own
   * - 20
     - ``clk_reg``
     - 89, the top's register port

Known limits
~~~~~~~~~~~~

* The slice's sign-off is OPEN on two read-enable mutants of its register
  file (``ren_even_e5`` and ``ren_odd_e5`` stuck at 1) that the sign-off
  can neither catch nor prove equivalent, and the top's on its levels
  check, which takes only a PASS from each partition. Both are listed as
  'tool:' rows with their reasons. The project's own mutant check stands
  in: no output of the top differs in any cycle of any testbench run with
  either mutant.
* The clock insertion at SS is 546 to 549 ps from ``clk`` to each slice
  site's port registers (the mean arrival in flat timing run
  flat-timing-17), against the plan's aim of about 450 ps. The
  trunk and branches run some 650 um of M6 and M7 from the left edge on a
  wide rule, whose width the sign-off's extraction hardly credits. Every
  port budget counts from the mean arrival at the port registers, so a
  neighbour times its paths from that mean at each corner.
* The margins are small: the top's worst setup slack at SS is 25.5 ps
  and its worst hold slack at FF 0.8 ps (signoff-kelowna-20), so a
  neighbour that overruns its budget by a few picoseconds breaks timing.
* The memories have a typical timing view only, which the constraints
  derate by 10% at every corner, so every figure through a memory is an
  estimate.
* Flat timing takes the budgets' reference, the mean clock arrival at the
  port registers, over the registers at the ports of the flat netlist, those
  inside the partitions included, while the top's sign-off takes it over
  the top's own port registers; the two references differ by a few
  picoseconds.
* The sign-off's DRC of the top runs on a sample of its 10 um windows;
  the release record gives the windows of each draw and the share of the
  die covered.

Pin tables
----------

``make pin-tables`` writes the document Top-level pins from the top's final DEF with
``scripts/pin_tables.py``. The script finds the notch as the placement
blockage that fills a corner of the die (or from a rectilinear die area),
the slice sites from the placements of the ``slice`` instances and their
width from the slice's abstract, and gives each pin to the outline edge
nearest to it. It writes three tables: the pins on the notch's vertical edge
for the sequencer, the pins of each slice site on the bottom edge for the
ALU, and the left edge by group. A pin's position in its slice's own frame
is given too, which falls from left to right at the mirrored sites.
``PINS_DEF`` and ``PINS_DOC`` name another DEF and output, such as a
partition's.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - writes
   * - ``handoff``
     - ``build/handoff`` (``HANDOFF_DIR``), its manifest, and the marked
       views in ``build/views`` (``HANDOFF_VIEWS``)
   * - ``views-built``
     - the marked LEF and Liberty views in ``build/views``, which need no
       sign-off run
   * - ``views-lib``
     - the committed LEF and Liberty views in ``views/`` from ``build/views``
   * - ``views``
     - ``views/`` from ``build/views``, the manifest too
   * - ``pnr-kelowna-abstract``
     - the top's LEF and Liberty in ``build/pnr/kelowna/abstract``
   * - ``pin-tables``
     - ``doc/pins.rst``
