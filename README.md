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

*The routed top by its M4 to M7 wires (run pnr-kelowna-63): the L die with
the sequencer's notch at the upper right, the four slices on the bottom edge
(1 and 3 mirrored), the allocator against the notch edge and the 44-row
strip above slices 1 to 3.*

**Status: commit `3d7dc86`. Signed off at `alc`; `slice` and `kelowna`
OPEN on 'tool:' rows only.** The register port's `clk_reg` side passes a
request to the core at the edge after the one that registers it, so an
access that needs no port is acknowledged at the fifth `clk_reg` edge after
`reg_req` rises (about four cycles). This rests on a rule of the initiator,
stated in the interface specification, section Resets: after the release of
`rst_reg_n` it raises `reg_req` no earlier than the first rising `clk_reg`
edge. After its reset the handshake holds off `DRAIN` for two cycles
(`WAKE`, then `SETTLE`), and the register-port protocol model passes as
built (`make model`). The last RTL change is `e31f183`; the faults that it
mends, their tests and the runs are in the record
`runs/2026-12-26-register-port-latency-and-settle.rst`. The slice and the
allocator are unchanged, bit for bit.

The top is laid out from a layout base, the netlist of the register port of
`15435b7`, which reproduces pnr-kelowna-60 bit for bit up to its timing ECO,
and a logic ECO stage on the routed database takes it to the RTL
(`flow/kelowna/logic_eco.tcl`: `request_seen` and its gate out, an inverter
in its place in the scan chain, five gates for `SETTLE`). A layout of the
RTL's own netlist put the partition clock pins 38 ps apart and missed setup
by 1.5 ps (pnr-kelowna-61). The routed netlist is equivalent to the RTL
(`make equiv-kelowna`), and the scan shift check reads the top's final
layout. No ECO script or patch of an earlier layout was retired: the timing ECO
still runs, and the logic ECO is a stage of the build.

Sign-off, one whole run at a time in the working build: the allocator
passes (signoff-alc-13: setup +23.4 ps, hold +9.3 ps, IR 0.28%). The slice
is OPEN only on two read-enable mutants that the sign-off can neither catch
nor prove equivalent, since it sets unused memory reads aside only for other
memories' pin names and cuts the register file out of its proof
(signoff-slice-16); the project's own `make mutant-check` stands in and finds
every output of the top unchanged by either mutant in every cycle of every
bench run. The top passes 29 checks, setup (+6.5 ps at SS), hold (+5.4 ps),
coverage (685 of 685 lines, 187 of 187 branches) and mutants (30 of 30)
among them, and is OPEN only on the levels check, which takes nothing but a
PASS from the slice (signoff-kelowna-16). Both rows stand in
`signoff/pending` with their reasons. Flat timing across both levels passes
at SS and FF in both modes (flat-timing-14: setup +15.9 ps, hold +5.6 ps at
FF). A CI rehearsal of `.ci/run` on a clean clone of `3d7dc86` passed all 37
steps and built every level's layout bit for bit as the working build did
(MD5 of the final DEFs `d1d3f5f6`, `21256413` and `915b1c2f`;
ci-rehearsal-4).

Weaknesses, listed: the allocator's mutant draw leaves five survivors in its
constant buffer and issue logic (26 of 30 over all modules, 19 of 20 in
control logic, above the bars), the same five on the bench of `b0d4770`, and
no test that kills them has been written yet (verification document,
section Coverage and mutants). The top's hold margin is thin (+5.4 ps at
sign-off, +5.6 ps flat at FF). The top's clock tree follows small netlist
changes (pnr-kelowna-61), which is why the top is patched rather than laid
out anew.

The bench test `make regtime-lanes` checks that every access that needs no
port is acknowledged at the fifth `clk_reg` edge, at `LANES` = 2, 3 and 4
and 5 to 7 `clk` periods per `clk_reg` period, with and without pairs
streaming. `make regreset-lanes` and the main testbench follow the
initiator's rule after a register-port reset. The core reset takes hold at
the fourth `clk` edge after `rst_n` falls and is released at the fifth after
it rises; the interface specification, section Resets, gives the whole
sequence.

