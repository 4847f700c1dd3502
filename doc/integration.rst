===============================
Bakewell-SLC integration notes
===============================

Bakewell-SLC is delivered as one hard macro, ``slc_top``, 298.944 x 639.36 um (191,133 um2, run ``slc_top_route_11``), that holds four copies of the hardened slice ``slc_slice``. It uses metal up to M7. Clients enter on the west edge, results leave on the east edge, the register ring is on the north edge, and the test ports are on the south edge. Port behaviour is in *Bakewell-SLC ports and registers*, and the design in *Bakewell-SLC specification*.

Views
=====

Two revisions are handed over: revision A, the frozen design, and revision B, the same design with the late no-promote change applied as an ECO. ``make slc_top-views`` writes revision A's views of ``slc_top`` to ``build/slc_top/views`` and ``make slc_top_b-views`` writes revision B's to ``build/slc_top_b/views``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Full layout, with the slices and macros merged
   * - LEF
     - Abstract with M1 to M6 obstructed over the whole block, M7 showing only the block's own wires, and the M7 supply pins
   * - Liberty
     - Timing model of the ``func`` mode at the slow, typical and fast corners, one file per corner, written from constraints without the ports' driving cell
   * - Netlist
     - Verilog after routing, with scan inserted and the slices as instances
   * - SPEF
     - Parasitics of the top level's own wires, one file for every corner, because the kit has one extraction rule set
   * - SDC
     - One file per mode and corner, ``slc_top.MODE.CORNER.sdc`` (``func`` or ``shift``; ``slow``, ``typical`` or ``fast``), in plain SDC

The slice's own views (GDS, LEF, Liberty, netlist, SPEF, SDC) come with it, for a flat timing run. Its Liberty views limit every data input pin to a 220 ps edge (``max_transition``), the edge that the slice states for its inputs (*Bakewell-SLC specification*, Slice ports). Each output pin carries a ``max_capacitance`` of its own capacitance plus 5 fF, the load that the slice states for its outputs, so a top that keeps to the views' limits puts a buffer next to each slice output with a longer wire.

The project's constraints count each port delay from the clock's arrival at the register nearest the mean arrival, which they look up on the layout with a script of the sign-off tools. That arrival differs from corner to corner, so the hand-off SDC is written once per corner from the final database, with the arrival turned into a number (``make slc_top-handoff``). An input delay adds the late arrival to its ``-max`` value and the early arrival to its ``-min`` value, and an output delay subtracts them. A comment above the port delays names the register and both arrivals. Clocks are propagated. Every other constraint is the project's own, with its comments and reasons, and with the object lists that it keeps in variables written in place. Sign-off times with on-chip variation (the timer's default), recovery and removal checks and clock gating checks. In OpenSTA, set ``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled`` to 1 before reporting.

``make slc_top-handoff-check`` reads every file back in ``sta`` with the final netlist and SPEF and the slice's Liberty at the same corner, and fails on any error or warning, or if the worst setup or hold slack differs from the sign-off run's by more than 0.1 ps.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Port
     - Period
     - Notes
   * - ``clk``
     - 1.25 ns
     - 10 ns in ``shift``. Gated inside the block per slice and for wide registers. The Liberty model carries the insertion delay
   * - ``ring_clk``
     - 10 ns
     - Asynchronous to ``clk``. Every crossing inside the block is synchronized and bounded at one core period, so the chip's constraints need no path between the two clocks
   * - ``rst_n``
     - 
     - Core reset, active low. Assert asynchronously. Hold it for at least 80 ns in ``func`` (the longer of 16 ``clk`` and 8 ``ring_clk`` periods), and 160 ns in ``shift``. The block synchronizes the release itself
   * - ``ring_rst_n``
     - 
     - Ring reset, active low, same rules. A ring reset alone leaves the cache and client traffic undisturbed

After ``rst_n`` the block initializes its tags for about 256 cycles. Software must then program the hash masks if needed and set CTRL.enable through the ring before any client request is taken.

Port budgets
============

Port delays count from the mean arrival of the block's clock at its registers, at every corner. The hand-off SDC gives that arrival as a number for each corner (see Views).

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 20 20

   * - Ports
     - Input max (ns)
     - Output max (ns)
     - Driver
     - Load
   * - ``reqN_*``
     - 0.625
     - 0.625
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``resP_*``
     - 0.50
     - 0.50
     - ``BUFx4_ASAP7_75t_R``
     - 5 fF
   * - ``ring_*``
     - 4.5
     - 4.5
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``scan_*`` (``shift``)
     - 4.5
     - 4.5
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - other ports
     - 0.625
     - 0.625
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF

