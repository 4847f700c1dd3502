RTL freeze
==========

The RTL is frozen at commit 210294a, the last commit that changed ``rtl/``.
The sources under ``rtl/`` hash to ``ef4007b73671`` (first twelve digits of
the SHA-256 of the files concatenated in name order), and the slice's
synthesis records the same sources as ``36794b217bac`` (its own file list,
``designs/slc_slice.json``). From here on a change to ``rtl/`` needs a reason
from a report, the review table or a failing test, named in its commit.

The first full pass (runs ``slc_slice_eco_1`` and ``slc_top_route_3e``)
asked for no RTL change. Its misses were settled in the floorplan, the clock
tree, the constraints and the repair margins:

- the slice pitch (review finding RV3-4) by the top's floorplan script,
- the slow clock pin of each slice by a buffer after its clock gate,
- the reset gating of the slice outputs by the false path that the slice's
  own constraints already give, repeated at the top,
- the ring reset into the core domain in shift mode by a bound of one core
  period, as for the ring's other crossings.

Figures at the freeze
---------------------

======================================== ===================================
Item                                     Value
======================================== ===================================
Die of ``slc_top``                       295.056 x 639.36 um, 188,647 um2
Die of ``slc_slice``                     238.248 x 150.12 um, 35,766 um2
Cells synthesized, ``slc_top`` alone     22,637
Cells synthesized, ``slc_slice``         36,583 (four copies: 146,332)
Lines and branches covered               99.7% and 99.0% (``signoff --only coverage``)
======================================== ===================================

The top's die is the outline of its final database, which the floorplan
script sets from the slice's LEF, a channel of 11.928 um and a west strip of
48.384 um. Coverage was measured on the frozen sources (the earlier figure of
the README, 98.9% of branches, came from commit bae5417, before the last RTL
change).
