run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
slc_slice_place_1a,slc_slice,place,uncommitted,,,,,,,,detailed placement stopped (DPL-0033): 2746 row-end tap cells inside the partial blockages at the macro pin edges
slc_slice_place_1b,slc_slice,place,uncommitted,29.3,0.0,-3.4,363,,5932,38714,placed; global-route overflow over pipe 0's PLRU macro at the band's centre
slc_slice_place_1c,slc_slice,place,4888c01,,,,,,,,PLRU macros moved under the east tag macros; DPL-0033 on 63 well taps inside a partial blockage
slc_slice_place_1d,slc_slice,place,4888c01,-254.4,-1432.6,1.4,0,,5979,37412,soft blockages; placed; rst_n gates eight outputs without a register (in 0.60 ns + out 0.60 ns)
slc_slice_place_1e,slc_slice,place,4888c01,74.6,0.0,4.0,0,,5974,37347,false path from rst_n to the gated handshake outputs; 9858 cells added by repair had no supply connection
slc_slice_place_1,slc_slice,place,4888c01,74.6,0.0,4.0,0,,5974,37347,global_connect after detailed placement; supplies connected; early sign-off PARTIAL with lock sdc constrained exceptions taps passing
slc_top_place_1a,slc_top,place,uncommitted,-212.5,-112764.6,,,,3348,,stock timing- and routability-driven placement; grant loop between client queues and pipe arbiters 280 um apart; stand-in slice views
slc_top_place_1,slc_top,place,80ac0a7,-26.1,-28.7,-15.5,258288,,3445,25906,no routability mode; net weights 5 on 20%; setup repair after detailed placement; 25 um west strip overflows; stand-in slice views
slc_top_place_1w,slc_top,place,80ac0a7,22.7,0.0,,6874,,,,trial in a scratch copy with a 40 um west strip (die 270.432 um wide); not committed
slc_slice_route_0,slc_slice,place,uncommitted,53.6,0.0,-1.4,,,5949,38249,RTL changed in the working tree (36794b217bac); resynthesized and placed again before the clock tree
slc_slice_route_1a,slc_slice,cts,uncommitted,,,-186.2,,,,,stopped in hold repair: SRAM clock pins on the nearest leaf nets put the tag macros 220 ps after the registers
slc_slice_route_1b,slc_slice,cts,uncommitted,,,-45.8,,,,,one buffer per macro at leaf depth; hold repair stopped at RSZ-0060 after 8848 buffers
slc_slice_route_1c,slc_slice,cts,uncommitted,1.8,0.0,9.4,,,6917,49179,macros clocked one buffer early; 9466 hold buffers (10 ps margin); 17 clock pins over 60 ps at typical (estimate)
slc_slice_route_1d,slc_slice,grt,uncommitted,,,,0,,,,stopped in hold repair at 10 ps margin (taken for a loop on one scan input; it was converging)
slc_slice_route_1e,slc_slice,grt,uncommitted,-0.2,-0.2,6.0,0,,6948,49562,hold margin 6 ps; setup repair from -79.0 ps (clock-gate enables); 339 hold buffers; 30% routing usage
slc_slice_route_1f,slc_slice,route,uncommitted,,,,,4912,,,detailed route stopped at 50% of its first pass (10 min; 4912 violations so far) to end the session; no route.odb
slc_slice_place_2,slc_slice,place,066117d,32.7,0.0,,0,,6068,38290,scan chains by clock group (24 groups a chain); 18.8% SLVT; 51% utilization
slc_slice_route_2b,slc_slice,cts,uncommitted,,,-49.7,,,,,SRAMs fed by one buffer from clk_regs came out at 387 to 408 ps (target 266); stopped in hold repair
slc_slice_route_2c,slc_slice,cts,uncommitted,,,,,,,,two buffers a macro tried level by level; 30 s an estimate; stopped for being slow
slc_slice_route_2d,slc_slice,cts,uncommitted,0.3,0.0,5.1,,,,,gated branches balanced (24 BUFx12); SRAMs through 50 um repeaters; 1989 hold buffers
slc_slice_route_2e,slc_slice,grt,uncommitted,0.5,0.0,6.0,0,,,,port net as last feed level; 1946 hold buffers after the tree and 98 after global route; 29.9% routing usage
slc_top_place_2a,slc_top,place,uncommitted,-0.3,-0.3,,10011,,,,40 um west strip against the placed slice outline and pins (stand-in views); vertical overflow in the client band
slc_top_place_2b,slc_top,place,uncommitted,1.7,0.0,,10040,,,,lane registers placed beside their slice pins; wire -2.8% and overflow unchanged
slc_top_place_2c,slc_top,place,uncommitted,-35.7,-35.7,,937,,,,44 um west strip; overflow in the client band
slc_top_place_2d,slc_top,place,uncommitted,-0.6,-0.6,,421,,,,48 um west strip; 418 of the overflow is slice 1's init_done crossing the slice
slc_top_place_2e,slc_top,cts,uncommitted,,,-58846.9,,,,,hold repair hit a scan_en multicycle counted in clk periods (ring registers 61 ns late); flow SDC fixed with -end
slc_top_place_2,slc_top,place,uncommitted,-0.6,-0.6,,0,,3700,25602,48 um strip; trial global route after the tree 0 overflow; stand-in slice views
slc_top_cts_2,slc_top,cts,uncommitted,-73.8,,-76.7,,,,,slice spines levelled and 16 trunk delay buffers (top 751 ps and slice registers 752 ps); 10380 hold buffers; stand-in slice insertion 450 ps
slc_top_grt_2,slc_top,grt,uncommitted,,,,0,,,,first global route 0 overflow (771434 um); incremental route after repair_design stopped after 50 min
slc_slice_route_2e_final,slc_slice,final,uncommitted,-9.3,-26.7,-12.1,0,72,6385,,first whole sign-off run: setup 5 endpoints; hold 43 at pipe 1 tag macro 3; IR 1.68% at the SRAM clock buffers; V1.S.3 in 77 of 384 windows
slc_slice_route_2_eco,slc_slice,eco,uncommitted,-15.8,-134.3,-12.1,,,,,ECO on the routed database: incremental global route wrote guides for every net; detailed route broke 4473 nets and crashed
slc_slice_route_2g,slc_slice,final,9d55e7b,-1.9,-4.1,-30.5,0,72,6606,44860,whole sign-off: setup 3 endpoints; hold 8 scan inputs of ungated config registers; IR 0.84%; clock slew 49.5 ps; 4430 hold buffers after the tree at 15 ps margin
slc_top_cts_3a,slc_top,grt,uncommitted,-43.0,,-14.8,0,,,,real slice views (insertion 371 ps); stacked trunk buffers moved 50 ps by legalization; slice 3 gate enable
slc_top_cts_3b,slc_top,cts,uncommitted,-22.4,,9.6,,,,,trunk levelled after legalization (scratch copy)
slc_top_cts_3d,slc_top,cts,uncommitted,35.1,,9.8,,,,,BUFx12 after each slice gate; slice reset false path repeated at the top (scratch copy)
slc_top_route_3e,slc_top,final,uncommitted,-144.9,-33470,-697.7,0,79,3893,31672,first routed top and GDS; whole sign-off run FAIL (slack slew clock slew IR crossings); repair after the tree only
slc_top_route_3f,slc_top,grt,uncommitted,,,,0,,,,same databases as 3e up to global route; stopped by an edit of orfs.sh while it ran
slc_top_route_3g,slc_top,grt,uncommitted,-9.0,,,,,,,repair after global route then a second global route in the session: did not converge; stopped
slc_top_route_3i,slc_top,cts,uncommitted,,,,,,,,trial global route in the tree stage; trunk change then EST-0104
slc_top_route_3l,slc_top,cts,uncommitted,-9.3,,,,,,,trial global route in the tree stage; GRT-0232 in legalization after hold repair
slc_slice_eco_1,slc_slice,final,fad1437,8.4,0.0,10.2,0,72,6609,44883,post-route ECO (62 cells); whole sign-off OPEN on V1.S.3 only
slc_top_eco_4a,slc_top,eco,uncommitted,,,,544,,,,first top ECO on the routed committed flow: 30 clock nets split ahead of the repair; 2823 hold buffers; incremental global route stopped on congestion (GRT-0116)
slc_top_eco_4_round1,slc_top,eco,6d0a19d,-89.9,-8318,-22.6,0,,,,ECO round 1 on the extraction of the routed top (-469.7 ps before): 647 cells placed and 1272 nets routed; 0 router violations
slc_top_route_4,slc_top,final,6d0a19d,-101.5,-11828,0.7,0,79,3966,32413,committed flow routed with its two-round post-route ECO; whole sign-off run: setup 382 endpoints; slew 127 pins; clock-pin slew 13 pins; shift rst_n removal -37.4 ps; IR 0.78/0.90%; hold in functional mode met
slc_top_trial_5a,slc_top,cts,uncommitted,-357.2,-186343,,,,,,place density 0.35 (from 0.60) on the slice views of slc_slice_eco_1; setup read on a fresh global route after the tree (run 4's tree read -354.9 ps and -35978 ps that way); 5544 hold buffers
slc_top_trial_5b,slc_top,cts,uncommitted,-131.3,-17812,,,,,,as 5a with repair on signal wires 1.3 times the placement estimate; 3119 hold buffers
slc_top_trial_5c,slc_top,grt,uncommitted,,,,47,,,,place density 0.60 and wire scale 1.3: global route stopped with 47 vertical overflows in a band across the 48 um strip at y = 333 to 338 um (GRT-0116)
slc_top_trial_5d,slc_top,grt,uncommitted,-53.9,-1592,,0,,,,as 5c with the west strip widened to 52 um (die 298.944 um wide): global route with no overflow; setup read on a fresh global route; 5402 hold buffers
slc_slice_route_5,slc_slice,final,a97d4f6,9.2,0.0,9.1,0,76,6569.2,44401,status outputs on the west edge; rebuilt from synthesis; whole sign-off FAIL on 3 scan-enable pins at 322.8 ps slew at FF (electrical) and open on V1.S.3
slc_top_route_5,slc_top,final,1867fe0,-12.1,-12.1,-10.1,0,129,4067.1,32988,52 um strip and repair on wires x 1.3 with the slice of slc_slice_route_5; routed -59.2 ps before the ECO; whole sign-off: one output path -12.1 ps (SS); hold -3.7 ps (FF); shift removal -10.1 ps (FF); 3 slews; clocks and IR pass
slc_top_route_5_eco3,slc_top,eco,uncommitted,6.8,0.0,5.3,,,,,trial third ECO round on the round-2 database: flow SDC read again and incremental global routing; ECO's own figures after routing (both corners loaded); 2 slews at 322.5 and 320.1 ps; not taken to sign-off. Without incremental routing the round stopped with a segmentation fault in repair_timing
slc_top_route_5_eco,slc_top,final,35088f4,12.6,0.0,4.5,0,132,4057.4,32860,"three-round ECO stage (port budgets read again, incremental global routing) rerun from the routed database of slc_top_route_5: whole sign-off meets every timing check; 6 slews up to 329.2 ps"
slc_top_eco_trial_6a,slc_top,eco,uncommitted,9.7,0.0,4.0,,,,,one more ECO round on the three-round database of slc_top_route_5 with the flow SDC's slice-edge hold margins and one slew repeater halfway on 195 nets; 21 repeater inputs over 320 ps (460.7 ps); flat timing hold -1.6 ps at FF (from -7.3 ps)
slc_top_eco_trial_6b,slc_top,eco,uncommitted,11.9,0.0,1.7,,,,,as 6a with a chain of repeaters one per 120 um (203); 22 repeater inputs over 320 ps (454.7 ps)
slc_top_eco_trial_6c,slc_top,eco,uncommitted,8.7,0.0,2.9,,,,,as 6a with one repeater per 60 um (457); 13 pins over 320 ps (410.1 ps); a rerouted 52 um stretch extracted at 40.1 fF and 6.4 kOhm
slc_top_eco_trial_6d,slc_top,eco,uncommitted,13.5,0.0,4.6,,,,,as 6a counting only pins with a slew limit: 21 BUFx3 drivers to BUFx4 and no repeater; no pin over 320 ps
slc_slice_route_6,slc_slice,final,064bad7,8.7,0.0,9.1,0,28,6569.5,44402,make signoff from a clean checkout; router V1 spacing 30 nm (V1.S.3 178 to 63 full-chip; 63 are supply vias beside scan-flop cuts); two-round ECO; whole sign-off open on DRC only once the stale electrical row is gone
slc_top_route_6_pdnrepair,slc_top,route,566b4da,,,,,,,,"make signoff's top route with the router's 30 nm V1 spacing and its supply-cut repair on V1 (REPAIR_PDN_VIA_LAYER): 63933 and 41032 violations after iterations 0 and 1 (13133 and 3245 in slc_top_route_5), 49281 of them V1 cut spacing; stopped"
slc_top_route_6_v1,slc_top,route,c132098,,,,,,,,"as slc_top_route_6_pdnrepair without the repair: the same 63933 and 41094 violations after iterations 0 and 1; stopped, and the top now routes without the V1 spacing"
slc_top_route_6,slc_top,final,4de1987,12.0,0.0,5.0,0,49,4151.4,34268,"make signoff from a clean checkout on the slice of slc_slice_route_6; routed without the router's V1 spacing; three-round ECO counting only limited pins; whole sign-off FAIL on the record check (runs/signoff.csv then held text) and open on DRC and levels; every timing check, slew and IR pass; flat timing +8.7 ps setup (SS) and +5.0 ps hold (FF)"
slc_top_route_6_signoff2,slc_top,final,a884de1,12.0,0.0,5.0,0,49,4151.4,34268,second whole sign-off run of slc_top_route_6 with numbers only in runs/signoff.csv: FAIL on the record check again (drc_violations and ir_drop_pct recorded but not measured by it); open on DRC and levels; everything else passes
slc_slice_route_7,slc_slice,final,8958b11,9.4,0.0,8.1,0,0,6569.9,44403,make signoff resumed from the ECO of slc_slice_route_6 with flow/scripts/v1_clear.tcl: 66 scan flops mirrored away from the supply via stacks; SIGNOFF PASS (second whole run on commit 26c2c5e after the stale DRC pending row went); no V1 marker in a full-chip run of the deck's V1 rules
slc_top_route_7,slc_top,final,8958b11,11.6,0.0,5.1,0,0,4090.6,33417,make signoff on the slice of slc_slice_route_7; three-round ECO; whole sign-off FAIL on electrical only (two loads of one BUFx5 net at 360 and 357 ps at SS; the repeater step's far half centred on the driver); DRC levels and record pass; flat timing -37.2 ps setup (SS) and -0.3 ps hold (FF) on two top port paths
slc_top_route_7b,slc_top,final,1f61ab5,10.8,0.0,5.3,0,0,4090.5,33413,the ECO of slc_top_route_7 rerun on its routed database with two-means groups for nets whose far half centres on the driver; whole sign-off SIGNOFF PASS (29 checks); flat timing -27.7 ps setup at SS on the req3_ready port path
slc_top_eco_trial_8,slc_top,final,0522626,12.6,0.0,5.1,0,0,4143.7,,"the ECO of slc_top_route_7 rerun on its routed database with the trunk levelled to the mean of the slice pins plus 341.4 ps (two more trunk stages out; 932 hold buffers in round 1); flat timing passes (+9.5 ps setup SS, +5.1 ps hold FF); whole sign-off FAIL on electrical only: one net with brackets in its name skipped by the repeater step (413 ps at SS)"
slc_slice_route_8,slc_slice,final,2a06208,9.4,0.0,8.1,0,0,6569.9,44403,make -j2 signoff NUM_CORES=8 from an empty build folder; every stage ran; final netlist LEF and Liberty identical to slc_slice_route_7 (MD5); SIGNOFF PASS (27 checks)
slc_top_route_8,slc_top,final,c37d314,-0.9,-0.9,5.0,0,0,4144.6,34150,the same make from an empty build folder; routing identical to slc_top_route_7; ECO with the slices' mean as trunk goal and the repeater name fix (53 slew repeaters); three rounds end at -0.87 ps on one steering endpoint; whole sign-off FAIL on slack only; make checks pass except flat timing (-0.9 ps SS on the same endpoint)
slc_top_route_8b,slc_top,eco,f674791,-5.2,,5.0,0,,,,fourth ECO round resumed on the database of slc_top_route_8: one pin swap read +10.9 ps on the estimate and -5.17 ps after routing; not signed off
slc_top_route_8c,slc_top,final,2006504,21.9,0.0,5.0,0,0,4144.8,34150,"fourth ECO round (20 ps setup margin and no pin swap) resumed on the third-round database of slc_top_route_8: met +21.88/+5.03 after routing; whole sign-off SIGNOFF PASS (29 checks); flat timing passes (+9.5 ps setup SS inside slice 2, +5.0 ps hold FF)"
slc_top_route_9,slc_top,final,9fd4285,21.9,0.0,5.0,0,0,4144.8,34150,"make -j2 signoff NUM_CORES=8 on commit 9fd4285 in a copy of run 8's build folder: only the top's ECO stage reran (rounds 1 to 3 as run 8, round 4 met +21.88/+5.03), final netlist identical to slc_top_route_8c; both levels SIGNOFF PASS; every script of make checks passes; the command ended with status 0"
slc_slice_route_10,slc_slice,final,99b340d,9.4,0.0,8.1,0,0,6569.9,44403,make -j2 signoff NUM_CORES=8 from an empty build folder in one command; global route wrote a database with another SHA-1 than run 8 (same repair lines); final netlist DEF LEF and Liberty identical to slc_slice_route_8 (MD5); SIGNOFF PASS (27 checks)
slc_top_route_10,slc_top,final,99b340d,21.9,0.0,5.0,0,0,4144.8,34150,the same make (287 min; checkout at 64d7fef for the sign-off runs: bench and documents only); databases up to routing identical to slc_top_route_8; ECO loop ran four rounds to the database of slc_top_route_9 (MD5); SIGNOFF PASS (29 checks); every script of make checks passes; status 0
slc_slice_b_1,slc_slice,final,eb54fac,6.9,0.0,8.1,0,0,6576.5,44462,revision B: the no-promote change (59 cells added; none moved) on the database of slc_slice_route_10 by make; SIGNOFF PASS (29 checks; run with --record)
slc_top_b_1,slc_top,final,3231948,21.0,0.0,5.0,0,0,4152.4,34189,revision B top (39 cells added; none moved) on slc_top_route_10 relinked to slc_slice_b_1's abstract; 29 checks pass; electrical fails: 5 pins on the QN net of u_config.no_promote[0] over 320 ps at SS (worst 377.7 ps)
slc_top_b_2,slc_top,final,3801f30,21.0,0.0,5.0,0,0,4152.7,34189,the same with SDFHx4 CTRL[11:8] registers; SIGNOFF PASS (30 checks; run with --record); levels reads slc_slice_b_1
slc_slice_eco_2_trial,slc_slice,eco,953ee9e,4.7,,10.5,,0,,,one ECO round on a copy of slc_slice_route_10's routed slice with the slew target lowered to 298 ps: u_pipe0.result_victim_addr[11] (298.7 ps) got repeater slew_rep_4 and read 155.5 and 41.0 ps after routing; the script before the fix passed over it (its trial was stopped by the out-of-memory killer in detailed routing); slack figures are the ECO's own after routing
slc_slice_eco_2,slc_slice,final,953ee9e,9.4,,10.5,0,0,,,make slc_slice-eco slc_slice-final NUM_CORES=8 in a copy of run 10's build folder with the ECO's net lookup fixed: the ECO reran (43 min) and wrote eco.odb identical to slc_slice_route_10 (MD5); final stage up to date; rerun with its stamp removed (220 s): final ODB netlist and DEF identical and GDS identical but for its header dates; slack figures are the ECO's own after routing; no sign-off run
slc_slice_signoff_11,slc_slice,signoff,f6e9ecd,9.4,0.0,8.1,0,0,6569.9,44403,whole sign-off of the database of slc_slice_route_10 with the bench that checks configuration writes by the ring's answer times; SIGNOFF PASS (29 checks)
slc_slice_b_signoff_11,slc_slice,signoff,d775024,6.9,0.0,8.1,0,0,6576.5,44462,whole sign-off of the database of slc_slice_b_1 with revision B's tightened bench; SIGNOFF PASS (30 checks)
slc_top_route_11,slc_top,final,69e42b5,9.5,0.0,5.0,0,0,4233.5,35319,"top rebuilt from synthesis on slice views with a 220 ps max_transition on every data input (make in a copy of run 10's folder); ECO round 4 resumed by hand after eight stops (RSZ-0074 and segmentation faults); first sign-off run failed only record (cell area 4233.5 against 4144.8), the second with --record SIGNOFF PASS (29 checks); flat timing: cells behind slice inputs 256.9 ps at most, 4 top pins fed by slice outputs over 320 ps (493.3 ps)"
slc_top_b_3,slc_top,final,7564687,17.0,0.0,-4.0,0,0,,,"revision B (39 cells, none moved) on the top of slc_top_route_11; ECO reroutes the nets of every cell beside a cell on a changed net (3094 nets) after DRT-1231 twice; sign-off with --record FAIL: electrical (13 cfg_no_promote slice pins over 220 ps, 980.2 ps) and hold -4.0 ps at FF on one scan input; 28 other checks pass"
slc_slice_route_12,slc_slice,final,75b8678,9.4,0.0,8.1,0,0,6569.9,44403,release candidate run 1 (make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--release from an empty build folder on a new machine): eco.odb final.v and final.def identical to slc_slice_route_10 (MD5); release sign-off SIGNOFF PASS (28 checks)
slc_slice_b_2,slc_slice,final,75b8678,6.9,0.0,8.1,0,0,6576.5,44462,release candidate run 1: revision B's slice (59 cells added); release sign-off SIGNOFF PASS (29 checks)
slc_top_route_12,slc_top,final,4cfa1b9,7.6,0.0,1.2,0,0,4231.0,35265,release candidate run 1's top: routed -149.4/-19.2 ps; ECO rounds 1 and 2 after routing -77.3/-53.5 and -3.2/+4.9 ps; round 3 stopped on DRT-1231 in the run and was resumed by hand on a copy with the new access-point step (SLC_ECO_ACCESS_PINS given): +7.6/+1.2 ps; final by make on the copy; whole sign-off (no --record) FAIL on electrical only: 8 slice output pins over the views' capacitance limit (u_slice0/p0_parity_error 32.55 fF against 20.98); flat timing 1 pin over 320 ps (place17614/A 323.0 ps)
slc_top_route_13,slc_top,final,7ecbb0b,3.8,0.0,5.1,0,0,4232.4,35277,"top ECO gives each slice output pin within 1 fF of its capacitance limit a BUFx4 beside it (9 pins); round 3 redone by make on a copy of slc_top_route_12 (SLC_ECO_ROUNDS=3): met +3.8/+5.1 ps; final by make; flat timing PASS at every corner and mode (0 pins over); whole sign-off (no --record) 28 checks pass, electrical fails only on its now empty pending row; the first form without margin (f46b000) left u_slice3/p0_flush_ack at 25.35 fF against 25.1"
slc_top_b_5,slc_top,final,5714c5d,7.0,0.0,2.5,0,0,,,"revision B attempt 3 (CTRL register halfway between the pairs of slices as SDFHx4, one INVx8 per pair, ring copy on the register QN; 39 cells) on the top of slc_top_route_12, by make on a copy: flat timing FAIL, 16 pins over 320 ps at SS (worst eco_no_promote0_0/A 518.5 ps on about 560 um of QN wire); slice pins 194.3 to 295.9 ps against 220; cells behind them 298.0 ps at most; sign-off not run"
slc_top_b_6,slc_top,final,6410103,7.0,0.0,2.3,0,0,,,"revision B attempt 4 (near pair behind a BUFx4 repeater, ring copy held inverted, one AO21 a bit; 39 cells; register halfway between the pairs) on the top of slc_top_route_12, by make on a copy: flat timing FAIL, far inverter inputs up to 454.9 ps and five far slice pins 220.1 to 271.8 ps at SS; near pair 189.4 ps at most; whole sign-off: rtl failed on the inverted copies (no RTL partner), slack failed only on its emptied pending row, electrical open, the other checks passed; rtl passed once the copies were listed under [[retimed]]"
slc_top_b_7,slc_top,final,6410103,7.0,0.0,-20.8,0,0,,,"revision B attempt 5 (register a third of the way from the far pair, 39 cells) on the top of slc_top_route_12, by make on a copy: every cfg_no_promote edge within its limit at SS (slice pins 210.4 ps at most, far inverter inputs 319.1 ps at most); flat hold -20.8 ps at FF and -11.1 ps at TT from captured_data[8+bit] to no_promote[bit], the register on a clock leaf 75.7 ps later than its data register's"
slc_top_b_8,slc_top,final,15db85e,7.0,0.0,1.7,0,0,,,"revision B attempt 6 (each CTRL register joins its data register's clock leaf, 39 cells) on the top of slc_top_route_12, by make on a copy: flat hold +1.7 ps at FF; top cell inputs 293.0 ps at most; one slice pin over 220 ps (u_slice2/cfg_no_promote[1] 234.9 ps, the cells behind it 257.9 ps at most); flat timing fails only on revision A's place17614/A of that top (321.6 ps); sign-off not run"
slc_slice_route_13,slc_slice,final,a34ebfe,9.4,0.0,8.1,0,0,6569.9,44403,"built by make from an empty build folder on a new machine (make -j3 slc_top-route slc_slice_b-views NUM_CORES=8, working tree): eco.odb final.odb final.v final.def identical to slc_slice_route_10 (MD5); whole sign-off with the bench of e869fb9 SIGNOFF PASS (29 checks)"
slc_top_route_14,slc_top,final,8bf2cb3,5.1,0.0,5.0,0,0,4186.0,34641,"built by make from an empty build folder in the same tree; ECO round 1 as the rehearsal on candidate run 1 (18 slice output buffers, 500 cells, -70.35/-44.67); round 2 stopped on RSZ-0074 at net _07917_ under 7a247a0 (twelve attempts in each of two sessions); with the move ladder of 8bf2cb3 resumed by make from round 1's database (SLC_ECO_ROUNDS=2 3): round 2 met +1.50/+4.62, round 3 met +5.09/+5.02; whole sign-off (no --record) SIGNOFF PASS (30 checks); flat timing PASS at every corner and mode (setup +4.8, hold +5.0, 0 pins over); reserved M7 tracks clear, the broken copy fails"
slc_slice_b_3,slc_slice,final,8bf2cb3,6.9,0.0,8.1,0,0,6576.5,44462,"revision B's slice on slc_slice_route_13 (59 cells added), by make slc_slice_b-views in the same build; whole sign-off SIGNOFF PASS (30 checks)"
slc_top_b_9,slc_top,final,8bf2cb3,20.3,0.0,-2.5,0,0,4193.5,34680,"revision B's top (39 cells, far pairs INVx11, first routed) on slc_top_route_14 by make slc_top_b-final: every cfg_no_promote pin within 220 ps; the reroute of the 3021 nets beside the changed cells left u_slice0/cfg_slice_mask[28] at 234.1 ps (SS) and hold -2.5 ps at FF on u_config.captured_index[1] to set_mask[116]; flat timing fails only that hold path (setup +7.0); whole sign-off SIGNOFF FAIL: slack, electrical open, and power/ir/levels/record without revision B's slice report in the folder (those four passed in a --only run once slc_slice_b_3 was signed off); reserved M7 tracks clear"
