===========================
Bakewell-SLC specification
===========================

Bakewell-SLC is the slice-steering and tag-lookup block of a 4 MB system-level cache, built in ASAP7 at 800 MHz. Four clients each offer one request per cycle. We queue each request, hash its line address into a virtual slice and a set, map the virtual slice to one of four physical slices, and send the request through a crossbar to one of eight set-bank pipes, two per slice. The pipe reads the set's tags and replacement state, decides hit, fill and victim, and answers on its own result link to the data arrays. A walker moves virtual slices between physical slices so that a slice can be powered down, and a register ring on its own clock programs all of it.

What the ports and registers do, bit by bit, is in *Bakewell-SLC ports and registers*. This document explains how the block does it and why the numbers are what they are. The customer's requirements are in *Bakewell-SLC requirements*, and they win wherever this document disagrees with them.

Sizes
=====

The block is one top level, ``slc_top``, that holds four copies of one hardened partition, ``slc_slice``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 14 46

   * - Level
     - Copies
     - Cells, plan
     - Cells, trial synthesis
     - Macros per copy
   * - ``slc_slice``
     - 4
     - 20,000
     - 35,478
     - 8 ``fakeram_256x128`` (tags), 2 ``fakeregfile_128x64`` (PLRU)
   * - ``slc_top`` own logic
     - 1
     - 13,000
     - 22,629
     - 4 ``fakeregfile_64x64`` (client queues)
   * - Whole block
     - 
     - 93,000
     - 164,541
     - 44

``WAYS`` sets the size. Each way is 4 slices x 512 sets x 128 bytes = 256 KB, so 16 ways give the 4 MB cache. A pipe has ``WAYS`` / 4 tag macros, because a 128-bit macro word holds four 32-bit entries. Throughput and latency do not depend on it.

The trial synthesis figures count standard cells without the macros. The slice's come from the synthesis of commit 4888c01 for run ``slc_slice_place_1`` in ``runs/`` (35,488 cells with its ten macros). It has 7,013 flops and 46 clock gates (7,105 flops in the current RTL, digest 36794b217bac), and its cells take about 4,900 um2 beside 11,798 um2 of macros. The top's figure comes from its first trial synthesis, which has no run record yet, and includes 3,566 flops and 4 clock gates. So the block comes to 4 x 35,478 + 22,629 = 164,541 cells, about 77% over the estimate of 93,000. The slice is under its ceiling of 40,000 cells and the top's own logic under its ceiling of 26,000.

The requirements accept 12 to 20 ways after trial synthesis, and we were to take the value nearest 93,000. None comes near it. Even if every cell of the slice scaled with ``WAYS``, which overstates the saving because the FIFOs, the request fields and the top do not, 12 ways would give 4 x 0.75 x 35,478 + 22,629 = 129,063 cells, still 39% over. So ``WAYS`` stays 16 and the cache keeps its 4 MB.

Data flow
=========

A request moves through nine stages, one cycle each, from its client port to its result port. The stages are fixed in the first trial netlist and never change afterwards.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 72

   * - Stage
     - Cycle
     - Where
     - Work
   * - 
     - n
     - port
     - ``reqN_valid`` and ``reqN_ready`` high, the request transfers at the end of the cycle
   * - R
     - n + 1
     - top
     - Port register. Written into the client queue
   * - Q
     - n + 2
     - top
     - Queue head register. An empty queue is bypassed, so the request arrives here straight from R. The hash (set and virtual slice) and the remap table lookup work on the head, and the walk pointer compare uses the walk state of the next cycle, so the stage H register is loaded with the pipe already chosen
   * - H
     - n + 3
     - top
     - Stage H register, where a lookup at the walk pointer waits. Crossbar: lane grant per pipe, credit check. The lane registers are loaded at the end of the cycle
   * - A
     - n + 4
     - top
     - Lane registers drive the slice. The pipe writes them into its input FIFO at the end of the cycle, lane 0 ahead of lane 1
   * - I
     - n + 5
     - slice
     - Input FIFO slot registers. The head issues when a write buffer entry and a result slot are free. Both are reserved, the FIFO pops, the credit is sent, and the stage M register is loaded
   * - M
     - n + 6
     - slice
     - Stage M register drives the address and enable pins of the tag macros and the PLRU macro, which read the set at the end of the cycle
   * - T
     - n + 7
     - slice
     - Macro read data (512 tag bits, one PLRU word) merged with the buffered tag words and the last two PLRU writes, and registered
   * - C
     - n + 8
     - slice
     - Distance-1 bypass, compare, masked victim choice, PLRU update, new tag word into the write buffer, result into the result FIFO
   * - O
     - n + 9
     - slice
     - Result FIFO head register drives ``resP_*``

So an uncontended request has its result valid 9 cycles after the cycle that accepted it, against the requirement of at most 10. No macro pin is driven by logic from the FIFO head, so the issue decision and the macro setup never share a cycle.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Level
     - Contents
   * - Client port and queue
     - top
     - Port register, a 64-entry queue in one ``fakeregfile_64x64`` per client, head register with bypass, ``reqN_ready`` from the queue's free count
   * - Hash
     - top
     - One per client: 9 set parities of 24 bits and 2 slice parities of 22 bits, the remap table read and the walk pointer compare
   * - Crossbar
     - top
     - For each pipe, a round-robin arbiter for lane 0 and one for lane 1, 8 credits, and the lane registers beside each slice
   * - Walker
     - top
     - Command decode and checks, set and way counters, flush issue on lane 1, acknowledge count, remap update, the per-slice clock gate enables
   * - Ring node and configuration
     - top
     - Frame register, window decode, ring copy of the registers, the two crossing handshakes, the core configuration registers
   * - Pipe
     - slice
     - Input FIFO (8 entries), issue logic, stage M register, 4 tag macros and the PLRU macro, T register, compare and decision logic, tag write buffer (7 entries), PLRU write registers, result FIFO (5 slots)
   * - Slice control
     - slice
     - Reset stage, configuration registers, initialization counter, ``idle``

The pipe
========

The pipe is the hardest unit, and it is written first. Everything in it serves one rule: a lookup must see the full effect of every lookup before it in the same pipe, even the one in the previous cycle, without stalling.

Timeline and forwarding window
------------------------------

