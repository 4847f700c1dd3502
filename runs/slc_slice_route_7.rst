slc_slice: scan flops cleared of the supply's V1 cuts, first SIGNOFF PASS
==========================================================================

Run ``slc_slice_route_6`` passed every check of the slice's sign-off but DRC,
which found 28 V1.S.3 markers in its windows (63 in a full-chip run of the
deck's V1 rules). Each stood between the first or last cut of a supply via
stack on an M1 rail (``via1_2_120_18_1_3_36_36``, three cuts under each M3
strap) and a V1 cut that SDFHx1 or SDFHx2 draws inside itself, 27 nm from
the rail. Both shapes are fixed, so the router never compares them.

This run is the slice part of ``make -j2 signoff NUM_CORES=8`` on commit
8958b11, resumed in the clone that built run 6. Synthesis to routing had
unchanged inputs and kept their databases, so the slice differs from run 6
only from its ECO on.

Cause and fix
-------------

The deck's rule is edge-based. V1.S.3 asks 30 nm corner to corner between
two V1 edges that no M2 end cap touches, where an end cap is M2 running more
than 5 nm past the cut. Between the cuts of a supply stack the M2 is
continuous, so only the outer edge of the first and last cut counts, and the
flop's cut counts in full. We measured every pair of supply and cell V1 cuts
under 40 nm apart on the final database of run 6:

   ======================================  ======  ==================
   Pair (gap across, gap up or down)       Pairs   V1.S.3 markers
   ======================================  ======  ==================
   3 nm, 27 nm (27.2 nm corner)            126     63
   0 nm, 27 nm (face to face)              256     0
   15 nm, 27 nm (30.9 nm corner)           137     0
   21 nm, 27 nm (34.0 nm corner)           138     0
   ======================================  ======  ==================

``flow/scripts/v1_clear.tcl`` applies that rule to the database. It flags
a cell whose V1 cut comes under 27 nm face to face, or under 30 nm from a
supply cut's edge with no end cap on that side, and takes the cell's own cut
to have no end cap. On run 6 it flagged 66 flops, three more than the deck
marked, and every marker lay at one of them. The slice ECO now runs it after
placing its own cells. A flop is mirrored about its vertical axis where that
clears it, or else shifted along its row to the nearest free site, and its
nets are routed again with the ECO's other nets:

   eco: 66 cells mirrored or shifted for V1 clearance, 0 left too near a supply cut
   eco: 83 cells placed, 345 nets to route

All 66 were mirrored in place. The second ECO round found none.

The reroute of those nets, clock leaves among them, cost the first round's
routed setup: -13.1 ps at SS on the extracted wires, against +3.7 ps in run
6. The second round's threshold swaps took it to +9.4 ps. Detailed routing in
the two rounds took 11.1 and 9.7 minutes.

The top's own cells had no such pair. On the final top of run
``slc_top_route_6`` the script found 3,477,743 supply V1 cuts, most of them
in the M1-to-M2 rail arrays, whose continuous M2 gives every cut an end cap,
and flagged no cell. The 63 V1.S.3 markers of the deck's full-chip run on
that top are the slice's own, reported once in the slice cell, and the 49 in
the top's sign-off windows all lay inside slice copies. So the top's ECO does
not run the script.

Results
-------

   ======================================  ==============  ==============
   Sign-off                                Run 6           This run
   ======================================  ==============  ==============
   verdict                                 OPEN (DRC)      PASS
   setup at SS (ps)                        +8.7            +9.4
   hold, worst corner (ps)                 +9.1            +8.1 (FF)
   V1.S.3 markers in the deck's windows    28              0
   V1 markers, full-chip V1 rules          63              0
   static IR drop                          0.81%           0.81%
   clock-pin slew at TT (ps)               49.7            49.7
   insertion at SS (ps)                    378.7           381.7
   skew; port skew (ps)                    80.5; 43.8      82.3; 44.5
   cells                                   44,402          44,403
   SLVT share                              17.0%           17.0%
   lines and branches covered              99.7%, 99.0%    100%, 100%
   mutants caught                          29 of 30        30 of 30
   ======================================  ==============  ==============

The first whole sign-off run of this slice ended FAIL on one item, the
pending row of the DRC check, under which nothing failed any more. With the
row gone, a second whole run on the same database (and on the bench with tag
fault injection, commit 26c2c5e) ended SIGNOFF PASS with 27 checks passed.
The coverage and mutant figures come from that bench.

Not checked
-----------

The full-chip V1 counts come from our own run of the deck's V1 rules
(KLayout, the deck's V1 section alone) on the GDS, not from sign-off, which
runs the whole deck in 77 of the die's 384 windows.