The top's clock trunk and branches run on 0.16 um wires, and the top's ECO
times on OpenROAD's extraction, as the sign-off does, and sizes each slice's
last clock buffer for its ports' setup. In pnr-kelowna-63, as in
pnr-kelowna-60 whose clock tree it keeps, the partition
clock pins arrive at 366.1 to 377.1 ps at SS (late arrivals), with 4,798
hold buffers at the top, 245 of them on partition input pins (136 in
pnr-kelowna-54), while the allocator's pair register has 5 hold cells
instead of 129 under port budgets version 4. The plan's aim of about 450 ps
of insertion to the registers is not met: the sign-off's extraction gives
the wide wire nearly a narrow one's resistance, and the trunk from the left
edge and the slices' own trees set the rest (`runs/2026-12-24-clock-trunk-merged.rst`). The
budgets count from the mean arrival at the port registers, so the port
paths meet timing with it. The release bars (`signoff run --release`) were
not run on this layout, nor further DRC draws of the top's windows.

The RTL was frozen at commit `72646d4`; the plan document gives the
outlines fixed with it and the changes since (`e266bd3`, the slices' scan
pipeline in the top's RTL; `2382101` and `49a7dfd`, the allocator's input
registers, which made the pair's latency 9 cycles; `f5b75ac`, the `PAIRS`
count; `8e0d3a6` and `710c9e5`, the reset synchronizers; `5762c64`, the
register port across its reset; `e31f183`, the register port's latency and
`SETTLE`). An RTL change after the freeze names its
reason from a report, a review or a failing test.

## Targets

