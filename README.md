# Kelowna-RF

Kelowna-RF is the operand register file of one shader core: a banked vec4
register file with vec3-plus-scalar co-issue. It takes one decoded pair (a
vec3 and a scalar operation for a 16-lane thread group) per cycle from the
instruction sequencer, reads up to six sources per lane from two register
banks, a 256-entry constant file and a forwarding network, and drives 12 FP32
operand components per lane to the ALU. Results return four cycles later and
are written back with component masks. It is built hierarchically in ASAP7 at
1.2 GHz: four instances of one `slice` partition (16 register-file memories
each), the allocator partition `alc` (with the constant memory) and the top
level `kelowna`.

![top routed](doc/images/kelowna_routed.png)

*The routed top by its M4 to M7 wires (run pnr-kelowna-43, commit
f00bcd4): the L die with the sequencer's notch at the upper right, the four
slices on the bottom edge (1 and 3 mirrored), the allocator against the
notch edge and the 44-row strip above slices 1 to 3.*

**Status: signed off at `alc`; `slice` and `kelowna` OPEN on 'tool:' rows
only.** Every level is synthesized, placed, routed and streamed to GDS at
full size, and the sign-off command ran on each level in turn on this
commit's layouts. The allocator passes (signoff-alc-7). The slice is OPEN
only on two read-enable mutants that the sign-off can neither catch nor
prove equivalent, since it sets unused memory reads aside only for other
memories' pin names and cuts the register file out of its proof
(signoff-slice-10); the project's own `make mutant-check` stands in and
finds every output of the top unchanged by either mutant in every cycle of
every bench run. The top passes 28 checks, setup (+2.3 ps at SS) and hold
(+2.9 ps) among them, and is OPEN only on the levels check, which takes
nothing but a PASS from the slice (signoff-kelowna-10). Both rows stand in
`signoff/pending` with their reasons.

The allocator now captures the pair in a plain input register at its pins
(commit `2382101`, an RTL change after the freeze for the pair input's
setup and hold misses in signoff-kelowna-9), so a pair reaches its operands
9 cycles after acceptance instead of 8; the sequencer sees the same
`seq_stall` in every cycle as before.

Flat timing across both levels (flat-timing-8) meets hold everywhere and
the port-register spread of every slice site, and misses by a little in
two places, both listed: setup by 1.2 ps at SS on slice 0's result inputs,
and the 15 ps target for the partition clock pins at FF (18.4 ps; 12.1 ps
at SS), since the ECO trims the branches at SS alone. The clock insertion
to the slices' port registers is some 660 ps at SS (pnr-kelowna-43), against an aim of about
450 ps; `runs/2026-12-24-clock-insertion.rst` gives where it goes and what
limits it.

