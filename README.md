# Bakewell-SLC

Bakewell-SLC is the slice-steering and tag-lookup block of a 4 MB system-level cache, in ASAP7 at 800 MHz. Four clients each offer one 64-bit request a cycle. The block queues and hashes each request, maps its virtual slice to one of four physical slices, and steers it through a crossbar to one of eight set-bank pipes, which read sixteen ways of tags and the PLRU state from SRAM macros, pick hit, fill and victim, and answer on their own result links. A walker moves virtual slices between physical slices so that a slice can be powered down, and a register ring on its own 100 MHz clock programs the block. The top level `slc_top` holds four copies of the hardened slice `slc_slice` and 44 SRAM macros in all.

![slc_top after routing and its ECO, run slc_top_route_5](runs/pictures/slc_top_route_5.png)

The picture is the routed top after its post-route ECO (run `slc_top_route_5`): the four slice copies in one column, the client queues and the top's logic in the 52 um strip on the west side, and the result port buffers in the narrow east strip. The routed slice of run `slc_slice_route_6` is in `runs/pictures/slc_slice_route_6.png`.

## Status

The design is **not signed off**. The slice (run `slc_slice_route_6`, rebuilt by `make signoff` from a clean checkout) ends its whole sign-off run SIGNOFF OPEN: every check passes but DRC, which finds 28 V1.S.3 markers, each between a V1 cut of the supply's via stacks and a V1 cut drawn inside a scan flop. Setup (+8.7 ps at SS), hold (+9.1 ps), slew, IR drop (0.81%) and clock-pin slew pass. The top's figures below still come from run `slc_top_route_5`, built on the slice of run `slc_slice_route_5`: it passes every timing check in both modes at every corner, and misses the slew limit on six pins (worst 329.2 ps) and DRC on V1.S.3. Its rebuild on the new slice, in the same `make signoff`, was in its routing stage at this commit. Every miss is listed in `signoff/pending`. The RTL is frozen at commit 210294a (`runs/rtl_freeze.rst`).

The slice figures come from run `slc_slice_route_6`: `make -j2 signoff NUM_CORES=8` in a fresh clone with an empty build folder, started on commit 5543397 and resumed on commit 064bad7 after its ECO became two rounds (`runs/slc_slice_route_6.rst`), and the slice's whole sign-off run on that database, recorded in `runs/signoff.csv` (written by `scripts/signoff_figures.py`). The top figures come from run `slc_top_route_5`: `make slc_top-final` from synthesis through routing on the flow of commit 1867fe0 (eight threads), then the ECO stage of commit 35088f4 (three rounds, ten threads) and the final stage, and its whole sign-off run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lookups per cycle, well-spread workload | at least 3.99 | 4.000 | bench `+test=workload`, 67f09d8 |
| Request to result, no contention | at most 10 cycles | 9 | bench `+test=latency`, 67f09d8 |
| Lookups per cycle, uniform random (no bar) | | 3.971 (seed 1) | bench `+test=random`, 67f09d8 |
| Setup at SS, `slc_slice`, sign-off | WNS at least 0 | +8.7 ps | `slc_slice_route_6`, 064bad7 |
| Hold, `slc_slice`, sign-off (worst corner) | at least 0 | +9.1 ps | `slc_slice_route_6`, 064bad7 |
| Slew and capacitance, `slc_slice` | within Liberty and SDC | pass | `slc_slice_route_6`, 064bad7 |
| Static IR drop inside `slc_slice` | at most 1% (half of 2%) | 0.81% | `slc_slice_route_6`, 064bad7 |
| Clock-pin slew at TT, `slc_slice` | at most 60 ps | 49.7 ps | `slc_slice_route_6`, 064bad7 |
| Slice insertion at SS; skew; port skew (no bar) | | 378.7 ps; 80.5 ps; 43.8 ps | `slc_slice_route_6`, 064bad7 |
| DRC, `slc_slice` | no marker | 28 V1.S.3 markers, each a supply via beside a V1 cut inside a scan flop | `slc_slice_route_6`, 064bad7 |
| Setup at SS, `slc_top`, sign-off | WNS at least 0 | +12.6 ps | `slc_top_route_5`, 35088f4 |
| Hold, `slc_top`, functional mode | at least 0 | +4.5 ps (FF), +15.9 ps (TT), +29.3 ps (SS) | `slc_top_route_5`, 35088f4 |
| Slew at SS, `slc_top` | at most 320 ps | 6 pins over, worst 329.2 ps | `slc_top_route_5`, 35088f4 |
| Clock-pin slew at TT, `slc_top` | at most 60 ps | pass | `slc_top_route_5`, 35088f4 |
| Shift mode, `slc_top`: hold and removal | at least 0 | +7.9 ps (FF, removal of `rst_n`) | `slc_top_route_5`, 35088f4 |
| Flat timing across both levels | | setup -26.7 ps (SS, one output path), hold -7.3 ps (FF, across slice edges); skew across slice edges -240.8 to +153.9 ps (SS) | `make slc_top-flat-timing`, `slc_top_route_5` with `slc_slice_route_5` |
| Static IR drop inside `slc_top` | at most 1% | 0.79% (VDD), 0.90% (VSS) | `slc_top_route_5`, 35088f4 |
| DRC and LVS, `slc_top` | clean | 132 V1.S.3 markers inside cells (384 of 1,920 windows); LVS passes | `slc_top_route_5`, 35088f4 |
| Die of `slc_top` | | 298.944 x 639.36 um (191,134 um2) | `slc_top_route_5`, 35088f4 |
| Cells, whole block | about 93,000 | 164,541 synthesized (77% over) | trial synthesis, 4888c01 |
| SLVT share, `slc_slice` | at most 25% | 17.0% of cells | `slc_slice_route_6`, 064bad7 |
| Slice utilization and aspect | about 52%, 1.6:1 | 51%, 1.59:1 (die 238.248 x 150.12 um) | `slc_slice_place_2`, 066117d |
| Channels between slices | at most 12 um | 11.928 um | `slc_top_route_5`, 35088f4 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the same two survivors) | `slc_top_route_5` sign-off run |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.0% | `signoff --only coverage` on the frozen RTL |

