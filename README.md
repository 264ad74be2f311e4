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

![slice placed](doc/images/slice_placed.png)

*The slice partition after placement (run pnr-slice-3): the 16 register-file
memories in back-to-back pairs under the upper edge, the crossbar below.*

**Status: not signed off.** Every level is synthesized and placed at full
size; clock trees, routing, GDS and the whole sign-off are under way and are
listed in `signoff/pending` as they are run.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 833 ps, slack >= 0 | slice +15.7 ps, alc +48.4 ps placed (ideal clocks) | pnr-slice-3, pnr-alc-2 |
| throughput, packed pairs per cycle | >= 1.0 | 1.0 | bench `+test=workload` |
| sources per lane and cycle | >= 6.0 | 6.0 | bench `+test=workload` |
| pair input to operand output | <= 10 cycles | 8 | bench, every run |
| result input to forwarded operand | <= 3 cycles | 2 and 3 | bench, every run |
| slice utilization (routed) | 56% | 55.5% expected (trial 54.3 to 55.9%) | pnr-slice-3 trial |
| alc utilization (routed) | 62% | 61.4% expected (trial 60.8%) | pnr-alc-2 trial |
| SLVT share of cells | <= 32% at every level | slice 0.45%, alc 8.6%, top 0% (synthesis) | first synthesis |
| cells | slice about 55,000, alc 30,000, top 25,000 | 26,311, 8,157, 4,851 (synthesis) | first synthesis |
| static IR drop | <= 3% per rail | not run yet | |

Figures from placement are estimates: the clocks are ideal and the memories
have only a typical timing view.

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
| `make mutants` | the sign-off mutation check |
| `make synth` | synthesis of every level |
| `make pnr` | floorplan and placement of the partitions; `make pnr-kelowna` the top |
| `make early` | early sign-off of each placed level |
| `make cases` | regenerates the testbench cases from the reference model |
| `make model` | the protocol models (installs rumur; outside CI) |
| `make ci` | everything that CI runs; `.ci/run` calls it |

The project needs the installed `signoff` command, Verilator, OpenROAD and
the tools named in `tools/README.rst`, with the ASAP7 platform under
`$FLOW_HOME`. Build outputs go to `build/`.
