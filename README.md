# Bakewell-SLC

Bakewell-SLC is the slice-steering and tag-lookup block of a 4 MB system-level cache, in ASAP7 at 800 MHz. Four clients each offer one 64-bit request a cycle. The block queues and hashes each request, maps its virtual slice to one of four physical slices, and steers it through a crossbar to one of eight set-bank pipes, which read sixteen ways of tags and the PLRU state from SRAM macros, pick hit, fill and victim, and answer on their own result links. A walker moves virtual slices between physical slices so that a slice can be powered down, and a register ring on its own 100 MHz clock programs the block. The top level `slc_top` holds four copies of the hardened slice `slc_slice` and 44 SRAM macros in all.

![slc_top after routing, run slc_top_route_3e](runs/pictures/slc_top_route_3e.png)

The picture is the routed top (run `slc_top_route_3e`): the four slice copies in one column, the client queues and the top's logic in the 48 um strip on the west side, and the result port buffers in the narrow east strip. The routed slice of run `slc_slice_eco_1` is in `runs/pictures/slc_slice_eco_1.png`.

## Status

The design is **not signed off**. Both levels are routed and have their GDS, and each has been through the whole sign-off run. The slice's run is OPEN on one item, 72 DRC markers of a V1 corner rule that the kit's technology LEF does not give the router; everything else passes. The top's run FAILs on setup, slew, clock-pin slew, IR drop and the crossings, with the misses listed in `signoff/pending`. The RTL is frozen at commit 210294a (`runs/rtl_freeze.rst`).

The slice figures come from run `slc_slice_eco_1` (the flow of commit fad1437, sign-off run recorded in `runs/signoff.csv`). The routed top figures come from run `slc_top_route_3e`, built from the working tree just before commit fad1437. The committed top flow has fixes since (queue straps, scan port buffers, shift-mode bound, listed crossings) that were run only through the clock tree (run `slc_top_route_3h`), so they are not in the routed figures.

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
| Setup at SS, `slc_top`, sign-off | WNS at least 0 | -144.9 ps (816 endpoints) | `slc_top_route_3e`, uncommitted |
| Hold, `slc_top`, functional mode | at least 0 | -69.5 ps (SS), -32.6 ps (FF) | `slc_top_route_3e`, uncommitted |
| Slew at SS, `slc_top` | at most 320 ps | 896 pins over | `slc_top_route_3e`, uncommitted |
| Clock-pin slew at TT, `slc_top` | at most 60 ps | 128.6 ps (57 pins over) | `slc_top_route_3e`, uncommitted |
| Static IR drop inside `slc_top` | at most 1% | 1.52% at a client queue | `slc_top_route_3e`, uncommitted |
| DRC and LVS, `slc_top` | clean | 79 V1.S.3 markers; LVS passes | `slc_top_route_3e`, uncommitted |
| Die of `slc_top` | | 295.056 x 639.36 um (188,647 um2) | `slc_top_route_3e`, uncommitted |
| Cells, whole block | about 93,000 | 164,541 synthesized (77% over) | trial synthesis, 4888c01 |
| SLVT share, `slc_slice` | at most 25% | 16.7% of cells | `slc_slice_eco_1`, fad1437 |
| Slice utilization and aspect | about 52%, 1.6:1 | 51%, 1.59:1 (die 238.248 x 150.12 um) | `slc_slice_place_2`, 066117d |
| Channels between slices | at most 12 um | 11.928 um | `slc_top_route_3e`, uncommitted |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `slc_top_route_3e` sign-off run |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.0% | `signoff --only coverage` on the frozen RTL |

Every path through an SRAM macro rests on the kit's typical-only macro models, so those figures are estimates. The top's sign-off run read the slice views of run `slc_slice_route_2g`, written before the slice's ECO.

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

Closed at this commit: the specification, interface and integration documents, the review table (`doc/design_review.rst`), the reference and Murphi models, the RTL of both levels at full size (frozen), and the testbench (twelve runs pass, 28 of 30 and 20 of 20 mutants caught, 99.7% of lines and 99.0% of branches covered). The slice is routed, repaired by a post-route ECO stage, and passes every check of its whole sign-off run but DRC. The top is routed with no router violation and has its GDS, and its whole run passes lock, design, bench, coverage, mutants, size, gate-level simulation, equivalence, RTL, structure, placement, macros, grid, routing, antennas, power, LVS, corners, parasitics, SDC, exceptions and goals. The scan shift simulation passes on every chain of the final netlists of both levels (3,552 and 3,553 flops in the slice, 3,937 to 3,939 and 475 at the top).

Open, each with its reason in `signoff/pending`:

- DRC at both levels: the deck's V1.S.3 rule (V1 corner to corner under 30 nm) finds 72 markers in the slice and 79 in the top, inside cells where two pin vias meet. The technology LEF gives V1 18 nm of spacing, so the router cannot see the rule. Neither level is signed off while they stand.
- The top misses setup by 144.9 ps at SS (816 endpoints, mostly the clients' grant loop) and the slew limit on 896 pins, because it is repaired after the clock tree only, on placement parasitics. The flow's repair at global routing does not end in its incremental route, a second global route in one session did not converge, and repair on a trial route in the tree stage stopped on `EST-0104` and `GRT-0232` (runs `slc_top_route_3g` to `3l`).
- The top's registers are clocked about 57 ps after the slices' registers on routed wires, against a few picoseconds in the estimate that sets the trunk; the skew across a slice's edge reaches 303 ps in flat timing. Clock-pin slew at the top is 128.6 ps on legalized hold buffers' neighbours (57 pins over 60 ps).
- Hold at the top: -69.5 ps at SS from the slice scan outputs into the lane registers and -32.6 ps at FF on lane-register scan inputs; in shift mode the ring reset into the core was timed against the wrong clock (-697.7 ps), which the committed constraints now bound.
- IR drop at the top is 1.52% at a client queue against its 1%; the queues now have their own M5 straps, not yet routed. The IR split therefore fails.
- Four result outputs (`res0_set[0]` and its copies) are tied low inside the slices and are unconstrained endpoints at the top.
- Review findings RV3-2 (derate on unshared clock paths), RV3-3 (hold at the slice inputs), RV3-5 (slice outputs on the east edge) and RV3-7 (top IR budget) are open; RV3-4 (slice pitch) is closed by the floorplan check.
- The stage stamps of the slice's synthesis to routing predate changes to its constraint comments and to the stage wrapper, so `make signoff` rebuilds the slice from synthesis; that rebuild has not been run. The slice's ECO stage ran with `make -o slc_slice-route`.
- The synthesized block has 164,541 cells against the estimate of 93,000; `WAYS` stays 16 because 12 ways would still leave it about 39% over (`doc/plan.rst`, Sizes).
- Two mutants survive, neither reachable from the ports: bit 2 of the PLRU clearing row during initialization, and bit 4 of the parity error counter. The bench cannot inject tag parity errors, so the parity path is covered only by the reference model's tests.
