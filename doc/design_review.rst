===========================
Bakewell-SLC design review
===========================

The plan was reviewed against the requirements in independent passes that had no part in writing it. Each finding below was shown with a concrete failing case, and the plan in *Bakewell-SLC specification* holds the fix. DR rows come from the first review of the plan, RV2 rows from a second one, RV3 rows from the review of the widened top floorplan, CL rows from a reading of the signed-off layouts, constraints and run records before hand-off, and RTL rows from faults found in the RTL against the plan. Tests are runs of the top-level testbench (``+test=...``). P and W numbers are the counterexamples of the pipe and walk models in *Bakewell-SLC Murphi models*, each of which is also a directed bench case. Floorplan findings are covered by the floorplan check (``scripts/check_floorplan.py``) and the placement runs.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A write miss to set 40 is followed two cycles later by another miss to set 40. The first one's fill drains to the macro after the second has already read, and nothing forwards it, so the second evicts the same way and the dirty line is lost. PLRU updates at distance two are lost the same way.
     - serious
     - Forward, newest first, every update that a lookup's read cannot have seen: at T every buffered tag word of its set, however long it has waited and also when it drains during T, at C the tag word of the lookup at distance one, and the PLRU updates of the three lookups ahead, matched by PLRU word.
     - ``+test=same_set``, pipe model (P1 to P5)
   * - DR-2
     - Three misses in three cycles fill a three-entry write buffer while the next lookup has already been issued, so the fourth tag word has nowhere to go and stage C cannot stall.
     - serious
     - Reserve the entry when the lookup issues, keep entries as whole 128-bit macro words, and size the buffer from an entry's life and a burst of misses (7 entries since stage M was added).
     - ``+test=write_buffer``, pipe model (P6 to P8)
   * - DR-3
     - A read of line X misses and is filled, but the result carries only way, set and victim, so the data arrays cannot fetch X from memory.
     - serious
     - Every result carries the request's ``addr[32:0]``.
     - ``+test=random``
   * - DR-4
     - A partition with way mask 0x000F misses on every lookup. All its fills go to one tag macro, which then needs one read-free cycle per lookup, and random arrivals overflow the input FIFO.
     - serious
     - Rotate the ways over the macros by set, ((w / 4) + s) mod 4, and define well-spread traffic with uniform sets within a pipe.
     - ``+test=workload`` (``FIGURE lookups_per_cycle``)
   * - DR-5
     - A clean line stays valid in a slice that is powered down. After a write to that line elsewhere and a walk back, a read hits the stale copy.
     - serious
     - A flush invalidates every usable line of the moving virtual slice and writes back only the dirty ones. The slice gets the slice masks to find a line's virtual slice.
     - ``+test=walk``, walk model (W1)
   * - DR-6
     - Powering slice 3 up while its virtual slice lives in slice 2 steers lookups into slice 3's stopped clock, and closes slice 2's gate at the end while it is still mapped.
     - serious
     - Open the destination's gate before the walk issues anything. Close a slice's gate only at the end of a power-down, when no remap entry names it.
     - ``+test=power``, walk model (W4)
   * - DR-7
     - With the remap table owned by the ring, the core must ask the ring to change it after a sweep, and lookups go on allocating in the swept slice meanwhile. A ring write can also move a virtual slice without a flush.
     - serious
     - The core walker is the only writer. The ring reads a copy, REMAP writes are ignored, and the pointer compare stays in force until stage H uses the new entry. The hash masks lock with CTRL.enable.
     - ``+test=ring``, ``+test=walk``
   * - DR-8
     - A ring reset alone returns a handshake toggle to zero, so the core sees an edge and loads a default mask in mid-traffic. A core reset alone leaves the two copies different, and the ring still answers walker commands.
     - serious
     - Keep the working configuration in the core only, clear both ends of every handshake on either reset, and leave ``done`` clear on frames to core registers while the core is in reset or a write is pending.
     - ``+test=resets``
   * - DR-9
     - Slices 133 um tall stacked around a 40 um band of top logic put slices 1 and 2 40 um apart, where at most 12 um is allowed.
     - serious
     - Stack the slices 12 um apart and put the top logic in a 25 um strip down the west side.
     - Floorplan check, placement runs
   * - DR-10
     - Counting about 7,000 scan flops, hold buffers and growth, the 213 x 133 um slice comes to 56 to 58% utilization instead of 52%.
     - serious
     - Size the slice by cell kind to about 222 x 139 um, and resize it from trial synthesis.
     - Floorplan check (utilization), placement runs
   * - DR-11
     - Two clients streaming to one pipe keep lane 1 busy, so a walker at lowest priority never gets a credit and a power-down never ends.
     - minor
     - Give the walker lane 1 and a credit at least once in eight cycles while a flush waits, without letting a flush pass an older lookup of its set.
     - ``+test=walk``, walk model (W5)
   * - DR-12
     - M7 straps two tracks wide (0.096 um) are not a legal width, and the next legal width covers a reserved track.
     - minor
     - Single 0.032 um straps on free M7 tracks, a pair every 48 tracks.
     - Floorplan check, routing and DRC in sign-off
   * - DR-13
     - Slices flush with the east edge leave no room at the die edge for the result port buffers.
     - minor
     - Leave an 8 um strip between the slices and the east edge.
     - Floorplan check, placement runs
   * - DR-14
     - The late no-promote change needs four ring bits, a crossing and core copies, about 35 to 40 cells at the top, against a limit of 40.
     - minor
     - Put the bits into CTRL, which already crosses. The spare gates and reserved pin slot first planned in each slice were not built: the change is placed and routed incrementally, on free sites beside the PLRU logic and on free pin positions of the west edge. Built as revision B with 59 cells in each slice and 39 at the top.
     - Revision B's sign-off runs (``eco_cells`` goal at 300 and 40, ``[frozen]`` placement); ``+test=ring``, ``+test=same_set`` and ``+test=random`` of revision B's bench
   * - RV2-1
     - A write of sector 0 is followed by a read of both sectors. With only one hit bit the data arrays either return a sector that was never filled or refetch both and overwrite the only copy of dirty sector 0.
     - serious
     - The result carries ``fetch``, the requested sectors that are not valid. Hit means every requested sector is valid, and a partial match keeps its way and dirty sectors.
     - ``+test=ways``, ``+test=review``
   * - RV2-2
     - An ordinary eviction's writeback waits at a blocked result port while the walker finds only clean lines in that set and moves on. A read of the evicted line in the new slice then reaches memory before the writeback.
     - serious
     - A flush's acknowledge passes through the result FIFO, so it leaves only behind every earlier result of the pipe.
     - ``+test=walk``, ``+test=review``, walk model (W2)
   * - RV2-3
     - During a power-down a result waits at a port with ready low, the last sets have no dirty lines, and the gate closes. The result is then offered for ever and accepted again in every cycle.
     - serious
     - Close the gate only when the slice reports ``idle``, which covers empty FIFOs, result registers and write buffer, and quiet pulse outputs.
     - ``+test=power``, ``+test=review``, walk model (check that a stopped slice is empty)
   * - RV2-4
     - A move to a slice whose clock is stopped, or a power-down that picks one as its destination, steers lookups into a slice that never answers, and the clients hang.
     - serious
     - Power-down picks the first running slice after S. A move to a slice that is off, and a power-down of the last running slice, are rejected with a code and no change.
     - ``+test=power``, ``+test=review``, walk model (check that lookups go only to running slices)
   * - RV2-5
     - Right after a power-down command, a STATUS read is answered from a ring copy that still shows the walker idle, so software removes power while dirty lines remain.
     - serious
     - STATUS counts the commands the core has taken, and the ring leaves ``done`` clear on every frame to the register map until its copy shows the effect of the last write.
     - ``+test=ring``, ``+test=review``, walk model (W6)
   * - RTL-1
     - The first slice RTL answered in 8 cycles instead of 9, because the input FIFO head drove the macro address and enable pins, so stages I and M fell into one cycle. The ports then differ from the specification cycle for cycle, and the issue decision and the macro setup share one path.
     - serious
     - Register the macro access in its own stage M, which drives the tag and PLRU macro pins from flops. The write buffer grows to 7 entries and the result FIFO to 5 slots for the added lookup in flight.
     - ``+test=latency`` (``FIGURE latency_cycles``)
   * - RV3-1
     - The widened top (48 um strip, slices fed through spines of their own, delay buffers in the top's trunk) had no top clock tree in the plan: no slice insertion delay at either corner, no balancing corner and no skew limit between top and slice registers, so port budgets from the mean arrival could not be applied.
     - serious
     - Top clock tree subsection added with the routed slice's insertion delay at each corner. The skew limit between levels and the balancing corner are still open.
     - run ``slc_top_cts_2``; flat timing (not run yet)
   * - RV3-2
     - With the top's registers on their own delayed trunk, a path between levels shares only the root. With 320 to 425 ps of unshared latency at SS, 5% early and late derates cost 32 to 43 ps, so slice 3's ``p*_credit`` into the top's credit counter misses by 2 ps in flat timing with both levels at their budgets.
     - serious
     - Closed by flow margins rather than by the clock plan. The proposed fix, feeding the top registers next to each slice from that slice's spine ahead of its gate and taking the derate on the unshared part out of the split, was not done. Flat timing of the routed top (run ``slc_top_route_3e``) showed the registers at both ends of paths across a slice edge 303 ps apart at worst at SS, most of it at clock gates inside the slice; after the top's ECO (run ``slc_top_route_4``) the spread is -194.7 to +94.7 ps at SS and every path across a slice edge meets hold (+0.6 ps at FF). On the rebuilt slice, whose register arrivals spread 85.5 ps at SS, run ``slc_top_route_5`` reads -240.8 to +153.9 ps at SS and -133.7 to +90.0 ps at FF after its three-round ECO, and paths across slice edges miss hold by up to 7.3 ps at FF in flat timing, while sign-off through the slice views meets them (+4.5 ps). The gap lies in the views: their arcs carry the slice's own 5% late derate, which the top derates again, and their hold checks read about 10 ps short of flat timing. The top's flow SDC now times the slices' arcs 10% early and their clock pins with 10 ps more hold uncertainty, and one more ECO round with it on run ``slc_top_route_5`` read -1.6 ps at FF in flat timing (``runs/slc_top_eco_trial_6.rst``). On run ``slc_top_route_6``, built with it from a clean checkout, flat timing meets hold (+5.0 ps at FF) and setup (+8.7 ps at SS) across the slice edges, with capture minus launch clock from -191.8 to +107.8 ps at SS, so the finding was closed for that run. On runs ``slc_top_route_7`` and ``slc_top_route_7b``, built the same way on the slice of run ``slc_slice_route_7``, the paths across slice edges meet hold in flat timing (+1.2 ps at FF in run 7b), but the same unshared latency costs a port path of the top 27.7 ps of setup at SS. In the flat netlist the register at the block's mean clock arrival, where the port delays stand, lies inside a slice, so the path from the core reset synchronizer to ``req3_ready`` carries the derate of two branches that share only the root. Read midway between early and late, the top's registers also stood 55 ps after the slices' registers there, because the trunk was levelled to the latest slice pin plus the slice's own 380 ps, which counts its port's driving cell. The top's ECO now levels the trunk to the four pins' mean plus 341.4 ps (``runs/slc_top_eco_trial_8.rst``), and flat timing of run ``slc_top_route_8c`` on the slice of run ``slc_slice_route_8`` meets setup (+9.5 ps at SS, inside a slice) and hold (+5.0 ps at FF), so the finding is closed for that run and for run ``slc_top_route_10``, which repeats it from an empty build folder. The unshared clock paths themselves remain as the plan has them.
     - flat timing
   * - RV3-3
     - Lane registers beside the slice pins make lane to input FIFO the shortest path of the design, with no hold budget at the slice inputs. The top added 10,380 hold buffers (2.9 per flop, against 0.28 in the slice).
     - moderate
     - Open: minimum input delays at the slice inputs, a trunk balanced at FF, and a breakdown of the hold buffers by endpoint. On the routed slice views the top adds 5,318 hold buffers after the tree at 20 ps of margin (run ``slc_top_route_3h``), against 10,380 on the stand-in, and 5,593 with the trunk aimed 60 ps early for the routed wires (run ``slc_top_route_4``), whose ECO added 367 more. Run ``slc_top_route_5`` added 5,284 after the tree and 124 in its three-round ECO. Traced to the endpoint each protects, the 5,460 hold buffers of the top after one more ECO round on run 5 (trial ``slc_top_eco_trial_6a``, ``scripts/hold_breakdown.tcl``) protect scan inputs of top registers (3,403), data inputs of top registers (1,848), slice inputs (669), other logic (171) and clock gates (3), a buffer that feeds endpoints of two kinds counting under both, so the scan chains' top segments, not the lanes, take most of them. The final top of run ``slc_top_route_10``, with its trunk levelled to the slices' registers, holds 6,629: scan inputs of top registers 3,848, slice inputs 2,373, data inputs of top registers 1,866, other logic 315 and one clock gate.
     - runs ``slc_top_cts_2``, ``slc_top_route_3h``, ``slc_top_route_4``, ``slc_top_route_5``, ``slc_top_route_10``
   * - RV3-4
     - The slice pitch of 162.096 um is 2,532.75 M6 pitches and 600.36 rows, so the M6 supply pins of slices 1 to 3 sit off the top's M6 tracks by 0.048, 0.032 and 0.016 um, and the channels are not row multiples.
     - moderate
     - Channel of 11.928 um, which makes the pitch 162.048 um, a multiple of 0.192 um. The row offset between copies stays, since rows are cut around each slice's halo.
     - floorplan check (slice pitch item, which fails on the former pitch)
   * - RV3-5
     - ``init_done`` leaves the slice on its east edge while its register stands in the west strip, and the router crossed the slice with it (418 of 421 overflow at 48 um). The edges of ``idle`` and the pulse outputs were not stated.
     - moderate
     - Every top-bound slice output on the west edge: ``init_done`` and ``idle`` now leave beside the clock (run ``slc_slice_route_5``), and the floorplan check's slice pin item fails on a slice that has them on the east edge. The plan gives the edge of every slice output, the pulse outputs with the lanes of their pipe on the west edge.
     - run ``slc_top_place_2d``; floorplan check (slice pin sides)
   * - RV3-6
     - The configuration wire was given as up to 560 um from the old die. On the new die it is up to about 680 um, 0.55 ns at 0.80 ps/um, which leaves 0.08 ns of the 0.75 ns budget before the derate on unshared clocks.
     - moderate
     - Wire length restated in the port budget table. Open: the configuration registers move toward the middle of the strip, since the wire alone takes more than the top's 0.50 ns.
     - flat timing (not run yet)
   * - RV3-7
     - The IR budget counted only the slice feed. The drop along the 0.032 um M7 straps to the chip's feed points, the queue macros under one strap, and the 1% share at 0.63 V (6.3 mV) were not counted.
     - minor
     - The routed top dropped 1.52% at client queue 2 (run ``slc_top_route_3e``), where the queue's M4 rails were fed by the core's M5 straps 5.4 um apart. Each queue now has its own M5 straps 2.16 um apart, and the routed top drops 0.78% (VDD) and 0.90% (VSS), within its 1% (run ``slc_top_route_4``). The plan's IR budget now says that the strip and the queues have no estimate of their own and rest on the sign-off figure, and that the drop along the M7 straps falls to the chip's grid, since sign-off feeds the top at its straps.
     - ``signoff`` ir at the top
   * - RV3-8
     - The plan gave the slice die as 237.3 x 149.6 um where the top uses 238.248 x 150.12 um from the slice LEF, and 7,013 flops where the clock tree counts 7,105.
     - minor
     - Figures brought into line with the slice LEF and the current netlist.
     - check of the documents
   * - CL-1
     - The slice views carried no transition limit on their input pins, so the top's repair and sign-off left slow edges there. Flat timing of the final top of run ``slc_top_route_10`` found 299 pins over their 320 ps limit at SS, 292 of them the first cells behind slice inputs, worst 944.9 ps (``scan_in[0]`` of slice 1, 409 um from a BUFx12f) and 899.0 ps (``cfg_set_mask[112]`` of slice 3, one BUFx6f shared by slices 2 and 3 over 254 um). Revision B's ``cfg_no_promote`` reached slice 0 at 776.0 ps from one INVx13.
     - serious
     - The slice states a 220 ps edge at every data input (``SLICE_INPUT_SLEW_PS``), which its Liberty views carry as each such pin's ``max_transition``, so the top's repair and sign-off hold the top's wires to it. With the new views the top's repair before placement gave each slice its own configuration drivers, and on the rebuilt top of run ``slc_top_route_11`` flat timing reads the cells behind the slice inputs at 256.9 ps at most at SS, none over its limit. Four top pins fed by slice outputs were still over 320 ps in that flat reading (worst a top scan input 148 um from slice 2's ``scan_out[0]``, 493.3 ps at SS), because the views' output arcs read those edges lighter than the slice's own driver gives them; CL-9 covers them. Open: revision B's ``cfg_no_promote``, which after six arrangements of the change within its 39 cells (the last four in runs ``slc_top_b_5`` to ``slc_top_b_8``) still has one slice pin over 220 ps (234.9 ps, run ``slc_top_b_8``, ``runs/slc_top_b_5.rst``).
     - ``make slc_top-flat-timing``, ``make checks_b``, runs ``slc_top_route_10``, ``slc_top_route_11``, ``slc_top_b_3``
   * - CL-2
     - The views targets copied the constraints as they are, and they source the sign-off command's own script for the mean clock arrival, so an integrator without that installation could not read them.
     - moderate
     - Hand-off SDC written from the final database for each level, revision, mode and corner in plain SDC, with every port delay a number (``scripts/write_handoff_sdc.tcl``). Read back in ``sta`` with the final netlist and SPEF, each of the 24 files gives the sign-off run's worst setup and hold slack within 0.001 ps.
     - ``make *-handoff-check``, ``make slc_slice-handoff-break``
   * - CL-3
     - The README's worst-path excerpt held two ring crossings with 475 ps of slack, not the worst paths.
     - minor
     - Excerpts of the worst setup paths at SS (register to register, through a macro, port) and hold paths at FF for each level of each revision, from the runs that the README quotes, with what limits each in the run records.
     - ``make worst-paths``, ``runs/*_worst_paths.txt``
   * - CL-4
     - The slice's ECO handed its repeater step the timer's net names, so a slow net with brackets in its name was passed over without a word, as the top's had been until it was fixed there.
     - moderate
     - The step takes the nets' database names and stops on a net that is not in the database. A trial on run 10's routed slice with a 298 ps target repeated ``u_pipe0.result_victim_addr[11]``, which the old step skipped, and make on run 10's folder gave the same databases, netlist and DEF by MD5.
     - ``runs/slc_slice_eco_2.rst``
   * - CL-5
     - The bench accepted either value of a way mask (both revisions) or no-promote bit (revision B) for every lookup before the read-back after a write, also for results that left before the ring answered it, where the specification requires the old value. Revision B's two random runs drew the same no-promote values, and only the first no-promote case of ``+test=same_set`` was shown to catch a mutant.
     - moderate
     - The scoreboard follows the ring's answer times. A ring node that applies a write a handshake early now fails ``+test=random`` and ``+test=ways`` (way masks) and ``+test=same_set`` (CTRL), where it passed every earlier run. Random runs draw their no-promote bits from the seed, and scratch pipes whose no-promote gating fails only at distance 2 or 3 fail ``+test=same_set``.
     - ``+test=same_set``, ``+test=random``, ``+test=ways``
   * - CL-6
     - The pending row for the top's routability stated no miss: the routed tops have no overflow and no router violation.
     - minor
     - The row is moved to the README's open items with a measured figure. The vertical tracks of the west strip's east half carry 33.9% of their capacity in signal wire over the whole height of the final top of run ``slc_top_route_10``, the west half 8.4% (``scripts/strip_usage.py``).
     - ``scripts/strip_usage.py`` on the final DEF
   * - CL-7
     - The top's post-route ECO had no remedy for a pin that the old wires beside it leave without an access point. Release candidate run 1 stopped in the ECO's third round on the scan input of ``u_status_copy.copy_way_mask[53]`` (DRT-1231), a pin on a net that the round had not touched, after 5 h 0 min, with neither top signed off. Revision B's change had met the same error and had been given a reroute of its neighbours; the top's ECO had not.
     - serious
     - The stage runs the repair step once more in a new session with the named pins, and that step takes up the wires of every net on a cell beside a moved cell or beside such a pin before routing. Routing again in the same session was tried first and left 66 violations that the router did not work on. Open until a run shows the new step through.
     - ``runs/release_1_0.rst``; the third round resumed on a copy of the run's build folder
   * - CL-8
     - One ``make signoff`` from an empty folder, with both revisions in it, does not end within one working session: the top's stages waited 19.8 minutes for one of make's two job slots, and revision A's checks waited for revision B's top.
     - moderate
     - Each revision's checks start once its own levels are signed off (b051d5b); the next candidate runs at ``make -j3`` with nothing beside it. Open until a run shows the wall time.
     - ``runs/release_1_0.rst``, stage times
   * - CL-9
     - The top left slice outputs over the capacitance limit that the slice views carry, the pin's own capacitance plus the 5 fF of the slice's constraints. On the top of run ``slc_top_route_12`` sign-off found eight such pins (``u_slice0/p0_parity_error`` 32.55 fF against 20.98), and flat timing read 323.0 ps at the top buffer behind ``p1_flush_ack`` of slice 0. The ECO's ``repair_design`` counted them and inserted nothing, since a net driven by a block pin gets no estimated tree on extracted wires.
     - serious
     - The top's ECO measures each slice output's load beyond its own pin and gives a pin within 1 fF of the limit a BUFx4 just outside the slice beside it. On a copy of run 12 (run ``slc_top_route_13``) nine pins got one, sign-off's electrical check and flat timing found no pin over its limit, and every other check of the whole sign-off passed. Open until a ``make signoff`` from an empty folder shows it.
     - ``signoff`` electrical at the top, ``make slc_top-flat-timing``, ``runs/slc_top_route_13.rst``
   * - CL-10
     - The top's ECO, run from the start on the routed top of release candidate run 1 with the slice output buffers, stopped in its second round: the resizer's setup repair stalled at -6.7 ps and then could not build an 8-pin net's tree from its incremental global route (RSZ-0074). Estimating changed nets from placement from that round on, as the fourth round already does, stopped ``repair_design`` at once with EST-0104.
     - serious
     - When the same net stops setup repair twice, the repair runs again with fewer moves (unbuffer, threshold swap, sizing, pin swap, then fewer), and after the last leaves the rest to the next round. On a new build whose first round repeated the rehearsal's, the second round got past the stop with threshold swaps and sizing and met. Closed for this net; a release run from an empty folder has not yet run through it.
     - ``runs/slc_top_route_14.rst``

Both Murphi models end without error, as *Bakewell-SLC Murphi models* records. Bench results will be recorded with the runs.
