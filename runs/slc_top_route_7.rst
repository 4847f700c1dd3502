slc_top: rebuilt on the slice of run slc_slice_route_7, first SIGNOFF PASS
==========================================================================

Run ``slc_top_route_7`` is the top's part of the ``make -j2 signoff
NUM_CORES=8`` on commit 8958b11 that produced run ``slc_slice_route_7``. The
slice's views changed, so the top was built again from synthesis, with no
change of its own against run ``slc_top_route_6``.

Flow
----

The tree stage put in 5,604 hold buffers (6,368 in run 6). Global routing had
no overflow (728,338 um), and detailed routing converged in 26 minutes:

   ===========================  ======  =====  =====  ==  ==  ==  ==  ==
   Violations after iteration   0       1      2      3   4   5   6   7
   ===========================  ======  =====  =====  ==  ==  ==  ==  ==
   run 6                        14,096  3,274  2,527  64  3   3   0
   this run                     13,579  3,099  2,763  85  11  6   6   0
   ===========================  ======  =====  =====  ==  ==  ==  ==  ==

The routed top read worse than run 6's before its ECO, and the three rounds
closed it as before:

   ======================  ================  ================
   Worst slack (ps)        Run 6             This run
   ======================  ================  ================
   routed, setup / hold    -90.9 / -39.1     -168.8 / -48.7
   after round 1           -18.9 / -14.1     -5.4 / -8.5
   after round 2           +12.0 / +5.0      +11.7 / +3.0
   after round 3           +12.0 / +5.0      +11.6 / +5.1
   ======================  ================  ================

Sign-off
--------

The whole sign-off run ended FAIL on one check, electrical, with 28 passed.
DRC passed: the 49 V1.S.3 markers of run 6 were all inside the slice copies,
and the slice of run ``slc_slice_route_7`` has none. The levels and record
checks passed as well. Two pins were over the 320 ps slew limit at SS and TT,
in both modes::

   fail slew/func/SS: 2 pins over; worst _23182_/A1 0.3603 ns (at most 0.32), place18366/A 0.357 ns (at most 0.32)

Both are loads of one net, driven by a BUFx5 (``place18367``) at (30.7,
294.6) um. Seven of its loads lie within 26 um of the driver, and the other
two 41 and 58 um north of it. Each ECO round saw the net (348 ps in the
third) and left it. A larger driver did not bring it under 300 ps, and the
repeater step, which for eight loads or more splits them by distance from
the driver, found the far half centred 14.4 um away, inside the 20 um where
no repeater goes::

   eco: net net18366 at 348 ps, far loads within 14.4 um of the driver; no repeater

The far half mixed the two northern loads with three southern ones, so its
centre fell back onto the driver. The top's ECO now takes the two-means
groups for such a net (commit 1f61ab5), which put the two northern loads
55.1 um away, behind one BUFx5 halfway. Run ``slc_top_route_7b`` below is
that ECO on the same routed database.

   ======================================  ======================  ======================
   Sign-off                                Run 6                   This run
   ======================================  ======================  ======================
   verdict                                 FAIL (record)           FAIL (electrical)
   setup at SS (ps)                        +12.0                   +11.6
   hold at FF / TT / SS (ps)               +5.0 / +12.4 / +25.8    +5.1 / +12.6 / +27.1
   shift-mode setup at SS (ps)             +89.7                   +106.0
   pins over the slew limit                0                       2
   V1.S.3 markers in the deck's windows    49                      0
   clock-pin slew at TT (ps)               48.2                    48.1
   static IR drop                          0.90%                   0.90%
   cells                                   34,268                  33,417
   ======================================  ======================  ======================

Run slc_top_route_7b
--------------------

This run reran the top's ECO stage alone on commit 1f61ab5, in a second
clone holding copies of the databases above, and then its final stage. The
three rounds went as follows::

   eco: net net18366 at 352 ps on 9 loads; slew_rep_20 (BUFx5_ASAP7_75t_R) drive 2 of them, 55.1 um from the driver

   ======================  ================  ================
   Worst slack (ps)        Run 7             Run 7b
   ======================  ================  ================
   after round 1           -5.4 / -8.5       -7.0 / -6.7
   after round 2           +11.7 / +3.0      +7.4 / +3.0
   after round 3           +11.6 / +5.1      +10.8 / +5.3
   ======================  ================  ================

The whole sign-off run of the top (``signoff run signoff/slc_top.toml`` at
twelve jobs) ended SIGNOFF PASS, with 29 checks passed and lock, frozen,
antenna, rebuilt and faults not applicable:

   ======================================  ======================  ======================
   Sign-off                                Run 7                   Run 7b
   ======================================  ======================  ======================
   verdict                                 FAIL (electrical)       PASS
   setup at SS (ps)                        +11.6                   +10.8
   hold at FF / TT / SS (ps)               +5.1 / +12.6 / +27.1    +5.3 / +12.9 / +27.3
   shift-mode setup at SS (ps)             +106.0                  +106.0
   pins over the slew limit; worst (ps)    2; 360.3                0; 307.7
   V1.S.3 markers in the deck's windows    0                       0
   clock-pin slew at TT (ps)               48.1                    48.1
   static IR drop, VDD / VSS               0.79% / 0.90%           0.79% / 0.90%
   cells                                   33,417                  33,413
   ======================================  ======================  ======================

Flat timing
-----------

The scripts of ``make checks`` ran after each sign-off run (in run 7b one by
one, the IR split once the top's report was in). Every script passed except
flat timing, which missed at SS in both runs and at FF in run 7::

   run 7:  flat_timing slow: setup worst slack -37.2 ps, total negative slack -37.2 ps
   run 7:  flat_timing fast: hold worst slack -0.3 ps, total negative slack -0.3 ps
   run 7b: flat_timing slow: setup worst slack -27.7 ps, total negative slack -27.7 ps
   run 7b: flat_timing fast: hold worst slack 1.2 ps, total negative slack 0.0 ps

Both misses of run 7 are port paths of the top, and run 7b's is the first of
them. The setup miss runs from the core reset synchronizer
(``u_core_reset.stage2``, clocked at 827.8 ps) to ``req3_ready``, and the
hold miss from ``req0_id[5]`` to a request register of client port 0. The
port delays stand at the block's mean clock arrival (``at_mean_arrival`` in
the SDC), and in the flat netlist the register nearest that mean is one
inside slice 2 (``u_pipe0.u_read.access_addr[18]`` in run 7, 779.7 ps at SS
with the early derate, 416.1 ps at FF). Its clock branch leaves the top's
registers' branch at the root, so each port path carries the derate of both
branches, and the top's registers stand later on the tree than that slice
register: 827.8 ps late-derated at SS, and 477.8 ps against 416.1 ps at FF.
In run 6, flat timing met setup by 8.7 ps and hold by 5.0 ps. Sign-off of the
top alone, with the slices as views, passes these paths.

The top's trunk levelling aims its registers at the latest slice clock pin
plus 380 ps (``SLC_SLICE_INSERTION_PS``). After routing it read the top's
registers at 830.7 ps and that goal at 824.0 ps in run 7 (826.6 and 818.5 ps
in run 7b), and took no trunk stage out. It does not see where flat timing
puts the mean. That remains open.

Until this run the flat timing target printed its slacks and passed
whatever they were. It now fails when either worst slack of a corner is
negative: it failed on run 7b at SS and passed at both corners on the
databases of run 6.