A lookup L issues in stage I in cycle t: it takes a write buffer entry and a result slot, and its set is loaded into the stage M register. In M (cycle t + 1) that register drives the macro pins, and the macros read the set at the end of the cycle. Its data is merged in T (cycle t + 2) and it compares in C (cycle t + 3). Distances below count lookups in consecutive cycles of M. Its read cannot have seen the updates of the lookups ahead of it that were still on their way to the macros, so these are forwarded to it, newest first, ahead of the macro data:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Update that the read missed
     - Where it is
     - Forwarded in
   * - Tag word of the lookup at distance 1
     - Being computed in C during L's T
     - C, straight from the previous cycle's C
   * - Tag words of the lookups at distance 2 and more
     - Write buffer
     - T, newest entry per macro word
   * - Tag word that drains in cycle t + 2, after L's read
     - Still in the buffer during t + 2
     - T, as above
   * - PLRU update at distance 1
     - Being computed in C
     - C, straight from the previous cycle's C
   * - PLRU updates at distance 2 and 3
     - PLRU write registers, written to the macro in t + 2 and t + 1
     - T, matched by PLRU word

Words drain only in a cycle in which stage M holds no read, so nothing drains in t + 1, and a word that drains in t + 2 is still in the buffer while L is in T. So the T merge sees every buffered word that L's read missed, however long it has waited, since a run of reads can keep a word from draining.

PLRU state is written from a register in the cycle after C, through the second port of the PLRU macro. The read data of a PLRU word that is written in the same cycle is undefined, and it is never used: the update at distance 3, written in the same cycle as L's read, is forwarded too. PLRU updates are matched by PLRU word (local set >> 1), not by set, because two local sets share a word, and a forwarded update replaces the whole word. Each lookup therefore carries both halves of its word, updates its own half at C, and writes the whole word back. An update at distance 4 or more has been written before L reads.

The testbench's same-set run covers distances 1 to 4, and the pipe's Murphi model checks the forwarding cycle by cycle.

Tag write buffer
----------------

Tag macros are single-port, have no write mask, and every lookup reads all of them. A tag change (fill, dirty update, invalidation, flush) is therefore a whole 128-bit macro word, built in C from the forwarded word, and it waits in the write buffer until a cycle in which stage M holds no read. In such a cycle every macro drains one pending word. A word that is already in the buffer is updated in its own entry, so at most one entry holds any word and the order of drains does not matter.

Stage C cannot stall, so a lookup reserves its buffer entry when it issues in stage I, and the pipe holds the next lookup back (a bubble) only when no entry is free. The issue counts the entries that are free at the start of the cycle. The size follows from an entry's life:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Part of the life of an entry
     - Cycles
   * - Issue decision in I, entry taken
     - 1
   * - Lookup in M, T and C, entry reserved
     - 3
   * - Waiting for a read-free cycle, at least
     - 1
   * - Total, at least
     - 5

At the well-spread rate of one lookup every two cycles per pipe, 5 cycles of life overlap three lookups, so 3 entries are in use, and every other cycle is read-free. Back-to-back lookups hold 4 entries in I, M, T and C and drain nothing, so a burst of misses needs 3 more for the words that wait. We build 7, one more than a pipe that issued and read in one cycle, because stage M adds one lookup in flight. A small queue model of that earlier pipe, with random arrivals at 0.5 a cycle and every lookup a miss into one group of four ways, kept the input FIFO at or below 5 of its 8 entries with 6 buffer entries over 600,000 cycles, reached 8 with 4 entries, and overflowed with 3. It has not been run with stage M. The buffer costs 7 x (128 + 10) flops per pipe.

Two rules keep the buffer exact, and the pipe's Murphi model fails without either:

* When C updates a word that is pending in an entry, it writes the new word into that entry. If the entry drains in the same cycle, it is not freed: the macro takes the old word and the entry keeps the new one, so the update is never lost.
* C always gives back the lookup's reservation. The reserved entry takes the new word only when the lookup writes a tag and its word is not already pending. A lookup that writes no tag, or whose word is pending in another entry, leaves its reserved entry free.

Macro rotation
--------------

Way w of local set s is stored in tag macro ((w / 4) + s) mod (``WAYS`` / 4), at bits ``[32*(w mod 4) +: 32]`` of word s. Without the rotation a partition whose mask covers four ways (0x000F), or the first fills after reset (lowest invalid way first), would put every fill into macro 0. That macro then needs one read-free cycle per lookup, and at 0.5 lookups a cycle the pipe saturates exactly at its offered load. With the rotation, and uniform sets within a pipe, fills spread evenly over the four macros.

The merge and compare work on macro words in macro order. The 16 match bits are then rotated back to way order by ``s mod 4`` groups of four before the victim choice, and the new word goes back to macro ((victim / 4) + s) mod 4.

Result FIFO and reservation
---------------------------

A lookup also takes its result slot when it issues, so ``resP_ready`` only pops the FIFO and never reaches back into the pipe. The FIFO's head is the O register that drives the port. A slot is held from the issue decision (cycle t) until the result transfers at the end of O (cycle t + 4), five cycles, so five slots keep one lookup a cycle going with ``resP_ready`` high, and we build five. At the well-spread rate up to three are in use, so the link can drop ``resP_ready`` for about four cycles before the pipe takes a bubble. A flush takes a slot as well, and leaves it as a writeback result or as a marker. The marker never reaches the port, and the flush acknowledge is sent when it reaches the head of the FIFO. That orders every flush acknowledge behind every earlier result of the pipe.

The one-cycle loop
------------------

Stage C of one lookup feeds stage C of the next lookup in the next cycle through the distance-1 bypass. The path inside C is the critical one of the design:

.. list-table::
   :header-rows: 1
   :widths: 55 20

   * - Step
     - Gate levels (estimate)
   * - Distance-1 bypass (set and macro match, select)
     - 3
   * - 24-bit tag compare and usable check, per way
     - 6
   * - Match rotation, hit and fetch
     - 3
   * - Lowest invalid allowed way, or restricted PLRU victim (four tree levels)
     - 8
   * - New entry, parity, word merge, PLRU promote
     - 5
   * - Total
     - 25

At about 30 ps a level at the slow corner that is roughly 750 ps, against about 1,070 ps left after clock-to-output, setup, 40 ps of uncertainty and the 5% derate. The invalid-way search and the PLRU victim search run in parallel. Trial synthesis replaces these estimates.

