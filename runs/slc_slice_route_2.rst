slc_slice: clock tree by clock group, routing and views
=======================================================

These runs rebuilt the slice from the committed RTL (digest 36794b217bac,
the same RTL as run ``slc_slice_route_1``) and took it through the clock
tree, global and detailed routing, GDS and the hand-off views. Timing in the
flow is OpenROAD's with both corners loaded (SS for setup, FF for hold), the
functional SDC with ``scan_en`` free, 5% derates (10% on the macros) and
40 ps of setup uncertainty. The macros have a typical view only, so every
figure through them is an estimate.

Why the first tree needed 9,466 hold buffers
--------------------------------------------

Run ``slc_slice_route_1c`` added 9,466 hold buffers after its tree. Tracing
each chain of hold buffers to the pin it protects gave::

   SI (scan input)                  4,307
   BUFx2 ahead of the macro inputs  1,600
   macro input pins directly          260
   D of a flop, through logic       about 3,300

The tree builder builds one branch under each of the 46 clock gates and
balances them only roughly: at the slow corner the branch means lay between
361 and 483 ps. Chains stitched by location alone cross from branch to
branch at almost every step, so thousands of scan inputs saw the difference
as hold. The SRAMs were clocked with the registers and need 50 ps of input
hold at every corner.

Fixes
-----

Run 2a: scan chains by clock group
   ``scan_stitch.tcl`` now takes the flops clock group by clock group (the
   registers behind one gate, or the ungated ones), groups west to east
   into the two chains and in a snake order of their centres, and the flops
   of a group in 5 um strips as before::

      [INFO FLW-0923] scan chain 0: 3552 flops in 24 clock groups, ...
      [INFO FLW-0923] scan chain 1: 3553 flops in 24 clock groups, ...

   Placement: +32.7 ps setup at the slow corner with ideal clocks, 51%
   utilization, 18.8% SLVT.

Run 2b: each SRAM fed straight from a net near the root (stopped)
   One BUFx12 at each macro, fed from the net whose driver arrival plus
   45 ps came nearest the target of 120 ps ahead of the registers' mean
   (386 ps). All ten chose ``clk_regs``, the root of the ungated tree, whose
   driver arrives at 214 ps, and the macros came out at 387 to 408 ps. The
   wires of up to 120 um from that net, and its ten new loads, took the
   rest. The ungated registers also spread from 325 to 456 ps. Hold repair
   started at -49.7 ps on 2,467 endpoints and we stopped the run.

Run 2c: two buffers a macro, measured level by level (stopped)
   A buffer beside the feed net's driver now carries the long wire. Each
   try needed a full parasitic estimate of about 30 s, and the far macros of
   pipe 1 walked seven levels up the chain and still came out at 330 to
   348 ps. We stopped it for being slow.

Run 2d: gated branches balanced, repeaters every 50 um
   A gated branch more than 12 ps ahead of the upper fifth of the branch
   means (399.9 ps) gets one or two BUFx12 stages after its gate (24
   buffers). Each macro is fed through BUFx12 repeaters every 50 um from the
   level chosen by a model of 35 ps a stage, and moved one level where the
   estimate misses by more than 20 ps. Both are done in two batches, each
   with one parasitic estimate::

      post_cts: gated branch target 399.9 ps at the slow corner
      post_cts: pass 1, u_pipe0.u_read.u_compare_gate.u_icg at 361.2 ps, 2 buffers added
      ...
      [INFO RSZ-0046] Found 1397 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 1989 hold buffers.

Run 2e: the port net as the last feed level
   The chain of feed levels now ends at the port net, so that the far macros
   of pipe 1 can start from the root. It gained little, because the 250 um
   from the pin to those macros take about 300 ps through the repeaters.
   Pipe 0's macros are clocked at 286 to 318 ps and pipe 1's at 322 to
   363 ps, against a register mean of about 402 ps::

      [INFO RSZ-0046] Found 1409 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 1946 hold buffers.
      worst slack max 0.75
      worst slack min 5.60

Global route (run 2e)
   No overflow, 29.9% of the routing resources in use and 694 mm of wire.
   Setup repair found 172 endpoints, nearly all clock-gate enables, and
   ended at +0.52 ps. Hold repair found 126 endpoints within the 6 ps margin
   and added 98 buffers.

Result
------

========================================= ========== ========== ========== ==========
Figure                                    Run 1c/1e  Run 2d     Run 2e     Target
========================================= ========== ========== ========== ==========
Hold buffers after the tree               9,466      1,989      1,946
Branch means at the slow corner (ps)      361 - 483  389 - 417  399 - 424
Register clock spread, typical (ps)       77.4       44.9                  
Clock-pin slew, typical, worst (ps)       96.8       41.4                  at most 60
Setup after the tree, slow (ps)           +1.8       +0.27      +0.75      at least 0
Hold after the tree, fast, margin in (ps) +9.4       +5.1       +5.6       at least 0
Setup after global route (ps)             -0.2                  +0.52      at least 0
Global-route overflow                     0                     0          0
========================================= ========== ========== ========== ==========

