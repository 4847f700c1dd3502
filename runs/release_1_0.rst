Release 1.0: candidate run 1, not declared (runs slc_slice_route_12, slc_top_route_12, slc_slice_b_2, slc_top_b_4)
====================================================================================================================

Command and commit
------------------

``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit 75b8678 with an empty build folder (a link to a folder under
``/var/cache``), on a machine whose earlier build folders were gone, so that
every stage of both levels of both revisions ran from synthesis. Nothing was
started by hand in that folder. The commit carries the slice views with a
capacitance limit on each output pin (16c1110), revision B's third top
arrangement (781d6a6), the hand-off manifest (``make manifest``), and a
``make signoff`` that runs every script of ``make checks`` and
``make checks_b`` and the manifest even after a miss. ``SIGNOFF_FLAGS``
makes the four whole sign-off runs release runs, in which nothing may be
open.

The test command ``bash .ci/run`` ran in a second fresh clone of the same
commit with an empty HOME, beside the slice's placement and routing: 20
steps passed, none failed, in 1,586 s (26 minutes, at nice 10).

Result
------

The run ended after 5 h 0 min (18,039 s) with status 2, without a verdict
for either top: the top's post-route ECO (``slc_top-eco``) stopped in its
third round, when the detailed router found no access point for a pin::

   [ERROR DRT-1231] Pin u_status_copy.copy_way_mask\[53\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 583 DRT-1231
   make: *** [flow/slc_top/top.mk:96: slc_top-eco] Error 2

That register's scan input is on a net that the round had not touched; the
old wires of its neighbours, beside cells that the round had placed, left
the pin no way in. Revision B's change met the same error twice on run
``slc_top_route_11`` and reroutes the nets beside each cell that it touches
since then; the top's own ECO had no such step. Both slices were signed off
with ``--release`` before the stop. The top's sign-off runs, revision B's
top, the top's views, ``make checks``, ``make checks_b`` and the manifest
did not run. No release is declared.

The ECO's rounds before the stop, from the ECO's own extraction after each
detailed route (setup at SS, hold at FF, func mode)::

   =====  =========================  =====================  ====================
   Round  Routed setup / hold (ps)   After repair (ps)      Cells placed, nets
   =====  =========================  =====================  ====================
   1      -149.4 / -19.2             +11.4 / +5.1           492, 970
   2      -77.3 / -53.5              +10.5 / +5.0           304, 547
   3      -3.2 / +4.9                +10.1 / +5.0           572, 1,144 (stopped)
   =====  =========================  =====================  ====================

Stage times
-----------

Start from the timestamped make log, end from the stage's stamp file::

   slc_slice-synth              03:11:40  03:13:14     1.6 min
   eco-sources                  03:11:40  03:11:40     0.0 min
   slc_slice-floorplan          03:13:14  03:15:22     2.1 min
   slc_slice_b-synth            03:13:14  03:13:17     0.1 min
   slc_slice-place              03:15:22  03:27:05    11.7 min
   slc_slice-cts                03:27:05  03:32:39     5.6 min
   slc_slice-grt                03:32:39  03:43:35    10.9 min
   slc_slice-route              03:43:35  04:50:01    66.4 min
   slc_slice-eco                04:50:02  05:33:27    43.4 min
   slc_slice-final              05:33:27  05:37:26     4.0 min
   slc_slice-views              05:37:27  05:40:00     2.6 min
   slc_slice-handoff            05:40:01  05:46:43     6.7 min
   slc_slice_b-eco              05:46:43  06:06:00    19.3 min
   slc_top-synth                05:55:51  05:56:51     1.0 min
   slc_top-floorplan            05:56:52  05:57:49     1.0 min
   slc_top-place                05:57:49  06:04:35     6.8 min
   slc_top-cts                  06:04:35  06:09:16     4.7 min
   slc_slice_b-final            06:06:00  06:10:34     4.6 min
   slc_top-grt                  06:09:16  06:13:59     4.7 min
   slc_slice_b-views            06:13:59  06:16:55     2.9 min
   slc_slice_b-handoff          06:16:56  06:24:41     7.8 min
   slc_top-route                06:24:41  07:07:08    42.5 min
   slc_top_b-synth              06:29:15  06:29:18     0.1 min
   slc_top-eco                  07:07:09  08:12:19    65.2 min, stopped in round 3

Slices
------

The slice's databases repeat run ``slc_slice_route_10`` exactly on the new
machine: ``eco.odb`` (be954dd2...), ``final.v`` (3de6131a...) and
``final.def`` (e0f82218...) have the MD5 sums that ``runs/slc_slice_eco_2.rst``
gives for run 10. Its views differ from run 10's by design, since the Liberty
views now carry the output pins' capacitance limits (16c1110). Revision B's
slice (run ``slc_slice_b_2``) added the same 59 cells; no MD5 sums of run
``slc_slice_b_1`` were recorded, so it is compared by its figures only, which
are the same (setup +6.9 ps at SS, hold +8.1 ps at FF, 44,462 cells).

Both release runs of the slices passed::

   SIGNOFF PASS slc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slc_slice-b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   =====================================  ==============  ==============
   Figure (sign-off)                      slc_slice       slc_slice-b
   =====================================  ==============  ==============
   setup, func, SS                        +9.4 ps         +6.9 ps
   hold, func, FF / TT                    +8.1 / +20.9 ps +8.1 / +20.3 ps
   setup / hold, shift (SS / FF)          +8,319.5 / +8.1 +8,319.5 / +8.1
   cells placed; cell area                44,403; 6,569.9 44,462; 6,576.5
   synthesized cells                      36,573          36,592
   static IR drop                         0.81%           0.81%
   random lookups per cycle (seed 1)      3.971           3.972
   lines, branches, mutants               100%, 100%, 100% the same
   =====================================  ==============  ==============

``lock`` is not applicable in a clone outside the project's working tree,
which has no locked copy beside it; ``signoff lock`` in the working tree on
commit 75b8678 ended ``LOCK PASS`` (0 of 2 locked files missing or changed).

Length of the run
-----------------

The run would not have ended within one working session. The slices took
2 h 35 min to their hand-off SDC, and the top was 2 h 17 min into its own
stages, in its third ECO round, when it stopped; by the stage times of runs
``slc_top_route_10`` and ``slc_top_route_11``, the rest (a fourth ECO round,
the final stage, the top's sign-off beside revision B's top change, revision
B's final stage, views and sign-off, then the checks) takes about two hours
more. The stage times show where the time went:

- The top's stages waited for one of make's two job slots twice, 19.8
  minutes in all: synthesis from 05:46:43, when the slice's hand-off SDC was
  written, to 05:55:51, behind the slice's sign-off run and revision B's
  slice change; and detailed routing from 06:13:59 to 06:24:41, behind
  revision B's slice views and hand-off SDC. Revision B's slice and both
  slices' sign-off runs are off the top's path, but make runs them first
  when both slots are free.
- The slice's detailed route took 66.4 minutes, while the test command ran
  beside it (placement of the slice at four threads among its steps).
- Each ECO round of the top ends in a detailed route of the whole top, about
  20 minutes, and the top needs three or four rounds (run
  ``slc_top_route_11``: four).
- ``make signoff`` ran revision A's checks only after revision B's top was
  signed off, although they read nothing of revision B.

The last is changed in commit b051d5b: each revision's checks start as soon
as that revision's levels are signed off and their views written, beside
revision B's top stages. The next candidate runs with ``make -j3`` so that
the top never waits for a slot (the third slot holds the slices' sign-off
runs and revision B's slice, none of which takes more than a few GB), and
with nothing else on the machine.

Not checked
-----------

In the run itself, the top's sign-off, the flat timing of either revision,
revision B's third top arrangement (781d6a6), the hand-off views of the top,
the manifest, and ``make checks`` and ``make checks_b`` were not reached.
The trial below ran revision A's top on to its final stage, its sign-off and
its flat timing by hand on a copy; revision B's top, the top's views, the
manifest and the other scripts of the checks were not run there either, and
no layout picture was drawn.

The fix under trial
-------------------

A first fix caught the router's error in the same session, took up the
wires of every net on a cell beside a cell that the round had moved and
beside the cell of the named pin (2,107 nets), and called the router again.
Tried by resuming the third round on a copy of this run's build folder
(``SLC_ECO_ROUNDS=3``, commit 4710947), it stopped on the same pin after 20
minutes, as expected at a fixed thread count, took up the 2,107 nets, and
the second route then left 66 violations (40 shorts, most of them between a
lane net and a new net at x 48 to 50 um, beside the slices' west edges) that
it did not work on in any of its 64 iterations (each took no time). The
router keeps state from the stopped route, so that fix is replaced.

The top's ECO now runs the repair step once more in a new session when its
detailed route stops on DRT-1231 (``flow/common/orfs.sh``): the pins that
the log names go in ``SLC_ECO_ACCESS_PINS``, the step repeats its repair
(the same at a fixed thread count), and before routing it takes up the
wires of every net on a cell beside a moved cell or beside the cell of such
a pin (``flow/slc_top/eco.tcl``); those nets keep their guides from the
first global route. It was tried on the same copy, commit 7819533, with the pin given at the
start of the third round (``SLC_ECO_ROUNDS=3`` and ``SLC_ECO_ACCESS_PINS``
set by hand) so that the first, stopping route was not repeated. The round
took up 1,144 nets of its own and 2,107 beside them, and its detailed route
ended with no violation::

   eco: pins without an access point before: u_status_copy.copy_way_mask\[53\]$_DFFE_PP_/SI; 2107 more nets lose their wires
   eco: round met, setup 7.63 ps, hold 1.15 ps after routing

The stage's own path from a stopped route to the second session (the log
read for the pins, then the step run again) has not run yet: the trial gave
the pin at the start.

The top on that trial (``slc_top_route_12``)
--------------------------------------------

``make slc_top-final`` then wrote the top's final database on the copy (the
views, revision B and the checks were not run there). Flat timing across
both levels (``make slc_top-flat-timing``) and the top's whole sign-off run
(without ``--release`` or ``--record``) read it:

   =====================================  ==========================  ==========================
   Figure                                 run ``slc_top_route_11``    this top
   =====================================  ==========================  ==========================
   flat setup, SS                         +2.5 ps                     +7.6 ps
   flat hold, FF                          +5.0 ps                     +1.2 ps
   flat pins over their slew limit (SS)   4 (worst 493.3 ps)          1 (323.0 ps, limit 320)
   cells behind slice inputs, SS          256.9 ps at most            239.4 ps at most, 0 over
   =====================================  ==========================  ==========================

The whole sign-off run ended::

   SIGNOFF FAIL slc_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

   =====================================  ==========================  ==========================
   Figure (sign-off)                      run ``slc_top_route_11``    this top
   =====================================  ==========================  ==========================
   setup, func, SS                        +9.5 ps                     +7.6 ps
   hold, func, FF / TT / SS               +5.0 / +11.6 / +25.4 ps     +1.2 / +10.5 / +20.1 ps
   setup / hold, shift (SS / FF)          +27.4 / +5.0 ps             +70.4 / +1.2 ps
   cells placed; cell area                35,319; 4,233.5 um2         35,265; 4,231.0 um2
   static IR drop (worst rail)            0.90%                       0.90%
   clock-pin slew                         50.5 ps                     50.2 ps
   electrical                             pass                        fail (8 slice output pins)
   =====================================  ==========================  ==========================

``record`` passed against the figures of run 11 (20 items); drc, lvs, bench,
mutants and coverage passed.

The one flat pin is ``place17614/A``, the top's BUFx2 on ``p1_flush_ack``
of slice 0, whose edge the slice's own output buffer, deep inside the slice,
and the top wire bring to 323.0 ps at SS. The sign-off's electrical check
finds the same cause through the slice views' new output limits: eight
slice output pins carry more than their capacitance limit at every corner,
worst ``u_slice0/p0_parity_error`` (32.55 fF, at most 20.98) and
``u_slice0/p1_flush_ack`` (38.77 fF, at most 30.08). The placement stage's repair
found 93 capacitance misses and then 13 (its logs). The ECO's
``repair_design``, on the extracted wires, reported 17 in the first round,
then 9 in the second and 9 again in the third, so it finds these pins and
leaves them: its progress table in the third round counts 9 capacitance
misses from start to end with no buffer inserted and no cell resized. The
likely next step is to give those nets a buffer beside the slice pin in the
ECO's own repeater step (``flow/scripts/slew_repeaters.tcl``, which already
splits slow nets), with the views' capacitance limit as its trigger; it has
not been tried.

Revision B: a probe of the top change's cell count
--------------------------------------------------

Revision B's third top arrangement was not reached in this run. Separately,
a bit-parallel random simulation of the synthesized top (4,096 vectors, the
ring frame held to this node's window) looked for nets of revision A that
the change could reuse. Existing nets give OR(``ring_in_addr[1:0]``) and
OR(``ring_in_addr[7:2]``), so the change's read decode of CTRL (two OR4 and
an OR3 beside the ring's ``pass`` term) could be one OR3, two cells fewer
(37 of 40). No net gives the load decode of CTRL or a positive capture term
of the status copy. Three spare cells are still one short of a repeater for
each of the four bits, so the finding does not settle the conflict between
the change order's 40 cells and the 220 ps at every slice pin; it has not
been written into ``flow/eco/slc_top.tcl``.

After the run
-------------

The slice output pins are buffered by the top's ECO since 7ecbb0b, and the
resumed third round on a copy of this run's folder passed the top's whole
sign-off but for the emptied pending row (``runs/slc_top_route_13.rst``).
Revision B's top change was rearranged twice on the same copy
(``runs/slc_top_b_5.rst``). Two causes of a long or failing run were found
on those copies and changed for the next candidate:

- Memory. Revision B's top change (22.6 GB at its detailed route) was killed
  by the kernel's out-of-memory handler while the top's whole sign-off and
  flat timing at four sessions ran beside it. Each flat timing session holds
  about 4.1 GB for about 5 minutes, and ``make signoff`` passed
  ``NUM_CORES`` as its number of sessions, six at once at 8. Flat timing
  now runs ``FLAT_JOBS`` sessions at once (3).
- Waiting. The slice's hand-off SDC (6.7 minutes) was the last step of its
  views, which the top's synthesis waits for. It is now a target of its own
  that ``make signoff`` asks for beside the top's stages (c0f06a1).

A rehearsal of the top's ECO
----------------------------

The top's ECO of commit 9c69181 was run from the start, by make, on a copy
of this run's build folder (``route.odb`` of this run, NUM_CORES=8). Its
first round gave 18 slice outputs a buffer beside the pin and placed 500
cells, like this run's first round (492)::

   eco: 18 slice output buffers added
   eco: 500 cells placed, 986 nets to route
   top_eco: round 1: unmet setup -70.35 hold -44.67

The second round stopped in its setup repair, which had stalled at
-6.7 ps::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_23413_/Y' and net '_07917_' at grid (32775, 263625): found route to 1 pins, expected 8
   Error: eco.tcl, 412 RSZ-0074

This run's second round, without the slice output buffers, had not met it.
The fourth round of run ``slc_top_route_11`` stopped the same way, and from
the fourth round on the ECO estimates the nets that it changes from
placement. Starting that estimate in the second round was tried twice on
the rehearsal's first-round database, and both times ``repair_design``
stopped at once with ``EST-0104`` (inconsistent parasitics state): once with
the slice output buffers held do-not-touch, once without, and in both with
no new net of the ECO's own in that round (no slew repeater, no trunk stage
taken out). That change is not landed. The cause of EST-0104 here, and a
second round that gets past RSZ-0074, are the next work before the next
candidate run, which would otherwise stop in the same place: at a fixed
thread count, a run from an empty folder builds the same ``route.odb`` as
this run did.