Initialization
--------------

After reset each pipe writes zero to word s of all its tag macros and clears PLRU word s / 2 for s = 0 to 255, one word per cycle, all macros at once. That takes 256 cycles, after which the slice raises ``init_done``. The top sends no lookup before every slice reports ``init_done`` and software sets CTRL.enable, and the walker starts no command before ``init_done`` either.

Parity
------

Every entry carries even parity over all 32 bits, the spare bit included. A clean entry that fails is treated as invalid, so it is matched by nothing and is the first victim in its set. A dirty one is used as it reads, because dropping it would lose data. Either way the result carries ``parity_error`` and the top counts it. Parity is made fresh only when a lookup or flush changes the entry. A hit that changes nothing writes nothing, so we never rewrite a word just to repair it, and the fault is reported again by the next lookup of that set. Parity faults cannot be injected through the ports. The testbench flips stored tag bits in its own model of the tag macro, and checks each result's ``parity_error``, the writebacks of a walk over faulty lines and ``PARITY_COUNT`` against the reference behaviour.

Crossbar and throughput
=======================

Each pipe has two request lanes from the top into its input FIFO of 8 entries. Lane 0 is granted round-robin among the clients whose hashed request wants the pipe, and lane 1 round-robin among the rest and the walker. The top holds 8 credits per pipe and spends one per lane write, so the FIFO never overflows. A credit comes back three cycles after its lane write (I pops, the pulse crosses back, the counter updates), so 3 credits would carry one lookup a cycle and 8 cover two lane writes a cycle for four cycles.

Well-spread traffic means that the four requests offered in one cycle go to four different pipes, that each pipe receives a request in every second cycle, and that sets within a pipe are uniform. Four lookups a cycle are then sustained for these reasons:

* Every client's head request finds lane 0 of its pipe free, so every client advances one request a cycle through R, Q, H and A.
* Every pipe receives 0.5 lookups a cycle and can issue one a cycle. Its reads take half the cycles.
* Even when every lookup misses, a pipe needs 0.5 tag words written a cycle. By the rotation they spread over four macros, 0.125 each, while every macro can drain one word in each of the 0.5 read-free cycles. Each macro's write port is a quarter busy whatever the way masks are.
* The write buffer needs 3 of its 7 entries at this rate, and the result FIFO 3 of its 5 slots with the link ready, so neither causes a bubble.
* Each result link carries 0.5 results a cycle and can carry one.

The bench's workload run measures this as ``FIGURE lookups_per_cycle`` over at least 4,000 cycles after warm-up. Uniform random addresses give less, because two clients often want one pipe in one cycle. That figure is measured and reported without a bar.

Walker and power-down
=====================

A walk moves virtual slice V from slice A to slice D. The walker sweeps A's sets from 0 to 511, sends one flush per way on lane 1 of pipe ``2A + (s & 1)``, and counts the acknowledges. A flush invalidates the way if it holds a usable line of V, whose virtual slice the pipe computes from the tag and ``cfg_slice_mask``, and a dirty line also returns a writeback result. A clean entry with a parity error is not usable, so a flush leaves it alone. Clean lines are invalidated too, so that a later walk back cannot hit a stale copy.

Lookups of V compare their set with the walk pointer in stage H. A set below the pointer goes to D, a set above it to A, and the set at the pointer waits in H. The pointer moves past a set only when all ``WAYS`` acknowledges of that set have come back, and an acknowledge leaves the result FIFO only behind every earlier result of the pipe. So the data arrays see every writeback of a set, whether from a flush or from an ordinary eviction still queued at the port, before any lookup of that set in D can produce a result. After set 511 the walker writes V's remap entry to D, and stage H keeps treating every set of V as behind the pointer until its own copy of the entry has changed.

A flush never overtakes an older lookup of its own line. A lookup waits for its lane grant in the stage H register, and its pipe is chosen again in every cycle from the walk state of the next cycle. So once the pointer reaches set s, a lookup of V for set s that has not been granted stops asking for A in the same edge, waits, and later goes to D, while every lookup granted before is ahead of the flush in A's input FIFO. The walker counts the cycles in which its flush waits without a grant. After five of them it takes lane 1 ahead of the clients, and lane 0 is granted only while a second credit is left, so the last credit is kept for the flush. A lane alone would not do, because two clients could keep every credit of the pipe in use. A credit comes back within three cycles, so the walker has lane 1 and a credit at least once in eight cycles while a flush waits, and heavy client traffic slows a walk but never stops it.

The walker in the core is the only writer of the remap table. The ring reads a copy and changes mappings only through walk commands. For the same reason the hash masks lock when CTRL.enable is set, and unlock only through a core reset, which also invalidates every tag, so no cached line is ever left in a set that its address no longer hashes to. Way masks can change at any time, because they only steer victim choice.

Power-down of S walks every virtual slice mapped to S, one after another, to the first running slice among S + 1, S + 2 and S + 3. The walker closes S's clock gate only when no remap entry names S, S reports ``idle``, and the top holds no lane or uncredited entry for S. ``idle`` includes empty result FIFOs and quiet pulse outputs, so a result can never be frozen at a port, and a credit or acknowledge pulse can never be frozen high. Power-up of S opens S's gate before the walk of virtual slice S issues anything. Commands that would send lookups to a stopped slice are rejected before anything changes: a move to a slice that is off, and a power-down of the last running slice.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.25 ns (``func``), 10 ns (``shift``)
     - Core and every slice
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - Register ring, top only

The two clocks are asynchronous. ``clk`` is gated at the top for each slice by one ``slc_clock_gate`` (power-down), and inside the pipes for the wide data registers (T register, write buffer entries, FIFO entries). Every gate is an ICG cell whose test enable is ``scan_en``.

Slice clock tree
----------------

Inside a slice, 46 clock gates drive about 90% of the 7,105 flops, so the tree is mostly gated branches. The tree builder gives the gates their own tree from ``clk`` and builds one branch below each gate, then adds delay buffers ahead of the ungated registers. That left the branches up to 60 ps apart at the slow corner, and two things in the flow (``flow/scripts/post_cts.tcl``) finish the job:

