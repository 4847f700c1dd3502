Run slc_top_route_14: the top's ECO past RSZ-0074
=================================================

Both levels were built again by make from an empty build folder on a new
machine, whose earlier build folders were gone, in the project's working
tree (``make -j3 slc_top-route slc_slice_b-views NUM_CORES=8``, started on
commit a34ebfe). This is not a release candidate run: the top's ECO was
changed while the build ran, before its stage started, and its second round
was resumed by hand (below). The slice is run ``slc_slice_route_13``.

The slice
---------

The slice's databases repeat run ``slc_slice_route_10`` exactly:

============  ==================================
File          MD5 (runs 10 and 13)
============  ==================================
eco.odb       be954dd2173a0b40b7e984ff55b4506e
final.odb     be954dd2173a0b40b7e984ff55b4506e
final.v       3de6131ac385caafc8f74b1ebb509e84
final.def     e0f822182da0e08192b8404e974a03c5
============  ==================================

Its whole sign-off run on these databases, with the bench's new check of
reads behind a write (e869fb9), ended::

   SIGNOFF PASS slc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's placement first stopped after its database was written, on
``log: unbound variable`` at a line of ``flow/common/orfs.sh`` that the
script never had: bash reads on from the script file after ``main``
returns, and the file had been edited meanwhile. The script now exits on the
line that calls ``main`` (db9e94b), and make was started again; the stages
that had run were redone because every stage counts the script's common
lines.

The top's routed database
-------------------------

The top's first ECO round put in the same 18 slice output buffers and
placed the same 500 cells as the rehearsal on release candidate run 1's
``route.odb``, and read the same slack after routing::

   eco: 500 cells placed, 986 nets to route
   top_eco: round 1: unmet setup -70.35 hold -44.67

so this build's ``route.odb`` behaves as run 1's did.

RSZ-0074 in the second round
----------------------------

The second round's setup repair stopped as in the rehearsal, on a net whose
global route reaches one of its eight pins::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_23413_/Y' and net '_07917_' at grid (32775, 263625): found route to 1 pins, expected 8

The ECO of commit 7a247a0 catches this error in the session, holds the
named net do-not-touch and runs the repair again. Each new attempt took the
endpoints under the margin further down (153, 21, 16, then 11), but every
attempt stopped on the same net, also after the changed nets were routed
globally again, and after twelve attempts the step failed. The stage then
ran the step once more in a new session with the net held from the start
(``5_4_eco_2_repair_again1.log``), which stopped the same way, and the stage
failed after 38 minutes. Holding the net does not keep the resizer from
building its tree, which a move on the driver ``_23413_`` does.

Since 8bf2cb3, when the same net stops setup repair again, the repair runs
again with fewer moves: ``unbuffer,vt_swap,sizeup,swap``, then
``vt_swap,sizeup``, then ``vt_swap``, and after that the rest is left to the
next round. The second round was resumed by make from the first round's
database (``SLC_ECO_ROUNDS="2 3"``; the first round had no RSZ-0074 and runs
the same commands under the new script)::

   eco: RSZ-0074 on net _07917_; net held do-not-touch, repair_timing again
   eco: RSZ-0074 again on net _07917_; setup repair again with the moves unbuffer,vt_swap,sizeup,swap
   eco: RSZ-0074 again on net _07917_; setup repair again with the moves vt_swap,sizeup
   worst slack max 12.39
   worst slack min 5.00

The move sequence ``vt_swap,sizeup`` ran through and reached the margin.

The rounds
----------

From the ECO's own extraction before and after each round (setup at SS,
hold at FF, func mode)::

   =====  =========================  =====================  ====================
   Round  Routed setup / hold (ps)   After repair (ps)      Cells placed, nets
   =====  =========================  =====================  ====================
   1      -149.4 / -19.2             +11.4 / +5.1           500, 986
   2      -70.4 / -44.7              +12.4 / +5.0           237, 421
   3      +1.5 / +4.6                +12.4 / +5.0           4, 10
   =====  =========================  =====================  ====================

   top_eco: round 3: met setup 5.09 hold 5.02

The first round buffered 18 slice outputs beside their pins
(``p0_parity_error``, ``p1_credit``, ``p1_flush_ack`` and ``scan_out[1]`` of
slice 0, ``p0_credit``, ``p1_credit`` and ``scan_out[1]`` of slice 1,
``init_done``, ``p0_parity_error``, ``p1_flush_ack`` and both ``scan_out``
of slice 2, ``idle``, ``init_done``, ``p0_flush_ack``, ``p0_parity_error``,
``p1_flush_ack`` and ``scan_out[0]`` of slice 3). The second round met
already, and the third, which a make from an empty folder also runs, moved
four cells. The ECO took 38 minutes for the failed second round and 53
minutes for rounds 2 and 3 when resumed, after 28 minutes for round 1.
``make slc_top-final`` then wrote the final database (5 minutes).

Stage times
-----------

From the timestamped make log (start of each stage)::

   slc_slice-synth           00:28:13   (restarted after the placement stop)
   slc_slice-place           00:31:03
   slc_slice-cts             00:40:08
   slc_slice-grt             00:44:08
   slc_slice-route           00:53:33   66.0 min
   slc_slice-eco             01:59:33   44.0 min
   slc_slice-final           02:43:34
   slc_slice-views           02:45:59
   slc_top-synth             02:48:12
   slc_top-place             02:49:49
   slc_top-cts               02:55:42
   slc_top-grt               02:59:47
   slc_top-route             03:03:22   38.1 min
   slc_top-eco               03:41:25   failed 04:19:51 in round 2
   slc_top-eco (resumed)     04:22:36   rounds 2 and 3, to 05:16
   slc_top-final             05:16      to 05:21

