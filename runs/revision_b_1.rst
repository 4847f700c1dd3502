Revision B, run 1: the no-promote change by make
=================================================

Runs ``slc_slice_b_1`` and ``slc_top_b_1`` built revision B by make in a copy
of run 10's build folder, whose revision A stages were all up to date
(``slc_slice-views`` reran on a changed script and wrote the same views):
``make NUM_CORES=8 slc_slice_b-views`` on commit dc35bb9 with the slice's
change script as commit eb54fac holds it, then ``slc_top_b-final
slc_top_b-views`` on commit 3cd553a, each sign-off run by hand with
``--record`` (the first run of a design name has no figures to compare with),
and ``make checks_b``. A second make of the slice's change stage, on commit
3cd553a, wrote the same database (MD5), so its final stage and views were up
to date. The
runs before it are in ``runs/revision_b_trial.rst``.

Slice
-----

The slice's change stage added 59 cells and rerouted 94 nets; every cell of
revision A kept its place. Each ``no_promote`` bit reaches the select cells
of pipe 0 through two BUFx4 repeaters and those of pipe 1 through three::

   eco: no_promote[0] to eco_p1_select_low/A2 through 3 repeaters
   eco: no_promote[0] to eco_p0_select_low/A2 through 2 repeaters
   eco: 59 cells added, 76 nets to route

Its whole sign-off run ended ``SIGNOFF PASS slc_slice-b: 29 passed``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run ``slc_slice_route_10``)
     - Revision B (run ``slc_slice_b_1``)
   * - Setup at SS
     - +9.4 ps
     - +6.9 ps
   * - Hold (FF)
     - +8.1 ps
     - +8.1 ps
   * - Worst slew at SS
     - under 320 ps
     - 292.6 ps
   * - Static IR drop (VSS)
     - 0.81%
     - 0.81%
   * - Cell area
     - 6,569.9 um2
     - 6,576.5 um2
   * - Cells added, moved
     -
     - 59, 0 (at most 300)
   * - Equivalence
     - 7,105 registers
     - 7,109 registers, against revision A's synthesis with the change
   * - ``rtl`` points on random runs
     - 2,523 of 23,063
     - 273 of 23,075
   * - Mutants, coverage
     - 30 of 30, 20 of 20; 100%, 100%
     - 30 of 30, 20 of 20; 100%, 100%

The worst setup path (``compare_set[0]`` to ``out_fields[11]`` of pipe 0's
result FIFO) does not pass through the change; its wires were among those
that the router moved beside the new nets.