The tree figures use placement parasitics. Clock spread and slew are from
``scripts/clock_report.tcl``, one corner a session.

Detailed route, GDS and the first whole sign-off (run 2e)
----------------------------------------------------------

Detailed routing converged to no violation in the 6th iteration, in about
50 minutes at 8 threads. ``make slc_slice-final`` and ``slc_slice-views``
then wrote the GDS, the netlist, the SPEF, the LEF and a Liberty view for
each corner, each corner in an OpenROAD session of its own. The whole
sign-off run (``signoff run signoff/slc_slice.toml``, 17 minutes at 8 jobs)
passed lock, design, bench, gatesim, equivalence, crossings, placement,
macros, grid, routing, antenna, power, LVS, corners, parasitics, clocks,
SDC and exceptions, and missed these::

   fail setup/func/SS: -0.009344 ns (at least 0), u_pipe0.u_write_buffer.entry_valid[6]$_SDFF_PN0_/QN
        to u_pipe0.u_read.compare_match[9]$_DFF_P_/D; 5 of 15452 endpoints miss
   fail hold/func/FF: -0.012085 ns (at least 0), u_pipe1.u_write_buffer.g_entry[2].word[69]$_DFF_P_/QN
        to u_pipe1.g_tag_macro[3].u_tag_ram.u_macro/wd_in[69]; 43 of 15452 endpoints miss
   fail drop/VDD: 1.6767 % (at most 1), 11.7 mV at macro_clkbuf_5 (102.978, 32.67)
   fail rule/V1.S.3: 72 of 'Min. corner-to-corner spacing between two V1 instances ...'
   fail slew/func/SS: 2 pins over; worst place10520/A 0.3348 ns (at most 0.32)
   fail capacitance/func/FF: 1 pins over; worst _50634_/Y 24.32 fF (at most 23.04)
   fail constant_output: res0_set[0]

Only 24 of the 132,329 supply pins dropped more than 7 mV, and all lay at
the row ends beside the macros, around the SRAM clock buffers, where the M1
rails are short and far from an M5 strap. Those buffers now stand 5 um out
from the pin edge and 3 um inside the macro's top and bottom. Setup came out
10 to 16 ps worse than at global route, and hold on the far tag macro of
pipe 1 18 ps worse, so repair now keeps 10 ps of setup and 15 ps of hold in
hand (run 2g). Bit 0 of pipe 0's result set is 0 by construction, since
pipe 0 takes the even sets, and is listed under ``[[allow]]``.

The V1.S.3 markers sit inside single cells (an SDFH, an AOI21, a hold
buffer) where two pin vias meet corner to corner at less than 30 nm. The
technology LEF gives V1 a spacing of 18 nm only, so the router cannot see
the deck's rule. This is not fixed.

The clock tree of the routed slice, from its SPEF (``make slc_slice-clock``)::

   slow:    registers 7105: insertion delay min 361.4 mean 396.6 max 419.8 ps, spread 58.4 ps
            clock-pin slew: worst 58.6 ps
   typical: registers 7105: insertion delay min 263.5 mean 292.1 max 312.5 ps, spread 49.0 ps
            clock-pin slew: worst 51.2 ps, 0 pins over 60 ps
   fast:    registers 7105: insertion delay min 210.1 mean 234.6 max 255.1 ps, spread 45.0 ps

A timing ECO on the routed database (repair, then incremental global and
detailed routing of the touched nets) was tried and failed: the incremental
global route wrote guides for all 491,611 pieces of every net, the detailed
router then broke the connectivity of 4,473 nets and stopped with a
segmentation fault. The ECO stage was taken out of the flow, and the margins
above were put in its place.

Run 2g: margins in place of the ECO
-----------------------------------

With 10 ps of setup and 15 ps of hold kept in hand, hold repair after the
tree added 4,430 buffers. The routed slice then passed IR drop (0.84% on
VSS, 0.73% on VDD) and clock-pin slew (49.5 ps at typical), and missed::

   fail setup/func/SS: -0.0019 ns, u_pipe1.u_compare.update_way[9] to u_pipe1.u_result_fifo.out_fields[55]; 3 endpoints
   fail hold/func/FF: -0.030527 ns, set_mask[46]$_DFF_P_/QN to set_mask[15]$_DFF_P_/SI; 8 endpoints
   fail slew/func/SS: 19 pins over; worst place10597/A 0.3677 ns (at most 0.32)
   fail rule/V1.S.3: 72 markers, as in run 2e

The hold misses are scan inputs between ungated configuration registers,
whose branch spread to 88 ps after routing. Not done: a fix for these, the
V1.S.3 markers, and the top on the routed slice's views.
