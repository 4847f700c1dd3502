slc_top: third routed run, on a repair that reads longer wires
===============================================================

Run ``slc_top_route_4`` missed setup by 101.5 ps at SS after two rounds of
its post-route ECO. Its repair before routing read a placement estimate
whose wire capacitance was 1.32 times too small for the routed nets, the
slice status nets crossed the slice column, and in shift mode the flow did
not time ``rst_n``. This run is the third attempt at the top's setup, with
the fixes below, on the rebuilt slice of run ``slc_slice_route_5``.

Trials at the tree stage
------------------------

Each trial ran the committed flow of the time through the clock tree on the
views of run ``slc_slice_eco_1``, in a worktree of its own. To judge it,
the tree database was routed globally again in a separate session at the
flow's layer adjustment (0.25), and timed at SS with sign-off's functional
SDC on the global-route parasitics (``estimate_parasitics
-global_routing``). On run 4's globally routed database that reading was -354.9 ps and
-35,978 ps of TNS, against -469.7 ps and -81,650 ps on the extraction of
its routed database, so it is closer to the routed figure than the
placement estimate (-9.5 ps) but still optimistic.

   =====  ===============================  ==========  ============  ====================
   Trial  Change against run 4             WNS (ps)    TNS (ps)      Notes
   =====  ===============================  ==========  ============  ====================
   (4)    none                             -354.9      -35,978       5,593 hold buffers
   5a     place density 0.35 (from 0.60)   -357.2      -186,343      5,544 hold buffers
   5b     5a, repair on wires x 1.3        -131.3      -17,812       3,119 hold buffers
   5c     density 0.60, wires x 1.3        (stopped)                 47 overflows
   5d     5c with a 52 um strip            -53.9       -1,592        5,402 hold buffers
   =====  ===============================  ==========  ============  ====================

A lower placement density was meant to spread the strip's cells over its
nearly empty west half, since the congestion of run 4 lay in its east half.
The cells did not move west, because the local density there stayed below
the target at 0.60 already (about 0.26 of the area in the 6 um columns
nearest the slices), and the wires between the lanes and the clients grew,
so the TNS rose five times. The density stays at 0.60.

Repair on signal wires 1.3 times the placement estimate
(``flow/slc_top/set_rc.tcl``, ``SLC_SIGNAL_RC_SCALE``, sourced in the
placement, repair and tree hooks and in the ECO) sized up the drivers that
the routed wires overload, such as the NOR2x1 and AND3x1 on the walk
pointer path that drove 17 to 27 fF at 270 to 420 ps of slew. At the 48 um
strip its larger cells and buffers left 47 vertical overflows in global
routing (GRT-0116), all in a band from y = 333 to 338 um across the whole
strip, at the middle of the client stack where the traffic of the clients
to the north and south slices crosses. With the strip widened to 52 um
(die 298.944 um wide instead of 295.056 um) trial 5d routed globally with
no overflow and read -53.9 ps and -1.6 ns.

The tree stage of these trials also showed that the tree buffers of the top
spread its registers' arrivals from 726 to 869 ps at SS on run 4's
extraction. The 18 registers that the tree stage had given a buffer of
their own for clock-pin slew came 67 ps after the others, so at the top the
stage no longer adds them (``SLC_CLOCK_SLEW_PS``), and the ECO's leaf split,
which puts a buffer beside the leaf buffer and keeps the depth, also takes
leaves that feed such a buffer: in run 4 one leaf fed one 95 um away and
broke the clock-pin slew limit at 13 registers.

Shift mode
----------

