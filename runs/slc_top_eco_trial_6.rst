slc_top: ECO trials on the routed top of run slc_top_route_5
============================================================

Run ``slc_top_route_5`` met every timing check of the top at sign-off after
its three-round ECO, but missed the slew limit on six pins (worst
``place16954/Y`` at 329.2 ps at SS), and flat timing across the slices read
hold -7.3 ps at FF on paths that sign-off, through the slice views, met. These
trials ran one more ECO round on that run's ECO database, each in a scratch
build with the ECO of its commit, six threads, and without the router's new
V1 spacing, so that the old routing did not turn into thousands of V1
markers. The figures after routing are the ECO's own report (both corners
loaded); flat timing is ``scripts/flat_timing.tcl`` on the trial's final
netlist and extraction with the slice of run ``slc_slice_route_5``.

Hold across the slice edges
---------------------------

The worst flat-timing path ran from slice 1's ``idle`` register to the top's
``idle[1]``. Timed through the fast view it read +8.0 ps, and flat -7.3 ps.
The launch clocks agree (170.7 ps at the slice pin), the difference is in the
slice's arc: 296.3 ps in the view and 280.9 ps flat. The view was written in
a session with the slice's own 5% late derate, and the top derates it again,
early this time, so the arc ends up about 5% late for hold. The views' hold
checks at the slice inputs read about 10 ps short of flat timing in the same
way (lane 1 into slice 3's input FIFO, +7.1 ps through the view, -2.6 ps
flat).

The top's flow SDC (``flow/slc_top/flow.sdc``) now derates the slices' arcs
10% early and gives their clock pins 10 ps more hold uncertainty. An own STA
session on the final database of run 5 then read -7.6 and -2.9 ps for the two
paths, against -7.3 and -2.6 ps flat. Sign-off keeps its own constraints.

   =======  =================================  ==========  ==========
   Corner   Flat timing                        Run 5       Trial a
   =======  =================================  ==========  ==========
   FF       hold worst slack (ps)              -7.3        -1.6
   FF       hold total negative slack (ps)     -17.0       -1.6
   SS       setup worst slack (ps)             -26.7       -32.6
   =======  =================================  ==========  ==========

The remaining hold path is slice 1's ``parity_error`` output into the top's
``parity_error[2]``. The setup path is the output path from the core reset
synchronizer to ``req3_ready``, whose port reference in flat timing is a
register inside a slice, so sign-off and flat timing measure it against
different clock arrivals.

Slew
----

The ECO's driver step-up judged each net by its worst pin, and 198 nets had
over 300 ps only at slice input pins, which carry no slew limit in the views
(up to 738 ps). No size brought the far slice pin under the target, so the
step-up kept the BUFx3 drivers that sign-off then flagged at their own
outputs. Trials a to c put repeaters on those nets, and trial d counted only
pins with a limit.

   =====  =====================================  ==========  ===========  ===========  ==========
   Trial  Slew change                            Repeaters   Over 320 ps  Worst (ps)   Setup (ps)
   =====  =====================================  ==========  ===========  ===========  ==========
   a      one repeater halfway                   195         21           460.7        +9.7
   b      a chain, one per 120 um                203         22           454.7        +11.9
   c      a chain, one per 60 um                 457         13           410.1        +8.7
   d      only pins with a limit count           0           0                         +13.5
   =====  =====================================  ==========  ===========  ===========  ==========

The repeaters made it worse, because their nets were rerouted through the
congested east half of the west strip. In trial c the 52 um between the
driver of ``cfg_slice_mask[20]`` to slice 2 and its first repeater extracted
at 40.1 fF (68% coupling) and 6.4 kOhm in 125 segments, a wire several times
as long as the distance. In trial d the 21 drivers over the target at their own
outputs stepped up from BUFx3 to BUFx4, and nothing stayed over the limit, with hold at
+4.6 ps (trial a: +4.0 ps). The top's ECO now counts only limited pins, in
the step-up and for repeaters (commit 0385651). The slow edges at slice pins
stay as they are; flat timing carries their effect on the slices' input
paths.

Not checked
-----------

The trials were not signed off, and their routing has the old V1 spacing.