Minimum input and output delays are 0 ns. Every client and result port is a register at the port behind a port buffer, except ``resP_ready``, which reaches the result FIFO through a few gates.

M7 track reservation
====================

Every third M7 track across the block is left empty for the camera and display links that cross it. M7 tracks lie at x = 0.016 + 0.064 k um from the block's west edge, and the reserved ones are k = 0, 3, 6 and so on. The block places no wire, via or pin on a reserved track. The chip must place the block so that these tracks fall on its own reserved tracks, which means an x position on a multiple of 0.192 um of the chip's M7 grid, in the right phase. The block is placed unrotated.

Power pins
==========

``VDD`` and ``VSS`` are M7 straps of single 0.032 um wires over the full height of the block, a pair every 3.072 um (48 tracks), with ``VSS`` on tracks k = 48 i + 7 and ``VDD`` on k = 48 i + 31 (98 and 97 straps, read on the final layout of run ``slc_top_route_14``). The chip feeds them from above at any point along their length. The block's static IR drop is at most 2% of the supply counted from these pins, 1% inside a slice and 1% in the top, with the macros counted at 3 mW per ``fakeram_256x128`` and 1.5 mW per two-port macro. The block has one supply domain.

Scan
====

Scan is inserted after synthesis. Every flop becomes an ASAP7 ``SDFH`` scan flop except the eight flops of the reset synchronizers, because ASAP7 has no scan flop with an asynchronous reset. The chains are stitched by placement. An ``SDFH`` flop has only an inverted output, so every stage inverts and a chain with an odd number of flops returns its data inverted. No chain crosses between clocks, and there are no lockup latches.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 16 32

   * - Chain
     - Ports
     - Clock
     - Flops
     - Contents
   * - k = 0 to 7
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - 3,937 to 3,939
     - chain k mod 2 of slice k / 2 (3,552 or 3,553 flops), then 385 or 386 flops of the top
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``ring_clk``
     - 475
     - the ring-domain flops of the top

These lengths come from the placed netlists and can move by a few flops with each build. ``make scan-shift`` prints the length and polarity of every chain of the final netlists, and the test program should take them from there.

To shift, set ``test_mode`` and ``scan_en`` to 1, run both clocks at 10 ns and release both resets. In test mode the reset synchronizers pass ``rst_n`` and ``ring_rst_n`` straight to the flops. Every clock gate (one per slice in the top and 46 in each slice) has its test enable on ``scan_en``, so every clock runs while ``scan_en`` is 1. A bit that ``scan_in[k]`` takes at one rising edge appears at ``scan_out[k]`` after the L-th edge, where L is the chain's length, and is inverted when L is odd. In functional use ``test_mode`` and ``scan_en`` must be tied to 0.

``make scan-shift`` checks this on the final netlists of both levels. It traces every chain from the netlist through buffers, inverters and the slice instances. It fails on a broken or forked chain, on a scan flop that is on no chain, and on a chain that ends on the first stage of a synchronizer. It then shifts a random pattern, 64 cycles longer than the longest chain, into all chains at once in Verilator and compares each output with its input delayed by the chain's length. The cell models are built by Yosys from the TT Liberty, and the clock gate cells, which Yosys cannot read, get a small latch model in the script. ``make scan-shift-break`` moves one ``SI`` connection in a copy of the slice and must see that chain fail.

Late change
===========

The no-promote change (revision B) adds one ring-programmed bit per cache partition:

* CTRL[11:8] becomes ``no_promote[3:0]``, read and write. The bits reset to 0 and cross to the core with the rest of CTRL.
* Each slice gets one new 4-bit input, ``cfg_no_promote``, from the top, on free M4 positions among the configuration pins of its west edge.
* When ``no_promote[p]`` is 1, a lookup of partition p that matches a line leaves the PLRU state unchanged, and a line it allocates is not promoted (the PLRU state of the set is left as it was). Everything else, including the victim choice, is unchanged.
* With every bit at 0 each port behaves cycle for cycle as in the frozen revision. No top-level port is added or changed.
* The change adds 59 cells to each slice and 39 to the top, against the change order's 300 and 40, and moves none. Its new flops join existing clock leaves and scan chains: each slice chain grows by two flops (3,554 and 3,555), the top's part of core chain 1 by three and of core chain 3 by one, and the ring chain by four (479).
* ``cfg_no_promote[3:0]`` lies on M4 at the slice's west edge, on the four positions above ``cfg_way_mask[63]`` at the same 0.096 um pitch.

