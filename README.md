# Bakewell-SLC

Bakewell-SLC is the slice-steering and tag-lookup block of a 4 MB system-level cache, in ASAP7 at 800 MHz. Four clients each offer one 64-bit request a cycle. The block queues and hashes each request, maps its virtual slice to one of four physical slices, and steers it through a crossbar to one of eight set-bank pipes, which read sixteen ways of tags and the PLRU state from SRAM macros, pick hit, fill and victim, and answer on their own result links. A walker moves virtual slices between physical slices so that a slice can be powered down, and a register ring on its own 100 MHz clock programs the block. The top level `slc_top` holds four copies of the hardened slice `slc_slice` and 44 SRAM macros in all.

![slc_top after routing and its ECO, run slc_top_route_14](runs/pictures/slc_top_route_14.png)

The picture is the routed top of run `slc_top_route_14` after its post-route ECO (congestion map `runs/pictures/slc_top_route_14_congestion.png`, those of run `slc_top_route_11` beside them, worst paths of the runs that the tables quote in `runs/*_worst_paths.txt`): the four slice copies in one column, the client queues and the top's logic in the 52 um strip on the west side, and the result port buffers in the narrow east strip. The routed slice of run `slc_slice_route_7` (identical to runs `slc_slice_route_8` and `slc_slice_route_10`) is in `runs/pictures/slc_slice_route_7.png`.

## Status

**Release 1.0 is not declared.** Its first candidate run, `make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` in a fresh clone of commit 75b8678 with an empty build folder (`runs/release_1_0.rst`), signed off both slices with `--release` and stopped in the third round of the top's post-route ECO (DRT-1231), which the ECO now mends by running its repair step again. A rehearsal of the mended ECO from that run's routed top then stopped in its second round on RSZ-0074, a net whose global route reaches one of its eight pins. On a new machine both levels were built again by make from an empty build folder in the working tree (runs `slc_slice_route_13` and `slc_top_route_14`, `runs/slc_top_route_14.rst`). The slice's databases repeat run `slc_slice_route_10` by MD5, and its whole sign-off with the current bench ended **SIGNOFF PASS** (29 checks). The top's ECO met the same stop: holding the net do-not-touch did not keep the resizer from its tree. Setup repair now runs again with fewer moves when one net stops it twice (8bf2cb3), and the second round, resumed from the first round's database, met at +1.5 ps setup and +4.6 ps hold, the third at +5.1 and +5.0 ps. That top's whole sign-off ended **SIGNOFF PASS** (30 checks, `record` among them), flat timing passed at every corner and mode with no pin over its limit, and the reserved M7 tracks are clear on its final layout. It is not a release run, since the ECO script changed while the build ran, its second round was resumed by hand, and revision B, the sign-off runs and the checks were started by separate commands. Revision B's top on it (run `slc_top_b_9`) brings every `cfg_no_promote` pin within its limit, but the change's reroute left one revision A pin over (`u_slice0/cfg_slice_mask[28]`, 234.1 ps against 220 ps at SS) and one hold miss at FF (-2.5 ps), so revision B's top is not signed off. The figures below are those of the runs that each row names.

Two revisions are built. Revision A is the frozen design. Revision B is revision A with the late no-promote change: CTRL[11:8] becomes `no_promote`, one bit per cache partition, whose lookups then leave the PLRU state unchanged, and each slice gets the bits on a new input `cfg_no_promote`.

Revision B keeps revision A's RTL, scripts and databases as they are. Its RTL and testbench changes are patches in `eco/` (`no_promote_rtl.patch`, `no_promote_tb.patch`), which `make eco-sources` applies to a copy of the sources. The change itself is a script for each level (`flow/eco/slc_slice.tcl`, `flow/eco/slc_top.tcl`) that writes the new cells by hand, once into revision A's synthesized netlist, which becomes the reference of the equivalence check, and once onto revision A's signed-off database, where only the new cells are placed and only their nets are routed (`doc/plan.rst`, Late change). The slice gains 59 cells and the top 39, against the change order's 300 and 40, and no cell of revision A moves. Revision B's sign-off configurations are `signoff/slc_slice_b.toml` and `signoff/slc_top_b.toml`, with the same limits, a `[frozen]` table and the cell bound as a goal.

