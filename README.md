# Bakewell-SLC

Bakewell-SLC is the slice-steering and tag-lookup block of a 4 MB system-level cache, in ASAP7 at 800 MHz. Four clients each offer one 64-bit request a cycle. The block queues and hashes each request, maps its virtual slice to one of four physical slices, and steers it through a crossbar to one of eight set-bank pipes, which read sixteen ways of tags and the PLRU state from SRAM macros, pick hit, fill and victim, and answer on their own result links. A walker moves virtual slices between physical slices so that a slice can be powered down, and a register ring on its own 100 MHz clock programs the block. The top level `slc_top` holds four copies of the hardened slice `slc_slice` and 44 SRAM macros in all.

![slc_top after routing and its ECO, run slc_top_route_4](runs/pictures/slc_top_route_4.png)

The picture is the routed top after its post-route ECO (run `slc_top_route_4`): the four slice copies in one column, the client queues and the top's logic in the 48 um strip on the west side, and the result port buffers in the narrow east strip. The routed slice of run `slc_slice_eco_1` is in `runs/pictures/slc_slice_eco_1.png`.

## Status

The design is **not signed off**. Both levels are routed and have their GDS, and each has been through the whole sign-off run. The slice's run is OPEN on one item, 72 DRC markers of a V1 corner rule that the kit's technology LEF does not give the router; everything else passes. The top's run (run `slc_top_route_4`, the flow of commit 6d0a19d) misses setup by 101.5 ps at SS, the slew limit on 127 pins and the clock-pin slew limit on 13, and in shift mode the removal and hold of `rst_n` by up to 37.4 ps; hold in functional mode, IR drop, the crossings and the constraints now pass. Every miss is listed in `signoff/pending`: a second whole run of the top on commit 5cddfad, with that list, ends SIGNOFF OPEN (open: drc, slack, clocks, electrical, levels). The RTL is frozen at commit 210294a (`runs/rtl_freeze.rst`).

The slice figures come from run `slc_slice_eco_1` (the flow of commit fad1437, sign-off run recorded in `runs/signoff.csv`), whose views the top now reads. The top figures come from run `slc_top_route_4`: the flow of commit 6d0a19d from synthesis through routing (`make slc_top-route`, eight threads) and its ECO stage at twelve threads, whose second round was run by hand on the first round's database with the committed script (`SLC_ECO_ROUNDS=2`), then `make slc_top-final` and the whole sign-off run, recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lookups per cycle, well-spread workload | at least 3.99 | 4.000 | bench `+test=workload`, 67f09d8 |
| Request to result, no contention | at most 10 cycles | 9 | bench `+test=latency`, 67f09d8 |
| Lookups per cycle, uniform random (no bar) | | 3.971 (seed 1) | bench `+test=random`, 67f09d8 |
| Setup at SS, `slc_slice`, sign-off | WNS at least 0 | +8.4 ps | `slc_slice_eco_1`, fad1437 |
| Hold, `slc_slice`, sign-off (worst corner) | at least 0 | +10.2 ps | `slc_slice_eco_1`, fad1437 |
| Slew and capacitance, `slc_slice` | within Liberty and SDC | pass | `slc_slice_eco_1`, fad1437 |
| Static IR drop inside `slc_slice` | at most 1% (half of 2%) | 0.84% | `slc_slice_eco_1`, fad1437 |
| Clock-pin slew at TT, `slc_slice` | at most 60 ps | 49.6 ps | `slc_slice_eco_1`, fad1437 |
| Slice insertion at SS; skew; port skew (no bar) | | 371.6 ps; 81.6 ps; 52.9 ps | `slc_slice_eco_1`, fad1437 |
| DRC, `slc_slice` | no marker | 72 V1.S.3 markers inside cells | `slc_slice_eco_1`, fad1437 |
| Setup at SS, `slc_top`, sign-off | WNS at least 0 | -101.5 ps (382 endpoints, 11.8 ns in all) | `slc_top_route_4`, 6d0a19d |
| Hold, `slc_top`, functional mode | at least 0 | +0.7 ps (FF), +14.1 ps (TT), +28.2 ps (SS) | `slc_top_route_4`, 6d0a19d |
| Slew at SS, `slc_top` | at most 320 ps | 127 pins over, worst 931 ps | `slc_top_route_4`, 6d0a19d |
| Clock-pin slew at TT, `slc_top` | at most 60 ps | 85.7 ps (13 pins over) | `slc_top_route_4`, 6d0a19d |
| Shift mode, `slc_top`: removal and hold of `rst_n` | at least 0 | -37.4 ps removal (SS), -3.8 ps hold (FF) | `slc_top_route_4`, 6d0a19d |
| Flat timing across both levels | | setup -101.5 ps (SS), hold +0.6 ps (FF); skew across slice edges -194.7 to +94.7 ps (SS) | `make slc_top-flat-timing`, `slc_top_route_4` with `slc_slice_eco_1` |
| Static IR drop inside `slc_top` | at most 1% | 0.78% (VDD), 0.90% (VSS) | `slc_top_route_4`, 6d0a19d |
| DRC and LVS, `slc_top` | clean | 79 V1.S.3 markers inside cells; LVS passes | `slc_top_route_4`, 6d0a19d |
| Die of `slc_top` | | 295.056 x 639.36 um (188,647 um2) | `slc_top_route_4`, 6d0a19d |
| Cells, whole block | about 93,000 | 164,541 synthesized (77% over) | trial synthesis, 4888c01 |
| SLVT share, `slc_slice` | at most 25% | 16.7% of cells | `slc_slice_eco_1`, fad1437 |
| Slice utilization and aspect | about 52%, 1.6:1 | 51%, 1.59:1 (die 238.248 x 150.12 um) | `slc_slice_place_2`, 066117d |
| Channels between slices | at most 12 um | 11.928 um | `slc_top_route_4`, 6d0a19d |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `slc_top_route_4` sign-off run |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.0% | `signoff --only coverage` on the frozen RTL |