Every path through an SRAM macro rests on the kit's typical-only macro models, so those figures are estimates. The top's sign-off run of run `slc_top_route_5` read the slice views of run `slc_slice_route_5`, one corner a session.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `slc_pkg.sv` holds the sizes (`WAYS` = 16) |
| `tb/` | the self-checking testbench (`slc_tb`) and simulation models of the three SRAM macros |
| `model/` | Python reference model with its tests, and the Murphi models under `model/murphi/` |
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), review table, models, integration notes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks for each level |
| `scripts/` | floorplan generators, floorplan and scan check, SLVT count, four-state simulation, flat timing |
| `signoff/` | sign-off configurations, the specification's limits, and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | generated directed vectors and checker inputs under `tests/cases/` |

## Tools and commands

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, Debian's `rumur` for the Murphi models, and the sign-off command `signoff`, which is required: only its SIGNOFF PASS counts as sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources (lock, design, bench, mutants) at both levels, the reset-gate proofs, the slice flow through placement with its scan shift, early sign-off of both levels, the floorplan and IR split checks with their failing cases |
| `make slc_slice-place`, `make slc_top-place` | synthesis, floorplan and placement of a level; each stage reruns when its inputs' content changes |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `python3 -m pytest model/` | the reference model's tests |
| `scripts/fourstate.sh` | four-state Icarus simulation: no control output unknown after reset |
| `make slc_slice-views` | the slice through clock tree, routing, its post-route ECO (`slc_slice-eco`) and GDS to its LEF, Liberty (one corner a session), netlist and SPEF |
| `make slc_top-final` | the top on the slice's views through clock tree, routing, its post-route ECO (`slc_top-eco`) and GDS |
| `make slc_slice-signoff`, `make slc_top-signoff` | the whole sign-off run of a level |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each, then `make checks` |
| `make checks` | the targets that the sign-off command does not measure: floorplan and scan check of both placed levels, SLVT share, IR split, slice clock tree at each corner, four-state simulation, scan shift on the final netlists and flat timing |
| `make slc_top-flat-timing` | flat timing of the top with each slice copy's netlist and extracted wires, one corner a session, with the clock skew across each slice's edge |
| `make slc_slice-clock` | insertion delay, skew by clock group and clock-pin slew of the routed slice at each corner |
| `make scan-shift`, `make scan-shift-break` | scan shift through every chain of the final netlists, and the broken-chain case that must fail |
| `make reset-gate` | proofs behind the slice's reset false path, with broken copies that must fail |
| `scripts/check_ir_split.py` | the two levels' IR drops within their shares of 2% |

