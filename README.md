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

*The routed top by its M4 to M7 wires (run pnr-kelowna-34, commit
68a1923): the L die with the sequencer's notch at the upper right, the four
slices on the bottom edge (1 and 3 mirrored), the allocator against the
notch edge and the 44-row strip above slices 1 to 3.*

**Status: not signed off.** Every level is synthesized, placed, routed and
streamed to GDS at full size, and `make signoff` builds every level from a
clean checkout and runs the sign-off command on each level in turn. The
allocator passes (signoff-alc-6) and the slice is OPEN with one listed
miss, two slice control mutants that no output of the top can show
(signoff-slice-9). The top, rebuilt with a new supply to the partitions'
pins, rows in the channels and the strip closed to cells at the notch's
corner (commit 68a1923), passes in its whole sign-off (signoff-kelowna-9)
DRC, LVS, equivalence, clocks, the electrical limits, placement and the
static drop (1.66% on VDD, 1.57% on VSS, against 2%; 3.77% before, at the
partitions' supply pins). It stays open on setup and hold of the pair input
into the allocator (-38.2 ps at SS, -12.3 ps at FF), whose window at the
pins is shorter than both checks need together (the fix is a pair input
register in the allocator, at a cycle of latency), and on the levels check,
which takes only a PASS from the slice. Each miss stands in
`signoff/pending` with its figures. Flat timing across both levels meets
the 15 ps spread of the partition clock pins (10.4 ps at SS) and misses
setup and hold on the pair input only (-14.3 ps at SS, -19.9 ps at FF;
flat-timing-7).

The RTL is frozen at commit `72646d4`; the plan document gives the
outlines fixed with it and the one change since (`e266bd3`: the slices'
scan pipeline declared in the top's RTL, for the sign-off's equivalence
check). An RTL change after the freeze names its reason from a report, a
review or a failing test.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 833 ps, slack >= 0 | slice +11.8 ps, alc +27.8 ps (sign-off); top -38.2 ps on the pair input (sign-off, listed); flat -14.3 ps on the pair input | signoff-slice-9, signoff-alc-6, signoff-kelowna-9, flat-timing-7 |
| hold at SS and FF | slack >= 0 | slice +8.8 ps, alc +9.6 ps (sign-off); top -12.3 ps at FF on the pair input (sign-off, listed); flat -11.8 ps at SS and -19.9 ps at FF on the pair input | signoff-slice-9, signoff-alc-6, signoff-kelowna-9, flat-timing-7 |
| throughput, packed pairs per cycle | >= 1.0 | 1.0 | bench `+test=workload` |
| sources per lane and cycle | >= 6.0 | 6.0 | bench `+test=workload` |
| pair input to operand output | <= 10 cycles | 8 | bench, every run (targets-latency) |
| result input to forwarded operand | <= 3 cycles | 3 at most | bench, every run (targets-latency) |
| slice utilization (routed) | 56% | 55.5% | final-slice-13 (targets-utilization) |
| alc utilization (routed) | 62% | 61.8% | final-alc-7 (targets-utilization) |
| channels and strip | <= 12 um | channels 10.350 to 10.386 um, strip 11.88 um | pnr-kelowna-34 (floorplan check) |
| SLVT share of cells | <= 32% at every level | slice 0.0%, alc 10.8%, top 12.4% | targets-slvt on final-slice-13, final-alc-7, pnr-kelowna-34 |
| static IR drop | <= 3% in all (1% per partition, 2% top) | slice 0.50% VDD, 0.64% VSS; alc 0.70% VDD, 0.39% VSS; top 1.66% VDD, 1.57% VSS (sign-off; 3.77% at the partitions' pins in signoff-kelowna-7); top and a partition together 2.36% at most (targets-ir) | signoff-slice-9, signoff-alc-6, signoff-kelowna-9 |
| partition clock pins | within 15 ps | 10.4 ps at SS, 10.2 ps at FF (flat) | flat-timing-7 |
| port registers of each slice site | within 30 ps | 11.3 ps at SS, 10.4 ps at FF (flat) | flat-timing-7 |
| router DRC, sign-off DRC | none | router 0 at every level; sign-off DRC passes at every level (336 of the top's 1,679 windows) | final-slice-13, final-alc-7, pnr-kelowna-34, signoff-kelowna-9 |
| mutants, coverage | sign-off bars, 90% | slice 30 of 30 over all modules, 2 of 4 control (listed); alc and top pass; 100% of lines and branches | signoff-slice-9, signoff-alc-6, signoff-kelowna-9, CI |
| cells | slice about 55,000, alc 30,000, top 25,000 | 42,620, 9,765 and 28,833 routed (about 11,400 of the top's are hold cells); 209,078 with four slices | final-slice-13, final-alc-7, pnr-kelowna-34 |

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
floorplan. The tools and their versions are described in `tools/README.rst`.

| command | what it does |
|---|---|
| `make lanes` | lints the RTL at LANES 2, 3 and 4 |
| `make lanes2` | simulates storage per pixel at LANES = 2 |
| `make bench` | the sign-off design and bench checks (all testbench runs) |
| `make coverage`, `make mutants` | the sign-off coverage and mutation checks |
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
| `make ci` | everything that CI runs; `.ci/run` calls it |

The project needs the installed `signoff` command, Verilator, OpenROAD and
the tools named in `tools/README.rst`, with the ASAP7 platform under
`$FLOW_HOME`. Build outputs go to `build/`.