Every path through an SRAM macro rests on the kit's typical-only macro models, so those figures are estimates. The top's sign-off run read the slice views written from the slice's ECO'd database (run `slc_slice_eco_1`), one corner a session.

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

Closed at this commit: the specification, interface and integration documents, the review table (`doc/design_review.rst`), the reference and Murphi models, the RTL of both levels at full size (frozen), and the testbench (twelve runs pass, 28 of 30 and 20 of 20 mutants caught, 99.7% of lines and 99.0% of branches covered). The slice is routed, repaired by a post-route ECO stage, and passes every check of its whole sign-off run but DRC. The top is routed, repaired by its own post-route ECO stage (`flow/slc_top/eco.tcl`) with no router violation, and has its GDS; its whole run passes, among others, bench, coverage, mutants, gate-level simulation, equivalence, placement, macros, grid, routing, LVS, IR drop (0.78% and 0.90%), crossings, constraints, SDC and exceptions, and hold in functional mode at every corner. The IR split (0.84% in the slice and 0.90% at the top, 1.74% together) is within 2%. The scan shift simulation passes on every chain of the final netlists of both levels (3,552 and 3,553 flops in the slice, 3,938 or 3,939 and 475 at the top).

Open, each with its reason in `signoff/pending`:

- DRC at both levels: the deck's V1.S.3 rule (V1 corner to corner under 30 nm) finds markers in both levels, inside cells where two pin vias meet. The technology LEF gives V1 18 nm of spacing, so the router cannot see the rule. Neither level is signed off while they stand.
- The top misses setup by 101.5 ps at SS (382 endpoints) and the slew limit on 127 pins. Its repair before routing works on a placement estimate that reads 1.32 times less wire capacitance than the routed nets have (the east half of the 48 um strip is congested over most of its height, so the router detours), and the post-route ECO reads stale wires for every net that it changes: its two rounds went from -469.7 ps to -89.9 ps and then -101.5 ps, and do not converge (`runs/slc_top_route_4.rst`). The worst slews are on the slice status nets that cross the slice column (RV3-5). The way on is in the floorplan: more room for the top's logic than the 48 um strip, and the slice status pins on the west edge.
- Clock-pin slew at the top is 85.7 ps at TT on 13 pins against 60.
- In shift mode, `rst_n` misses removal at the core reset synchronizer by 37.4 ps and hold into a queue pointer by 3.8 ps at FF; the ECO repairs the functional mode only.
- Review findings RV3-2 (derate on unshared clock paths), RV3-3 (hold at the slice inputs), RV3-5 (slice outputs on the east edge) and RV3-7 (the plan's rows for the top's IR budget; the routed top itself drops within its 1%) are open; RV3-4 (slice pitch) is closed by the floorplan check.
- The stage stamps of the slice's synthesis to routing predate changes to its constraint comments and to the stage wrapper, so `make signoff` rebuilds the slice from synthesis; that rebuild has not been run. The slice's ECO stage ran with `make -o slc_slice-route`, and its views with `make -o slc_slice-eco -o slc_slice-final slc_slice-views`. The top's ECO ran its second round by hand (see Status), and its final stage with `make -o slc_top-eco`.
- The synthesized block has 164,541 cells against the estimate of 93,000; `WAYS` stays 16 because 12 ways would still leave it about 39% over (`doc/plan.rst`, Sizes).
- Two mutants survive, neither reachable from the ports: bit 2 of the PLRU clearing row during initialization, and bit 4 of the parity error counter. The bench cannot inject tag parity errors, so the parity path is covered only by the reference model's tests.