The RTL was frozen at commit `72646d4`; the plan document gives the
outlines fixed with it and the changes since (`e266bd3`, the slices' scan
pipeline in the top's RTL; `2382101` and `49a7dfd`, the allocator's input
registers). An RTL change after the freeze names its reason from a report,
a review or a failing test.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 833 ps, slack >= 0 | slice +11.8 ps, alc +15.1 ps, top +2.3 ps (sign-off); flat -1.2 ps at slice 0's result inputs (listed) | signoff-slice-10, signoff-alc-7, signoff-kelowna-10, flat-timing-8 |
| hold at SS and FF | slack >= 0 | slice +8.8 ps, alc +9.4 ps, top +2.9 ps (sign-off); flat +21.6 ps at SS, +8.8 ps at FF | signoff-slice-10, signoff-alc-7, signoff-kelowna-10, flat-timing-8 |
| throughput, packed pairs per cycle | >= 1.0 | 1.0 | bench `+test=workload` |
| sources per lane and cycle | >= 6.0 | 6.0 | bench `+test=workload` |
| pair input to operand output | <= 10 cycles | 9 | bench, every run (targets-latency) |
| result input to forwarded operand | <= 3 cycles | 3 at most | bench, every run (targets-latency) |
| slice utilization (routed) | 56% | 55.5% | final DEF of signoff-slice-10 (targets-utilization) |
| alc utilization (routed) | 62% | 62.5% (rounds to 62%) | final-alc-10 (targets-utilization) |
| channels and strip | <= 12 um | channels 10.350 to 10.386 um, strip 11.88 um | pnr-kelowna-43 (floorplan check in CI) |
| SLVT share of cells | <= 32% at every level | slice 0.0%, alc 2.5%, top 4.4% | targets-slvt on the final DEFs of signoff-slice-10, final-alc-10, pnr-kelowna-43 |
| static IR drop | <= 3% in all (1% per partition, 2% top) | slice 0.64%, alc 0.32%, top 1.71% (worst rail, sign-off); top and a partition together 2.35% at most (targets-ir) | signoff-slice-10, signoff-alc-7, signoff-kelowna-10 |
| partition clock pins | within 15 ps | 12.1 ps at SS, 18.4 ps at FF (flat, listed) | flat-timing-8 |
| port registers of each slice site | within 30 ps | 11.3 ps at SS (flat) | flat-timing-8 |
| router DRC, sign-off DRC | none | router 0 at every level; sign-off DRC passes at every level (336 of the top's 1,679 windows) | signoff-slice-10, signoff-alc-7, signoff-kelowna-10 |
| mutants, coverage | sign-off bars, 90% | slice 30 of 30 over all modules, 2 of 4 control ('tool:' row; `mutant-check` passes); alc and top pass; 100% of lines and branches | signoff-slice-10, signoff-alc-7, signoff-kelowna-10, CI |
| cells | first estimates: slice 55,000, alc 30,000, top 25,000 | planned size as built: slice 42,620, alc 9,861, top 26,787 routed (some 9,900 of the top's are hold cells); 207,128 with four slices | signoff-slice-10, final-alc-10, pnr-kelowna-43 |

Figures of the layout's own reports are estimates; sign-off figures are from
its whole run. The memories have only a typical timing view, so every timing
figure that crosses one is an estimate too. The run records are in `runs/`
(`runs.csv` for every run, `signoff.csv` for the sign-off figures).

## Using the repository

The specification is `doc/interface.rst` (ports, pair format, issue rules,
register map, resets) with `doc/plan.rst` (structure, pipeline, floorplan,
clocking). `doc/design_review.rst` holds the review findings and the test
that covers each, `doc/verification.rst` the testbench and reference model,
`doc/budgets.rst` the partition port budgets and `doc/floorplan.rst` the
floorplan. `doc/handoff.rst` describes the hand-off views, and
`doc/pins.rst` (generated) lists the top's pins along the edges that the
neighbours face. The tools and their versions are described in
`tools/README.rst`.

| command | what it does |
|---|---|
| `make lanes` | lints the RTL at LANES 2, 3 and 4 |
| `make lanes2` | simulates storage per pixel at LANES = 2 |
| `make bench` | the sign-off design and bench checks (all testbench runs) |
| `make coverage`, `make mutants` | the sign-off coverage and mutation checks |
| `make mutant-check` | every bench run with each of the slice's two surviving read-enable mutants, output by output against the unmutated design (`mutant-check-bad` must see a visible mutant differ) |
| `make synth` | synthesis of every level |
| `make pnr` | the partitions from floorplan to GDS; `make pnr-kelowna-placed` places the top |
| `make signoff` | every level to GDS, a whole sign-off run of each level in turn, then the project's own checks; `SIGNOFF_LEVELS=kelowna` signs off only the named levels again |
| `make pnr-slice-signoff` | a whole sign-off run of one level (likewise alc) |
| `make flat-timing` | flat timing of both levels at SS and FF in both modes, on the sign-off extractions |
| `make pnr-kelowna-drop` | the router's static drop estimate of the top's rows (not a sign-off figure) |
| `make early` | early sign-off of each placed level |
| `make scan`, `make xcheck` | scan shift through every chain; the four-state reset check |
| `make targets` | the targets that sign-off does not measure (SLVT, utilization, latency, IR sum) |
| `make pnr-check`, `make pnr-kelowna-check` | floorplan and scan rules of the placed levels |
| `make cases` | regenerates the testbench cases from the reference model |
| `make model` | the protocol models (installs rumur; outside CI) |
| `make handoff`, `make pin-tables` | every level's views with a manifest in `build/handoff`; the top's pin tables (see `doc/handoff.rst`) |
| `make ci` | everything that CI runs; `.ci/run` calls it |

The project needs the installed `signoff` command, Verilator, OpenROAD and
the tools named in `tools/README.rst`, with the ASAP7 platform under
`$FLOW_HOME`. Build outputs go to `build/`.
