Both levels from an empty build folder (runs slc_slice_route_8, slc_top_route_8)
================================================================================

``make -j2 signoff NUM_CORES=8`` ran in a fresh clone with an empty build
folder, started on commit 2a06208. The checkout moved to commit 0522626 and
then c37d314 while the slice was being built; both commits change only the
top's ECO (``flow/slc_top/eco.tcl``) and documents, so no stage that had
started saw a changed input, and every stage of both levels ran once, from
synthesis on. The whole command took 259 minutes (1,473 CPU minutes).

Slice (run slc_slice_route_8)
-----------------------------

The slice came out identical to run ``slc_slice_route_7``, which had resumed
from databases of an earlier clone: its final netlist, LEF and slow Liberty
view have the same MD5 sums as that run's, and its whole sign-off run ended
the same way::

   SIGNOFF PASS slc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with setup +9.4 ps at SS, hold +8.1 ps at FF, 6,569.9 um2 of cells and
44,403 cells.

Top (run slc_top_route_8)
-------------------------

The top's stages up to routing also repeated run ``slc_top_route_7``: the
detailed router's violations fell 13,579, 3,099, 2,763, 85, 11, 6, 6, 0 as
there. The ECO then ran with the trunk goal of run ``slc_top_eco_trial_8``
and the repeater step's name fix::

   eco: top registers at 756.4 ps, slice registers at 714.2 ps at SS; 2 of 11 trunk delay stages out
   eco: net net16522 at 452 ps on 2 loads; slew_rep_50 (BUFx6f_ASAP7_75t_R) drive 1 of them, 113.0 um from the driver
   eco: 53 slew repeaters

The first round now gave 53 slew repeaters (6 in the trial), most of them on
nets with brackets in their names, which the repeater step had passed over
before. The rounds went:

   ======================  ======================  ================
   Worst slack (ps)        slc_top_eco_trial_8     This run
   ======================  ======================  ================
   routed, setup / hold    -168.8 / -48.7          -168.8 / -48.7
   after round 1           -50.0 / -12.6           -13.1 / -27.0
   after round 2           +3.5 / -4.8             -4.9 / +2.4
   after round 3           +12.6 / +5.1            -0.9 / +5.0
   ======================  ======================  ================

The whole sign-off run of the top ended::

   SIGNOFF FAIL slc_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults
   fail setup/func/SS: -0.000867 ns (at least 0), g_client[1].u_steer.request_valid$_SDFF_PN0_/QN to g_client[2].u_steer.request_data[13]$_DFFE_PP_/D; 1 of 10004 endpoints miss, by 0.000867 ns in all

One endpoint misses setup by 0.87 ps at SS, on the path between two
clients' steering units that was also the worst of run
``slc_top_route_7b`` (+10.8 ps there). Electrical passed, with the worst
slew 307.9 ps at SS and no pin over 320 ps. The port path to
``req3_ready`` passed at +14.0 ps, hold at FF at +5.0 ps, shift-mode setup
at +106.0 ps, and static IR drop read 0.79% (VDD) and 0.90% (VSS).

The scripts of ``make checks`` then ran: the floorplan check of both placed
levels (21 and 44 passed), the SLVT share (17.0% and 0.0%), the IR split
(1.710%), the slice's clock tree at each corner, the four-state simulation
and the scan shift through all eleven chains passed. Flat timing failed at
SS on the same endpoint and passed at FF::

   flat_timing slow: setup worst slack -0.9 ps, total negative slack -0.9 ps
   flat_timing slow: hold worst slack 27.0 ps, total negative slack 0.0 ps
   flat_timing slow: FAIL
   flat_timing fast: setup worst slack 305.5 ps, total negative slack 0.0 ps
   flat_timing fast: hold worst slack 5.0 ps, total negative slack 0.0 ps
   flat_timing fast: PASS

The port-path miss of run ``slc_top_route_7b`` is gone from flat timing; the
one miss left is the top's own, which sign-off finds as well.

Fourth ECO round (run slc_top_route_8b)
---------------------------------------