* A gated branch whose mean arrival is more than 12 ps ahead of the upper fifth of the branches gets one or two BUFx12 stages right after its gate. The registers of every branch then arrive within about 30 ps of each other.
* The ten SRAMs are taken off the net before the tree is built. Each one then gets a buffer beside its pin edge, fed from the ungated tree through BUFx12 repeaters every 50 um, at the depth that clocks it about 120 ps ahead of the registers' mean at the slow corner. The SRAM inputs need 50 ps of hold at every corner and have over 190 ps of setup slack, while the tag read paths out of them bind, so the early clock helps both. The far macros of pipe 1 cannot be reached that early from the root and come out 40 to 80 ps ahead.

Scan chains run clock group by clock group (``flow/scripts/scan_stitch.tcl``), so that neighbours in a chain share a branch. With chains stitched by location alone, hold repair after the tree added 9,466 buffers, 4,307 of them on scan inputs. With both changes it adds about 2,000. The figures of each run are in ``runs/``.

Top clock tree
--------------

The routed slice (run ``slc_slice_route_2g``) clocks its registers at a mean of 370.6 ps after its ``clk`` pin at the slow corner, 273.5 ps at typical and 220.2 ps at the fast corner, as sign-off measures them. Its Liberty views count that insertion into every arc, because they are written from the routed slice with propagated clocks.

The slice's insertion is longer than the top's own tree, so the top cannot hang the slices on its tree at any depth. Each slice's ``slc_clock_gate`` stands beside the slice's clock pin instead and is fed from the root through a buffered spine of its own, and the four slice pins are levelled within about 10 ps. The slice's clock pin loads 23 fF, which the ICGx1 in the gate drives slowly (about 190 ps at the slow corner), so a BUFx12 between the gate and the pin drives it. The top's own registers get delay buffers in their trunk until their mean arrival matches the slices' registers, the pin arrival plus the routed slice's 380 ps at the slow corner (run ``slc_slice_route_5``; 371 ps in run ``slc_slice_route_2g``). A BUFx2 stage is about 23 ps there, so the two are matched to within half a stage. On routed wires the top's tree read 57 to 87 ps later against the slice pins than the placement estimate had it (run ``slc_top_route_3e``), so the tree stage aims the trunk 60 ps early (``SLC_TRUNK_ROUTED_LATE_PS``), and the post-route ECO measures the mean again on the extraction and takes out whole trunk stages for what is left; on run ``slc_top_route_4`` the routed top registers stood within 2 ps of the slices' before the ECO. The slice's own 380 ps counts from an ideal edge at its port and so includes the BUFx4 driving cell of the slice's constraints; in the top a BUFx12 drives the pin, and the slice's registers are clocked 341.4 ps after it at the slow corner, midway between early and late (flat timing of run ``slc_top_route_7b``, mean over the 28,460 slice registers). The ECO therefore aims the top's registers at the mean of the four slice pins plus 341.4 ps, the mean that flat timing takes for the port budgets: aimed at the latest pin plus 380 ps, the top's registers of run ``slc_top_route_7b`` stood 42 ps (the ECO's reading of the routed wires) to 55 ps (flat timing) after that mean, and a port path of the top missed setup by 27.7 ps in flat timing. Every new clock buffer is legalized before the arrivals are measured, because legalization moved the stacked trunk buffers far enough to add about 50 ps (run ``slc_top_cts_3a``). The queue macros are clocked about 100 ps ahead of the top's registers, as the SRAMs are in the slice.

Paths between the levels share only the root, so the 5% derates act on nearly the whole latency on both sides, about 700 ps each at the slow corner, which costs such a path about 70 ps of setup and of hold. The top pays the hold part with hold buffers at the slice inputs, and flat timing across the levels shows what remains (see the review table).

The working configuration lives in the core domain only. A ring write crosses by a toggle handshake (the request level changes once per write and the acknowledge follows it), with the index and data held stable in ring-domain registers until the acknowledge, so only the request and acknowledge levels pass through ``slc_sync``. Ring reads are served from a copy that the core refreshes by a second handshake in the other direction, the core holding its snapshot stable. Each crossing takes about two synchronizer delays in each direction, so a write is applied about 15 ns after its frame and the copy catches up within about two refresh rounds (roughly 150 ns). The data paths of both crossings are bounded by a maximum delay of one core period.

A write stays pending in the ring node until a snapshot taken after the core applied it has arrived. Reads of the register map are left unanswered until then, and a later write until the earlier handshake has finished. That gives read-after-write order for every register, and in particular a STATUS read after a WALK_CMD write always shows the core's answer to that command (STATUS[27:24] counts every WALK_CMD write that the core has taken, rejected ones included, because otherwise a STATUS read after a rejected command would never be answered).

Resets
======

Each domain has an active-low reset (``rst_n``, ``ring_rst_n``), asserted asynchronously and released through a ``slc_reset_sync`` in each domain that it clears. Every other flop uses the synchronized reset synchronously, because ASAP7 has no scan flop with an asynchronous reset, and data registers have no reset at all. The slices take the core's synchronized reset from the top on their ``rst_n``, as a synchronous input. Inside the slice the handshake outputs (``res*_valid``, ``p*_credit``, ``p*_flush_ack``, ``p*_parity_error``) are their registers ANDed with ``rst_n``, so they are low from the moment ``rst_n`` falls rather than from the next edge, and no transfer or pulse is offered while the pipes are in reset. These eight paths from ``rst_n`` to an output are false paths in the slice's constraints, because no edge captures them: in the cycle ``rst_n`` falls every receiving register in the top is reset by the same signal, and when it rises the registers behind the gates are already clear. ``rst_n`` also clears the ring end of each handshake and the ring copy (through a reset synchronizer in the ring domain), and ``ring_rst_n`` clears the core end of each handshake (through one in the core domain).

A core reset restores every default on both sides, opens every slice's clock and reinitializes the tags. A ring reset alone leaves the configuration, the mapping, the cache and all client traffic as they were, and only costs the ring a few unanswered frames.

Minimum length
--------------

A flop is cleared at the first clock edge that sees its synchronized reset low. The synchronizer output falls at once when the reset is asserted and rises two edges after release, so the reset must last long enough for everything below to happen in each domain:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``clk`` edges
     - ``ring_clk`` edges
   * - Reset synchronizer output settles low in the domain
     - 2
     - 2
   * - Clock gate enables of powered-down slices reset to open, the ICG opens and passes the next edge, on which the slice's flops see the reset
     - 3
     - 
   * - A request or acknowledge level launched just before the reset has passed the receiving two-flop synchronizer, which is cleared behind it
     - 2
     - 2
   * - Needed
     - 7
     - 4
   * - Required, with at least a factor of two for margin
     - 16
     - 8