The flow SDC is the functional one with ``scan_en`` and ``test_mode`` free,
where ``rst_n`` has no hold check (it is asynchronous). In shift mode the
tester drives it in step with ``clk`` and the synchronizers pass it through,
and sign-off found removal at ``u_core_reset.stage1`` 37.4 ps short and
hold into a queue pointer 3.8 ps short. The flow SDC now keeps those checks
(``unset_path_exceptions -hold`` and the shift mode's input delays on
``rst_n``, with its setup left to sign-off's functional bound), and on run
4's final database it reads the same removal miss (-32.6 ps) that the flow
now repairs.

The run
-------

``make slc_top-final NUM_CORES=8`` ran the flow of commit 1867fe0 from
synthesis, on the views of run ``slc_slice_route_5`` (slice insertion at SS
380 ps, sign-off's figure):

   ==================  ==========  ==================================================
   Stage               Time        Result
   ==================  ==========  ==================================================
   synthesis           0.5 min     22,637 cells, 3,566 flops
   global placement    3.6 min
   placement repair    2.9 min
   clock tree          4.1 min     11 trunk delay stages, 5,284 hold buffers;
                                   setup +12.6 ps on the scaled estimate
   global route        3.4 min     0 overflow, 723,060 um
   detailed route      30.1 min    13,133, 3,245, 2,701, 67, 2, 2, 0 violations
   ECO, two rounds     36 min      time approximate
   ==================  ==========  ==================================================

The detailed route took 30 minutes, against 38 in run 4. The ECO's own
figures, from a new extraction after each round's routing, with both
corners loaded (SS for setup, the worse corner for hold)::

   ==================  ============  ============  ============
   Figure              routed        round 1       round 2
   ==================  ============  ============  ============
   Setup WNS at SS     -59.15 ps     -19.30 ps     +15.72 ps
   Setup TNS at SS     -1,081 ps     -32 ps        0
   Hold WNS            -8.83 ps      -29.78 ps     -3.71 ps
   Slew over 320 ps    (many)                      3 pins
   Top registers       791.1 ps      818.4 ps      815.6 ps
   Slice registers     798.7 ps      814.4 ps      814.4 ps
   ==================  ============  ============  ============

   round 1  70 slew buffers, 15 resized for setup, 36 hold buffers,
            157 cells resized in all, 12 clock leaf nets split (leaves up to
            149.7 ps at SS, the registers that the tree stage no longer
            buffers); 269 cells placed, 534 nets routed, 0 violations
   round 2  212 hold buffers (151 endpoints), 4 threshold swaps, 2 clock leaf
            nets split; 262 cells placed, 513 nets routed, 0 violations

Before the ECO the routed top read -59.2 ps, where run 4 read -469.7 ps and
-81.7 ns. The hold misses of round 1 came from its twelve leaf splits: the
new clock nets read without wires in the repair and with wires afterwards,
and round 2 repaired them. The trunk needed no change in either round.

Sign-off
--------

``signoff run signoff/slc_top.toml --record`` (eight jobs) on the final
database::

   setup/func/SS       registers +15.7 ps (u_crossbar.lane0_op[6])
   output_setup/func/SS  -0.012082 ns, u_core_reset.stage2$_DFF_PN0_/QN to req3_ready; 1 of 1020 endpoints
   hold/func/FF        -0.00371 ns, flush_ack[2]$_SDFF_PN0_/QN to idle[1]$_SDFF_PN0_/SI; 1 of 10008 endpoints
   removal/shift/FF    -0.010132 ns, rst_n to u_core_reset.stage2$_DFF_PN0_/RESETN; 1 of 6 endpoints
   slew/func/SS        3 pins over; worst place16603/Y 0.3403 ns (at most 0.32)
   clocks              pass (the clock-pin slew of run 4, 85.7 ps, is gone)
   ir                  0.79% (VDD), 0.90% (VSS)
   drc                 rule/V1.S.3: 129 markers in the 384 windows that the deck ran (of 1,920)
   lvs, routing, crossings, constrained, sdc, exceptions, gatesim, equiv, mutants: pass

The verdict was SIGNOFF FAIL only because ``signoff/pending`` still held a
row for the clocks, which now pass; the row is removed, and what fails is
what the list names. The IR split check reads 0.811% in the slice and
0.897% at the top, 1.708% together, within 2%.

The shift mode's removal miss fell from -37.4 ps to -10.1 ps and its hold
miss into the queue pointer is gone, but the flow still leaves the removal
check short at FF, and the functional setup miss is a port path: both are
read against a reference register chosen at the tree stage (below).

Why the ECO read the port path as met
-------------------------------------

The ECO loads the SDC that the flow saved after the tree stage. Its port
delays name a reference register that stood at the mean clock arrival on
the placement wires. Sign-off reads the project's SDC on the routed clocks
and picks the register again. On the final database, at SS::

   saved SDC                      req3_ready   +28.92 ps   stage2/RESETN removal +76.53 ps
   flow SDC read again            req3_ready   -12.08 ps   stage2/RESETN removal +40.03 ps

A change to the ECO reads the flow SDC again after the extraction. It was
tried as a third round on the round-2 database, in a scratch build: the
repair read -10.94 ps of setup and -11.01 ps of hold, then stopped with a
segmentation fault in ``repair_timing -setup`` (``rsz::VTSwapSpeedMove``,
``odb::dbInst::swapMaster``, ``grt::GlobalRouter::addDirtyNet``). A session
without the SDC change, with a 40 ps setup margin, stopped in the same place,
so the fault is not the SDC's. Two cell swaps made by hand in a session of
their own did not stop.

With ``global_route -start_incremental`` ahead of the repair and
``-end_incremental`` in place of the full global route, the third round ran
through (scratch build, six threads). Its repair put in 6 hold buffers and
one clock leaf split and resized 16 cells, and the detailed router ended
with no violation (9,948, 184, 72, 0 markers). Its own figures after routing,
on a new extraction with both corners loaded::

   worst slack max 6.81    worst slack min 5.27    tns max 0.00
   place17459/Y  320.00  322.53  -2.53 (VIOLATED)
   place16844/Y  320.00  320.12  -0.12 (VIOLATED)

The slews of the repair session read 450 to 1,055 ps on nets that the
extraction had under 320 ps, which suggests that the incremental global
router's parasitics replaced the extracted ones for the repair; the driver
step-up then changed nothing on those nets. This was not looked into
further. A step that put BUFx2 stages in front of reset-synchronizer pins
under the hold margin was in the trial script too, but never acted, and is
not kept.

The three-round ECO stage
-------------------------

The ECO stage now reads the flow SDC again, routes incrementally and runs
three rounds (commit 35088f4). ``make slc_top-final NUM_CORES=10`` reran it
from this run's routed database (every earlier stage was up to date), then
the final stage. The ECO's own figures after each round's routing:

   ==================  ============  ============  ============  ============
   Figure              routed        round 1       round 2       round 3
   ==================  ============  ============  ============  ============
   Setup WNS at SS     -59.15 ps     -6.92 ps      +12.43 ps     +12.62 ps
   Hold WNS            -8.83 ps      -17.79 ps     +3.79 ps      +4.55 ps
   Slew over 320 ps                                10 pins       6 pins
   ==================  ============  ============  ============  ============

   round 1  36 hold buffers, 12 clock leaf nets split; 269 cells placed,
            534 nets routed (10,497 markers after the first pass, then 0)
   round 2  79 hold buffers, 1 leaf split; 111 cells placed, 217 nets
   round 3  9 hold buffers, 1 leaf split; 17 cells placed, 35 nets

The stage took 49 minutes. With incremental routing the detailed router
rips up more than the edited nets (about 10,000 markers after its first
pass in round 1, against 19,924 for the same round of run 4 without it),
and round 1 ended at -6.9 ps where the full global route had left -19.3 ps.
The slews over 320 ps, all on repeaters that drive long strip wires, are
not mended in rounds 2 and 3: the repair session reads them through the
incremental router's parasitics, and its driver step-up and
``repair_design`` leave them.

Sign-off of the three-round database (``signoff run signoff/slc_top.toml
--record``)::

   setup/func          +12.6 ps at SS (u_config.set_mask[54] to u_config.set_mask[214]); every port path met
   hold/func           +29.3 ps (SS), +15.9 ps (TT), +4.5 ps (FF)
   hold/shift          +7.9 ps at FF, removal of rst_n at u_core_reset.stage2
   slew/func/SS        6 pins over; worst place16954/Y 0.3292 ns (at most 0.32)
   clocks              pass
   ir                  0.79% (VDD), 0.90% (VSS)
   drc                 rule/V1.S.3: 132 markers in 384 of 1,920 windows
   lvs, routing, crossings, constrained, sdc, exceptions, gatesim, mutants: pass

The verdict was SIGNOFF FAIL only on the pending row for the slack, under
which nothing failed any more. So every timing check of the top passes in
both modes at every corner, and the slack row of ``signoff/pending`` is
removed; with it gone, ``signoff run --only slack,electrical`` passes slack
and leaves electrical open. The scan shift simulation
passed on all nine chains, and the top has 32,860 cells, none of them SLVT.
Flat timing on the new netlist::

   flat_timing slow: setup worst slack -26.7 ps, total negative slack -26.7 ps
   flat_timing slow: hold worst slack 2.7 ps, total negative slack 0.0 ps
   flat_timing slow: 7592 paths across slice edges, capture minus launch clock -240.8 to 153.9 ps
   flat_timing fast: hold worst slack -7.3 ps, total negative slack -17.0 ps
   flat_timing fast: 7592 paths across slice edges, capture minus launch clock -133.7 to 90.0 ps

Flat timing times the ports against its own reference and the slices
through their netlists and SPEF, where sign-off reads the slices' views;
its misses are listed under ``flat_timing`` in ``signoff/pending``.

Other scripts
-------------

Flat timing on both final netlists (``make slc_top-flat-timing``)::

   flat_timing slow: setup worst slack -58.9 ps, total negative slack -58.9 ps
   flat_timing slow: hold worst slack 12.3 ps, total negative slack 0.0 ps
   flat_timing slow: 7592 paths across slice edges, capture minus launch clock -252.7 to 157.8 ps
   flat_timing fast: hold worst slack -5.1 ps, total negative slack -19.6 ps
   flat_timing fast: 7592 paths across slice edges, capture minus launch clock -143.7 to 94.1 ps

The setup miss is the same output path, against the flat script's own port
reference. The hold misses are six paths from the slices' ``flush_ack``
registers into the top's ``flush_ack`` registers, whose clocks come up to
137 ps after the slice register's at FF. The scan shift simulation passed
on all nine chains of the top and both of the slice. The SLVT share of the
top is 0% (32,988 cells, LVT and RVT only). The floorplan check of the
placed top passed all 44 items, the west strip among them at 52.272 um.