The ECO stage had three rounds. A fourth round (``SLC_ECO_ROUNDS=4``, which
resumes from the saved ECO database) ran on commit f674791 in a copy of the
build folder. Its repair found the one endpoint, mended it with one pin swap
to +10.9 ps on the estimate, and read -5.2 ps once the two changed nets were
routed again::

   top_eco: round 4: unmet setup -5.17 hold 5.03

That database was not signed off. From the fourth round on, the repair now
keeps 20 ps of setup and swaps no pins (commit 2006504); run ``slc_top_route_8c`` below is that round on the database of the third.

Fourth ECO round with margin (run slc_top_route_8c)
---------------------------------------------------

The fourth round ran again on the database of the third (copied back from
run 8), with commit 2006504: setup repair with 20 ps of margin and no pin
swap. It read +21.2 ps on the estimate and, after four cells were placed and
ten nets routed again::

   top_eco: round 4: met setup 21.88 hold 5.03

This is the round that the ECO stage of commit 2006504 runs after a third
round that left a negative slack, on the same input, but it was started by
hand with ``SLC_ECO_ROUNDS=4`` rather than by the stage's own loop. The
final stage followed (``make slc_top-final``), then the top's whole
sign-off run at ten jobs (33 minutes)::

   SIGNOFF PASS slc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   ======================================  ======================  ======================
   Sign-off of the top                     Run 8                   Run 8c
   ======================================  ======================  ======================
   verdict                                 FAIL (slack)            PASS
   setup at SS (ps)                        -0.87                   +21.9
   port path to req3_ready at SS (ps)      +14.0                   +38.5
   hold at FF / TT / SS (ps)               +5.0 / +12.5 / +27.0    +5.0 / +12.5 / +27.0
   shift-mode setup at SS (ps)             +106.0                  +106.0
   slew at SS: pins over; worst (ps)       0; 307.9                0; 307.9
   clock-pin slew at TT (ps)               48.9                    48.9
   static IR drop, VDD / VSS               0.79% / 0.90%           0.79% / 0.90%
   cell area (um2)                         4,144.6                 4,144.8
   ======================================  ======================  ======================

The scripts of ``make checks`` that read the top ran one by one on this
database, with the slice of run 8: the floorplan check of the placed top
(44 passed; the placed database is run 8's), the SLVT share (0.0%), the
scan shift through all eleven chains, the IR split (0.813% and 0.897%,
1.710% together) and flat timing, which passed at both corners::

   flat_timing slow: setup worst slack 9.5 ps, total negative slack 0.0 ps
   flat_timing slow: hold worst slack 27.0 ps, total negative slack 0.0 ps
   flat_timing slow: PASS
   flat_timing fast: setup worst slack 313.8 ps, total negative slack 0.0 ps
   flat_timing fast: hold worst slack 5.0 ps, total negative slack 0.0 ps
   flat_timing fast: PASS

The worst flat setup path is inside slice 2 (+9.5 ps, the slice's own
+9.4 ps). The slice's scripts (its floorplan check, SLVT share, clock tree
and the four-state simulation) are run 8's, on the same slice.

make signoff on commit 9fd4285 (run slc_top_route_9)
----------------------------------------------------

``make -j2 signoff NUM_CORES=8`` on commit 9fd4285 then ran in a copy of
run 8's build folder. Every slice stage and the top's stages up to routing
had unchanged inputs and kept run 8's databases; the top's ECO stage ran
again, since its script had changed, and its loop went::

   top_eco: round 1: unmet setup -13.05 hold -26.97
   top_eco: round 2: unmet setup -4.91 hold 2.44
   top_eco: round 3: unmet setup -0.87 hold 5.03
   top_eco: round 4: met setup 21.88 hold 5.03

Its final netlist has the same MD5 sum as run ``slc_top_route_8c``'s. Both
levels' whole sign-off runs ended::

   SIGNOFF PASS slc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS slc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with the same figures as runs ``slc_slice_route_8`` and ``slc_top_route_8c``
(``scripts/signoff_figures.py`` wrote identical tables), and every script of
``make checks`` passed: both floorplan checks, both SLVT shares, the IR
split, the slice's clock tree, the four-state simulation, the scan shift
through every chain, and flat timing (+9.5 ps setup at SS, +5.0 ps hold at
FF). The command took 116 minutes and ended with status 0.