The minimum length of either reset is therefore the longer of 16 ``clk`` periods and 8 ``ring_clk`` periods: 80 ns in ``func`` (64 core cycles) and 160 ns in ``shift``. The testbench applies the resets at that length, alone and together, from a random state, in mid-traffic, and in each cycle of a ring write's handshake, and it makes an access in the first cycle after each release.

Modes and scan
==============

Sign-off uses two modes. ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0. ``shift`` has ``test_mode`` = 1, ``scan_en`` free and timed, and both clocks at 10 ns. In ``test_mode`` the reset synchronizers pass their reset port straight through, so the resets are controlled from the ports.

There are eight core chains and one ring chain, inserted after synthesis by the flow. Core chain c enters chain c mod 2 of slice c / 2 straight from ``scan_in[c]`` and then runs through a segment of top flops to ``scan_out[c]``, so that each slice's scan input is a top-level port with its own budget. With about 7,000 flops per slice and about 3,000 core flops at the top, each core chain holds about 3,900 flops, which shift in 39 us at 100 MHz. The ring chain holds the ring node and the ring copy, about 600 flops. The junction from a slice chain into its top segment crosses from the gated slice clock into the top's clock tree, so its hold is fixed by buffering and timed in ``shift``.

Floorplan
=========

Sizes here are the plan's estimates, except where the first placement of the slice (run ``slc_slice_place_1`` in ``runs/``) is quoted. The slice's floorplan script sizes the slice from its synthesis report, and both scripts round every edge to the placement rows (0.27 um) and sites (0.054 um).

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count x size
     - Area (um2)
   * - Tag macros ``fakeram_256x128``, 16.72 x 84.0 um
     - 8 x 1,404
     - 11,236
   * - PLRU macros ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 2 x 281
     - 562
   * - Scan flops (``SDFHx1``, 0.3645 um2)
     - 7,000
     - 2,552
   * - Other cells (average 0.08 um2)
     - 13,000
     - 1,040
   * - Hold buffers on the 1,392 macro inputs, two each (0.073 um2)
     - 2,800
     - 204
   * - Growth for routing repair, 10% of cells
     - 
     - 380
   * - Total
     - 
     - 15,974

At 52% utilization the core needs 15,974 / 0.52 = 30,720 um2. With an aspect of 1.6:1 that is 221.7 x 138.6 um, which we planned as 222 x 139 um (30,858 um2, 51.8%, 1.60:1). Trial synthesis gave about 4,900 um2 of logic where this table counts 4,200 um2 of cells in all, so the floorplan script made the core 235.1 x 147.4 um (1.595:1) in a die of 237.3 x 149.6 um. The current RTL synthesizes a little larger, and the script now makes the die 238.248 x 150.12 um, the outline that the top uses. Run ``slc_slice_place_1`` placed 37,347 cells in it at 51% utilization, with 16.8% of them SLVT.

The macros stay unrotated, because their pins lie on the west edge on M4, and they obstruct M1 to M4. The eight tag macros stand in one row along the north edge, 84 um tall, pipe 0 to the west and pipe 1 to the east. Each pipe's four macros form two facing pairs: a mirrored macro (pins east), a compare channel, and a normal macro (pins west). The channel holds the T register and the compares of those two macros' words, and the match bits go south to the decision logic. Every macro has a keep-out of whole sites and rows (1.512 um beside it, 1.62 um above and below), and the backs of neighbouring pairs touch at two keep-outs. The placed row:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Element
     - Width (um)
     - Count
   * - Tag macro
     - 16.72
     - 8
   * - Compare channel inside a pair
     - 22.3
     - 4
   * - Between the backs of two pairs (two keep-outs)
     - 3.024
     - 3
   * - Between a macro's back and the core edge (one keep-out)
     - 1.512
     - 2
   * - Total
     - 235.1
     - 

The logic band below the row is 61.8 um tall. It holds the input FIFOs and issue logic at the west, the decision logic, write buffers and result FIFOs under each pipe, and the result registers at the east. We planned each PLRU macro at the north side of the band under the gap between its pipe's two pairs, but the band's west-to-east traffic and pipe 0's decision logic then met over a macro that blocks M1 to M4, and a trial global route overflowed there (run 1b). Each PLRU macro therefore stands on the south edge under its pipe's east pair, unrotated, with its pins facing west toward the middle of the pipe. The pin edge of every macro has a soft blockage 3 um deep in front of it, which global placement leaves free and in which the legalizer accepts tap cells. Partial blockages there stopped detailed placement on tap cells twice (runs 1a and 1c).

The request lanes, configuration, clock, reset and scan pins (about 650) enter on the west edge. Each pipe's credit, flush acknowledge and parity pulses leave there with its lanes, and the status outputs ``init_done`` and ``idle`` beside the clock, because the walker that reads them stands in the top's west strip. The result links (242 pins) leave on the east edge. Both groups stand within the band on M4. No signal between a slice and the top's logic crosses a slice, and nothing leaves on the north or south edge. The status outputs stood on the east edge until run ``slc_slice_route_5``, which put them west (review finding RV3-5).

Run ``slc_slice_place_1`` placed the slice with +74.6 ps of setup slack at the slow corner (ideal clocks, estimated parasitics), +4.0 ps of hold at the fast corner before any hold repair, and no global-route overflow. The macros have a typical view only, so these figures are estimates. The clock tree, routing and sign-off timing have not been run yet.

Signal routing uses M2 to M6 inside the slice, and the slice's LEF obstructs M1 to M6 over its whole area.

Top
---

The four slices stand in one column, slice 0 to the north, 11.928 um apart. The channel makes the slice pitch (162.048 um) a multiple of 0.192 um, the common step of the M4 and M6 tracks, so every copy's pins and M6 supply straps meet the top's tracks in the same way. The top's own logic runs in a strip 52 um wide down the west side, where the clients enter, and a narrow strip on the east side holds the result port buffers. The top's floorplan script takes the slice outline from the slice's LEF, so the figures below follow the placed slice of 238.248 x 150.12 um.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Dimension
     - um
   * - West strip, die edge to the slices
     - 52.272
   * - Slice width
     - 238.248
   * - East strip for result port buffers
     - 8.424
   * - Top width
     - 298.944
   * - Four slices, 4 x 150.12
     - 600.48
   * - Three channels, 3 x 11.928
     - 35.784
   * - South and north margins
     - 1.536 and 1.56
   * - Top height
     - 639.36
   * - Die area (um2)
     - 191,134

