# Bakewell-SLC

Bakewell-SLC is the slice-steering and tag-lookup block of a 4 MB system-level cache, in ASAP7 at 800 MHz. Four clients each offer one 64-bit request a cycle. The block queues and hashes each request, maps its virtual slice to one of four physical slices, and steers it through a crossbar to one of eight set-bank pipes, which read sixteen ways of tags and the PLRU state from SRAM macros, pick hit, fill and victim, and answer on their own result links. A walker moves virtual slices between physical slices so that a slice can be powered down, and a register ring on its own 100 MHz clock programs the block. The top level `slc_top` holds four copies of the hardened slice `slc_slice` and 44 SRAM macros in all.

![slc_slice after routing, run slc_slice_route_2g](runs/pictures/slc_slice_route_2g.png)

The picture is the routed slice (run `slc_slice_route_2g`, commit 9d55e7b): the eight tag macros along the north edge as facing pairs, the two PLRU macros on the south edge, the request lanes entering on the west edge and the results leaving on the east edge.

## Status

The design is **not signed off**. The slice (`slc_slice`) is routed, has its GDS and hand-off views, and has been through the whole sign-off run, with the misses listed below. The top (`slc_top`) has a new floorplan with a 48 um west strip and a clock tree, built against a stand-in of the slice; it is not routed. Every check that is not met stands in `signoff/pending` with its reason. The slice figures below come from run `slc_slice_route_2g` at commit 9d55e7b (whole sign-off run), the top's from runs at commit 82dd275.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lookups per cycle, well-spread workload | at least 3.99 | 4.000 | bench `+test=workload`, 67f09d8 |
| Request to result, no contention | at most 10 cycles | 9 | bench `+test=latency`, 67f09d8 |
| Lookups per cycle, uniform random (no bar) | | 3.971 (seed 1) | bench `+test=random`, 67f09d8 |
| Setup at SS, `slc_slice`, routed, sign-off | WNS at least 0 | -1.9 ps (3 endpoints) | `slc_slice_route_2g`, 9d55e7b |
| Hold at FF, `slc_slice`, routed, sign-off | at least 0 | -30.5 ps (8 scan inputs) | `slc_slice_route_2g`, 9d55e7b |
| Static IR drop inside `slc_slice` | at most 1% (half of 2%) | 0.84% (VSS), 0.73% (VDD) | `slc_slice_route_2g`, 9d55e7b |
| Clock-pin slew at typical, `slc_slice` | at most 60 ps | 49.5 ps | `slc_slice_route_2g`, 9d55e7b |
| Slice insertion delay at SS, TT, FF (no bar) | | 370.6, 273.5, 220.2 ps (sign-off); skew 81.7 ps | `slc_slice_route_2g`, 9d55e7b |
| Setup and hold at SS and FF, `slc_top` | at least 0 | -73.8 ps and -76.7 ps after the clock tree, stand-in slice views (estimate) | `slc_top_cts_2`, 82dd275 |
| Global-route overflow, `slc_top` | 0 | 0 after the clock tree with a 48 um west strip | `slc_top_place_2`, 82dd275 |
| Die of `slc_top` | | 295.056 x 639.63 um (188,727 um2) | `slc_top_place_2`, 82dd275 |
| Cells, whole block | about 93,000 | 164,541 synthesized (77% over) | trial synthesis, 4888c01 |
| SLVT share, `slc_slice` | at most 25% | 18.8% of placed cells | `slc_slice_place_2`, 066117d |
| Slice utilization and aspect | about 52%, 1.6:1 | 51%, 1.59:1 (die 238.248 x 150.12 um) | `slc_slice_place_2`, 066117d |
| Channels between slices | at most 12 um | 11.976 um | `slc_top_place_2`, 82dd275 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff --only mutants`, 67f09d8 |
| RTL lines and branches covered | 90%, 90% | 99.7%, 98.9% | `signoff --only coverage`, bae5417 |

Every path through an SRAM macro rests on the kit's typical-only macro models, and every top figure through a slice rests on a stand-in view, so those figures are estimates.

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
| `make slc_slice-views` | the slice through clock tree, routing and GDS to its LEF, Liberty (one corner a session), netlist and SPEF |
| `make slc_slice-signoff` | the whole sign-off run of the slice |
| `make slc_slice-clock` | insertion delay, skew by clock group and clock-pin slew of the routed slice at each corner |
| `make scan-shift`, `make scan-shift-break` | scan shift through every chain of the final netlists, and the broken-chain case that must fail |
| `make reset-gate` | proofs behind the slice's reset false path, with broken copies that must fail |
| `scripts/check_ir_split.py` | the two levels' IR drops within their shares of 2% |

Build results go to `build/`, which is not committed.

## What is closed and what is open

Closed at this commit: the specification, interface and integration documents, the review table (`doc/design_review.rst`, now with the review of the widened top as RV3-1 to RV3-8), the reference and Murphi models, the RTL of both levels at full size, and the testbench (twelve runs pass, 27 of 30 and 20 of 20 mutants caught, 99.7% of lines and 98.9% of branches covered). The slice is routed with no router violation and has its GDS and views. Its clock tree is built by clock group, with its SRAMs clocked ahead of the registers, which cut hold buffers after the tree from 9,466 to about 2,000 at the same margin. Its whole sign-off run passes lock, design, bench, gate-level simulation, equivalence, crossings, placement, macros, grid, routing, antennas, power, LVS, corners, parasitics, clocks, SDC, constraints and exceptions. The scan shift simulation passes on every chain of the placed netlists of both levels, and the rst_n false path of the slice is proven (`make reset-gate`).

Open, each with its reason in `signoff/pending`:

- The slice misses setup by 1.9 ps on 3 endpoints and hold by 30.5 ps at FF on 8 scan inputs between ungated configuration registers, whose branch spreads 88 ps after routing; 19 pins exceed the 320 ps slew limit at SS; and the DRC deck finds 72 V1.S.3 markers (V1 corner to corner under 30 nm) inside cells, a rule that the kit's technology LEF does not give the router. The slice is therefore not signed off.
- The top was placed and its tree built against a stand-in of the slice, not against the routed slice's views, which now exist. Its tree misses setup by 73.8 ps and hold by 76.7 ps after 10,380 hold buffers, and its top registers spread from 689.6 to 902.2 ps. The flow's global-route stage of the top stopped in its incremental route; there is no routed top, no GDS and no whole sign-off run of the top.
- Five faults of the review of the widened top are open: the derate on clock paths that the levels do not share (RV3-2), hold at the slice inputs (RV3-3), the slice pitch off the M6 tracks (RV3-4), slice outputs on the east edge that the top reads in its west strip (RV3-5), and the IR budget of the top's M7 straps (RV3-7). The configuration wire to slice 3 is longer than the top's 0.50 ns budget on the new die (RV3-6).
- Flat timing across the levels and the IR split need the routed top and have not run. A timing ECO on the routed slice was tried and failed in the router; the slice closes through margins in the flow instead.
- No RTL freeze is declared yet, because the top is not routed.
- The synthesized block has 164,541 cells against the estimate of 93,000; `WAYS` stays 16 because 12 ways would still leave it about 39% over (`doc/plan.rst`, Sizes).
- Three mutants survive, none reachable from the ports: bit 4 of the parity error counter, bit 2 of the PLRU clearing row during initialization, and a tag macro enable stuck at 1.
- The bench cannot inject tag parity errors, so the parity path is covered only by the reference model's tests.