Build results go to `build/`, which is not committed.

## What is closed and what is open

Closed at this commit: the specification, interface and integration documents, the review table (`doc/design_review.rst`), the reference and Murphi models, the RTL of both levels at full size (frozen), and the testbench (twelve runs pass, 99.7% of lines and 99.0% of branches covered). The slice is rebuilt by `make signoff` from a clean checkout, with the router given the deck's 30 nm V1 spacing (`flow/scripts/v1_rule.tcl`) and a two-round post-route ECO, and passes every check of its whole sign-off run but DRC. The top of run `slc_top_route_5`, on a 52 um west strip and a repair that reads signal wires 1.3 times the placement estimate, routed with no global-route overflow and no router violation, and after its three ECO rounds passes, among others, every timing check in both modes, bench, coverage, gate-level simulation, equivalence, placement, macros, grid, routing, LVS, IR drop (0.79% and 0.90%), clock-pin slew, crossings, constraints, SDC and exceptions. The IR split (0.81% in the slice and 0.90% at the top, 1.71% together) is within 2%. The plan's IR budget now says what it leaves to sign-off and to the chip (review finding RV3-7).

Open, each with its reason in `signoff/pending`:

- DRC at both levels, on the deck's V1.S.3 rule (V1 corner to corner under 30 nm). A full-chip run of the deck's V1 rules on the slice of run 5 found 178 such markers: 115 between a supply via stack and a router via, and 63 between a supply via stack and a V1 cut drawn inside a scan flop (SDFHx1, SDFHx2). The technology LEF gives V1 18 nm of spacing. With 30 nm for the router the slice keeps only the 63 (28 in sign-off's windows). The router's removal of supply cuts that break its spacing is untried on the slice. The top routes without the 30 nm spacing, because its M2 rails join its M1 rails through V1 arrays with 18 nm between cuts, which the deck accepts under M2 but the router counted as 49,281 violations that did not converge (`runs/slc_slice_route_6.rst`).
- Six pins at the top of run 5 exceed the 320 ps slew limit at SS (worst 329.2 ps). The top's ECO judged each net by its worst pin, including slice input pins, which carry no limit and which no driver size brings under it, so it kept the BUFx3 drivers. It now counts only pins with a limit, and an ECO trial on run 5's database stepped 21 drivers to BUFx4 and left no pin over the limit (`runs/slc_top_eco_trial_6.rst`). The slice input pins still see slow edges (up to 738 ps on configuration masks in run 5), which flat timing carries into the slices' input paths. Repeaters on those nets made things worse in the trials, because their new wires were routed through the congested east half of the strip.
- Flat timing on the final netlists of run 5 read setup -26.7 ps at SS on the output path to `req3_ready` and hold -7.3 ps at FF on paths across slice edges, which sign-off, reading the slice views, found met. The views' arcs carry the slice's own late derate, which the top derates again, and their hold checks read about 10 ps short. The top's flow SDC now times the slices' arcs 10% early and their clock pins with 10 ps more hold uncertainty, and a trial ECO round with it read hold -1.6 ps at FF in flat timing (review finding RV3-2). The setup path's port reference in flat timing is a register inside a slice, a different clock arrival from sign-off's.
- Review finding RV3-3 (hold at the slice inputs) is open. Of the 5,460 hold buffers of the top in the ECO trial, 3,403 protect scan inputs of top registers, 1,848 their data inputs and 669 slice inputs (a buffer that feeds endpoints of two kinds counts under both). RV3-4 (slice pitch), RV3-5 (slice outputs on the west edge) and RV3-7 are closed, and the floorplan check holds the first two.
- `make signoff` from a clean checkout has rebuilt the slice and run its whole sign-off (SIGNOFF OPEN, on DRC). It was stopped and resumed four times: once to make the slice's ECO two rounds, once because the slice's FAIL on a stale pending row ended the make (it now keeps going and fails at the end on a FAIL verdict), and twice on the top's route for the V1 spacing above. The top's part was still running at this commit.
- The synthesized block has 164,541 cells against the estimate of 93,000; `WAYS` stays 16 because 12 ways would still leave it about 39% over (`doc/plan.rst`, Sizes).
- Two mutants survive, neither reachable from the ports: bit 2 of the PLRU clearing row during initialization, and bit 4 of the parity error counter. The bench cannot inject tag parity errors, so the parity path is covered only by the reference model's tests.
