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

*The routed top by its M4 to M7 wires (run pnr-kelowna-70): the L die with
the sequencer's notch at the upper right, the four slices on the bottom edge
(1 and 3 mirrored), the allocator against the notch edge and the 44-row
strip above slices 1 to 3.*

**Status: commit `cf746fe` (layouts and views). Signed off at `alc`;
`slice` and `kelowna` OPEN, each on a 'tool:' row only.**

No cell of the top's rows draws its current along more than 2.7 um of rail
from a strap's via stack, as in a row between two strap pairs (floorplan
document, section Rows' ends): a strap pair more stands at the allocator's
left edge (below its pins) and at the die's right edge; at the allocator's
right edge, whose pins leave no room for one, beside its left pins, and in
the strip at the notch corner, the rows' far stretches are closed to cells. The top's static drop
is 1.50% on VDD and 1.53% on VSS (signoff-kelowna-20, against 2%),
at the slices' supply pins, and with each partition's own drop the sum is
at most 2.23% (against 3%, `make targets`). The record "Rows' ends far
from a strap" in `runs/` gives every stretch of rail looked at, with its
drop before and after.

No gap on M1 to M3 of any level is below the ASAP7 design rule manual's
value for its edges (section 3.12), over the whole die: the M5 straps of
every level stand at an offset of 0.306 um, so the M3 pad of each supply
stack keeps 27 nm or more from the nearest wire; each partition's abstract
holds, as obstructions of their own, the M3 pads that its rows draw up to
17 nm past its outline; and the top's GDS merge places each partition at
its DEF location by name. The sign-off's DRC does not see such gaps: its
deck drops every marker that touches an edge of another length class, and
on a large die it reads a sample of the 10 um windows (a run whose windows
cover a 14 nm gap of an earlier layout passed, drc-seed1 and drc-seed1-2).
This is the 'tool:' row `drc-deck` in `signoff/pending`; the project's own
check `make short-edges` stands in (in CI) and finds no gap on the present
layouts (short-edges-2 for the partitions, short-edges-4 for the top).

The register port's `clk_reg` side passes a request to the core at the
edge after the one that registers it, so an access that needs no port is
acknowledged at the fifth `clk_reg` edge after `reg_req` rises (about four
cycles). This rests on a rule of the initiator, stated in the interface
specification, section Resets: after the release of `rst_reg_n` it raises
`reg_req` no earlier than the first rising `clk_reg` edge. After its reset
the handshake holds off `DRAIN` for two cycles (`WAKE`, then `SETTLE`), and
the register-port protocol model passes as built (`make model`). The last
RTL change is `e31f183`.

The top is laid out from a layout base, the netlist of the register port of
`15435b7`, and a logic ECO stage on the routed database takes it to the RTL
(`flow/kelowna/logic_eco.tcl`: `request_seen` and its gate out, an inverter
in its place in the scan chain, five gates for `SETTLE`). The routed netlist
is equivalent to the RTL (`make equiv-kelowna`), and the scan shift check
reads the top's final layout. No ECO script or patch of an earlier layout
was retired.

Sign-off, one whole run at a time in the working build: the allocator
passes (signoff-alc-14: setup +25.3 ps, hold +9.6 ps, IR 0.70%). The slice
is OPEN only on two read-enable mutants that the sign-off can neither catch
nor prove equivalent, since it sets unused memory reads aside only for other
memories' pin names and cuts the register file out of its proof
(signoff-slice-17: setup +35.0 ps, hold +5.0 ps, IR 0.65%; the mutants check
alone again in slice-mutants-14, the same two survive); the project's own
`make mutant-check` stands in and finds every output of the top unchanged
by either mutant in every cycle of every bench run. The top is OPEN only on
the levels check, which takes nothing but a PASS from the slice
(signoff-kelowna-20: 29 pass, setup +25.5 ps, hold +0.8 ps, IR 1.50% / 1.53%, coverage 685 of 685 lines and 187 of 187 branches, mutants 30 of 30 and 20 of 20, LVS, and DRC on its windows; 809.9 mW on the workload). The three rows stand in `signoff/pending`
with their reasons. Flat timing across both levels passes at SS and FF in
both modes (flat-timing-17: setup +25.3 ps, hold +0.8 ps at FF, partition clock pins 4.0 ps apart at SS). A CI rehearsal of `.ci/run` on a clean clone
of `592422b` (ci-rehearsal-6) had passed its first 31 steps, none failed,
when it was read for this record, with every level's final DEF bit for bit
as the working build's (MD5 `b4975398`, `363b5b08`, `238ad842`); its last
steps (scan shift onwards) had not ended. The last whole one,
ci-rehearsal-5 on `3143f47`, passed all 39 steps.