Release
=======

Each level of each revision is handed over from its build folder (``build/slc_slice``, ``build/slc_top``, ``build/slc_slice_b`` or ``build/slc_top_b``). In the table, LEVEL is the folder's name and DESIGN is ``slc_slice`` or ``slc_top``.

.. list-table::
   :header-rows: 1
   :widths: 10 34 26 14 16

   * - View
     - File
     - Make target
     - Corner
     - Mode
   * - GDS
     - ``views/DESIGN.gds``
     - ``LEVEL-views``
     - any
     - any
   * - LEF
     - ``views/DESIGN.lef``
     - ``LEVEL-views``
     - any
     - any
   * - Liberty
     - ``views/DESIGN_CORNER.lib``
     - ``LEVEL-views``
     - SS, TT, FF
     - ``func``
   * - Netlist
     - ``views/DESIGN.v``
     - ``LEVEL-views``
     - any
     - any
   * - SPEF
     - ``views/final.spef`` at the top, ``final.spef`` in the slice
     - ``LEVEL-views`` at the top, ``LEVEL-final`` in the slice
     - all three
     - any
   * - SDC
     - ``views/DESIGN.MODE.CORNER.sdc``
     - ``LEVEL-handoff``, run last by ``LEVEL-views`` at the top and after the views in the slice
     - SS, TT, FF
     - ``func``, ``shift``

CORNER is ``slow``, ``typical`` or ``fast`` in the file names. The slice's SPEF is handed over from its build folder, where the hand-off check and flat timing read it, rather than as a second copy of about 110 MB in its views folder. The Liberty views time the ``func`` mode only, so ``shift`` is timed with the hand-off SDC on the netlist and SPEF.

``make manifest`` lists these 13 files of every level, 52 in all, with the MD5 sum, size, kind, corner and mode of each, in ``build/manifest.tsv`` (``scripts/write_manifest.py``). It fails and names the file when a view is missing or empty, or when the GDS, netlist or top SPEF in a views folder is no longer the final stage's copy. ``make signoff`` runs it after the views targets and the checks.

What the chip must keep
-----------------------

Port budgets
   Every port delay counts from the mean arrival of the block's clock at its registers, not from the clock port (see Port budgets). The hand-off SDC gives that arrival as a number at each corner, measured on the final database of its level and revision, so the chip's budgets must come from the file of the same corner and revision, and be taken again whenever the block is rebuilt.

Clock insertion of the slices
   The Liberty views of both levels count the clock insertion inside the block in every arc, since they are written with propagated clocks and no source latency, and a chip-level run must not add it again. Sign-off read the slice's insertion as 381.7 ps at SS on run ``slc_slice_route_7`` (runs ``slc_slice_route_8`` and ``slc_slice_route_10`` are identical), from an ideal edge through the BUFx4 driver of the slice's constraints. Behind the BUFx12 that drives each slice's clock pin in the top, the slice's registers are clocked 341.4 ps after the pin at SS (flat timing of run ``slc_top_route_7b``), and the top's own registers are levelled to the mean of the four slice pins plus that figure. Revision B keeps this tree, and its new flops join existing leaves.

Reserved M7 tracks
   Every third M7 track over the block stays empty for the camera and display links. The block must be placed unrotated, at an x position that puts these tracks on the chip's own reserved tracks (see M7 track reservation).

IR-drop share
   The 2% static drop per rail is shared out as 1% inside a slice and 1% in the top, each level measured from its own top straps. The worst rails drop 0.81% in the slice (runs ``slc_slice_route_10`` and ``slc_slice_b_1``) and 0.90% in the top (runs ``slc_top_route_11`` and ``slc_top_b_3``), 1.71% together in both revisions. The chip's grid, including the run along the M7 straps, must therefore keep its own drop to the block within the remaining 0.29% (about 2 mV of 0.7 V).

Revision B
   The slice of revision B has one more input, the 4-bit ``cfg_no_promote``, on M4 at its west edge, so revision B's top must be timed with revision B's slice views and never with revision A's. The top's change adds 39 cells and moves none, and no port, pin or outline of the block changes (see Late change). Every view of revision B comes from its own build folders. At this commit revision B's top is not signed off. Its sign-off run (``slc_top_b_3``) misses hold at FF by 4.0 ps on one scan input and the 220 ps edge at 13 ``cfg_no_promote`` slice pins (980.2 ps at worst).
