slc_slice: rebuilt by make signoff, with the deck's V1 spacing for the router
=============================================================================

Run ``slc_slice_route_5`` missed the slew limit on three scan-enable pins at
FF (322.8 ps) and stayed open on 76 V1.S.3 markers. This run is the slice part
of ``make -j2 signoff NUM_CORES=8`` in a fresh clone with an empty build
folder, started on commit 5543397. The make was stopped once, in the final
stage, when the first ECO round left eight clock-gate SE pins at 327 ps, and
resumed on commit 064bad7 with a two-round ECO. No stage before the ECO had
changed inputs, so synthesis to routing kept their databases.

V1 markers
----------

The kit's technology LEF gives V1 ``SPACING 0.018``, and its deck asks 30 nm
corner to corner between two V1 cuts without an M2 end-cap (V1.S.3) and
27 nm where one has it (V1.S.4). We ran the deck's V1 rules alone over the
whole GDS of run 5 and classified each V1.S.3 marker by the cells whose V1
shapes it touches:

   ==============================================  ==========  ==========
   V1 cuts at the marker                           Run 5       This run
   ==============================================  ==========  ==========
   supply via stack and router via                 115         0
   supply via stack and cut inside SDFHx1          61          61
   supply via stack and cut inside SDFHx2          2           2
   V1.S.4 (not a class of error for sign-off)      1,430       0
   ==============================================  ==========  ==========

So the earlier reading, two pin vias inside one cell, was wrong. Every
marker has a V1 cut of the supply's M1-to-M5 stacks (three cuts at 36 nm
pitch on the M1 rail) at one end. The router now gets a V1 spacing of 30 nm
before every detailed route (``flow/scripts/v1_rule.tcl``), which took out
the router's half. The other half sits between the supply stack and the V1
that the scan flops draw inside themselves, for instance at (217.33,
33.50) um, where the stack's first cut at x = 217.335 um and the flop's cut
ending at x = 217.332 um are 27 nm apart vertically. Neither is the router's
own, so the router reports no violation there.

The router can remove supply cuts that break its rules after routing
(``REPAIR_PDN_VIA_LAYER``), which was meant for the rest. It was tried on the
top's route in run ``slc_top_route_6``, which then counted 49,281 V1
cut-spacing violations after the first iteration and 41,094 violations in all
after the second (13,133 and 3,245 in run ``slc_top_route_5``). Without the
repair the counts were the same, so the 30 nm spacing itself does not suit
the top, and the top now routes without it (``flow/slc_top/config.mk``). The
top differs from the slice in its supply: it has M2 rails over its M1
rails, joined by V1 arrays that run the whole length of each rail stretch
(for instance 1,380 cuts over 49.68 um at 36 nm pitch, with 18 nm between
cuts, in the top of run ``slc_top_route_5``). The deck accepts them, since
M2 covers each gap, but the router's 30 nm spacing counts every gap. A cut
pitch of 54 nm for those arrays (``add_pdn_connect -cut_pitch``) would let
the top take the spacing too.

The router converged as before, with more work in the middle iterations:

   ============================  =======  ======  ======  ====  ===  ===  ===
   Violations after iteration    0        1       2       3     4    5    6
   ============================  =======  ======  ======  ====  ===  ===  ===
   run 5                         19,948   3,288   2,326   56    5    5    0
   this run                      21,289   3,995   3,414   116   18   2    0
   ============================  =======  ======  ======  ====  ===  ===  ===

Detailed routing took 65.5 minutes at eight threads (58 in run 5).

Slew
----

The routed slice read up to 368 ps on the input FIFO's clock-gate SE pins
(a 98-load scan-enable net). The first ECO round stepped its driver from
BUFx6f to BUFx12f, which read 291 ps on the old wire, but the larger cell
moved, its net was routed again, and after routing eight SE pins read up to
327.2 ps. The new repeater step (``flow/scripts/slew_repeaters.tcl``) put a
BUFx12f on the far half of a 90-load net and BUFx4 repeaters on two register
outputs. The ECO now runs two rounds, each on the extraction of the one
before. In the second, no size brought the 98-load net under 300 ps and the
repeater step left it (its far half lies within 20 um of the driver), but
``repair_design`` added a BUFx16f and a BUFx2, and after routing no pin was
over the limit.

   ======================================  ==============  ==============
   Sign-off                                Run 5           This run
   ======================================  ==============  ==============
   setup at SS (ps)                        +9.2            +8.7
   hold, worst corner (ps)                 +9.1            +9.1
   pins over the slew limit                3               0
   V1.S.3 markers in the deck's windows    76              28
   static IR drop                          0.81%           0.81%
   clock-pin slew at TT (ps)               50.4            49.7
   insertion at SS (ps)                    380.0           378.7
   cells                                   44,401          44,402
   SLVT share                              17.0%           17.0%
   ======================================  ==============  ==============

The whole sign-off run ended FAIL on one item, the pending row of the
electrical check, which no longer had a failure under it. With the row gone
the slice is open on DRC only.

Not checked
-----------

The full-chip counts come from our own run of the deck's V1 rules, not from
sign-off, which runs the deck in windows.