The continuous-integration test command ran twice beside these stages.

Sign-off and checks
-------------------

The top's whole sign-off run (``make slc_top-signoff``, without
``--record``) ended::

   SIGNOFF PASS slc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared the top with run ``slc_top_route_11``'s figures in
``runs/signoff.csv`` and passed. From its report:

=======================================  ====================================
Figure                                   slc_top_route_14
=======================================  ====================================
setup, func, SS / TT / FF                +5.1 / +182.8 / +274.6 ps
hold, func, FF / TT / SS                 +5.0 / +12.8 / +25.1 ps
setup / hold, shift (SS / FF)            +71.3 / +5.0 ps
worst slice input slew (SS)              202.2 ps (u_slice3/cfg_set_mask[165])
worst slice output load (SS)             24.55 of 26.16 fF (u_slice0/init_done)
clock-pin slew (TT)                      48.8 ps
static IR drop                           0.90%
cells placed; cell area                  34,641; 4,186.0 um2
DRC markers; LVS                         0; passes
=======================================  ====================================

Flat timing across both levels (``make slc_top-flat-timing FLAT_JOBS=3``)
passed at every corner in both modes::

   flat_timing slow: setup worst slack 4.8 ps, total negative slack 0.0 ps
   flat_timing slow: 0 pins over their slew limit, worst slew slack 24.3 ps
   flat_timing slow: worst slew at the cells behind the slice inputs 239.1 ps, 0 over their limit
   flat_timing fast: hold worst slack 5.0 ps, total negative slack 0.0 ps

The reserved M7 tracks (``make checks-tracks checks-tracks-break``)::

   ok   tracks: 3114 M7 routing tracks, none on a reserved track
   ok   tracks: full-height M7 obstructions over 1557 of 1557 reserved tracks
   ok   tracks: nothing on M7 touches a reserved track
   FAIL tracks: nothing on M7 touches a reserved track: 2, e.g. wire of reserved_track_probe at x 149.392

The last line is the copy with one M7 wire laid on reserved track 2334,
which must fail. On the final layout the M7 supply straps stand on tracks
k = 48 i + 7 (``VSS``, 98 straps) and k = 48 i + 31 (``VDD``, 97).

Not run on this top: the top's views and hand-off SDC, the other scripts of
``make checks`` (floorplan, SLVT share, IR split, clock report, four-state
simulation, scan shift, hand-off read-back) and the manifest.

Revision B on this top (run slc_top_b_9)
----------------------------------------

``make slc_top_b-final`` put revision B's 39 cells on this top, with the far
pairs' inverters as INVx11 (905d0b6) for the first time in a layout, and
rerouted the changed nets and the 3,021 nets beside the changed cells; the
detailed route ended with no violation. Its whole sign-off run
(``make slc_top_b-signoff``) found every ``cfg_no_promote`` pin within its
220 ps limit, and two misses on revision A's own nets among those that the
reroute took up::

   fail slew/func/SS: 1 pins over; worst u_slice0/cfg_slice_mask[28] 0.2341 ns (at most 0.22)
   fail hold/func/FF: -0.002527 ns (at least 0), u_config.captured_index[1]$_DFFE_PP_/QN to u_config.set_mask[116]$_SDFFE_PN0P_/D; 1 of 10040 endpoints miss

Setup at SS reads +20.3 ps. Flat timing across both levels
(``make checks_b-flat FLAT_JOBS=3``) fails only that hold path::

   flat_timing slow: setup worst slack 7.0 ps, total negative slack 0.0 ps
   flat_timing slow: worst slew at the cells behind the slice inputs 237.1 ps, 0 over their limit
   flat_timing fast: hold worst slack -2.5 ps, total negative slack -2.5 ps

Both misses stand as rows of ``signoff/pending``
(``slc_top-b:electrical``, ``slc_top-b:slack``). The change already uses 39
of the 40 cells that the change order allows, so a hold buffer would take
the last one, and the slow edge wants its driver sized up or its old wire
back. Neither was tried.

The whole sign-off run ended::

   SIGNOFF FAIL slc_top-b (not signed off): 25 passed; failed: power, ir, slack, levels, record; open: electrical; not applicable: antenna, rebuilt, faults

``power``, ``ir`` and ``levels`` stopped on ``macro.report: there is no file
build/signoff/slc_slice_b/report.json``: revision B's slice had not been
signed off in this build folder, since it was built by ``make
slc_slice_b-views`` alone, and ``record`` then missed the power figure. The
reserved M7 tracks are clear on revision B's final top as well
(``make checks_b-tracks``, 3 passed). Clock-pin slew at TT reads 52.9 ps,
DRC finds no marker and LVS passes.

Revision B's slice was then signed off in the same folder (``make
slc_slice_b-signoff``, SIGNOFF PASS, 30 checks), and a run of the four
checks that had stopped, ``signoff run signoff/slc_top_b.toml --only
power,ir,levels,record``, passed all four (SIGNOFF PARTIAL, 4 passed).