The west strip's width comes from vertical wiring, not from cell area. Its 25,602 cells take about 3,700 um2 after placement, about an eighth of the strip. Every signal between the clients at the middle of the column and the slices, or between the configuration and the clients, runs north or south in the strip: the hashed requests of the four clients (4 x 66 bits, with their set and pipe fields), the configuration bus of 324 bits to every slice and the 260 mask bits into each client's hash, and the clients' own traffic between ports, queues and hash units. In the placed top a horizontal cut through the band of the client queues is crossed by about 1,300 nets (repeaters counted, run ``slc_top_place_2a``).

Across a strip W um wide, M3 (0.036 um pitch), M5 (0.048 um) and the two thirds of M7 (0.064 um) that are not reserved give about 59 vertical tracks per um. The global router keeps a quarter of them back for detailed routing, and the queue macros block M3 over 8.36 um of the band. The client band therefore has about 0.75 x (59 W - 232) tracks for the 1,300 crossing nets and for the local wiring of the client logic. At 25 um that is about 930 tracks, fewer than the crossing nets alone. The first placement with a 25 um strip (run ``slc_top_place_1``, slice outline of the plan) overflowed global routing by 258,288, 169,047 of it on M3, with vertical wires spilled over the slices. With the placed slice the runs gave:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - West strip (um)
     - Usable tracks in the client band
     - Global-route overflow
     - Run
   * - 40
     - 1,600
     - 10,011
     - ``slc_top_place_2a``
   * - 44
     - 1,770
     - 937
     - ``slc_top_place_2c``
   * - 48
     - 1,950
     - 421
     - ``slc_top_place_2d``
   * - 48, after the clock tree and 10,380 hold buffers
     - 1,950
     - 0
     - ``slc_top_place_2``

At 40 and 44 um the overflow lies in the client band, on M3 and M5. At 48 um three of the 421 are vertical; the other 418 are one net, the ``init_done`` output of slice 1, which leaves the slice on its east edge while its register stands in the west strip, so the router crossed the slice instead of going round it through a channel. The local wiring of the client band thus takes about 500 tracks, and 48 um is the narrowest strip tried that routes. The routed top's signal wires carried 1.32 times the capacitance of the placement estimate (run ``slc_top_route_4``), so the top's repair before routing now reads them 1.3 times longer. Its buffers and larger drivers left 47 vertical overflows in a band across the whole strip at the middle of the client stack, where the traffic of the clients north and south of it crosses (trial ``slc_top_trial_5c``). The strip is therefore 52 um wide, about 8% more vertical tracks, for 2,490 um2 (1.3%) more die.

The queue macros (8.36 x 28 um) are mirrored so that their pins face east, and they stand near the middle of the strip beside the client pins. The hash units sit beside them. The ring node and the ring's status copy stand at the north end under the ring pins, while the placer keeps the walker and most configuration registers near the clients at mid-height (run ``slc_top_route_4``), since their compares and masks feed every client. The lane registers of each pipe are placed beside their slice pins before global placement, with a register's width free between two for the field select in front of it. Timing-driven placement had pulled them to the middle of the column with the arbiters, which stay there because they close the grant loop with the client queues in one cycle. Placed at the slices they shortened the wiring by 2.8% but left the overflow as it was (run ``slc_top_place_2b``), because the select logic then carries the broadcast instead.

The 8 um east strip holds one buffer for each of the 968 result port bits. The slices' east edges would otherwise block M1 to M6 at the die edge. The channels of 12 um between slices hold no logic, only wires and the supply.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Edge
     - Ports
     - Placement
   * - West
     - ``clk``, ``rst_n``, ``reqN_*`` (264 pins)
     - Clients near the middle of the edge, on M4
   * - East
     - ``resP_*`` (968 pins)
     - Each slice's two links on that slice's rows, on M4
   * - North
     - ``ring_*`` (104 pins)
     - Over the west strip, on M5
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Over the west strip, on M5

No top signal pin uses M7, so the reserved M7 tracks stay empty. Top signal routing uses M2 to M7, and over the slices only M7. Until the routed slice's views exist, the top is built against an abstract written from the placed slice (its real outline and pins) and a Liberty view made from the slice's port budgets, so every timing figure through a slice is an estimate.

Late change
-----------

The no-promote change is revision B. Its four bits are CTRL[11:8], which crosses to the core with the rest of CTRL, so the top needs no new crossing, and each slice gets them on a new input ``cfg_no_promote``. The change is an ECO on each level's signed-off database rather than a metal-only change, since the slices carry no spare gates, which would serve no function in revision A. The frozen RTL and scripts stay as they are: the RTL and test changes are patches in ``eco/``, which ``make`` applies to a copy of the sources, and that copy is synthesized so that sign-off can prove the layout against it.

The new cells are written out by hand, in ``flow/eco/slc_slice.tcl`` and ``flow/eco/slc_top.tcl``, from the patched RTL:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Level
     - Cells
     - Count
   * - ``slc_slice``
     - Four registers for ``no_promote``, each beside a way mask register, on its clock leaf and ahead of it in its scan chain, with a BUFx6f on its QN and a chain of BUFx4 repeaters, one for every 60 um, toward each pipe (two toward pipe 0, three toward pipe 1). Each input copies the path of ``cfg_way_mask[63]`` cell for cell (an input buffer and four hold buffers). In each pipe, three AO22 cells pick the inverted bit of the lookup's partition (``compare_part``), an AND2 gates the next state of ``plru_write_valid`` with it, and an inverter gives ``compare_part`` where no true copy exists
     - 59
   * - ``slc_top``
     - Four CTRL[11:8] registers in the core as SDFHx4, each on its ``captured_data`` register's clock leaf a third of the way from the southern pair of slices to the northern pair, with one OAI22 each and three shared NAND gates for load, hold and reset. For each bit an INVx8 halfway between the pins of each pair of slices drives that pair, the northern one behind a BUFx4 halfway from the register. Four ring copy registers held inverted (``copy_no_promote_n``), so that their QN is the bit, with one AOI22 each on the northern inverter's output and one inverter for the capture term. The ring read adds one AO21 per bit ahead of ``ring_out_data[11:8]``, and two OR4 and a NOR3 decode a read of index 0
     - 39

