Revision B: first runs of the no-promote change
===============================================

The change scripts (``flow/eco/slc_slice.tcl``, ``flow/eco/slc_top.tcl``) ran by
hand, stage by stage, on copies of the signed-off databases of runs
``slc_slice_route_10`` and ``slc_top_route_10``, between commits 84e91c5 and
07116a9, and then once by make on 07116a9. Each fault below stopped a stage or a check; the fix went into the
scripts, and the make run of revision B (``runs/revision_b_1.rst``) repeats
every stage from them.

Names
-----

The slice's netlist did not load in the scan shift's Verilator build::

   %Error: build/slc_slice_b/final.v:151888:8: Found definition of
   'eco_no_promote_in2_0' as a CELL but expected a variable

Each new net had the name of the cell that drove it, and Verilog keeps one
name space for both. The nets now end in ``_y``.

Equivalence against a fresh synthesis
-------------------------------------

With ``files.synth`` set to a synthesis of the patched RTL, sign-off's
equivalence check of the slice read::

   ERROR equiv        5 of 6 items passed, 415 s
        error registers: 11 of 7109 registers' next states are undecided:
        u_pipe0.u_result_fifo.g_slot[0].fields[1], ...fields[54], ...fields[58], ...

The eleven are address bits of pipe 0's result FIFO (``victim_addr`` and
``addr``), rebuilt by XOR trees that the new synthesis had laid out another
way; the change does not reach them. The reference netlist is now revision
A's synthesized netlist with the same cells written in by the same script
(``SLC_ECO_NETLIST``), and the check passed (6 of 6 items, 25 s). The first
netlist written that way declared the new inputs as four escaped scalars
(``\cfg_no_promote[0]``), and the four registers then differed; the netlist
is now written from the saved database in a session of its own, which
groups them into a bus as in the layout. The ``rtl`` check compares the
layout with the patched RTL itself: 7 of 7 items, with 273 of 23,075
compare points resting on random runs (2,523 for revision A).

Slew at the new slice registers
-------------------------------

The slice's whole sign-off run passed 28 checks and failed one::

   FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 16 pins over; worst eco_p1_select_low/B2 0.4578 ns (at most 0.32)

Each ``no_promote`` register's QN (an SDFHx1) drove about 250 um of wire to
the select cells of both pipes. A BUFx6f after each register was not enough:
the make run that followed on commit 07116a9 (stopped after the slice's
sign-off) read::

   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 5 pins over; worst eco_p1_select_high/B2 0.4579 ns (at most 0.32)

The wire, not the driver, sets that edge, as for the configuration nets of
the top (``flow/scripts/slew_repeaters.tcl``). Each bit now has a chain of
BUFx4 repeaters toward each select cell, one for every 60 um (two toward
pipe 0, three toward pipe 1), which brings the slice's change to 59 cells.
The same run's ``record`` check failed on ``eco_cells``, a figure that
``runs/signoff.csv`` did not hold yet.

Route guides through DEF
------------------------

The top's database goes through DEF so that it can take revision B's slice
abstract. The first detailed route of the change read::

   [INFO DRT-0199]   Number of violations = 1228.
   ...
   [INFO DRT-0199]   Number of violations = 114.
   ...
   [INFO DRT-0199]   Number of violations = 325.     (29th iteration)

DEF carries no route guides, so every old net was left without them (0 of
35,629 nets with guides after the relink, 35,627 before). The relink now
writes the guides with ``write_guides`` and reads them back; with them the
route went 1,082, 63, 50, 0 violations. DEF does not carry the supply rules
either (``ODB-0378 Global connections are not set up``), so the relink adds
those of ``flow/slc_top/pdn.tcl`` again. Apart from these, the relinked
database had the same placement, wires, special wires, blockages, tracks,
rows and rules as revision A's (compared object by object).

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - After the fix
   * - Slice equivalence (registers)
     - 11 undecided
     - 7,109 of 7,109 proved
   * - Slice slew at SS
     - 16 pins over, worst 457.8 ps (5 over with a BUFx6f)
     - run ``revision_b_1``
   * - Top detailed route
     - 325 violations after 29 iterations
     - 0 after 3 iterations

Not run here: the top's final stage and sign-off, which come with the make
run.
