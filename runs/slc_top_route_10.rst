Both levels from an empty build folder in one command (runs slc_slice_route_10, slc_top_route_10)
==================================================================================================

``make -j2 signoff NUM_CORES=8`` ran in a fresh clone with an empty build
folder, started on commit 99b340d, the flow of runs ``slc_top_route_8c`` and
``slc_top_route_9``. While the slice was being routed the checkout moved to
commit 64d7fef, which changes only the testbench, the reference model, the
documents and the pending list. None of those files is an input of a flow
stage, so every stage hash is that of commit 99b340d, while the sign-off runs
at the end read the new testbench and pending list. Every stage of both
levels ran once, from synthesis to GDS, and nothing was started by hand.
The whole command took 287 minutes and ended with status 0 (4 h 46 min 32 s of wall time, 1,760 CPU minutes).

Slice (run slc_slice_route_10)
------------------------------

Global routing of the slice wrote a database whose SHA-1 differs from run
``slc_slice_route_8``'s (08e2723 against c98eb42) although every input was
the same. It matches the one of run 7's clone, and its repair lines are the
same as run 8's line by line, so the difference stays inside the database
and goes no further. The detailed route, the two ECO rounds and the views
then repeated run 8::

   worst slack max -13.11   (ECO round 1, after repair; run 8 the same)
   worst slack max 9.37     (ECO round 2; run 8 the same)

The final netlist, the DEF, the LEF and the three Liberty views have the
same MD5 sums as run ``slc_slice_route_8``'s, and the SPEF differs only in
its date line. The whole sign-off run ended::

   SIGNOFF PASS slc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

No net with brackets in its name was over the slew target in either ECO
round of this run or of run 8 (``eco: net`` lines of both rounds), so the
slice ECO's name lookup, which would pass over such a net, did not act.

Top (run slc_top_route_10)
--------------------------

Every database of the top up to detailed routing has the same SHA-1 as in
run ``slc_top_route_8``. The ECO stage ran its own loop, the same four
rounds as run ``slc_top_route_9``::

   top_eco: round 1: unmet setup -13.05 hold -26.97
   top_eco: round 2: unmet setup -4.91 hold 2.44
   top_eco: round 3: unmet setup -0.87 hold 5.03
   top_eco: round 4: met setup 21.88 hold 5.03

and its database is byte for byte that of run 9 (MD5 d90ccde5). The whole
sign-off run of the top ended::

   SIGNOFF PASS slc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its final netlist and DEF have the same MD5 sums as run ``slc_top_route_8c``'s
(and run 9's), and ``scripts/signoff_figures.py`` writes the same table from
the two levels' reports as from runs 8 and 8c, byte for byte, so every
sign-off figure of the README stands for this run as well::

   setup at SS +21.9 ps, hold +5.0 ps (FF), +12.5 ps (TT), +27.0 ps (SS)
   shift mode +106.0 ps setup (SS), +5.0 ps hold (FF)
   worst slew 307.9 ps at SS, no pin over 320 ps; clock-pin slew 48.9 ps at TT
   static IR drop 0.79% (VDD), 0.90% (VSS); cell area 4,144.8 um2, 34,150 cells

The sign-off runs used the testbench of commit 64d7fef (parity over the
spare bit, hits that change nothing): the bench passed at both levels,
every mutant was caught (30 of 30 and 20 of 20 at each level), and coverage
read 100% of lines and branches in the slice and 99.7% and 99.0% at the top,
as before.

``make checks`` then passed every script::

   check_floorplan slc_slice: 21 passed, 0 failed
   check_floorplan slc_top: 44 passed, 0 failed
   cells 44403 LVT 14618 RVT 22224 SLVT 7561 slvt_pct 17.0 limit 25.0 PASS
   cells 34150 LVT 5857 RVT 28293 slvt_pct 0.0 limit 25.0 PASS
   ir_split: both levels 1.710%, limit 2.0% ok
   FOURSTATE PASS
   SCAN PASS   (two slice chains, then the eight core chains and the ring chain of the top)
   flat_timing slow: setup worst slack 9.5 ps, total negative slack 0.0 ps
   flat_timing slow: hold worst slack 27.0 ps, total negative slack 0.0 ps
   flat_timing fast: setup worst slack 313.8 ps, total negative slack 0.0 ps
   flat_timing fast: hold worst slack 5.0 ps, total negative slack 0.0 ps

The slice's clock report read a register insertion delay of 409.3 ps mean
at SS (spread 87.7 ps), 300.9 ps at TT and 241.5 ps at FF.

   ====================================  ============================  =========================
   Result                                Runs 8, 8c and 9              Run 10
   ====================================  ============================  =========================
   started from                          empty folder, then resumed    empty folder, one command
   slice verdict                         PASS (run 8)                  PASS
   top verdict                           FAIL (run 8), PASS (8c, 9)    PASS
   top ECO rounds                        3 (run 8), 4 (8c by hand, 9)  4
   flat timing, setup SS / hold FF (ps)  +9.5 / +5.0 (8c, 9)           +9.5 / +5.0
   make checks                           pass (9)                      pass
   wall time                             259 min (8), 116 min (9)      287 min
   ====================================  ============================  =========================

The hold buffers of the final top, traced afterwards to the endpoints they
protect (``scripts/hold_breakdown.tcl`` on ``final.odb``, a buffer that feeds
two kinds of endpoint counting under both)::

   hold buffers: 6629
     slice input                  2373
     top register scan input      3848
     logic                         315
     top register data            1866
     clock gate                      1

Not checked in this run: the layout pictures were not drawn again, since
the top's DEF is identical to run 8c's (``runs/pictures/slc_top_route_8c.png``
stands for both), and the global-route database of the slice was not
compared object by object with run 8's to find what differs in it.