The slice's inputs take the next four M4 positions above ``cfg_way_mask[63]`` on the west edge, at the configuration pins' 0.096 um pitch. Every cell of revision A is locked while the new cells are legalized at the mean of the pins they connect to, and only the nets they touch lose their wires and are routed again. The top's database cannot give the slice master new pins, so it goes through DEF into a database read with revision B's slice abstract (``flow/eco/relink.tcl``); a comparison of the two databases found the same placement, wires, special wires, blockages, tracks, rows and rules.

The change order allows 300 added or moved cells per slice and 40 at the top. Revision B's sign-off configurations (``signoff/slc_slice_b.toml``, ``signoff/slc_top_b.toml``) include the same limits, hold the placement and outline of revision A (and the top's pins) in their ``[frozen]`` table, and bound the added, removed, moved and resized cells by those figures. *Bakewell-SLC integration notes* describe what the change does at the ports.

Power plan
==========

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Grid
   * - ``slc_slice``
     - M1 rails on the cell rows. M5 straps 0.12 um wide, a VDD and VSS pair every 5.4 um, joined to the rails by via stacks and to the macros' M4 supply pins. M6 straps 0.288 um wide, a pair every 5.4 um, which are also the slice's supply pins
   * - ``slc_top``
     - M1 and M2 rails and the same M5 and M6 straps in the strips and channels. M7 straps of single 0.032 um wires, a VDD and VSS pair every 3.072 um over the whole die, which are the top's supply pins and feed the slices' M6 pins where they cross

M7 has a 0.064 um pitch, and every third track is left empty for the camera and display links that cross the block, by signal routing and supply alike. The next legal M7 width after 0.032 um is 0.16 um, which would cover a reserved track, so every strap is a single minimum-width wire on a free track. The pair pitch of 3.072 um is 48 tracks and ``VDD`` lies 24 tracks after ``VSS``, both multiples of three, so the straps keep the same place relative to the reserved tracks across the die. In each 48 tracks, 16 are reserved, 2 carry the supply and 30 are left for signals.

IR budget
---------

The static drop limit of 2% per rail is shared between the levels, because their drops add: 1% inside a slice (7 mV of 0.7 V at the typical corner) and 1% in the top. The macros count 3 mW per ``fakeram_256x128`` and 1.5 mW per two-port macro, so a slice draws 8 x 3 + 2 x 1.5 = 27 mW in macros. We add about 15 mW of cells until the workload run gives the real figure, so about 42 mW or 60 mA per slice. With the kit's layer resistances:

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - Path (worst, estimate)
     - Level
     - Drop (mV)
   * - M1 rail between M5 straps, 5.4 um, 1.6 uA/um
     - slice
     - 0.4
   * - Via stack M1 to M5, 9 uA
     - slice
     - 0.6
   * - M5 strap between M6 straps, 5.4 um, 16 uA/um
     - slice
     - 0.2
   * - Via M5 to M6, 0.09 mA
     - slice
     - 0.4
   * - Slice total
     - 
     - 1.6 of 7
   * - Via M6 to M7: 60 mA over 28 x 77 = 2,156 crossings, one cut counted each
     - top
     - 0.2
   * - M6 pin between M7 straps, 3.072 um, 9 uA/um
     - top
     - under 0.1
   * - Top total
     - 
     - 0.2 of 7

The tag macros draw about 3 uA/um2, 60% more than the average, which the margin covers. With a pair of M7 straps every 3.072 um, the top's estimate is about 3% of its budget even with one cut counted per crossing. The sign-off IR check replaces these figures.

The rows leave out two parts of the top. The west strip and the client queue macros hang on the same M1, M5 and M6 grid as the slice, and we have no per-strip current estimate for them, so the sign-off IR check is their only figure. It found 1.52% at client queue 2 on the routed top of run ``slc_top_route_3e``, where the queue's M4 rails were fed by the core's M5 straps 5.4 um apart. Each queue now has its own M5 straps 2.16 um apart, and the routed top of run ``slc_top_route_5`` drops 0.79% (VDD) and 0.90% (VSS) at its worst point.

The M7 straps are not in either share. The sign-off IR check feeds each level at its top straps, so the drop along a 639 um strap to the chip's bumps belongs to the chip's own grid budget, which must keep it under what is left of 2% after the two levels (1.71% measured). Both shares are of the 0.7 V supply at which sign-off measures them.

Timing budget
=============

The period is 1,250 ps at the slow corner (SS, 0.63 V, 100 C), with 40 ps of setup uncertainty and a 5% OCV derate, early and late, on cells and nets. The macros have a typical view only, so they get 10% more: clock to output 218 ps becomes 240 ps, and setup is taken as 50 ps. Hold is met at the fast corner with 10 ps of uncertainty. Port budgets count from the mean clock arrival at the registers, and setup is judged with scan flops, clock gates, derates and uncertainty in.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Ports
     - Outside (ns)
     - Inside (ns)
     - Inside path
   * - ``reqN_*``
     - 0.625
     - 0.585
     - Port buffer and wire to the R register, or from the ready register to the port
   * - ``resP_*`` outputs
     - 0.50
     - 0.71
     - Slice's result register to the port (split below)
   * - ``resP_ready``
     - 0.50
     - 0.71
     - Port to the result FIFO pop in the slice (split below)
   * - ``ring_*``
     - 4.5
     - 5.46
     - Port to the ring frame register, ``ring_clk``
   * - ``scan_*``
     - 4.5 (``shift``)
     - 5.46
     - First and last flop of each chain

Inside is the period less the outside budget and the uncertainty. Every client and result port is a register at the port with only a port buffer between, except ``resP_ready``, which pops the result FIFO through a few gates.

Slice ports
-----------

