# Bakewell-SLC

Bakewell-SLC is the slice-steering and tag-lookup block of a 4 MB system-level cache, in ASAP7 at 800 MHz. Four clients each offer one 64-bit request a cycle. The block queues and hashes each request, maps its virtual slice to one of four physical slices, and steers it through a crossbar to one of eight set-bank pipes, which read sixteen ways of tags and the PLRU state from SRAM macros, pick hit, fill and victim, and answer on their own result links. A walker moves virtual slices between physical slices so that a slice can be powered down, and a register ring on its own 100 MHz clock programs the block. The top level `slc_top` holds four copies of the hardened slice `slc_slice` and 44 SRAM macros in all.

![slc_top after routing and its ECO, run slc_top_route_6](runs/pictures/slc_top_route_6.png)

The picture is the routed top after its post-route ECO (run `slc_top_route_6`): the four slice copies in one column, the client queues and the top's logic in the 52 um strip on the west side, and the result port buffers in the narrow east strip. The routed slice of run `slc_slice_route_6` is in `runs/pictures/slc_slice_route_6.png`.

## Status

The design is **not signed off**. Both levels were rebuilt by `make signoff` from a clean checkout and have been through their whole sign-off runs. The slice (run `slc_slice_route_6`) ends SIGNOFF OPEN: every check passes but DRC, which finds 28 V1.S.3 markers, each between a V1 cut of the supply's via stacks and a V1 cut drawn inside a scan flop. The top (run `slc_top_route_6`) passes every timing check in both modes at every corner (setup +12.0 ps at SS, hold +5.0 ps at FF), slew, clock-pin slew, IR drop, LVS, crossings and constraints, and is open on DRC (49 V1.S.3 markers) and on the slice's level. Its run ended SIGNOFF FAIL on one more item, the record check, which could not read `runs/signoff.csv` because that file then held the verdicts as text. A second whole run of the top on the same database, with numbers only in the file, failed the record check again on two recorded figures that the check does not measure (`drc_violations`, `ir_drop_pct`); they are out of the file now, and no run has checked the file since. Every miss is listed in `signoff/pending`. The RTL is frozen at commit 210294a (`runs/rtl_freeze.rst`).

The figures come from one `make -j2 signoff NUM_CORES=8` in a fresh clone with an empty build folder, started on commit 5543397. It was stopped and resumed four times: once to make the slice's ECO two rounds (commit 064bad7), once when the slice's sign-off ended the make on a stale pending row, and twice in the top's detailed routing for the router's V1 spacing (the last resume on commit 4de1987). Stages whose inputs had not changed kept their databases. Each level's whole sign-off run is recorded in `runs/signoff.csv` (written by `scripts/signoff_figures.py`), with the run records `runs/slc_slice_route_6.rst` and `runs/slc_top_route_6.rst`.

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
| Setup at SS, `slc_top`, sign-off | WNS at least 0 | +12.0 ps | `slc_top_route_6`, 4de1987 |
| Hold, `slc_top`, functional mode | at least 0 | +5.0 ps (FF), +12.4 ps (TT), +25.8 ps (SS) | `slc_top_route_6`, 4de1987 |
| Slew at SS, `slc_top` | at most 320 ps | 0 pins over, worst 312.1 ps | `slc_top_route_6`, 4de1987 |
| Clock-pin slew at TT, `slc_top` | at most 60 ps | 48.2 ps | `slc_top_route_6`, 4de1987 |
| Shift mode, `slc_top`: setup and hold | at least 0 | +89.7 ps (SS), +5.0 ps (FF) | `slc_top_route_6`, 4de1987 |
| Flat timing across both levels | | setup +8.7 ps (SS), hold +5.0 ps (FF); capture minus launch clock across slice edges -191.8 to +107.8 ps (SS) | `make checks`, `slc_top_route_6` with `slc_slice_route_6` |
| Static IR drop inside `slc_top` | at most 1% | 0.79% (VDD), 0.90% (VSS) | `slc_top_route_6`, 4de1987 |
| DRC and LVS, `slc_top` | clean | 49 V1.S.3 markers; LVS passes | `slc_top_route_6`, 4de1987 |
| Die of `slc_top` | | 298.944 x 639.36 um (191,133 um2) | `slc_top_route_6`, 4de1987 |
| Cells, whole block | about 93,000 | 164,541 synthesized (77% over) | trial synthesis, 4888c01 |
| SLVT share, `slc_slice` | at most 25% | 17.0% of cells | `slc_slice_route_6`, 064bad7 |
| Slice utilization and aspect | about 52%, 1.6:1 | 51%, 1.59:1 (die 238.248 x 150.12 um) | `slc_slice_place_2`, 066117d |
| Channels between slices | at most 12 um | 11.928 um | `slc_top_route_6`, 4de1987 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the same two survivors) | `slc_top_route_6` sign-off run |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.0% | `signoff --only coverage` on the frozen RTL |

