slc_top: the ECO's trunk levelled to the slices' mean, flat timing met
=====================================================================

Run ``slc_top_eco_trial_8`` reran the top's ECO stage and its final stage
on the routed database of run ``slc_top_route_7`` (the same one that run
``slc_top_route_7b`` started from), in a clone holding copies of those
databases, with the ECO of commit 0522626. Nothing before the ECO changed.

Diagnosis
---------

Flat timing of run ``slc_top_route_7b`` missed setup by 27.7 ps at SS on the
path from the core reset synchronizer to ``req3_ready``. The port delays
stand at the mean clock arrival (``at_mean_arrival`` in the SDC); in the flat
netlist that mean takes in the slices' registers, 28,460 of the 31,551 on
``clk``. An sta session on the final netlists and extracted wires of run 7b,
reading the arrivals midway between early and late at SS as sign-off does,
gave::

   mean clk 725.4
   slice pin u_slice0 late 416.3 early 364.7
   slice pin u_slice1 late 369.5 early 320.9
   slice pin u_slice2 late 401.7 early 348.7
   slice pin u_slice3 late 429.7 early 377.7
   clk top regs 3091 mid mean 775.0; slice regs 28460 mid mean 720.0

The top's registers stood 55 ps after the slices' registers, and so after
the mean that the port budgets count from; the path's launch register read
823.2 ps late-derated, the reference register in slice 2 776.9 ps. Sign-off
of the top alone takes the mean over the top's own registers and passes the
path (+21.4 ps in an sta session of the top's final netlist with the slice views).

The cause is the goal of the trunk levelling. The ECO aimed the top's
registers at the latest slice clock pin plus ``SLC_SLICE_INSERTION_PS``
(380 ps), the slice's own sign-off figure. That figure counts from an ideal
edge at the slice's port and so includes the BUFx4 driving cell of the
slice's constraints; in the top a BUFx12 drives the pin and sits on the
top's tree. After a BUFx12, the slice registers came 341.4 ps after the
pins' mean (720.0 - 378.6 ps), and the four pins themselves spread over
58.5 ps on routed wires, so the latest pin sat 25 ps after their mean.

Fix
---

The ECO now reads the four slice pins and the top's registers midway
between early and late at SS (``mean_clock_arrival`` for the top), and aims
the top's registers at the pins' mean plus 341.4 ps. On the routed database
it read::

   eco: u_slice0 clock pin at 387.0 ps at SS
   eco: u_slice1 clock pin at 341.1 ps at SS
   eco: u_slice2 clock pin at 367.4 ps at SS
   eco: u_slice3 clock pin at 395.8 ps at SS
   eco: top registers at 756.4 ps, slice registers at 714.2 ps at SS; 2 of 11 trunk delay stages out

and after its last round::

   eco: top registers at 722.4 ps against 726.6 ps for the slice registers, after routing

Moving the top's registers 34 ps earlier against the slices costs hold on
the top-to-slice paths, and the first round put in 932 hold buffers (268 in
run 7b), which with the other changes left 2,165 nets to route again.
Detailed routing ended each round with no violation:

   ======================  ================  ================
   Worst slack (ps)        Run 7b            This run
   ======================  ================  ================
   routed, setup / hold    -168.8 / -48.7    -168.8 / -48.7
   after round 1           -7.0 / -6.7       -50.0 / -12.6
   after round 2           +7.4 / +3.0       +3.5 / -4.8
   after round 3           +10.8 / +5.3      +12.6 / +5.1
   ======================  ================  ================

Flat timing
-----------

``make slc_top-flat-timing`` on the result::

   flat_timing slow: setup worst slack 9.5 ps, total negative slack 0.0 ps
   flat_timing slow: hold worst slack 27.0 ps, total negative slack 0.0 ps
   flat_timing slow: PASS
   flat_timing fast: setup worst slack 311.6 ps, total negative slack 0.0 ps
   flat_timing fast: hold worst slack 5.1 ps, total negative slack 0.0 ps
   flat_timing fast: PASS

The worst setup path at SS is now inside slice 2 (to
``u_pipe0.u_result_fifo.out_fields[11]``, +9.5 ps, the slice's own +9.4 ps),
and the worst hold path at FF runs between two client steering registers of
the top (+5.1 ps). The ``req3_ready`` path left the ten worst.

Sign-off
--------

The whole sign-off run of the top (``signoff run signoff/slc_top.toml`` at
six jobs, 44 minutes) ended SIGNOFF FAIL on one check, electrical, with 28
passed (DRC, LVS, IR, slack, clocks and record among them). Worst setup was
+12.6 ps at SS and worst hold +5.1 ps; the cell area rose from 4,090.5 to
4,143.7 um2 with the hold buffers. The electrical check failed in every mode
and corner::

   fail slew/func/SS: 1 pins over; worst place17532/A 0.4128 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst place17532/A 0.3651 ns (at most 0.32)

The pin is a load of ``g_client[0].u_steer.set_mask[76]``, driven by an
INVx4. Each ECO round saw the net, found that no larger inverter mended it,
kept the INVx4 and handed the net to the repeater step::

   eco: net g_client[0].u_steer.set_mask[76], _19563_ INVx4_ASAP7_75t_R to INVx4_ASAP7_75t_R, 400 ps

The repeater step looks nets up in the database by name and passes over a
name it does not find. The list held the timer's names, and in the
database the brackets of an escaped Verilog name carry a backslash
(``g_client\[0\].u_steer.set_mask\[76\]``), so every such net was passed
over without a word; nets named by the synthesis tool (``_01432_``) got
their repeaters. The top's ECO now hands over the database names and stops
on a net it cannot find (commit c37d314). The slice's ECO
(``flow/scripts/eco.tcl``) hands over the timer's names in the same way;
its runs have had no slew miss at sign-off, and it is left as it is until
the slice is built again.