Weaknesses, listed: the allocator's mutant draw leaves five survivors in its
constant buffer and issue logic (26 of 30 over all modules, 19 of 20 in
control logic, above the bars), the same five on the bench of `b0d4770`, and
no test that kills them has been written yet (verification document,
section Coverage and mutants). The top's clock tree follows
small netlist changes (pnr-kelowna-61), which is why the top's RTL changes
are patched in rather than laid out anew; the top's timing ECO likewise
moves the partitions' clock pins by up to 20 ps while it routes its changes,
and its later rounds bring them back together (pnr-kelowna-70: 6.3 ps at
the end). The short-edge check covers M1 to M3 only; M4 and above keep the
deck's own rules on its windows. The timing views time the register port's
crossing into the allocator with the allocator's setup arcs, which count
its clock insertion, so only flat timing holds that crossing to its bound.
The top's hold margin at FF is +0.8 ps (sign-off and flat timing), where
the layout before held +8.1 ps.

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
last clock buffer for its ports' setup. In pnr-kelowna-70 the partition
clock pins arrive at 350.5 to 354.5 ps at SS (late arrivals, flat-timing-17), with
4,531 hold buffers at the top. The plan's aim of about 450 ps
of insertion to the registers is not met: the sign-off's extraction gives
the wide wire nearly a narrow one's resistance, and the trunk from the left
edge and the slices' own trees set the rest (record "Clock trunk on wide wire, merged" in `runs/`). The
budgets count from the mean arrival at the port registers, so the port
paths meet timing with it. The release bars (`signoff run --release`) were
not run on this layout, nor further DRC draws of the top's windows (drc-seed1
and drc-seed1-2 drew other windows of pnr-kelowna-63's layout).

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
described in the record "Rows' ends far from a strap" in `runs/` (the
partitions' layouts of `3143f47`, the top's of `cf746fe`), unless the run
column names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 833 ps, slack >= 0 | slice +35.0 ps, alc +25.3 ps, top +25.5 ps (sign-off); flat +25.3 ps | signoff-slice-17, signoff-alc-14, signoff-kelowna-20, flat-timing-17 |
| hold at SS and FF | slack >= 0 | slice +5.0 ps, alc +9.6 ps, top +0.8 ps (sign-off); flat +25.9 ps at SS, +0.8 ps at FF | signoff-slice-17, signoff-alc-14, signoff-kelowna-20, flat-timing-17 |
| throughput, packed pairs per cycle | >= 1.0 | 1.0 | bench `+test=workload` |
| sources per lane and cycle | >= 6.0 | 6.0 | bench `+test=workload` |
| pair input to operand output | <= 10 cycles | 9 | bench, every run (targets-latency) |
| result input to forwarded operand | <= 3 cycles | 3 at most | bench, every run (targets-latency) |
| slice utilization (routed) | 56% | 55.2% | targets-utilization on the final DEF |
| alc utilization (routed) | 62% | 62.2% (62.16%) | targets-utilization on the final DEF |
| channels and strip | <= 12 um | channels 10.350 to 10.386 um, strip 11.88 um | floorplan check |
| SLVT share of cells | <= 32% at every level | slice 0.0%, alc 2.0%, top 6.8% | targets-slvt on the final DEFs |
| static IR drop | <= 3% in all (1% per partition, 2% top) | slice 0.65%, alc 0.70%, top 1.53% (worst rail, sign-off, at the slices' supply pins); top and a partition together 2.23% at most (targets-ir) | signoff-slice-17, signoff-alc-14, signoff-kelowna-20 |
| partition clock pins | within 15 ps | 4.0 ps at SS, 5.7 ps at FF (flat) | flat-timing-17 |
| port registers of each slice site | within 30 ps | 9.4 ps at SS, 7.0 ps at FF (flat) | flat-timing-17 |
| router DRC, sign-off DRC, gaps at short edges | none | router 0 at every level; sign-off DRC passes at every level (the top on a sample of its 10 um windows; its deck misses gaps at short edges, 'tool:' row `drc-deck`); `make short-edges` finds no gap on M1 to M3 of any whole level | signoff-slice-17, signoff-alc-14, signoff-kelowna-20, short-edges-2, short-edges-4 |
| mutants, coverage | sign-off bars, 90% | slice 30 of 30 over all modules, 2 of 4 control ('tool:' row; `mutant-check` passes); alc 26 of 30 and 19 of 20 (five survivors, listed), top 30 of 30 and 20 of 20; 100% of lines and branches | signoff-slice-17, signoff-alc-14, signoff-kelowna-20 |
| cells | first estimates: slice 55,000, alc 30,000, top 25,000 | planned size as built: slice 41,966, alc 9,628, top 21,332 routed (4,531 of the top's are hold buffers); 198,824 with four slices | final-slice-14, final-alc-14, pnr-kelowna-70 |
| power on the workload at TT | (none) | 809.9 mW for the whole block, of which the memories take most | signoff-kelowna-20 |

Figures of the layout's own reports are estimates; sign-off figures are from
its whole run. The memories have only a typical timing view, so every timing
figure that crosses one is an estimate too. The run records are in `runs/`
(`runs.csv` for every run, `signoff.csv` for the sign-off figures).

## Release 1.0

Release 1.0 is commit `e40a2ca`. On a clean checkout of it, with an empty
build folder, these ran in turn on this machine (record "Release 1.0" in
`runs/`):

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
| `make short-edges` | every gap on M1 to M3 of each level's whole GDS against the design rule manual's value for its edges, which the sign-off's DRC deck does not report ('tool:' row `drc-deck`); `make short-edges-faults` runs it on drawn layouts that break each rule once |
| `make ci` | everything that CI runs; `.ci/run` calls it |

The project needs the installed `signoff` command, Verilator, OpenROAD and
the tools named in `tools/README.rst`, with the ASAP7 platform under
`$FLOW_HOME`. Build outputs go to `build/`.