The slice now states the edge that the top may deliver at its data inputs, 220 ps at every corner, and its Liberty views carry it as each such pin's `max_transition` (`SLICE_INPUT_SLEW_PS` in the Makefile, `scripts/view_pin_limits.py`, `doc/plan.rst`, Slice ports). Before, the views had no limit there. Flat timing, which now checks every pin's slew at all three corners in both modes and lists the cells behind the slice inputs, found 299 pins over their limit on the landed top of run `slc_top_route_10` (944.9 ps at worst at SS, 292 of them cells behind slice inputs, mostly configuration masks into slice 3). Revision A's top was built again on the limited views, by make in a copy of run 10's build folder whose slice stages were up to date (run `slc_top_route_11`, `runs/slc_top_route_11.rst`). Its repair before placement now gives each slice its own configuration drivers, and flat timing reads the cells behind the slice inputs at 256.9 ps at most, none over. Four top pins fed by slice outputs were still over their limit in that flat reading (493.3 ps at worst); on the trial top of run `slc_top_route_13`, whose ECO buffers the slice outputs, none is. Revision B's top was rebuilt on run 11's top with the same 39 cells (run `slc_top_b_3`), and its whole sign-off run failed two checks: the `cfg_no_promote` edges at the slices (980.2 ps at worst against 220 ps) and hold at FF by 4.0 ps on one scan input whose wire the change's wider reroute replaced. Later arrangements of the change (runs `slc_top_b_5` to `slc_top_b_8`, see Open) bring the worst edge to 293.0 ps at a top inverter and 234.9 ps at one slice pin, and the hold miss did not recur in the sign-off of run `slc_top_b_6`, so its pending row is removed. Revision B is therefore not signed off at the top at this commit; its slice is. The slice's own sign-off keeps its BUFx4 driver at every input, since the command wants a driving cell there and the timer ignores a load on an input once the wires are extracted, so flat timing stands in for the slice's cells behind its pins.

The bench now checks way mask writes, and in revision B the no-promote bits, by the times at which the ring answers them, and both slices' whole sign-off runs ended **SIGNOFF PASS** with it (`slc_slice` 29 checks, `slc_slice-b` 30), on the unchanged slice databases of runs `slc_slice_route_10` and `slc_slice_b_1`. The hand-off SDC of each level, revision, mode and corner is plain SDC with every port delay a number, and reads back in `sta` at the sign-off run's slacks.

### Revision A

The slice is the database of run `slc_slice_route_10`, which run `slc_slice_route_13` repeats by MD5, and its whole sign-off on run 13 with the current bench ended **SIGNOFF PASS** (29 checks). The top is run `slc_top_route_14` (`runs/slc_top_route_14.rst`), built by make from an empty build folder in the working tree; its ECO's second and third rounds were run by make with `SLC_ECO_ROUNDS="2 3"` from the first round's database after the ECO script changed (8bf2cb3). Its whole sign-off run (without `--record`) ended **SIGNOFF PASS** (30 checks), `record` among them against the figures of run `slc_top_route_11`: 34,641 cells and 4,186.0 um2 of cell area. Flat timing and the reserved-track checks pass on it. The other scripts of `make checks` and the top's views and hand-off SDC were not run on it. Run 10 remains the last `make signoff` that ran to its end from an empty build folder: it ran on commit 99b340d (287 minutes, status 0, `runs/slc_top_route_10.rst`). The RTL is frozen at commit 210294a (`runs/rtl_freeze.rst`). Every open item is listed in `signoff/pending` and below. The test command `bash .ci/run` passed with an empty HOME in a fresh clone of commit e8d3786 (23 steps passed, none failed, 30 minutes at nice 10 beside revision B's sign-off runs on 15 cores; 24.8 minutes on 6d470de beside the slice's routing). It has not been timed on an idle machine. It now signs off the sources of all four configurations with coverage and mutants, in four runs beside the slice's placement, and checks the reserved-track cases. The commits after e8d3786 change the README and run records only.