Every path through an SRAM macro rests on the kit's typical-only macro models, so those figures are estimates. The top's sign-off run read the slice views of run `slc_slice_route_6`, written one corner a session.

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
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each (a level that fails does not stop the rest), then `make checks`; it fails at the end if either verdict is FAIL |
| `make checks` | the targets that the sign-off command does not measure: floorplan and scan check of both placed levels, SLVT share, IR split, slice clock tree at each corner, four-state simulation, scan shift on the final netlists and flat timing |
| `make slc_top-flat-timing` | flat timing of the top with each slice copy's netlist and extracted wires, one corner a session, with the clock skew across each slice's edge |
| `make slc_slice-clock` | insertion delay, skew by clock group and clock-pin slew of the routed slice at each corner |
| `make scan-shift`, `make scan-shift-break` | scan shift through every chain of the final netlists, and the broken-chain case that must fail |
| `make reset-gate` | proofs behind the slice's reset false path, with broken copies that must fail |
| `scripts/check_ir_split.py` | the two levels' IR drops within their shares of 2% |
| `scripts/signoff_figures.py` | writes `runs/signoff.csv` from both levels' sign-off reports |

Build results go to `build/`, which is not committed.

## What is closed and what is open

Closed at this commit: the specification, interface and integration documents, the review table (`doc/design_review.rst`), the reference and Murphi models, the RTL of both levels at full size (frozen), and the testbench (twelve runs pass, 99.7% of lines and 99.0% of branches covered). `make signoff` from a clean checkout rebuilds both levels to GDS, runs each level's whole sign-off and then `make checks`. The slice, with the router given the deck's 30 nm V1 spacing (`flow/scripts/v1_rule.tcl`) and a two-round post-route ECO, passes every check of its whole sign-off run but DRC. The top, on a 52 um west strip and a repair that reads signal wires 1.3 times the placement estimate, routed with no global-route overflow and no router violation, and after its three ECO rounds passes every timing check in both modes, slew and capacitance, clock-pin slew, port skew, bench, coverage, mutants, gate-level simulation, equivalence, placement, macros, grid, routing, LVS, IR drop (0.79% and 0.90%), crossings, constraints, SDC and exceptions. The check scripts of `make checks` pass: the floorplan check of both placed levels, the SLVT share (17.0% in the slice, none at the top), the IR split (0.81% and 0.90%, 1.71% together, within 2%), the slice's clock tree at each corner, the four-state simulation, the scan shift through every chain of both final netlists, and flat timing across both levels (setup +8.7 ps at SS, hold +5.0 ps at FF). Flat timing had missed hold by 7.3 ps at FF on run `slc_top_route_5`, because the slice views' arcs carry the slice's own late derate, which the top derates again; the top's flow SDC now times the slices' arcs 10% early and their clock pins with 10 ps more hold uncertainty (review finding RV3-2). The plan's IR budget now says what it leaves to sign-off and to the chip (review finding RV3-7).

Open, each with its reason in `signoff/pending`:

- DRC at both levels, on the deck's V1.S.3 rule (V1 corner to corner under 30 nm). A full-chip run of the deck's V1 rules on the slice of run 5 found 178 such markers: 115 between a supply via stack and a router via, and 63 between a supply via stack and a V1 cut drawn inside a scan flop (SDFHx1, SDFHx2). The technology LEF gives V1 18 nm of spacing. With 30 nm for the router the slice keeps only the 63 (28 in sign-off's windows). The router's removal of supply cuts that break its spacing is untried on the slice. The top routes without the 30 nm spacing, because its M2 rails join its M1 rails through V1 arrays with 18 nm between cuts, which the deck accepts under M2 but the router counted as 49,281 violations that did not converge (`runs/slc_top_route_6.rst`). A cut pitch of 54 nm for those arrays would let the top take the spacing. The top's sign-off finds 49 markers in its windows.
- The top's whole sign-off run ended FAIL on its record check, first because `runs/signoff.csv` held the verdicts as text, then, in a second whole run, because it held two figures that the check does not measure. Both are out of the file now; the record check runs only within a whole run, so its pass waits for the next one.
- Slow edges at the slices' input pins, which carry no slew limit in the views (up to 738 ps on configuration masks in run `slc_top_route_5`). Flat timing carries their effect on the slices' input paths. Repeaters on those nets made things worse in ECO trials, because their new wires went through the congested east half of the strip (`runs/slc_top_eco_trial_6.rst`).
- Review finding RV3-3 (hold at the slice inputs) is open. Of the 5,460 hold buffers of the top in an ECO trial on run 5, 3,403 protect scan inputs of top registers, 1,848 their data inputs and 669 slice inputs (a buffer that feeds endpoints of two kinds counts under both). RV3-2, RV3-4 (slice pitch), RV3-5 (slice outputs on the west edge) and RV3-7 are closed, and the floorplan check holds the first two.
- The synthesized block has 164,541 cells against the estimate of 93,000; `WAYS` stays 16 because 12 ways would still leave it about 39% over (`doc/plan.rst`, Sizes).
- Two mutants survive, neither reachable from the ports: bit 2 of the PLRU clearing row during initialization, and bit 4 of the parity error counter. The bench cannot inject tag parity errors, so the parity path is covered only by the reference model's tests.
