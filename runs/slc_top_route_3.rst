slc_top: clock tree on the routed slice views, routing and GDS
==============================================================

These runs rebuilt the top on the routed slice's views (run
``slc_slice_route_2g``: abstract, Liberty written one corner a session,
netlist and GDS) in place of the stand-in, with the slice's measured
insertion delay of 371 ps at SS (``SLC_SLICE_INSERTION_PS``) and a channel
of 11.928 um (review finding RV3-4), and took it on through global and
detailed routing to GDS. Flow timing is OpenROAD's (SS for setup, FF for
hold, placement parasitics after the tree). The flow's repair after global
routing is off (``SKIP_INCREMENTAL_REPAIR``), since its incremental route
did not end in run ``slc_top_grt_2``.

Clock tree
----------

Run 3a built the tree as in run ``slc_top_cts_2``. The spines reached the
slice pins at 307 to 433 ps and were levelled to 434 to 438 ps, and 19 trunk
delay buffers brought the top's registers to a flow estimate of 819.6 ps
against 809.4 ps for the slice registers. Read again on the saved database,
the registers were at 911 to 957 ps (late arrival), about 50 ps later than
the estimate. All 19 trunk buffers had been put on one spot, and the
legalizer had spread them along the row. The tree ended at -43.0 ps of setup
on the enable of slice 3's clock gate, whose clock arrived at 245 ps::

    g_gate[3].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1303.7 1346.7  -43.0 (VIOLATED)
    u_crossbar.lane1_id[66]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  930.8  916.0  -14.8 (VIOLATED)

The gate's own clock was 190 ps ahead of the slice pin. The slice's clock
pin loads 23.2 fF (its Liberty view), and the ICGx1 drove it directly.

Three changes followed, each tried on a copy of the placed database (runs
3b and 3d) before the build took them:

- Every new clock buffer is legalized before the arrivals are measured, and
  the trunk buffers stand 1.5 um apart along the root's row (3b: top
  registers 808.7 ps against 810.0 ps, setup -22.4 ps). Its first version
  looked for 10 ps and swung between 12 and 13 buffers (691.2 and 714.5 ps)
  until it gave up. A BUFx2 stage is about 23 ps, so the loop now stops
  within half a stage.
- A BUFx12 between each slice gate and the slice pin (3d). The pins came
  150 ps earlier with the same spines (200 to 327 ps, levelled to 327 to
  333 ps), and the trunk needed 13 buffers in place of 17.
- The false path that the slice's constraints give from ``rst_n`` to its
  eight gated handshake outputs is repeated at the top, through each slice's
  ``rst_n`` pin and those outputs. The top had timed it from the core reset
  synchronizer through slice 3 to ``res7_valid`` (-21.8 ps in run 3b), over
  the 440 ps arc of the slice view that the slice itself leaves untimed.

============================= ========== ========== =========== ==============
Run                           Setup (ps) Hold (ps)  Hold bufs   Trunk buffers
============================= ========== ========== =========== ==============
3a: stock levelling            -43.0      -14.8 SS  2,955       19
3b: legalized levelling        -22.4      +9.6      2,941       17
3d: gate buffer, reset path    +35.1      +9.8      2,806       13
3e: as built, margins 10/20    +16.6      +19.5     5,411       13
============================= ========== ========== =========== ==============

Run 3e is the flow as committed, with repair margins of 10 ps (setup) and
20 ps (hold) in place of 0 and 10, because nothing repairs the top after
the tree.

Routing and the first sign-off run
----------------------------------

Run 3e routed in 38 minutes with no router violation (15,323 markers after
the first pass, 3,591, 3,355, 161, 6, 0), and the final stage wrote its GDS.
A whole sign-off run on a copy of that database found the misses that the
repair after the tree, on placement parasitics, had not seen::

    setup/func/SS  -0.14494 ns, g_client[2].u_steer.request_valid to g_client[1].u_steer.request_pipe[1]; 816 of 10004 endpoints miss
    hold/func/SS   -0.069506 ns, u_slice1/scan_out[0] to u_crossbar.lane1_id[66]/SI; 6 endpoints miss
    slew/func/SS   896 pins over; worst g_gate[3].u_gate.u_icg/SE 0.8584 ns (at most 0.32)
    slew/func/TT   128.62 ps (at most 60), g_client[0].u_queue.spare_data[46]/CLK; 57 of 3566 pins over
    drop/VDD       1.5181 % (at most 1), 10.6 mV at g_client[2].u_queue.u_ram.u_macro
    removal/shift/SS  -0.69766 ns, ring_rst_n to u_ring_reset_core.stage1/RESETN
    rule/V1.S.3    79 markers