The figures that each level's sign-off run compares with stand in `runs/signoff.csv`, written by the runs with `--record` (the top's of run `slc_top_route_11` and revision B's top of run `slc_top_b_3`; the slices' rows come from runs 10 and `slc_slice_b_1` through `scripts/signoff_figures.py`). The run records of revision A are `runs/slc_top_route_11.rst`, `runs/slc_top_route_10.rst`, `runs/slc_top_route_8.rst`, `runs/slc_top_eco_trial_8.rst` and, for the slice's ECO, `runs/slc_slice_route_7.rst` and `runs/slc_slice_eco_2.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lookups per cycle, well-spread workload | at least 3.99 | 4.000 | bench `+test=workload` in the sign-off of `slc_top_route_14`, 8bf2cb3 |
| Request to result, no contention | at most 10 cycles | 9 | bench `+test=latency` in the sign-off of `slc_top_route_14`, 8bf2cb3 |
| Lookups per cycle, uniform random (no bar) | | 3.971 (seed 1) | bench `+test=random` in the sign-off of `slc_top_route_11`, 69e42b5 |
| Setup at SS, `slc_slice`, sign-off | WNS at least 0 | +9.4 ps | `slc_slice_signoff_11` on the database of `slc_slice_route_10` |
| Hold, `slc_slice`, sign-off (worst corner) | at least 0 | +8.1 ps (FF) | `slc_slice_signoff_11` |
| Slew and capacitance, `slc_slice` | within Liberty and SDC | pass (inputs driven by BUFx4, see Slice ports in `doc/plan.rst`) | `slc_slice_signoff_11` |
| Static IR drop inside `slc_slice` | at most 1% (half of 2%) | 0.81% | `slc_slice_route_10`, 99b340d |
| Clock-pin slew at TT, `slc_slice` | at most 60 ps | 49.7 ps | `slc_slice_route_10`, 99b340d |
| Slice insertion at SS; skew; port skew (no bar) | | 381.7 ps; 82.3 ps; 44.5 ps | `slc_slice_route_7`, 8958b11 (runs 8 and 10 identical) |
| DRC and LVS, `slc_slice` | clean | clean in the deck's 77 windows; LVS passes; no V1 marker in a full-chip run of the deck's V1 rules (run `slc_slice_route_7`, identical layout) | `slc_slice_route_10`, 99b340d |
| Setup at SS, `slc_top`, sign-off | WNS at least 0 | +5.1 ps after three ECO rounds | `slc_top_route_14`, 8bf2cb3 |
| Hold, `slc_top`, functional mode | at least 0 | +5.0 ps (FF), +12.8 ps (TT), +25.1 ps (SS) | `slc_top_route_14`, 8bf2cb3 |
| Slew and capacitance at SS, `slc_top` | at most 320 ps, 220 ps at slice data inputs; slice outputs within their views' limits | 0 pins over; worst slice input 202.2 ps (`u_slice3/cfg_set_mask[165]`); worst slice output 24.55 fF of 26.16 (`u_slice0/init_done`) | `slc_top_route_14`, 8bf2cb3 |
| Clock-pin slew at TT, `slc_top` | at most 60 ps | 48.8 ps | `slc_top_route_14`, 8bf2cb3 |
| Shift mode, `slc_top`: setup and hold | at least 0 | +71.3 ps (SS), +5.0 ps (FF) | `slc_top_route_14`, 8bf2cb3 |
| Flat timing across both levels | setup and hold at least 0; every pin within its slew limit | setup +4.8 ps (SS), hold +5.0 ps (FF); **0 pins over** (worst slew slack 24.3 ps at SS); cells behind slice inputs 239.1 ps at most; capture minus launch clock across slice edges -179.2 to +118.1 ps (SS) | `make slc_top-flat-timing` on `slc_top_route_14`, 8bf2cb3 |
| Static IR drop inside `slc_top` | at most 1% | 0.90% (worst rail) | `slc_top_route_14`, 8bf2cb3 |
| DRC and LVS, `slc_top` | clean | clean in the deck's windows; LVS passes | `slc_top_route_14`, 8bf2cb3 |
| Reserved M7 tracks, `slc_top` | every third M7 track left empty | nothing on a reserved track, full-height obstructions over all 1,557; a copy with one M7 wire on a reserved track fails the check | `make checks-tracks checks-tracks-break` on `slc_top_route_14`, 8bf2cb3 |
| Die of `slc_top` | at most 191,200 um2 | 298.944 x 639.36 um (191,133 um2) | `slc_top_route_11`, 69e42b5 |
| Cells, whole block | about 93,000 | 164,541 synthesized (77% over) | trial synthesis, 4888c01 |
| SLVT share, `slc_slice` | at most 25% | 17.0% of cells | `slc_slice_route_10`, 99b340d |
| Slice utilization and aspect | about 52%, 1.6:1 | 51%, 1.59:1 (die 238.248 x 150.12 um) | `slc_slice_place_2`, 066117d |
| Die of `slc_slice` | at most 35,800 um2 | 238.248 x 150.12 um (35,766 um2) | `slc_slice_signoff_11` |
| Channels between slices | at most 12 um | 11.928 um | `slc_top_route_10`, 99b340d |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 at each level | sign-off runs `slc_slice_signoff_11` and `slc_top_route_11` |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.0% (top); 100%, 100% (slice) | the same sign-off runs |

