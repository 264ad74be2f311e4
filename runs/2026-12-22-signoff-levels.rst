Whole sign-off of every level
=============================

``make signoff`` rebuilt every level (all stages were current), then ran the
sign-off command on the slice, the allocator and the top in turn, each whole
and with ``--record``. The partitions were signed off at commit ``d981d4b``
on the layouts of final-slice-13 and final-alc-7.

Slice (signoff-slice-7), OPEN on the listed mutant miss::

    OPEN  mutants      1 of 2 items passed, 2455 s
            fail control: 50 % (at least 70), 2 of 4 caught (0 others proved equivalent)
    setup/func/SS 0.011787 ns (at least 0), scan_in[2] to write_select_e12[4]$_DFF_P_/SI
    hold/func/FF 0.008796 ns (at least 0), write_row_e12[11]$_DFF_P_/QN to write_mask_e12[1]$_DFF_P_/SI
    drop/VDD 0.503 % (at most 1), drop/VSS 0.64243 % (at most 1)
    port_skew/func/SS/clk 0.011678 ns (at most 0.04165); 0 of 2400 port registers over
    SIGNOFF OPEN slice (not signed off): 26 passed; open: mutants

Allocator (signoff-alc-4)::

    setup/func/SS 0.027806 ns (at least 0), seq_pair[85] to u_issue.sk_rec[35]$_SDFFE_PP0P_/D
    hold/func/FF 0.00958 ns (at least 0), u_output.issue_ctl[35]$_SDFF_PP0_/QN to u_output.issue_ctl[2]$_SDFF_PP0_/SI
    drop/VDD 0.70257 % (at most 1), drop/VSS 0.39371 % (at most 1)
    SIGNOFF PASS alc: 27 passed

The top (signoff-kelowna-1) ran on the layout of pnr-kelowna-12 for 64
minutes and was stopped while its DRC ran, once the misses below were
known. Its GDS was rewritten during the run, after the LVS check had read
it, to put the mirrored slices in place. It had no verdict::

    FAIL  equiv        5 of 6 items passed
            fail macros: 16 of 3674 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
    ERROR placement    3 of 4 items passed
            error legal: check_placement gave no verdict
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 4 cells differ between the GDS and the database: u_slice1 (slice) is not at its place in the GDS, ...
    FAIL  electrical   7 of 14 items passed
            fail slew/func/SS: 12 pins over; worst load_slew8782/A 0.3577 ns (at most 0.32)
    OPEN  slack        38 of 45 items passed
            fail setup/func/SS: -0.011964 ns (at least 0), cload_addr[6] to cl_addr[6]$_DFF_P_/D; 88 of 8424 endpoints miss
            fail hold/func/FF: -0.033292 ns (at least 0), seq_pair[56] to u_alc/seq_pair[56]; 107 of 8373 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 689.4 % (at most 2), 4.83e+03 mV at output7638 (728.595, 0.27)
    PASS  mutants, gatesim, clocks, constrained, sdc, exceptions, macros, routing, bench, coverage, crossings

What followed from it:

- The GDS merge placed each mirrored slice one slice width to the left of
  its place. The merge now moves every partition copy onto its LEF outline.
- The placement check is OpenROAD's ``check_placement``, which stops with a
  vector range error (726 against 446) when it reads the top's database in
  OpenROAD; the same command in the layout flow passes. It stands in
  ``signoff/pending`` as a tool item.
- The far slices' scan inputs come through the scan pipeline flip-flops that
  the layout puts in the strip, which the RTL lacks. An ``[[inserted]]``
  entry naming the slices' pins was refused, since it takes only top ports.
  Both equivalence items are listed; the pipeline is to be declared in the
  top's RTL.
- The static drop is that of the top's own rows, which reach the supply mesh
  only through the slices' pins: the grid generator made no cuts in the
  core grid's stack from M6 to M9 at the pitch that the V6 and V8 spacing
  rules need. Feed points every 21.6 um on the M9 straps (written by
  ``scripts/power_sources.py``) left the figure at 689.7%, which showed that
  the feed was not the cause. M7 straps of the top's own gave the rows cuts
  up to M8, but global routing then overflowed where the channel between
  slices 0 and 1 meets the strip (up to 332%), so that change was taken out
  and the drop is listed.
- Setup, hold and slew misses were listed with these figures.

The top was rebuilt from its floorplan on the same flow (the layout and its
figures equal pnr-kelowna-12), its GDS streamed with the partitions in
place, and signed off whole again (signoff-kelowna-2, commit ``6ba7a31``,
``-j 8``, 49 minutes)::

    PASS  lvs          7 of 7 items passed, 1204 s
    OPEN  equiv, rtl, electrical, slack, placement, ir (each on its listed row)
    FAIL  drc          3 of 6 items passed, 2935 s
            fail rule/M6.W.2: 29 of 'Max. vertical width of M6 : 640nm' at (135.08, 142.40) in kelowna, ...
            fail rule/M7.W.2: 13 of 'Max. horizontal width of M7 : 640nm' at (23.60, 227.31) in kelowna, ...
            fail rule/V6.S.1-2-3: 138 of 'Min. spacing between V6 : 45nm' at (26.32, 227.81) in kelowna, ...
            note: the deck ran on 336 of the die's 1679 windows; --seed draws others
    FAIL  levels       0 of 2 items passed, 0 s
            fail alc: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL kelowna (not signed off): 21 passed; failed: drc, levels; open: equiv, rtl, placement, ir, slack, electrical

The DRC markers lie in the supply grid's via stacks, along the die's upper
edge and along the allocator's left edge. The levels check failed because
the partitions' final stages ran again after their whole runs, when the
pending list changed, and streamed their GDS anew from the same databases.
Both are listed. Flat timing on this run's extraction (flat-timing-3) gave
the figures of flat-timing-2.
