slc_top: routed run of the committed flow, and the post-route ECO
=================================================================

Run ``slc_top_route_3e`` left the top 144.9 ps short of setup at SS, with
896 slew misses, 57 clock pins over the 60 ps clock-pin slew limit and hold
misses from the slices' scan outputs, all after a repair on placement
parasitics only. This run takes the committed flow through routing on the
slice's views rewritten from its ECO'd database (run ``slc_slice_eco_1``),
and adds a post-route ECO stage for the top (``flow/slc_top/eco.tcl``,
``make slc_top-eco``) from which the final stage now starts.

Why the repair after the tree missed
------------------------------------

The database of run 3e was timed twice in one session at SS with sign-off's
libraries: once on the placement estimate of the platform's ``setRC.tcl``,
once on its extraction (``5_4_eco_route.spef`` is the same extraction that
sign-off reads)::

   placement estimate   worst setup   +6.49 ps   TNS       0.00 ps
   extraction           worst setup -144.93 ps   TNS -33,473.30 ps

On the worst path (``g_client[2].u_steer.request_valid`` to
``g_client[1].u_steer.request_pipe[1]``, 15 cells of the client grant loop)
the loads read 8.7 fF against 16.9 fF on the last gate and 30.8 fF against
47.1 fF on a buffer with 20 loads. Over all 32,815 signal nets the extracted
wire capacitance was 1.32 times the estimate, 1.40 times on nets of 5 to
20 fF (estimated) and 1.04 times on nets under 1 fF. A uniform scale of the
estimate does not reproduce the routed timing: at 1.35 times the estimate's
resistance and capacitance the worst path moved to the slice status nets
(``idle[3]``, -301.7 ps), which the router takes on the upper layers, and the
TNS read only -2.2 ns. So the remaining repair is made on the extraction,
after routing.

The top's own tree also read later on the routed wires than on the estimate
against the slice pins: 57 ps by the flow's measure in run 3e, 87 ps from
the latest slice pin on the extraction (top registers 882.0 ps, slice
registers 795.2 ps). The tree stage now aims the trunk 60 ps early
(``SLC_TRUNK_ROUTED_LATE_PS``), so that the hold repair after the tree, on
placement parasitics, already sees the top registers where routing will put
them, and the ECO takes out whole trunk stages for the rest.

The ECO stage
-------------

Two OpenROAD sessions, as in the slice's ECO: the first extracts the routed
database, the second reads that SPEF for each corner and:

* takes out the last BUFx2 stages of the trunk delay, one for each 25 ps
  that the top's mean register arrival at SS stands after the slices'
  registers (latest slice clock pin plus ``SLC_SLICE_INSERTION_PS``);
* splits each clock leaf net whose sinks see over 55 ps at SS into two
  groups by location, the far group on a BUFx12 of its own fed from the same
  net as the leaf buffer (on run 3e's wires the slew at SS was about 5 ps
  over that at TT, where the limit of 60 ps applies);
* steps up the driver of each net over 300 ps of slew, then ``repair_design``
  with 7% slew margin (registers and clock gates keep their size);
* ``repair_timing -setup`` (sizing, buffering, threshold swaps within LVT and
  RVT) with 10 ps of margin, and ``repair_timing -hold`` with 5 ps;