Lock, design, bench, mutants, coverage, size, equivalence, RTL, structure,
gate-level simulation, placement, macros, grid, routing, antennas, power,
LVS, corners, parasitics and the SDC checks passed. DRC found only the V1
corner rule inside cells that the slice also shows. Read on the routed
wires, the top's registers came at a mean of 827 ps at SS and the slice
pins at 359 to 399 ps, so the top's registers were about 57 ps later than
the slices' against a few picoseconds in the estimate after the tree.

The causes, and what run 3h does about them:

- Setup, slew and the clock slew: the only repair was after the tree, on
  placement parasitics. The flow's repair at global routing hangs in its
  incremental route (run ``slc_top_grt_2``, and again here after 12 minutes),
  and a second global route in one session did not converge in 30 rounds
  (run 3g). The clock tree stage now ends with a trial global route, levels
  the trunk again, repairs slew (15% margin), clock-pin slew, setup and hold
  on its parasitics and legalizes; the global-route stage routes afresh.
- Hold from ``scan_out`` of each slice into the lane registers: repaired on
  the same parasitics at both corners.
- IR drop at the queue macros: each queue gets its own M5 straps, 2.16 um
  apart, in place of the core's straps 5.4 um apart.
- Shift mode: ``ring_rst_n`` reaches core-domain registers through the
  synchronizer bypass and was timed as a ring_clk input against clk. It now
  has a bound of one core period and no hold relation, as the ring's other
  crossings.
- Crossings: the core scan inputs into the slices and bit 0 of the pipe-0
  set fields (tied inside the slice) are listed as static.
- The eight core ``scan_out`` ports had no port buffer, because the RTL ties
  them low. The chain stitching adds one at each pin.

Runs 3e and 3f gave the same database at every stage up to global routing
(the flow's SHA-1 of each stage's database), so the flow repeats exactly at
eight threads.

Repair on global-route parasitics (runs 3g to 3l, failed)
---------------------------------------------------------

Run 3g repaired in a hook after the flow's global route and then routed the
whole design again in the same session. The repairs worked (setup from
-75.8 to -9.0 ps with 10 ps of margin, 353 slew buffers, 51 hold buffers),
but the second global route did not converge: 30 rounds, then the clock
nets' rule switched off, then another 15 rounds before the run was stopped.
A copy of the same step at four threads hit the one-hour limit in the same
place.

Runs 3h to 3l moved the trial global route, the repairs and a second
levelling of the trunk into the clock tree stage, so that the global-route
stage would route afresh. On the trial route the top's registers read
877.2 ps against 817.8 ps for the slices' registers, the 57 to 60 ps seen
after routing. Every change to the trunk in that session stopped the next
repair with ``[ERROR EST-0104] inconsistent parasitics state``: removing
three buffers (3i, which also overshot to 786.8 ps), swapping five for
BUFx4f (3j, 824.0 ps) and estimating again after the swaps (3k). With the
trunk left alone (3l), slew and setup repair ran (397 buffers, setup -9.3 ps
with margin), and the legalization after hold repair ended in
``[ERROR GRT-0232] Routing congestion too high``, because the resizer
reroutes the nets it touches on the trial route, which had no room left.

The session ended here. The committed flow repairs after the tree only, as
run 3e did, and keeps the fixes that need no repair at global routing: the
queue straps, the scan_out port buffers, the shift-mode bound on
``ring_rst_n``, the listed crossings and the channel. Of these only the
floorplan, placement and tree were run (run 3h, through the tree: setup
+30.7 ps and hold +19.5 ps on placement parasitics, 5,318 hold buffers).
The routed figures of the top in the README therefore come from run 3e.

Still to do for the top, in order: repair on global-route parasitics that
works (the flow's repair with a route that converges in its incremental
step, or an ECO on the routed database as the slice has), the trunk
levelled on routed clock wires, and a routed run of the committed flow.

Flat timing
-----------

``scripts/flat_timing.tcl`` ran on the final netlist of run 3e with each
slice copy as the final netlist of run ``slc_slice_eco_1`` and its SPEF
(``read_spef -path``), one corner a session::

    flat_timing slow: setup worst slack -144.9 ps, total negative slack -33634.8 ps
    flat_timing slow: hold worst slack -98.3 ps, total negative slack -3652.9 ps
    flat_timing slow: 7592 paths across slice edges, capture minus launch clock -301.9 to 190.3 ps
    flat_timing fast: setup worst slack 295.5 ps, total negative slack 0.0 ps
    flat_timing fast: hold worst slack -45.4 ps, total negative slack -4978.0 ps
    flat_timing fast: 7592 paths across slice edges, capture minus launch clock -166.5 to 98.3 ps

The worst setup path is the same as sign-off's, inside the top. Most paths
across a slice edge see the slice's register clocked 50 to 150 ps before
the top's at SS, which matches the trunk being levelled on estimated clock
wires; the extremes are clock gates inside the slice (early by design) and
the slices' status outputs into top registers. Its first version crashed
sta when it read arrivals between the paths of one search over all
100,000 paths; it now searches one slice at a time and reads arrivals after.
