Sign-off excerpts
=================

Short excerpts of the whole sign-off runs of the partitions, copied from the
runs' report.json files. The full reports stay in the build folder.

Allocator, run signoff-alc-2
----------------------------

Commit e7efed0, whole run of ``signoff/alc.toml``. Verdict FAIL.

::

   structure fail      unread_input: rac_wdata[0] and rac_wdata[31:8] (listed)
   record    error     no row in runs/signoff.csv yet
   lock design bench coverage mutants gatesim size equiv rtl      pass
   crossings placement macros grid routing power ir drc lvs       pass
   corners parasitics slack clocks electrical sdc constrained     pass
   exceptions                                                     pass
   frozen antenna rebuilt levels goals faults                     n/a

   setup_slack_ns     0.012884
   hold_slack_ns      0.009882
   utilisation_pct    62.08
   placed_cells       9748
   die_area_um2       4561.09
   clock_skew_ns      0.0076
   clock_latency_ns   0.138
   power_mw           13.96
   ir_drop_pct        0.865
   router_violations  0

Slice, run signoff-slice-4
--------------------------

Commit 828cfde, whole run of ``signoff/slice.toml --record``. Verdict OPEN:
what failed is listed in signoff/pending (``slice:mutants:control``, two
enable mutants that the top-level bench cannot reach from the slice alone,
and ``slice:structure:unread_input``, the phase fields and the debug slice
number). Setup slack +38.2 ps, hold +1.5 ps, static drop 0.50% on VDD and
0.58% on VSS at 193.8 mW, as recorded in runs.csv; the figures of record are
in runs/signoff.csv.