Every path through an SRAM macro rests on the kit's typical-only macro models, so those figures are estimates. The top's sign-off run read the slice views of run `slc_slice_route_10`, written one corner a session, with the 220 ps input limit added.

### Revision B

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells added or moved, `slc_slice` | at most 300 | 59 added, none moved, removed or resized | `slc_slice_b_1`, eb54fac |
| Cells added or moved, `slc_top` | at most 40 | 39 added, none moved, removed or resized | `slc_top_b_9` on the top of `slc_top_route_14` |
| Lookups per cycle, well-spread workload | at least 3.99 | 4.000 | revision B's bench in the sign-off of `slc_slice_b_1` |
| Request to result, no contention | at most 10 cycles | 9 | the same |
| Lookups per cycle, uniform random (no bar) | | 3.972 (seed 1, bits changed during the run) | revision B's bench in the sign-off `slc_slice_b_signoff_11` |
| Setup at SS, `slc_slice` | WNS at least 0 | +6.9 ps | `slc_slice_b_1`, eb54fac |
| Hold, `slc_slice` (worst corner) | at least 0 | +8.1 ps (FF) | `slc_slice_b_1`, eb54fac |
| Slew, `slc_slice` | at most 320 ps | 0 pins over, worst 292.6 ps (SS) | `slc_slice_b_1`, eb54fac |
| Static IR drop inside `slc_slice` | at most 1% | 0.72% (VDD), 0.81% (VSS) | `slc_slice_b_1`, eb54fac |
| DRC and LVS, `slc_slice` | clean | clean; LVS passes | `slc_slice_b_1`, eb54fac |
| Equivalence, `slc_slice` | proved | 7,109 of 7,109 registers against revision A's synthesis with the change; against the patched RTL, 273 of 23,075 points rest on random runs | `slc_slice_b_1`, eb54fac |
| Mutants, coverage (revision B's bench) | 26 of 30, 14 of 20; 90%, 90% | 30 of 30, 20 of 20; 100%, 100% (slice) | `slc_slice_b_signoff_11` on the database of `slc_slice_b_1` |
| Setup at SS, `slc_top` | WNS at least 0 | +20.3 ps | `slc_top_b_9` |
| Hold, `slc_top`, functional mode | at least 0 | **-2.5 ps (FF)** on one revision A path that the change rerouted, +25.6 ps (SS) | `slc_top_b_9` |
| Shift mode, `slc_top`: hold | at least 0 | **-2.5 ps (FF)**, the same path | `slc_top_b_9` |
| Slew at SS, `slc_top` | at most 320 ps, 220 ps at slice data inputs | every `cfg_no_promote` pin within its limit; **1 pin over, `u_slice0/cfg_slice_mask[28]` at 234.1 ps**, a revision A net that the change rerouted (run `slc_top_b_3`: 13 `cfg_no_promote` pins over, worst 980.2 ps) | `slc_top_b_9` |
| Flat timing across both levels | setup and hold at least 0; every pin within its slew limit | setup +7.0 ps (SS), **hold -2.5 ps (FF)** on the same path, 0 pins over, cells behind slice inputs 237.1 ps at most | `make checks_b-flat` on `slc_top_b_9` |
| Clock-pin slew at TT, `slc_top` | at most 60 ps | 52.9 ps | `slc_top_b_9` |
| Static IR drop inside `slc_top` | at most 1% | 0.90% (worst rail) | `slc_top_b_9` (the `--only power,ir,levels,record` run) |
| DRC and LVS, `slc_top` | clean | clean in the deck's windows; LVS passes | `slc_top_b_9` |
| Reserved M7 tracks, `slc_top` | every third M7 track left empty | nothing on a reserved track | `make checks_b-tracks` on `slc_top_b_9` |
| Equivalence, `slc_top` | proved | against revision A's synthesis with the change | `slc_top_b_9` |
| Mutants, coverage (revision B's bench) | 26 of 30, 14 of 20; 90%, 90% | 30 of 30, 20 of 20; 99.7%, 99.0% (top) | `slc_top_b_9` |

The whole sign-off run of `slc_top_b_9` (without `--record`) ended SIGNOFF FAIL: `electrical` is open and `slack` fails on the two misses above, both rows of `signoff/pending` (`runs/slc_top_route_14.rst`, Revision B on this top), and `power`, `ir`, `levels` and `record` could not run, because revision B's slice had not been signed off in this build folder and its report was missing. Its other 25 checks passed. Once the slice was signed off, a run of those four checks alone (`--only power,ir,levels,record`) passed all four. Rows that name run `slc_top_b_3` come from revision B's top on the older top of run `slc_top_route_11`. Revision B's slice of this session's build (run `slc_slice_b_3`, the same 59 cells on run `slc_slice_route_13`) ended its whole sign-off **SIGNOFF PASS** (30 checks), at +6.9 ps setup and +8.1 ps hold, the figures of run `slc_slice_b_1`. The layouts of revision B with the change's cells highlighted are `runs/pictures/slc_slice_b_1.png` and `runs/pictures/slc_top_b_2.png` (`scripts/eco_picture.tcl`, drawn on the top of run 10). Paths through the SRAM macros are estimates here too.

`make checks_b` passed on the databases, netlists and reports of runs `slc_slice_b_1` and `slc_top_b_2` (status 0), before flat timing checked slews and before revision A's top was rebuilt: SLVT share 17.0% of the slice's 44,462 cells and none of the top's 34,189, IR split 0.81% and 0.90% (1.71% together, within 2%), the slice's clock tree at each corner (insertion mean 409.5 ps at SS, spread 86.5 ps, worst clock-pin slew 53.8 ps), the four-state simulation on the patched RTL, the scan shift through every chain of both final netlists (the slice's chains 3,554 and 3,555 flops, the top's ring chain 479), and flat timing across both levels (setup +7.0 ps at SS, hold +5.0 ps at FF). The floorplan check was not repeated, since revision B keeps revision A's placed databases.

The hand-off SDC, one file for each level, revision, mode and corner (24 in all), was written by `make slc_slice-handoff`, `slc_top-handoff`, `slc_slice_b-handoff` and `slc_top_b-handoff` on copies of the final databases of runs 10, `slc_slice_b_1` and `slc_top_b_2`. `make *-handoff-check` read every file back in `sta` with the final netlist and SPEF, without an error or a warning, and each worst setup and hold slack is the sign-off run's within 0.001 ps. `make slc_slice-handoff-break` saw the copy with a renamed port fail on the missing port. The worst paths of these four runs, by class, are in `runs/*_worst_paths.txt` (`make worst-paths`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `slc_pkg.sv` holds the sizes (`WAYS` = 16) |
| `tb/` | the self-checking testbench (`slc_tb`) and simulation models of the three SRAM macros |
| `model/` | Python reference model with its tests, and the Murphi models under `model/murphi/` |
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), review table, models, integration notes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks for each level; revision B's change scripts under `flow/eco/` |
| `eco/` | the late no-promote change as patches to the frozen RTL, testbench and reference model |
| `scripts/` | floorplan generators, floorplan and scan check, SLVT count, four-state simulation, flat timing |
| `signoff/` | sign-off configurations, the specification's limits, and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | generated directed vectors and checker inputs under `tests/cases/` |

## Tools and commands

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, Debian's `rumur` for the Murphi models, and the sign-off command `signoff`, which is required: only its SIGNOFF PASS counts as sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) at both levels of both revisions, four runs beside the slice's placement, revision B's model tests, the reset-gate proofs, the slice flow through placement with its scan shift, early sign-off of both levels, the floorplan, reserved-track and IR split checks with their failing cases |
| `make slc_slice-place`, `make slc_top-place` | synthesis, floorplan and placement of a level; each stage reruns when its inputs' content changes |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `python3 -m pytest model/` | the reference model's tests |
| `scripts/fourstate.sh` | four-state Icarus simulation: no control output unknown after reset |
| `make slc_slice-views` | the slice through clock tree, routing, its post-route ECO (`slc_slice-eco`) and GDS to its LEF, Liberty (one corner a session), netlist and SPEF |
| `make slc_top-final` | the top on the slice's views through clock tree, routing, its post-route ECO (`slc_top-eco`) and GDS |
| `make slc_slice-signoff`, `make slc_top-signoff` | the whole sign-off run of a level |
| `make signoff` | both levels of both revisions from a clean checkout to GDS, the whole sign-off run of each (a level that fails does not stop the rest), the top's hand-off views, `make -k checks` once revision A's levels are signed off and their views written (beside revision B's top stages), `make -k checks_b` once revision B's are, each script run even when one before it failed, then `make manifest`; it fails at the end if any of them or any verdict failed. `SIGNOFF_FLAGS=--release` makes the four sign-off runs release runs, in which nothing may be open |
| `make revision_b` | revision B: `eco-sources` (the patches of `eco/` on a copy of the sources), the change written into revision A's synthesized netlists (`slc_slice_b-synth`, `slc_top_b-synth`) and onto its signed-off databases (`slc_slice_b-eco`, `slc_top_b-eco`), then the final stages and views |
| `make slc_slice_b-signoff`, `make slc_top_b-signoff` | the whole sign-off run of a level of revision B (`signoff/slc_slice_b.toml`, `signoff/slc_top_b.toml`) |
| `make slc_top-views`, `make slc_top_b-views` | the top's hand-off views of a revision: LEF, Liberty one corner a session, netlist, GDS, SPEF and the hand-off SDC |
| `make slc_slice-handoff`, `make slc_top-handoff` (`slc_slice_b-`, `slc_top_b-` for revision B) | the hand-off SDC of a level, one file per mode and corner in its views folder, in plain SDC with each port delay as a number (`scripts/write_handoff_sdc.tcl`), after the level's views; the top's views targets run it last, and `make signoff` asks for the slices' beside the top's stages |
| `make slc_slice-handoff-check`, `make slc_top-handoff-check` (and revision B's) | each hand-off SDC read back in `sta` with the final netlist and SPEF (the slice's Liberty at the top); fails on an error or warning, or on a worst setup or hold slack more than 0.1 ps from the sign-off run's; `make checks` and `make checks_b` run it |
| `make slc_slice-handoff-break` | a copy of the slice's SDC with the port `scan_en` renamed, which the read-back must reject |
| `make manifest` | every hand-off view of both levels and revisions (GDS, LEF, Liberty at each corner, netlist, SPEF, the SDC of each mode and corner) with its MD5 sum and size in `build/manifest.tsv` (`scripts/write_manifest.py`); fails on a view that is missing, empty or not copied from its level's final stage |
| `make worst-paths LEVEL=... RUN=... COMMIT=...` | the worst setup paths at SS and hold paths at FF of a routed level, by class, into `runs/RUN_worst_paths.txt` (`scripts/worst_paths.tcl`) |
| `make checks_b` | the targets of `make checks` on revision B's final netlists, databases and reports, the reserved M7 tracks on revision B's final top among them (the placed databases are revision A's) |
| `make checks` | the targets that the sign-off command does not measure: floorplan and scan check of both placed levels, the reserved M7 tracks on the final top (`checks-tracks`) and on a copy of it with a wire laid on one, which must fail (`checks-tracks-break`), SLVT share, IR split, slice clock tree at each corner, four-state simulation, scan shift on the final netlists and flat timing |
| `make slc_top-flat-timing` | flat timing of the top with each slice copy's netlist and extracted wires, one session for each corner and mode (`scripts/flat_timing.sh`), with every pin's slew against its Liberty and SDC limits, the cells behind the slice inputs, and the clock skew across each slice's edge; fails on a negative worst slack or a pin over its limit |
| `make slc_slice-clock` | insertion delay, skew by clock group and clock-pin slew of the routed slice at each corner |
| `make scan-shift`, `make scan-shift-break` | scan shift through every chain of the final netlists, and the broken-chain case that must fail |
| `make reset-gate` | proofs behind the slice's reset false path, with broken copies that must fail |
| `scripts/check_ir_split.py` | the two levels' IR drops within their shares of 2% |
| `scripts/signoff_figures.py` | writes `runs/signoff.csv` from the sign-off reports of both levels and both revisions |

Build results go to `build/`, which is not committed.

## What is closed and what is open

Closed at this commit: both revisions of the slice (their whole sign-off runs end SIGNOFF PASS with the tightened bench), revision B's patches, change scripts, reference netlists, bench and model changes, the hand-off SDC of every level, revision, mode and corner, the specification, interface and integration documents, the review table (`doc/design_review.rst`), the reference and Murphi models, the RTL of both levels at full size (frozen), and the testbench (twelve runs pass). The bench's macro models power up with seeded pseudo-random words, and the bench flips stored tag bits in its own tag macro model, so the PLRU clearing at initialization, the parity results, the writebacks of a walk over faulty lines and `PARITY_COUNT` are all checked; every mutant of both levels is caught. Parity covers the spare bit 31 too, and a hit that changes no field of an entry writes nothing, so a fault in a dirty entry outlives it; the specification states both, and the reference model, the bench's scoreboard and the bench's parity tests (spare-bit faults, hits that change nothing) follow them. Either rule taken out of the scoreboard makes `+test=ring` fail, and the RTL passes both unchanged. Way mask writes, and in revision B the no-promote bits, are checked by the times at which the ring answers them. A lookup whose result left before the ring answered the write must use the old value, a lookup accepted after the ring answered a later frame to the map must use the new one, and only the lookups in between may use either. A ring node that answers such a write only on a repeat, after the core has already applied it, passes every run of the earlier benches and fails `+test=random` and `+test=ways` (way masks) or `+test=same_set` (CTRL) of this one. Revision B's random runs take their no-promote bits from the seed, and `+test=same_set` flips a partition's bit in the middle of a stream of its misses. Pipes of revision B whose no-promote gating fails only at distance 2 or 3 fail `+test=same_set` in the no-promote cases at those spacings. These were scratch copies of the RTL, run outside sign-off. `make signoff` has rebuilt both levels from an empty build folder to GDS in one command, run each level's whole sign-off and then `make checks`, and ended with status 0 (run 10). The slice's ECO mirrors the scan flops whose own V1 cuts stand too near a supply via stack (`flow/scripts/v1_clear.tcl`), and the slice's whole sign-off ends SIGNOFF PASS. The top's ECO levels its trunk to the slices' registers as flat timing reads them (the four pins' mean plus 341.4 ps), which closed the port-path miss of flat timing, and it gives repeaters to every slow net, also those with brackets in their names. The top of run `slc_top_route_11` ends its whole sign-off SIGNOFF PASS (its first run failed only `record`), the electrical check with the slice pins held to 220 ps among them. Of the scripts of `make checks`, run 10 passed them all; on run `slc_top_route_14` flat timing and the reserved-track checks pass, and the rest were not run on it.

The slice's ECO hands the repeater step the nets' database names too, as the top's does. In a trial on a copy of run 10's routed slice with the slew target lowered to 298 ps, it gave `u_pipe0.result_victim_addr[11]` a repeater that the old lookup had passed over, and make then reran the slice's ECO on a copy of run 10's build folder and wrote the same database, byte for byte (`runs/slc_slice_eco_2.rst`).

Open (the flat timing item is the row of `signoff/pending`):

- Slice outputs into the top (review finding CL-9). The slice views carry a capacitance limit on each output pin (the pin's own capacitance plus the 5 fF of the slice's constraints, 16c1110). The top's ECO buffers each slice output whose load comes within 1 fF of it beside the slice. On run `slc_top_route_14`, built from an empty folder with that step in its first round (18 buffers), sign-off reads every slice output within its limit (worst `u_slice0/init_done`, 24.55 fF of 26.16) and flat timing no pin over its slew limit. It stays open only as far as no release run has yet shown it.
- Revision B's `cfg_no_promote` (`runs/slc_top_b_5.rst`). Each bit's CTRL register must reach a pin on each of the four slices, whose two pairs lie 326 um apart, within 220 ps at every slice pin and 320 ps at every top cell input, with at most 40 cells. A single INVx13 reached the farthest pin at 980.2 ps (run `slc_top_b_3`), and one INVx8 for each pair on the register's QN left the inverters' inputs at up to 518.5 ps (run `slc_top_b_5`). The change now puts the near pair's inverter behind a repeater, holds the ring copy inverted so that the ring read takes one AO21 a bit (39 cells), and places each register on its data register's clock leaf a third of the way from the far pair to the near one. On the top of run `slc_top_route_12` (run `slc_top_b_8`) every top cell input then reads 293.0 ps at most, hold is met in flat timing (+1.7 ps at FF), and one slice pin reads over 220 ps (`u_slice2/cfg_no_promote[1]`, 234.9 ps, the slice's cells behind it 257.9 ps, within their limit). The far pair's inverters are now INVx11 (905d0b6). On the top of run `slc_top_route_14` (run `slc_top_b_9`) every `cfg_no_promote` pin is within its limit, but the change reroutes the 3,021 nets beside its cells as well, and two revision A paths among them now miss: `u_slice0/cfg_slice_mask[28]` at 234.1 ps against 220 ps at SS, and hold at FF by 2.5 ps from `u_config.captured_index[1]` to `u_config.set_mask[116]`. The change uses 39 of its 40 cells, so the mend is a narrower reroute or a change that spends its last cell on the hold path; neither has been tried. Both are rows of `signoff/pending`, and revision B's top is not signed off.
- Review finding RV3-3 (hold at the slice inputs) is open. The final top of run `slc_top_route_10` held 6,629 hold buffers, 19% of its cells. Traced to the endpoints they protect (`scripts/hold_breakdown.tcl`), 3,848 feed scan inputs of top registers, 2,373 slice inputs, 1,866 data inputs of top registers, 315 other logic and one a clock gate, a buffer that feeds endpoints of two kinds counting under both. In an ECO trial on run 5 the slice inputs took 669 of 5,460. The trunk, now levelled to the slices' registers, clocks the top's registers earlier against them, which is the likely reason that more of the hold falls on the slice inputs; no run has tested that reading. RV3-2, RV3-4 (slice pitch), RV3-5 (slice outputs on the west edge) and RV3-7 are closed, and the floorplan check holds the first two.
- The east half of the top's 52 um strip, beside the slices, is still its congested part, though the top routes with no overflow and no router violation. On the final top of run `slc_top_route_11` its vertical tracks carry 33.8% of their capacity in signal wire over the whole height and 50.1% between 240 and 320 um, against 8.6% and 29.2% in the west half (`scripts/strip_usage.py` on the final DEF; `runs/pictures/slc_top_route_11_congestion.png`). There is no bar for it, so it is no pending row.
- The synthesized block has 164,541 cells against the estimate of 93,000; `WAYS` stays 16 because 12 ways would still leave it about 39% over (`doc/plan.rst`, Sizes).
- Release 1.0: `make signoff` from an empty build folder with revision B in it has not yet run to its end. Its first candidate run stopped in the top's ECO (DRT-1231, above), and the build of runs `slc_slice_route_13` and `slc_top_route_14` stopped there on RSZ-0074 before 8bf2cb3. That build took 5 h 4 min from the slice's synthesis to the top's final database, with the ECO resumed once, so one candidate run, which also holds revision B, both sign-off runs of each revision, the views and the checks, does not fit in one working session unless its build folder is kept from one session to the next. The slice's own sign-off drives its inputs with a BUFx4 and cannot assume the stated 220 ps edge (`doc/plan.rst`, Slice ports), so flat timing stands in for the slice's cells behind its pins.
- The top routes without the router's 30 nm V1 spacing, because its M1-to-M2 rail via arrays have 18 nm between cuts, which the deck accepts under M2 but the router counted as 49,281 violations (`runs/slc_top_route_6.rst`). The deck finds no V1 marker of the top's own.
