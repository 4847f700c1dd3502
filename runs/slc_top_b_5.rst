Runs slc_top_b_5 to slc_top_b_7: drivers of cfg_no_promote
===========================================================

Revision B's top must bring the four no-promote bits from their CTRL
registers to a pin on each of the four slices, within the 220 ps that the
slice views state at every data input and the 320 ps of every top cell's
input, with at most 40 cells. Each of these runs was made by make on a copy
of the build folder of run ``slc_top_route_12`` (revision A's top before the
slice output buffers), ``make slc_top_b-final`` and then flat timing across
both levels (``make checks_b-flat``). The figures are at SS from flat timing
and, for the slice pins, from ``sta`` on the same netlist, SPEF and slice
views.

The layout puts the four slices in one column, so the pins of each pair of
slices (2 and 3 to the south, 0 and 1 to the north) lie about 160 um apart,
and the two pairs' midpoints 326 um apart. CTRL's registers sit at about
y = 350 um, the ring copies beside the northern pair.

Attempt 3 (run slc_top_b_5, the script of 5714c5d)
--------------------------------------------------

Each CTRL register joins a core register halfway between the pairs, as an
SDFHx4, and its QN drives one INVx8 halfway between the pins of each pair
and the ring copy's AOI22 beside the northern pair, about 560 um of wire on
one pin. The inverters' inputs read 328.0 to 518.5 ps (16 pins over in
all, with the copies' AOI22 inputs and the next-state OAI22s), and the
slice pins 194.3 to 295.9 ps. The slice's own cells behind those pins read
298.0 ps at most, none over their limit. Where an inverter's input was
under about 330 ps, its slice pins read under 220 ps.

Attempt 4 (run slc_top_b_6)
---------------------------

The northern pair's inverter now hangs behind a BUFx4 halfway from the
register, and the ring copies take that inverter's output. Each copy then
holds the inverted bit, so that its QN is the bit itself and the ring read
takes one AO21 a bit (the read term from a NOR3) where it took a NOR2 and
an OR2. That frees the four cells of the repeaters, and the change keeps 39
cells. The northern inverters' inputs read 160.5 to 165.0 ps and their
slice pins 159.8 to 189.4 ps. The register's QN still ran 160 um straight
to the southern inverters, whose inputs read 250.5, 307.9, 370.7 and
454.9 ps, and five southern slice pins read 220.1 to 271.8 ps::

   eco_no_promote1_0/A                   320.0  454.9 -134.9 (VIOLATED)
   eco_no_promote2_0/A                   320.0  370.7  -50.7 (VIOLATED)
   place17614/A                          320.0  321.6   -1.6 (VIOLATED)

(``place17614`` is revision A's pin of run 12, which the slice output
buffers of run ``slc_top_route_13`` mend.) Revision B's whole sign-off ran
on this top. ``equiv``, ``crossings``, ``bench``, ``gatesim``, ``drc`` and
``lvs`` passed, ``slack`` failed only because nothing failed under its
pending row any more (the hold miss of run ``slc_top_b_3`` is gone), and
``rtl`` failed::

   fail registers: 4 of 3574 registers' next states differ from the RTL: u_ring_node.ring_out_data[10], ...
   note: 4 registers of the RTL have no partner: copy_no_promote[2], ...

because the inverted copies have no partner in the RTL. They are now listed
under ``[[retimed]]`` in ``signoff/slc_top_b.toml`` with that reason, and
``signoff run --only rtl`` on the same top then passed (7 of 7 items, 79 of
14,909 points on random cycles). ``equiv`` proves them against the
reference netlist, which holds the same cells.

Attempt 5 (run slc_top_b_7)
---------------------------

The register now joins the core register nearest the point a third of the
way from the southern pair's driver point to the northern one's, so that
its QN runs about 109 um to the southern inverter and as far to the
repeater, which is halfway to the northern inverter.
Every edge is then within its limit at SS: the slice pins read 210.4 ps at
most, the far inverters' inputs 214.7 to 319.1 ps (``eco_no_promote0_0``,
0.9 ps under 320), the repeaters' inputs 255.9 ps at most, and the only pin
over its limit in flat timing is revision A's ``place17614/A`` of that top
(321.4 ps). Hold broke instead::

   Startpoint: u_config.captured_data[8]$_DFFE_PP_
   Endpoint: u_config.no_promote[0]$_SDFFE_PN0P_
    373.5  373.5   clock network delay (propagated)
    449.2  449.2   clock network delay (propagated)
          -20.8   slack (VIOLATED)

The core register nearest that point sat on a clock leaf of its own beside
the slices' west edge, 75.7 ps later at FF than the leaf of the data
register, 9 um away, and three of the four bits missed hold at FF (-20.8,
-16.4 and -2.8 ps), -11.1 ps at TT.

Attempt 6 (run slc_top_b_8)
---------------------------

Each CTRL register now joins a register on its data register's own clock
leaf, the one nearest the same point. The data registers ``captured_data[8]``
to ``[11]`` stand at about y = 310 um, so the place changes little.
Hold is then met in flat timing at every corner (+1.7 ps at FF, +10.4 ps at
TT, +20.0 ps at SS), the top cells' inputs read 293.0 ps at most, and the
only pin over its limit in flat timing is again revision A's
``place17614/A`` (321.6 ps). One slice pin, ``u_slice2/cfg_no_promote[1]``,
reads 234.9 ps against the views' 220 ps, behind a far inverter whose input
reads 293.0 ps; the slice's own cells behind it read 257.9 ps at most, within
their 320 ps. The next pin reads 209.5 ps.

=====================================  ======  ======  ======  ======
Figure (SS unless named)               b_5     b_6     b_7     b_8
=====================================  ======  ======  ======  ======
worst top cell input (ps)              518.5   454.9   319.1   293.0
worst slice pin (ps, limit 220)        295.9   271.8   210.4   234.9
slice pins over 220 ps                 8       5       0       1
flat hold at FF (ps)                   +2.5    +2.3    -20.8   +1.7
cells added                            39      39      39      39
=====================================  ======  ======  ======  ======

Not checked
-----------

Attempts 5 and 6 had no sign-off run; attempt 4's sign-off stands for the
change's logic, which they share. None of these tops is revision A's of run
``slc_top_route_13``, on which the release builds revision B, and the one
slice pin over 220 ps in attempt 6 depends on the route of that top.

Far inverters as INVx11 (not routed)
------------------------------------

On the extracted wires of run ``slc_top_b_8``, with only the far pair's
four inverters sized up in ``sta`` (``replace_cell``), the worst slice pin
and the worst far inverter input read:

=====================================  ======  ======  ======
Far inverter                           INVx8   INVx11  INVx13
=====================================  ======  ======  ======
``u_slice2/cfg_no_promote[1]`` (ps)    234.9   217.9   211.8
``eco_no_promote1_0/A`` (ps)           293.0   307.4   317.1
=====================================  ======  ======  ======

The change now uses INVx11 there (905d0b6); it keeps 39 cells.
It has not been placed and routed: its first layout run is revision B's top
in the next ``make signoff``, on revision A's newest top.
