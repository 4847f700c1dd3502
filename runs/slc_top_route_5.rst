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