* locks every unchanged cell, legalizes the new and resized ones, takes the
  wires off every net whose pins changed, routes those globally and in
  detail (the clock nets' rule set aside while routing, as in the slice),
  fills and writes ``eco.odb``, then extracts it again and reports.

Trial on run 3e's routed database
---------------------------------

A first trial on a copy of run 3e's routed database read exactly sign-off's
figures before the repair (setup -144.93 ps, hold -69.25 ps). With 10 ps of
hold margin and three trunk stages out (top registers then near the slices'),
the repair ended at +10.3 ps of setup and +10.0 ps of hold on the stale
extraction, with 203 cells resized, 156 of them threshold swaps, 124 slew
buffers and 948 hold buffers: 1,346 cells to place and 2,618 nets to route.
Its detailed route left 19,395 violations after the first pass and was
stopped in the second pass, 25 minutes in, when the top's own routing
started beside it (both near 21 GB). Most hold buffers went on paths that had
0 to 10 ps before, so the stage now keeps 5 ps of hold margin.

Routing of the committed flow
-----------------------------

The flow ran from synthesis (the top's constraints changed: the four tied
result bits, below) at eight threads: synthesis to placement in 6 minutes,
the tree in 4.4 minutes, global routing in 5.6 minutes and detailed routing
in 38 minutes, with no router violation (14,578 markers after the first
pass, then 3,322, 3,152, 160, 8, 0). The tree stage, aiming 60 ps early,
put 10 trunk delay stages in (13 in run 3e), and its hold repair on
placement parasitics put in 5,593 hold buffers at 20 ps of margin.

Read on the extraction of the routed database, the top's registers came at
776.9 ps against 775.3 ps for the slices' registers at SS, so the trunk
needed no change. Setup, though, was far worse than in run 3e::

   routed top (extraction)  setup -469.71 ps, TNS -81,650.2 ps (SS)
                            hold   -58.23 ps (FF), 107 endpoints under 0, 211 under 5 ps

   g_client[2].u_steer.request_pipe[3]$_SDFF_PP0_/D from u_walker.walk_pointer[0]
     _28184_/Y (NOR2x1_ASAP7_75t_R)   26.4 fF  418.6 ps slew  228.3 ps
     _28192_/Y (AND3x1_ASAP7_75t_R)   32.1 fF  506.7 ps slew  229.4 ps
     launch clock 751.6 ps, capture clock 678.2 ps

The walk pointer fans out to the steer targets of all four clients, which
stand along the 639 um strip, and single-drive gates were left driving 26 to
32 fF of routed wire.

First ECO attempt (5_4_eco, stopped in global routing)
------------------------------------------------------

The first attempt split 30 clock nets ahead of the repair, upper tree nets
among them (``clknet_0_clk``, ``clknet_4_*``, the ring clock's nets). The new
nets have no extracted wire in that session, so whole subtrees read early,
and the hold repair then found 1,343 endpoints under its 5 ps margin, where
the routed top had 211 at FF, and put in 2,823 hold buffers::

   [INFO RSZ-0094] Found 1141 endpoints with setup violations.
   [INFO RSZ-0051] Resized 266 instances: 57 up, 0 up match, 0 down, 209 VT
   [INFO RSZ-0046] Found 1343 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2823 hold buffers.
   eco: 4141 cells placed, 6871 nets to route
   [ERROR GRT-0116] Global routing finished with congestion.

The incremental global route of 6,871 nets left 544 overflowing edges
beside the existing wires and stopped. The stage now repairs first, on the
extraction, and splits only leaf nets (every sink a register or a macro)
after the repairs.

The ECO in two rounds
---------------------

Round 1 (``make slc_top-eco NUM_CORES=12``) repaired on the extraction of
the routed database and routed the changed nets; round 2 repeated the stage
on round 1's database (run by hand with ``SLC_ECO_ROUNDS=2`` and the same
script; the committed stage runs both rounds). Figures are those the stage
prints, from a new extraction after its routing, with both corners loaded
(SS for setup, the worse of SS and FF for hold)::

   round 1  repair   863 setup endpoints, 142 resized (105 threshold swaps),
                     137 slew buffers, 244 hold buffers (139 endpoints),
                     8 clock leaf nets split; 647 cells placed, 1,272 nets
                     routed (19,924 markers after the first pass, 0 after the
                     fifth; detailed route 13.4 minutes at 12 threads)
   round 2  repair   357 setup endpoints, 49 resized (37 threshold swaps),
                     22 slew buffers, 123 hold buffers (69 endpoints), one
                     trunk stage out, 2 clock leaf nets split; 217 cells
                     placed, 442 nets routed (6,480 markers, then 0)

   ==================  ============  =========  ===========  =============
   Figure              routed        round 1    round 2      ECO's own
                                                             estimate
   ==================  ============  =========  ===========  =============
   Setup WNS at SS      -469.71 ps   -89.88 ps  -101.49 ps   +10.1, +10.6
   Setup TNS at SS     -81,650 ps    -8,318 ps  -11,828 ps   0
   Hold WNS             -58.23 ps    -22.59 ps    +2.10 ps   +5.0
   Top registers        776.9 ps     807.9 ps     776.6 ps
   Slice registers      775.3 ps     794.3 ps     794.3 ps
   ==================  ============  =========  ===========  =============

The rounds do not converge. Each round's repair reads the old extraction for
every net that it changes, and its own estimate after the repair (+10 ps)
says nothing of the wires that the router then gives those nets. Round 2's
worst slews (931 ps) sit on BUFx2 that ``repair_design`` put at both ends of
nets that cross the slice column: a repeater at x = 288.9 um (the east strip)
drives one at x = 45.8 um (the west strip) through 243 um of wire, since no
cell can stand over the slices. These are the slice status outputs that
leave each slice on its east edge (review finding RV3-5). Their drivers
would have been stepped up by the stage's first step in a further round,
but that round would bring stale wires of its own. The legalizer also moved
new cells by up to 96.7 um in the crowded west strip, because every other
cell is locked.

Routing the changed nets also moved the clock: the top registers read
31 ps later after round 1 (776.9 to 807.9 ps) and the slice pins 19 ps later,
although no tree buffer changed. The router reroutes the clock wires that it
tears up near new cells without their double-spacing rule, which is set
aside while routing.

Where the wire goes
-------------------

The congestion map of the final database (``runs/pictures/
slc_top_route_4_congestion.png``) shows why the routed wires are so much
longer than the estimate: the east half of the 48 um strip, against the
slices' west edges where their lane and result pins stand, is red over most
of the die's height and worst beside the four queue macros at mid-height.
The router detours there, so a net that the estimate takes as its Steiner
length comes out longer, and the nets of 5 to 20 fF, the strip's own logic,
gain the most (1.40 times). The next floorplan wants more room for the
top's logic than a 48 um strip (or part of it in the east strip and the
channels), and the slice status outputs on the west edge (RV3-5), so that no
net has to cross the slice column.

Sign-off
--------

``make -o slc_top-eco slc_top-final`` wrote the GDS, and the whole sign-off
run (``signoff run signoff/slc_top.toml --record``, eight jobs, 35 minutes
of it DRC) read it::

   setup/func/SS    -0.10149 ns, g_client[1].u_steer.request_valid to g_client[3].u_steer.request_data[51]/D; 382 of 10004 endpoints miss, by 11.83 ns in all
   hold/func        +0.7 ps (FF), +14.1 ps (TT), +28.2 ps (SS)
   removal/shift/SS -0.03737 ns, rst_n to u_core_reset.stage1/RESETN; 2 of 6 endpoints miss
   hold/shift/FF    -0.003837 ns, rst_n to g_client[2].u_queue.read_pointer[1]/D
   slew/func/SS     127 pins over; worst wire19851/A 0.931 ns (at most 0.32)
   slew/func/TT     clock pins: 85.693 ps (at most 60), u_crossbar.lane0_set[5]/CLK; 13 of 3566 pins over
   drop             0.78% (VDD), 0.90% (VSS), at most 1%
   rule/V1.S.3      79 markers, inside cells
   constrained      every endpoint constrained (the four tied result bits are constant by case analysis)

The verdict was FAIL only because the pending list still held rows for IR,
constraints and the record, which now pass; with those rows removed, and the
static crossing entry for the tied bits removed (a crossings-only run then
passed), what fails is what ``signoff/pending`` lists. Lock, design, bench,
coverage, mutants (28 of 30 and 20 of 20, the same two survivors), size,
equivalence, RTL, structure, gate-level simulation, placement, macros, grid,
routing, power, LVS, corners, parasitics, SDC, exceptions and goals passed.

Of the scripts that the command does not run: flat timing on both final
netlists read setup -101.5 ps and hold +23.2 ps at SS, hold +0.6 ps at FF,
and capture minus launch clock across the slice edges from -194.7 to
+94.7 ps at SS (-301.9 to +190.3 ps in run 3e); the scan shift simulation
passed on all nine chains of the top and both of the slice; the SLVT share
of the top is 0% (32,413 cells, LVT and RVT only); the floorplan check of the
placed top passed all 44 items once it followed the ring chain's six
repeaters to ``scan_out[8]``.

A third round (trial, not taken)
--------------------------------

A third round on a copy of the final database (``SLC_ECO_ROUNDS=3``, six
threads, scratch build) changed 44 cells and 101 nets and read setup
-125.85 ps and TNS -4,188.9 ps at SS after routing, hold +1.3 ps, and 118
slew misses, the worst again at 929 ps on new repeaters that
``repair_design`` put at both ends of the slice status nets. The TNS falls
round by round, the WNS does not, so the committed stage keeps two rounds.
