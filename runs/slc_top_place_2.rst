slc_top: west strip against the placed slice, first clock tree and global route
===============================================================================

These runs placed the top against the real outline of the slice (238.248 x
150.12 um, pins as placed by the slice flow) and took it through the clock
tree and global routing with ``make slc_top-place``, ``slc_top-cts`` and
``slc_top-grt``. The routed slice views did not exist yet, so the slice stood
in as an abstract written by ``write_abstract_lef -bloat_occupied_layers``
from the slice's placed database (M1 to M6 blocked over the slice) and a
Liberty view made from the slice's port budgets with a clock insertion delay
of 450 ps (``SLC_SLICE_INSERTION_PS``, a placeholder) counted into every arc.
Every timing figure through a slice is an estimate on that stand-in. The
overflow figures rest on the real outline and pins. Timing is OpenROAD's in
the flow (SS for setup, FF for hold, estimated parasitics), with the
functional SDC and ``scan_en`` left free.

Runs 2a to 2d used the flow of run 1 with a trial global route of five
congestion rounds (``global_route -allow_congestion``) on the placed
database. Run 2 is the flow as committed.

========================================= ========== ========== ==========
Run                                       WNS (ps)   Overflow   Wire (um)
========================================= ========== ========== ==========
1: 25 um strip, planned slice outline     -26.1      258,288    808,234
2a: 40 um strip                           -0.3       10,011     722,350
2b: 40 um, lane registers at the slices   +1.7       10,040     702,490
2c: 44 um, lane registers at the slices   -35.7      937        703,240
2d: 48 um, lane registers at the slices   -0.6       421        698,753
2: 48 um, after the tree (see below)      -73.8      0          771,434
========================================= ========== ========== ==========

Diagnosis
---------

Run 1w, the 40 um trial of run 1, overflowed by 6,874, nearly all of it
vertical and in the band of the client queues (y 250 to 400 um), across the
whole strip and spilling over the slices' west edges. With the taller real
slice, run 2a gave the same picture at 10,011 (M3 5,591, M5 2,636)::

    y      Vstrip Vslice Hstrip Hslice
    290    1167    265     12    120
    330    2000    562     17    102

Counting the nets whose pins lie on both sides of a horizontal cut through
the strip, with each net traced back through buffers to the logic that drives
it, gave about 1,300 nets at y = 290 and 330 um, against 665 at y = 150 and
727 at y = 450::

    cut y=290: 1295 nets
       421  reg:g_client[].u_steer.request_data[]
       129  reg:g_client[].u_queue.head_data[]
       222  reg:u_config.set_mask[]  (to slices and hash units)
        64  reg:u_config.way_mask[]
        47  reg:u_config.slice_mask[]

The cause is the number of vertical wires in the client band, not the cells
(the band's cells fill about half of the rows left beside the queue
macros). M3, M5 and the free two thirds of M7 give about 59 vertical tracks
per um, the router keeps a quarter back, and the queue macros block M3 over
8.36 um, so a 40 um strip offers about 1,600 tracks to the 1,300 crossing
nets and the client logic's own wiring.

Run 2b placed the 1,256 lane registers beside their slice pins before global
placement (``flow/slc_top/place_lanes.tcl``), as the plan puts them.
Timing-driven placement had gathered them with the arbiters at the middle of
the column. Wire length fell by 2.8% and the overflow stayed (10,040): the
cut counts hardly changed, since the field select in front of the registers
then carries the request broadcast to the slices. We kept the placement
because it costs nothing and matches the plan.

Fix
---

The strip was widened: 44 um left 937 in the client band (run 2c), and
48 um left 421 (run 2d), of which 3 are vertical. The other 418 are one net
that crosses slice 1 at y = 345 um, where no horizontal layer is free::

    violation type: Horizontal congestion
        srcs: net:net13192
        comment: capacity:0 usage:1 overflow:1
    net13192: wire13193 (x 289.7, east strip) -> wire13192 (x 45.4, west strip)

It is the repeated ``init_done`` of slice 1, which leaves the slice on its
east edge for a register in the west strip. The flow's own global route
(30 rounds) in run 2 routed it round the slice, and gave no overflow on any
layer after the clock tree and 10,380 hold buffers::

    Total          6335234       1197517           18.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 771434 um

The die is 295.056 x 639.63 um (188,727 um2), 14,900 um2 more than with a
25 um strip.

Clock tree
----------