A path between a top register and a slice register is split at the slice pin. The slice's constraints give the top's share as the port delay, and the slice keeps the rest. Each level subtracts the 40 ps uncertainty on its own, so the flat path keeps 40 ps of margin.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Slice ports
     - Delay max (ns)
     - Slice keeps (ns)
     - Derivation
   * - ``res*_*`` outputs
     - 0.60
     - 0.65
     - The top's output budget is 0.50 outside. The top's part from the slice pin through the east strip buffer to the port is about 0.10, so the slice sees 0.50 + 0.10
   * - ``res*_ready``
     - 0.60
     - 0.65
     - Same split the other way: 0.50 outside plus 0.10 of port buffer and wire
   * - ``lane*``
     - 0.60
     - 0.65
     - Stage A register in the west strip, clock to output and up to 40 um of wire. The slice keeps the larger share, because pipe 1's FIFO is up to 200 um from the pin
   * - ``p*_credit``, ``p*_flush_ack``, ``p*_parity_error``, ``init_done``, ``idle``
     - 0.60
     - 0.65
     - Registered in the slice, the handshake pulses behind an AND with ``rst_n`` (see Resets). The top has 0.60 for the wire back and its own logic
   * - ``rst_n``, ``scan_*``
     - 0.60
     - 0.65
     - As the lanes. ``rst_n`` is the top's synchronized reset, and scan shifts at 10 ns
   * - ``cfg_*``
     - 0.75
     - 0.50
     - Configuration registers at the north end of the west strip drive up to about 680 um of repeated wire to slice 3 on the widened die (about 0.55 at the slow corner), which is more than the 0.50 the top keeps. The registers must move toward the middle of the strip before the top closes (open, see the review table)

Every input but the clock must reach the slice with an edge of at most 220 ps, at every corner and in both modes. The slice's Liberty views carry that figure as the ``max_transition`` of each such pin, so the top's repair and its own sign-off hold the top's wires to it. On the routed slice of run ``slc_slice_route_10``, a 220 ps edge at every input leaves the slice's own cells behind the pins about 16 ps inside their 320 ps limit at each corner, and at 236 ps the first of them reaches it, because the longest wire from a pin to its input buffer adds about 84 ps. The slice's constraints drive every input with ``BUFx4_ASAP7_75t_R``, whose edge is about 125 ps at the slow corner into the slice's own wires, and they cannot state the slower edge: sign-off wants a driving cell at every input, and the timer ignores a load set on an input once the wires are extracted. The flat timing run therefore checks the cells behind the slice inputs with the edges that the top really delivers.

Every output may see 5 fF beyond its own pin, the load that the slice's constraints put on each output. Some output buffers stand far inside the slice (``p1_credit`` 136 um from its pin), so the edge at the top's first cell depends on the top's wire more than the views' output arcs show. In the flat reading of run ``slc_top_route_11``, 26 fF of top wire behind slice 2's ``scan_out[0]`` gave 493 ps at the top's scan input where the views gave 285 ps. The Liberty views therefore carry each output pin's ``max_capacitance`` as the pin's own capacitance, the wire inside the slice that the timer counts into the load, plus 5 fF (``SLICE_OUTPUT_LOAD_FF``), and the top's repair puts a buffer next to any slice output that would see more. These budgets hold in both modes.

Cells are RVT by default. SLVT cells are allowed on at most 25% of the cells, for standby leakage, and go first to the stage C loop and the macro output paths.

Verification
============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Contents
   * - Reference model
     - ``model/slc_model.py``, at transaction level without cycles: hash, tag entries, macro layout, tree PLRU, lookup outcome per command, flush, walker commands and checks, register map. The testbench checks every result against it
   * - Murphi models
     - In ``model/murphi/``, run by ``make model``. The pipe model (``pipe.m``) follows one pipe cycle by cycle with its macros, write buffer and forwarding. The walk model (``walk.m``) follows the walk and remap messages, with flush acknowledges behind results and back-pressure at the ports. Their sizes, checks, what they leave out, the rules they forced and their counterexamples (P1 to P8, W1 to W7, each a directed bench case) are in *Bakewell-SLC Murphi models*
   * - Testbench
     - ``tb/slc_tb.sv``, written from this document and the ports and registers document. Its runs are listed below
   * - Sign-off
     - ``signoff run`` on ``signoff/slc_slice.toml`` and ``signoff/slc_top.toml``, and the project's own scripts: scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, flat timing across the hierarchy, and the floorplan check (``scripts/check_floorplan.py``)

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it does
   * - ``+test=workload``
     - Well-spread traffic, all four clients, every lookup a miss in one phase and mixed in another, way masks 0x000F and all ones. Prints ``FIGURE lookups_per_cycle`` over at least 4,000 cycles after warm-up, and gives the activity for power
   * - ``+test=latency``
     - Single requests with no contention on each client and pipe. Prints ``FIGURE latency_cycles`` (the worst)
   * - ``+test=random``
     - Random addresses, commands, sector masks, partitions and ready patterns, checked against the model
   * - ``+test=same_set``
     - Lookups to one set and to the two sets of one PLRU word at distances 1 to 4, two clients on one line in one cycle
   * - ``+test=write_buffer``
     - Bursts of misses into one way group and with ``resP_ready`` low, to fill the write buffer and the result FIFO
   * - ``+test=ways``
     - Way mask changes during traffic, zero masks, partial sector fills, clean-invalidate and read without allocation. Ways made valid by flipped tag bits, never promoted by a fill, then show that initialization cleared every PLRU row
   * - ``+test=walk``
     - Moves under saturating traffic, lookups at the walk pointer, writebacks held by ``resP_ready`` low while the pointer reaches their set, and a first walk over dirty and clean lines with faults in the parity bit and in the spare bit
   * - ``+test=power``
     - Power-down and power-up of each slice, with a result held at a port, and every rejected command
   * - ``+test=ring``
     - Every register, locked masks, REMAP writes, read after write, STATUS after WALK_CMD, unused indices, and 80 lookups of lines with parity or spare-bit faults, among them hits that change nothing and keep the fault, with ``PARITY_COUNT`` read back twice
   * - ``+test=resets``
     - Each reset alone and both together at the minimum length, from a random state, in mid-traffic, in each cycle of a ring write's handshake, with an access in the first cycle after release
   * - ``+test=review``
     - The failing cases of the design review, each as a directed test

The bench's macro models power up with seeded pseudo-random words, as real macros do, wherever the simulator would start them at zero, so that only initialization can clear what a test reads.

Both Murphi models end without error, as *Bakewell-SLC Murphi models* records. Bench results will be recorded with the runs.
