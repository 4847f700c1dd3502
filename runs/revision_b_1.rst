Revision B, run 1: the no-promote change by make
=================================================

Runs ``slc_slice_b_1`` and ``slc_top_b_1`` built revision B by make in a copy
of run 10's build folder, whose revision A stages were all up to date
(``slc_slice-views`` reran on a changed script and wrote the same views):
``make NUM_CORES=8 slc_slice_b-views`` on commit dc35bb9 with the slice's
change script as commit eb54fac holds it, then ``slc_top_b-final
slc_top_b-views`` on commits 3cd553a, 3231948 and 3801f30 (runs
``slc_top_b_1`` and ``slc_top_b_2`` are the last two), each sign-off run by hand with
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

Top
---

Run ``slc_top_b_1`` (commit 3231948) added 39
cells, moved none and rerouted 138 nets, and the detailed router went 1,659,
84, 50, 0 violations. Its whole sign-off run passed 29 checks, among them
``rtl``, ``equiv``, ``frozen`` (placement, pins, outline), ``levels`` (the
slice run above), ``drc`` and ``lvs``, and failed one::

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 5 pins over; worst eco_copy_repeater0/A 0.3777 ns (at most 0.32),
        eco_no_promote0/A 0.3719 ns (at most 0.32)

All five pins are on the QN net of ``u_config.no_promote[0]``, an SDFHx1 that
drives the slices' INVx13, the ring copy's BUFx12f 67 um away, the OAI22 and
the next scan input. The other three bits, whose repeaters stand 54 um from
their registers, passed. The four CTRL[11:8] registers are now SDFHx4, which
keeps the count at 39; run ``slc_top_b_2`` repeats the stage with it.

Before that run, the copies had been held inverted (their QN the copy), to
save an inverter in the ring read, and fed from the slices' wire. That
sign-off run (commit 3cd553a, stopped during DRC) failed ``rtl``, which
compares registers of the same polarity::

   fail registers: 6 of 3578 registers' next states differ from the RTL:
   u_ring_node.ring_out_data[8], u_ring_node.ring_out_data[9],
   u_status_copy.copy_no_promote[0], ...

and ``electrical``, at 648 ps on the first copy repeater, hung on the slices'
500 um of wire, and 354 ps at the INVx6 that drove it. The copies now hold the
RTL's polarity, the ring read takes a NOR2 and an OR2 a bit in place of an
AO21, and each copy is fed from its CTRL register's QN.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run ``slc_top_route_10``)
     - Revision B, run ``slc_top_b_1``
   * - Setup at SS
     - +21.9 ps
     - +21.0 ps
   * - Hold (FF)
     - +5.0 ps
     - +5.0 ps
   * - Static IR drop (VDD, VSS)
     - 0.79%, 0.90%
     - 0.79%, 0.90%
   * - Cell area
     - 4,144.8 um2
     - 4,152.4 um2
   * - Cells added, moved
     -
     - 39, 0 (at most 40)
   * - Slew at SS
     - 0 pins over
     - 5 pins over, worst 377.7 ps

Run ``slc_top_b_2`` (commit 3801f30) repeated the stage with SDFHx4 registers
(39 cells, 118 nets rerouted; the router went to 0 violations in its third
iteration). Its whole sign-off run ended ``SIGNOFF PASS slc_top-b: 30
passed``, with slew at SS worst 308.1 ps on a pin of revision A (0 over),
setup +21.0 ps at SS, hold +5.0 ps at FF, and 75 of 14,921 points of the RTL
comparison resting on random runs.