Every figure is from the sign-off runs and own checks of the working build
described in `runs/2026-12-26-register-port-latency-and-settle.rst`
(layouts equal to those of a clean checkout of `3d7dc86`), unless the run
column names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 833 ps, slack >= 0 | slice +11.8 ps, alc +23.4 ps, top +6.5 ps (sign-off); flat +15.9 ps | signoff-slice-16, signoff-alc-13, signoff-kelowna-16, flat-timing-14 |
| hold at SS and FF | slack >= 0 | slice +8.8 ps, alc +9.3 ps, top +5.4 ps (sign-off); flat +21.6 ps at SS, +5.6 ps at FF | signoff-slice-16, signoff-alc-13, signoff-kelowna-16, flat-timing-14 |
| throughput, packed pairs per cycle | >= 1.0 | 1.0 | bench `+test=workload` |
| sources per lane and cycle | >= 6.0 | 6.0 | bench `+test=workload` |
| pair input to operand output | <= 10 cycles | 9 | bench, every run (targets-latency) |
| result input to forwarded operand | <= 3 cycles | 3 at most | bench, every run (targets-latency) |
| slice utilization (routed) | 56% | 55.5% | targets-utilization on the final DEF |
| alc utilization (routed) | 62% | 62.2% (62.16%) | targets-utilization on the final DEF |
| channels and strip | <= 12 um | channels 10.350 to 10.386 um, strip 11.88 um | floorplan check |
| SLVT share of cells | <= 32% at every level | slice 0.0%, alc 2.4%, top 15.3% | targets-slvt on the final DEFs |
| static IR drop | <= 3% in all (1% per partition, 2% top) | slice 0.64%, alc 0.28%, top 1.53% (worst rail, sign-off); top and a partition together 2.18% at most (targets-ir) | signoff-slice-16, signoff-alc-13, signoff-kelowna-16 |
| partition clock pins | within 15 ps | 10.6 ps at SS, 10.5 ps at FF (flat) | flat-timing-14 |
| port registers of each slice site | within 30 ps | 11.3 ps at SS (flat) | flat-timing-14 |
| router DRC, sign-off DRC | none | router 0 at every level; sign-off DRC passes at every level (the top on a sample of its 10 um windows) | signoff-slice-16, signoff-alc-13, signoff-kelowna-16 |
| mutants, coverage | sign-off bars, 90% | slice 30 of 30 over all modules, 2 of 4 control ('tool:' row; `mutant-check` passes); alc 26 of 30 and 19 of 20 (five survivors, listed), top 30 of 30 and 20 of 20; 100% of lines and branches | signoff-slice-16, signoff-alc-13, signoff-kelowna-16 |
| cells | first estimates: slice 55,000, alc 30,000, top 25,000 | planned size as built: slice 42,620, alc 9,589, top 22,982 routed (4,798 of the top's are hold buffers); 203,051 with four slices | signoff-slice-16, final-alc-12, pnr-kelowna-63 |
| power on the workload at TT | (none) | 812.1 mW for the whole block, of which the memories take most | signoff-kelowna-16 |

Figures of the layout's own reports are estimates; sign-off figures are from
its whole run. The memories have only a typical timing view, so every timing
figure that crosses one is an estimate too. The run records are in `runs/`
(`runs.csv` for every run, `signoff.csv` for the sign-off figures).

## Release 1.0

Release 1.0 is commit `e40a2ca`. On a clean checkout of it, with an empty
build folder, these ran in turn on this machine (record:
`runs/2026-12-24-release-1.0.rst`):

| step | result |
|---|---|
| `make signoff` | every step passed; slice OPEN (signoff-slice-11), alc PASS (signoff-alc-8), kelowna OPEN (signoff-kelowna-11), each OPEN only on its 'tool:' row; flat timing, scan shift, four-state reset, targets and floorplan checks pass |
| `make handoff` | every level's LEF, Liberty at SS, TT and FF, netlist, SDC of both modes, SPEF of each corner, DEF and GDS, with a manifest |
| `signoff run --release` | alc SIGNOFF PASS (30 passed; release-alc-1); slice SIGNOFF FAIL on mutants alone (29 passed; release-slice-1) and kelowna SIGNOFF FAIL on levels alone (30 passed; release-kelowna-1), since the release bars allow no open row and these are the two 'tool:' rows |

The committed views of that commit (each level's LEF and Liberty) equal
the ones rebuilt from it: every whole sign-off run compares them
(`rebuilt`) and passed. Since then `views/` keeps every level's LEF and the
partitions' Liberty; the top's Liberty views stay in the hand-off folder,
whose manifest gives their checksums. Closed: every timing, electrical, physical and
functional check of the three levels but the two rows below. Open, each a
'tool:' row in `signoff/pending`:

- `slice:mutants:control`: the two read-enable mutants of the slice's
  register-file memory, which the sign-off sets aside only for memories with
  other pin names; `make mutant-check` stands in.
- `kelowna:levels:*`: the top's levels check takes only a PASS from each
  partition, and the slice's run is OPEN on the row above alone.

Each view is rebuilt by make from the committed files:

| view | command |
|---|---|
| layouts and GDS of every level | `make pnr` (partitions), `make pnr-kelowna` (top) |
| hand-off folder with manifest (`build/handoff`) | `make handoff`, after `make signoff` so that the SPEF comes from the sign-off runs |
| committed LEF and Liberty views | `make views-lib` (or `make views` with the manifest) |
| pin tables, interface notes, edge risks | `make pin-tables`, `make interface-notes`, `make edge-risks` |
| release pictures | `make release-pictures` |
| DRC windows covered | `make drc-windows DRC_RUNS="default=build/signoff/kelowna seed2=... seed3=..."` |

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
| `make pairs-lanes` | `PAIRS` writes into streams of pairs at LANES 2, 3 and 4, each write's returned value plus the count left against the pairs issued |
| `make regreset-lanes` | register-port resets at LANES 2, 3 and 4: assertions around a request's registration with fields driven in reset, and short pulses across a request and before an acknowledge |
| `make regtime-lanes` | register-port access times at LANES 2, 3 and 4 and 5 to 7 `clk` periods per `clk_reg` period: every access that needs no port acknowledged at the fifth `clk_reg` edge |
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
| `make reset-check` | the top's synthesized netlist: fails where an asynchronously asserted reset is sampled by more than one flip-flop, or its sampling flip-flop drives more than one (`reset-check-bad` runs it on netlists of the old reset pipelines, which must fail) |
| `make targets` | the targets that sign-off does not measure (SLVT, utilization, latency, IR sum) |
| `make pnr-check`, `make pnr-kelowna-check` | floorplan and scan rules of the placed levels |
| `make cases` | regenerates the testbench cases from the reference model |
| `make model` | the protocol models (installs rumur; outside CI); both pass |
| `make handoff`, `make pin-tables` | every level's views with a manifest in `build/handoff`; the top's pin tables (see `doc/handoff.rst`) |
| `make handoff-check` | the hand-off folder against the committed manifest, file by file |
| `make views-lib`, `make views` | the committed LEF and Liberty views in `views/` (every level's LEF, the partitions' Liberty; with the manifest too) |
| `make interface-notes`, `make port-slack` | the generated interface notes of every top port group (`doc/interface_notes.rst`), from the sign-off runs, flat timing and the port slack sessions |
| `make edge-risks` | the operand edge's pin density, the forwarding loop's slack and the allocator's reach (`doc/edge_risks.rst`) |
| `make release-pictures` | the release pictures in `doc/images/release` |
| `make drc-windows` | the top's DRC windows covered by the sign-off run and further draws (`DRC_RUNS`) |
| `make ci` | everything that CI runs; `.ci/run` calls it |

The project needs the installed `signoff` command, Verilator, OpenROAD and
the tools named in `tools/README.rst`, with the ASAP7 platform under
`$FLOW_HOME`. Build outputs go to `build/`.