The tree is built on ``clk`` with the slice's settings (BUFx12 leaves, 16
sinks and 40 um a cluster, clock wires on M5). Before it, the queue macros'
clock pins and the four slice clock gates are taken off ``clk``
(``flow/slc_top/pre_cts.tcl``). After it, ``flow/slc_top/post_cts.tcl`` gives
each slice a spine of its own from the root, BUFx12 repeaters every 60 um
ending beside the slice's clock pin, with the slice's gate between the last
buffer and the pin. The nearer spines get delay buffers in front of their
gates until the four pins are within 10 ps of each other. The slice's
registers are clocked 450 ps after its pin, later than the top's registers
at any depth of the top's tree (331 ps mean as built), so the trunk to the
top's tree gets delay buffers until the top's mean meets the slices'::

    post_cts: top registers at 331.2 ps, clkbuf_0_clk/A at 30.4 ps
    post_cts: u_slice0 clock pin at 278.9 ps by its spine
    post_cts: u_slice1 clock pin at 170.2 ps by its spine
    post_cts: u_slice0 clock pin at 302.1 ps levelled
    post_cts: u_slice1 clock pin at 297.8 ps levelled
    post_cts: 14 spine and 16 trunk delay buffers; top registers at 751.1 ps, slice registers at 752.1 ps (450 ps after the pin)

The slice-level script (``flow/scripts/post_cts.tcl``) then hangs the queue
macros 100 ps ahead of the registers (``SLC_MACRO_EARLY_PS``; they came out
50 to 113 ps ahead), gives three slow leaf nets a buffer of their own, and
repairs setup and hold. Arrivals at SS (late)::

    post_cts: group ungated     3095 sinks, arrival  689.6  805.6  902.2 ps

The first attempt (run 2e) stopped in hold repair at -58.8 ns: the flow
SDC's multicycle of 8 and 7 from ``scan_en`` counted its hold in ``clk``
periods, which put the hold check of the ring-domain registers 61 ns late.
Both counts are now in the capturing clock's periods (``-end``).

Results of run 2 after the tree (estimated parasitics)::

    [INFO RSZ-0046] Found 2378 endpoints with hold violations.
        0 | ... | -163.787 | -85388.734 | g_client[0].u_port.request_data[52]$_DFF_P_/D
    final | ... |  -86.501 |   -635.016 | u_slice3/res0_ready
    [INFO RSZ-0032] Inserted 10380 hold buffers.
    worst slack max -73.79
    worst slack min -76.68

Setup before repair was -101.4 ps at the enable of slice 3's clock gate, and
-51.5 ps after it at ``idle[3]``, again a slice status output on the slice's
east edge. Hold stops at the result ports' ``res*_ready`` into the slices.
Both come from the clock plan, not the strip: the top's registers are clocked
about 750 ps after the root and a slice's clock pin about 300 ps, with no
common path to take the 5% derates off, and the top's own tree spreads its
registers over 213 ps.

Placement report
----------------

The flow's setup repair after detailed placement ended at -0.6 ps (SS, ideal
clocks, the flow SDC), with 25,602 cells (5,519 LVT, 20,083 RVT, no SLVT).
``make slc_top-report`` on the same database read -450.6 ps at SS and
+22.3 ps at FF, and its own global route gave no overflow (690,469 um)::

    -450.6 u_slice3/init_done -> init_done[3]$_SDFF_PN0_/D
    -441.3 u_slice3/res1_parity_error -> res7_parity_error

The report reads the functional SDC, which has no ideal latency on the
slices' clock pins, so every slice output counts the slice's 450 ps of
insertion delay against an ideal top clock. The flow SDC takes the pins that
much early while the clocks are ideal. The routed views will count the
delay into their arcs in the same way.

Not done or unchecked
---------------------

- The flow's global-route stage did not finish. After the first route (0
  overflow) and ``repair_design`` (179 buffers), the incremental route ran
  50 minutes without output and we stopped it. There are no timing figures
  with global-route parasitics, and no ``build/slc_top/grt.odb``.
- Timing at the clock tree misses setup by 73.8 ps and hold by 76.7 ps, and
  hold repair needed 10,380 buffers. The tree of the top itself needs
  balancing (689.6 to 902.2 ps), and the slice's insertion delay must come
  from the routed views; the slice's own tree gives about 400 ps at SS.
- ``scripts/check_floorplan.py`` still holds the die to 255 x 595 um and the
  west strip to 25 um, so those two items fail on the new floorplan.
- Shift mode, flat timing across the levels, clock-pin slew at typical and
  the scan shift simulation were not run on these databases.
