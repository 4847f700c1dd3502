slc_slice: rebuilt with the status outputs on the west edge
===========================================================

The slice's ``init_done`` and ``idle`` left the slice on its east edge,
although the walker that reads them stands in the top's west strip. At the
top each of these nets crossed the 238 um slice column: in run
``slc_top_place_2d`` 418 of the 421 global-route overflows were slice 1's
``init_done``, and in run ``slc_top_route_4`` the ECO's ``repair_design``
put a BUFx2 at each end of them, 243 um apart with no cell between, which
gave the worst slews of the top (931 ps at SS). Review finding RV3-5 asked
for every top-bound slice output on the west edge.

Change
------

The slice's pin script (``scripts/floorplan_slice.py``) puts ``init_done``
and ``idle`` in the west group beside the clock, reset and scan pins, at
the middle of the logic band. The floorplan check's slice pin rule now
wants them on the west edge. On the placed slice of the previous build it
failed, as it should::

   FAIL pins: ports on their sides: ... (init_done|idle)$ west, res[01]_ east; wrong: 2, e.g. idle east; init_done east
   check_floorplan slc_slice: 20 passed, 1 failed

On this build it passes (21 of 21), and the abstract has both pins at
x = 0 on M4 (y = 32.54 and 32.64 um).

The RTL is unchanged (digest 36794b217bac). Synthesis ran again, since
its stamp no longer matched the content of its inputs, and counted 36,583
cells (10 more than the synthesis of the previous build), 16,818 um2,
7,105 flops, 46 clock gates and 10 macros.

Run
---

``make slc_slice-views NUM_CORES=8``, from synthesis to the views:

   ==================  ==========  ===============================================
   Stage               Time        Result
   ==================  ==========  ===============================================
   global placement    6.2 min
   clock tree          4.9 min     3,321 hold buffers; setup +14.8, hold +14.3 ps
   global route        10.1 min    0 overflow; 223 hold buffers; clock slack +10.4 ps
   detailed route      58.0 min    19,948, 3,288, 2,326, 56, 5, 5, 0 violations
   ECO                             extraction: setup -16.59, hold -11.86 ps;
                                   29 threshold swaps, 15 buffers, 29 nets routed;
                                   after routing: setup +1.45, hold +9.92 ps
   ==================  ==========  ===============================================

The ECO's figures are its own, from a new extraction with both corners
loaded. The detailed route took 58 minutes at eight threads, against about
50 minutes before, while two trial runs of the top shared the machine.

The clock tree on the extraction (``make slc_slice-clock``)::

   slow:    registers 7105: insertion delay min 366.4 mean 407.5 max 451.9 ps, spread 85.5 ps
            clock-pin slew: worst 53.7 ps, 0 pins over 60 ps
   typical: registers 7105: insertion delay min 265.5 mean 300.1 max 332.3 ps, spread 66.8 ps
            clock-pin slew: worst 50.4 ps, 0 pins over 60 ps
   fast:    registers 7105: insertion delay min 210.2 mean 241.1 max 266.5 ps, spread 56.2 ps

Sign-off's clock arrival at SS (``signoff run --only clocks``) is 380.0 ps,
9 ps later than the 371 ps of the previous build, and the top's
``SLC_SLICE_INSERTION_PS`` follows it. The spread at SS grew from 58.4 to
85.5 ps against run ``slc_slice_route_2``; the cause was not looked into.

Sign-off
--------

The whole run (``signoff run signoff/slc_slice.toml --record``, four jobs,
23 minutes) ended FAIL on one new item, with DRC open as before::

   slack        setup +9.2 ps (SS), hold +9.1 ps (worst corner); 36 of 36 items
   electrical   fail slew/func/FF and slew/shift/FF: 3 pins over; worst
                u_pipe1.u_write_buffer.g_entry[5].u_gate.u_icg/SE 0.3228 ns (at most 0.32)
   drc          rule/V1.S.3: 76 markers in the 77 windows that the deck ran (72 before)
   ir, clocks, crossings, lvs, gatesim, equiv, mutants and the rest: pass

The three pins are clock-gate scan-enable inputs on one net of 57 loads and
200 um, driven by a BUFx24 (SLVT). The ECO measured the net at 323 ps before
its repair, could not step the driver up further, and ``repair_design`` did
not buffer it. The slew is listed in ``signoff/pending`` and not fixed: a
change in the slice now would have to be carried through the top's run,
which had started on these views. Of the scripts that sign-off does not run,
the scan shift simulation passed on both chains (3,552 and 3,553 flops) and
the SLVT share is 17.0% (7,553 of 44,401 cells).
