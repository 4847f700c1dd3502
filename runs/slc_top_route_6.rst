slc_top: rebuilt by make signoff on the slice of run slc_slice_route_6
======================================================================

This run is the top's part of the ``make signoff`` that rebuilt the slice in
run ``slc_slice_route_6``, in the same fresh clone at eight threads. Against
run ``slc_top_route_5`` it has the slice views of the new slice, the flow
SDC's hold margins across slice edges, and an ECO that counts only pins with
a slew limit (``runs/slc_top_eco_trial_6.rst``). The make was stopped twice
in the top's detailed routing and resumed, on commit 4de1987 the last time.

Detailed routing and the V1 spacing
-----------------------------------

The first two attempts routed with the router's 30 nm V1 spacing that the
slice takes, one of them also with the router's removal of supply cuts
(``REPAIR_PDN_VIA_LAYER``). Both counted the same violations::

   [INFO DRT-0199]   Number of violations = 63933.
   Cut Spacing          0  49281      0      0 ...
   [INFO DRT-0199]   Number of violations = 41094.

Run 5 had 13,133 and 3,245 after those two iterations, with no V1 row at all.
The top, unlike the slice, has M2 rails over its M1 rails, joined by V1
arrays that run the whole length of each rail stretch, for instance 1,380
cuts over 49.68 um at 36 nm pitch with 18 nm between cuts. The deck accepts
them, since M2 covers every gap, but the router's 30 nm spacing counts each
gap, and it cannot move a supply cut. Both routes were stopped, and the top
now routes without the spacing (``flow/slc_top/config.mk``). A cut pitch of
54 nm for those arrays would let it take the spacing too.

The third route converged as run 5's did:

   ===========================  ======  =====  =====  ==  ==  ==  ==
   Violations after iteration   0       1      2      3   4   5   6
   ===========================  ======  =====  =====  ==  ==  ==  ==
   run 5                        13,133  3,245  2,701  67  2   2   0
   this run                     14,096  3,274  2,527  64  3   3   0
   ===========================  ======  =====  =====  ==  ==  ==  ==

Global routing had no overflow (730,855 um), and detailed routing took
29.0 minutes. The tree stage put in 6,368 hold buffers against 5,284 in
run 5, most of the difference on paths across the slice edges, which the
flow now times with more hold margin.

ECO
---

The ECO's own figures, from a new extraction after each round's routing,
with both corners loaded:

   ==================  ==========  ==========  ==========  ==========
   Figure              routed      round 1     round 2     round 3
   ==================  ==========  ==========  ==========  ==========
   Setup WNS at SS     -90.87 ps   -18.93 ps   +12.04 ps   +12.04 ps
   Setup TNS at SS     -3,029 ps   -26.5 ps    0           0
   Hold WNS            -39.10 ps   -14.05 ps   +5.00 ps    +5.00 ps
   Slew over 320 ps    23 pins     none        none        none
   ==================  ==========  ==========  ==========  ==========

Round 1 stepped up drivers on limited pins, put 36 slew repeaters on 30
nets of 1 to 10 loads that no size mended (301 to 609 ps before the round),
split 12 clock leaf nets (12 BUFx12), and added 286 BUFx2 with the repairs;
415 cells were placed and 774 nets routed. Round 2 added 138 cells, 137 of
them BUFx2, and round 3 resized one cell.

Sign-off
--------

The whole sign-off run passed every timing check in both modes at every
corner and every other check but three::

   SIGNOFF FAIL slc_top (not signed off): 26 passed; failed: record;
   open: drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults

   ====================================  ==============  ==============
   Sign-off                              Run 5           This run
   ====================================  ==============  ==============
   setup at SS (ps)                      +12.6           +12.0
   hold at FF, TT, SS (ps)               +4.5, +15.9,    +5.0, +12.4,
                                         +29.3           +25.8
   pins over the slew limit at SS        6               0
   clock-pin slew at TT (ps)             pass            48.2
   static IR drop, VDD and VSS           0.79%, 0.90%    0.79%, 0.90%
   V1.S.3 markers in the deck's windows  132             49
   placed cells                          32,860          34,268
   ====================================  ==============  ==============

The worst setup path runs from the walk pointer to client 0's request pipe
(+12.0 ps), and the worst output path from the core reset synchronizer to
``req1_ready`` (+59.7 ps). The record check failed because
``runs/signoff.csv`` then held each level's verdict as text, and it now
holds numbers only. The levels check waits for the slice's DRC. The top's
V1.S.3 markers were not classified; a run of the deck's V1 rules over the
whole GDS found 63 V1.S.3 and 751 V1.S.4 markers (V1.S.4 is not a class of
error for sign-off).

Flat timing
-----------

``make checks`` ran flat timing on both final netlists and extractions::

   flat_timing slow: setup worst slack 8.7 ps, total negative slack 0.0 ps
   flat_timing slow: hold worst slack 25.8 ps, total negative slack 0.0 ps
   flat_timing slow: 7592 paths across slice edges, capture minus launch clock -191.8 to 107.8 ps
   flat_timing fast: setup worst slack 337.3 ps, total negative slack 0.0 ps
   flat_timing fast: hold worst slack 5.0 ps, total negative slack 0.0 ps
   flat_timing fast: 7592 paths across slice edges, capture minus launch clock -97.3 to 57.2 ps

Run 5 had read -26.7 ps of setup and -7.3 ps of hold. The hold now meets
with the flow SDC's margins across the slice edges, and the spread of
clock arrivals across the slice edges shrank from -240.8 to +153.9 ps at SS.
The other check scripts passed as well: the floorplan check (21 and 44
items), the SLVT share (17.0% and none), the IR split (1.71%), the slice's
clock tree at each corner, the four-state simulation, and the scan shift
through all 9 chains of the top and both chains of the slice.
