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

![top placed](doc/images/kelowna_placed.png)

*The top level after placement (run pnr-kelowna-5): the L die with the
sequencer's notch blocked at the upper right, the four slices on the bottom
edge (1 and 3 mirrored), the allocator against the notch edge and the 44-row
strip above slices 1 to 3.*

**Status: not signed off.** Every level is synthesized, placed and routed
at full size, and the top's GDS is assembled with the partitions' GDS. The
slice's whole sign-off is OPEN (every miss listed) and the allocator's fails
only on listed items and its record; the top's whole sign-off has not been
run, and its routed timing misses (setup on the pair input, hold on input
ports). Every known miss stands in `signoff/pending` with its figure.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 833 ps, slack >= 0 | slice +38.2 ps and alc +12.9 ps (sign-off); top -79.4 ps routed (listed) | signoff-slice-4, signoff-alc-2, pnr-kelowna-10 |
| hold at SS and FF | slack >= 0 | slice +1.5 ps and alc +9.9 ps (sign-off); top -48.0 ps at FF routed (listed) | signoff-slice-4, signoff-alc-2, pnr-kelowna-10 |
| throughput, packed pairs per cycle | >= 1.0 | 1.0 | bench `+test=workload` |
| sources per lane and cycle | >= 6.0 | 6.0 | bench `+test=workload` |
| pair input to operand output | <= 10 cycles | 8 | bench, every run (targets-latency) |
| result input to forwarded operand | <= 3 cycles | 3 at most | bench, every run (targets-latency) |
| slice utilization (routed) | 56% | 58.5% (listed) | final-slice-6 |
| alc utilization (routed) | 62% | 62.1% | final-alc-3 |
| channels and strip | <= 12 um | channels 10.350 to 10.386 um, strip 11.88 um | pnr-kelowna-10 |
| SLVT share of cells | <= 32% at every level | slice 0.5%, alc 9.9%, top 7.9% | targets-slvt on final-slice-6, final-alc-3, pnr-kelowna-5 |
| static IR drop | <= 3% in all (1% per partition, 2% top) | slice 0.58%, alc 0.86%; top not run | signoff-slice-4, signoff-alc-2 |
| partition clock pins | within 15 ps | 18.8 ps at SS, 21.7 ps at FF (global route) | pnr-kelowna-6 |
| router DRC | none | 0 at every level | final-slice-10, final-alc-5, pnr-kelowna-10 |
| mutants, coverage | sign-off bars, 90% | 30 of 30 and 20 of 20 caught; 100% of lines and branches | CI |
| cells | slice about 55,000, alc 30,000, top 25,000 | 29,071, 7,935, 5,009 synthesized | first synthesis and its reruns |

Figures of the layout's own reports are estimates; sign-off figures are from
its whole run. The memories have only a typical timing view, so every timing
figure that crosses one is an estimate too.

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
| `make pnr-slice-signoff` | a whole sign-off run of one level (likewise alc) |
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
