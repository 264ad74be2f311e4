Hand-off to chip integration
============================

Each level (``kelowna``, ``slice`` and ``alc``) is handed to chip integration
as one folder of views written from its final, judged layout. ``make
handoff`` writes the folder, by default ``build/handoff``, and a manifest of
it. The text views that a neighbour reads are also kept in ``views/``, so
that a change to them shows in review, and ``doc/pins.rst`` lists the top's
pins along the edges that the neighbours face.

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
     - ``flow/common/abstract.tcl`` at SS; at the top, its obstructions
       are then cut out of the notch by ``scripts/handoff.py notch``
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
sequencer's block can stand there.

Committed views
---------------

``make views`` copies each level's LEF and Liberty and the manifest into
``views/``. In each copy the first line names its generator, as a comment
in the format's own syntax (``#`` in LEF and the manifest, ``/* */`` in
Liberty), in place of the layout tool's own first line. The marked copies
are first written to ``build/views``.

Every level's configuration names its LEF and Liberty views under
``[[rebuilt]]``, so that a whole sign-off run compares the committed views
with the ones just built: Liberty by its values, within 1% or 0.5 ps, and
LEF word by word. The layout step of ``make signoff`` makes them
(``views-built``) before the first run. The views must be committed again
after every layout change that moves them, or the next whole run fails on
``rebuilt``.

The manifest is committed but not compared by the runs. It holds the
checksums of the sign-off runs' parasitics, which exist only once the runs
are over, so ``make handoff`` writes it after them.

The large views (netlists, DEF, GDS, SPEF) are not committed. ``make
handoff`` writes them from the closed layouts, and the manifest gives the
checksum of each.

Pin tables
----------

``make pin-tables`` writes ``doc/pins.rst`` from the top's final DEF with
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
     - the LEF and Liberty views in ``views/`` from ``build/views``
   * - ``views``
     - ``views/`` from ``build/views``, the manifest too
   * - ``pnr-kelowna-abstract``
     - the top's LEF and Liberty in ``build/pnr/kelowna/abstract``
   * - ``pin-tables``
     - ``doc/pins.rst``
