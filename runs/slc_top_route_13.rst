Run slc_top_route_13: buffers at the slice outputs
===================================================

The top of run ``slc_top_route_12`` failed its whole sign-off on
``electrical`` only: eight slice output pins carried more than the
capacitance limit that the slice views state (the pin's own capacitance plus
the 5 fF of the slice's constraints), worst ``u_slice0/p0_parity_error`` at
32.55 fF against 20.98. Flat timing found the same cause at one top pin,
``place17614/A`` behind ``p1_flush_ack`` of slice 0 at 323.0 ps against
320 ps at SS.

Cause
-----

The ECO's ``repair_design`` counted these nets in every round and put in
nothing. Its progress table in the third round of run 12 counts 9 nets
repaired, no buffer and no resize, with ``EST-0027`` (no estimated
parasitics) before it. The resizer buffers along a net's estimated Steiner
tree, and a net driven by a block pin, read on extracted wires, gets no such
tree in that session. The placement stage's repair had met the limit on its
own estimate (93 misses, then 13), and the routed wires came out longer.

Fix
---

The ECO (``flow/slc_top/eco.tcl``) now reads, for every output pin of each
slice, the net's capacitance less the pin's own at every scene, and gives a
pin whose load beyond its own comes within 1 fF of the limit a BUFx4 just
outside the slice's edge beside it. The pin then drives only that buffer's
input over a few um, and the buffer drives the old loads under the net's old
name. The buffers are marked do-not-touch for the repairs of the round, so
that ``repair_timing`` cannot take them out again. The stage passes the limit
in ``SLC_SLICE_OUTPUT_LOAD_FF`` from ``SLICE_OUTPUT_LOAD_FF``.

A first form (f46b000) took only the timer's capacitance violators. It put
in eight buffers, and sign-off then found ``u_slice3/p0_flush_ack`` at
25.35 fF against 25.1, 0.25 fF over, which the ECO's extraction had read
just under the limit. The margin of 1 fF (7ecbb0b) catches it. From the
fourth round on, the ECO estimates changed nets from placement, and a new
net then stops ``repair_design`` with ``EST-0104`` (inconsistent parasitics
state), as the first trial of this run showed; those rounds only list such
pins.

The trial
---------

The third round was run again by make on a copy of run 12's build folder,
from the ECO database that run 12's third round had written
(``SLC_ECO_ROUNDS=3``), then ``make slc_top-final``, flat timing and the
top's whole sign-off (without ``--record``). The round's own lines::

   eco: slice output u_slice0/p0_parity_error drives 16.69 fF beyond its own pin; slice_out_buf_0 beside it at (51.4, 518.8) um drives net slice_parity_error\[0\]
   eco: slice output u_slice3/p0_flush_ack drives 5.40 fF beyond its own pin; slice_out_buf_7 beside it at (51.4, 32.5) um drives net slice_flush_ack\[6\]
   eco: 9 slice output buffers added
   eco: 12 cells placed, 27 nets to route
   eco: round met, setup 3.83 ps, hold 5.05 ps after routing

The nine pins are ``p0_parity_error``, ``p1_credit`` and ``p1_flush_ack``
of slice 0, ``p1_credit`` of slice 1, ``p1_flush_ack`` and ``scan_out[0]``
of slice 2, and ``init_done``, ``p0_flush_ack`` and ``scan_out[0]`` of
slice 3. The sign-off run ended::

   FAIL  electrical   13 of 14 items passed, 218 s
           fail pending/*: nothing fails under the pending row slc_top:electrical: remove the row
   SIGNOFF FAIL slc_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

so every check passes once the pending row is removed, which this commit
does. Flat timing passed at every corner and mode (``make
slc_top-flat-timing``, six sessions).

=====================================  ==========================  ==========================
Figure                                 run ``slc_top_route_12``    this run
=====================================  ==========================  ==========================
setup, func, SS (sign-off)             +7.6 ps                     +3.8 ps
hold, func, FF / TT / SS               +1.2 / +10.5 / +20.1 ps     +5.1 / +10.5 / +20.1 ps
setup / hold, shift (SS / FF)          +70.4 / +1.2 ps             +70.8 / +5.1 ps
slice output pins over their limit     8 (worst 32.55 fF, 20.98)   0
cells placed; cell area                35,265; 4,231.0 um2         35,277; 4,232.4 um2
clock-pin slew (sign-off)              50.2 ps                     44.0 ps
static IR drop (worst rail)            0.90%                       0.90%
flat setup / hold                      +7.6 / +1.2 ps              +3.8 / +5.1 ps
flat pins over their slew limit (SS)   1 (323.0 ps)                0 (worst slack 10.0 ps)
cells behind slice inputs, SS          239.4 ps at most            239.4 ps at most
=====================================  ==========================  ==========================

Setup fell by 3.8 ps. The round's ``repair_timing`` left the worst path at
+13.8 ps on its estimate, and the reroute of the 27 changed nets read
+3.8 ps on the new extraction; the round is met, so the stage stops there.

Not checked
-----------

The new step has run only in this resumed third round. ``make signoff``
runs it in every round from the first, where run 12 found 17 capacitance
misses, so a run from an empty folder will place these buffers earlier and
its figures will differ. The top's views, ``make checks`` other than flat
timing, and revision B on this top were not run, and no layout picture was
drawn.
