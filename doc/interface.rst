=================================
Bakewell-SLC ports and registers
=================================

Bakewell-SLC takes cache requests from four clients, hashes each line address to a virtual slice and a set, maps the virtual slice to one of four physical slices, and looks the line up in one of eight set-bank pipes (two per slice). Each pipe answers on its own result link with hit, fetch, fill and victim information for the data arrays. A register ring on its own clock programs the hash, the way masks and the walker, which moves virtual slices between physical slices and powers slices down.

Everything below is seen at the ports of ``slc_top`` and, for the slice, at the ports of ``slc_slice``. Sizes are given for ``WAYS`` = 16, the value in ``slc_pkg``. Where ``WAYS`` appears in a rule, the rule holds for 12 and 20 as well.

Conventions
===========

* A cycle is one period of ``clk``. "Cycle n" is the cycle that ends with rising edge n.
* A valid/ready link transfers in every cycle in which valid and ready are both high at the rising edge.
* Bit ranges are ``[msb:lsb]``. ``^x`` is the XOR of all bits of ``x`` (its parity).
* N is a client (0 to 3), P a result link or pipe (0 to 7). Pipe P is pipe P mod 2 of slice P / 2.
* Revision A is the frozen design. Revision B is revision A with the late no-promote change, which adds CTRL.no_promote and the slice input ``cfg_no_promote``. Every rule holds for both revisions unless it names one.

Ports of slc_top
================

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``reqN_valid``
     - in
     - 1
     - clk
     - Client N offers a request
   * - ``reqN_ready``
     - out
     - 1
     - clk
     - Block takes the request offered in this cycle
   * - ``reqN_addr``
     - in
     - 33
     - clk
     - Line address (128-byte lines, so byte address bits [39:7])
   * - ``reqN_part``
     - in
     - 2
     - clk
     - Cache partition, selects the way mask
   * - ``reqN_op``
     - in
     - 4
     - clk
     - ``[3:2]`` command, ``[1:0]`` sector mask (00 is taken as 11)
   * - ``reqN_id``
     - in
     - 25
     - clk
     - Transaction ID, returned unchanged. The block does not interpret it, so ids may repeat
   * - ``resP_valid``
     - out
     - 1
     - clk
     - Link P holds a result
   * - ``resP_ready``
     - in
     - 1
     - clk
     - Data arrays take the result
   * - ``resP_kind``
     - out
     - 1
     - clk
     - 0 lookup result, 1 flush writeback
   * - ``resP_client``
     - out
     - 2
     - clk
     - Client that sent the request (0 for a writeback)
   * - ``resP_id``
     - out
     - 25
     - clk
     - Request ``id`` (0 for a writeback)
   * - ``resP_op``
     - out
     - 4
     - clk
     - Request ``op`` as sent, sector mask not rewritten (0 for a writeback)
   * - ``resP_addr``
     - out
     - 33
     - clk
     - Request ``addr``, or the flushed line's address for a writeback
   * - ``resP_set``
     - out
     - 9
     - clk
     - Hashed set of the line
   * - ``resP_hit``
     - out
     - 1
     - clk
     - Lookup found the line with every requested sector valid
   * - ``resP_fetch``
     - out
     - 2
     - clk
     - Requested sectors that are not valid in the cache
   * - ``resP_way``
     - out
     - 4
     - clk
     - Way that holds, received or lost the line
   * - ``resP_fill``
     - out
     - 1
     - clk
     - The lookup added sectors to the line in ``way`` (the data arrays write the fetched sectors there)
   * - ``resP_victim_valid``
     - out
     - 1
     - clk
     - A valid line left ``way`` (eviction, clean-invalidate or flush)
   * - ``resP_victim_dirty``
     - out
     - 2
     - clk
     - Dirty sectors of that line, to be written back
   * - ``resP_victim_addr``
     - out
     - 33
     - clk
     - Line address of that line
   * - ``resP_parity_error``
     - out
     - 1
     - clk
     - A tag entry read for this result failed parity
   * - ``ring_clk``
     - in
     - 1
     - 
     - Register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``
     - in
     - 1 each
     - ring_clk
     - Incoming frame
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 16, 32
     - ring_clk
     - Incoming frame
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_done``
     - out
     - 1 each
     - ring_clk
     - Outgoing frame, one ring cycle after it came in
   * - ``ring_out_addr``, ``ring_out_data``
     - out
     - 16, 32
     - ring_clk
     - Outgoing frame
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift`` mode, 0 in ``func``. Bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable, also the test enable of every clock gate. 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - clk, ring_clk
     - ``[7:0]`` core chains (clk), ``[8]`` ring chain (ring_clk)
   * - ``scan_out``
     - out
     - 9
     - clk, ring_clk
     - Chain outputs, same numbering

Every port in the clk domain is sampled or driven by a register at the port, with only a port buffer between. ``resP_ready`` is the one exception: it pops the result FIFO through a few gates.

Request link
============

A request transfers when ``reqN_valid`` and ``reqN_ready`` are both high. The block places no rule on ``reqN_valid``: a client may lower it without a transfer. ``reqN_ready`` may change in any cycle and does not depend on ``reqN_valid`` in the same cycle.

``reqN_ready`` is low while the core is in reset, until every slice has finished its initialization (STATUS.init_done), and until CTRL.enable is set. After that it is low only when client N's queue (64 entries) is full.

Commands in ``op[3:2]``:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Command
     - Use
   * - 0
     - read
     - Allocates on a miss
   * - 1
     - write
     - Allocates on a miss, marks the requested sectors dirty
   * - 2
     - read without allocation
     - Never allocates or adds sectors
   * - 3
     - clean-invalidate
     - Removes the line, returning its dirty sectors. The sector mask is ignored

A line has two 64-byte sectors. ``op[1:0]`` selects them (bit 0 sector 0), and 00 means both. In the rules below M is the sector mask after that rewrite.

Result link
===========

A result transfers when ``resP_valid`` and ``resP_ready`` are both high. While ``resP_ready`` is low, ``resP_valid`` and every field hold. ``resP_valid`` never falls without a transfer, except by a core reset. The data arrays may hold ``resP_ready`` low for any time. The pipe then stops taking new lookups once its result FIFO is full of results and reserved slots, and the stall spreads back to the clients whose next request needs that pipe (see Ordering and meeting cases).

Latency
-------

With no contention a request accepted in cycle n has its result valid at the port in cycle n + 9. "No contention" means the client's queue is empty, no other request wants the same lane in the same cycle, the pipe's input FIFO is empty, and the result link is ready. The bench's uncontended run reports the worst value as ``FIGURE latency_cycles``, and the specification's limit is 10.

Throughput
----------

A pipe processes at most one lookup or flush per cycle, so the block can take four requests per cycle only when they spread over the pipes. The workload is *well-spread* when the four requests offered in one cycle go to four different pipes, each pipe receives a request in every second cycle, and the sets within a pipe are uniformly distributed. On such a workload the block accepts four requests in every cycle, also when every lookup misses and whatever the way masks are. Every request of such a workload has its result valid in cycle n + 9, where n is the cycle that accepted it, as long as the result links are ready. The bench's workload run reports the accepted requests per cycle over at least 4,000 cycles after warm-up as ``FIGURE lookups_per_cycle``, and the specification's goal is at least 3.99.

Addressing
==========

Hash
----

The hash masks are ``set_mask[j]`` (24 bits, j = 0 to 8) over ``addr[32:9]`` and ``slice_mask[k]`` (22 bits, k = 0, 1) over ``addr[32:11]``:

* ``set[j] = addr[j] ^ ^(addr[32:9] & set_mask[j])``
* ``vslice[k] = addr[9+k] ^ ^(addr[32:11] & slice_mask[k])``
* physical slice ``S = REMAP[vslice]`` (unless a walk of this virtual slice is running, see Walker)
* pipe ``P = 2 * S + set[0]``, local set in the pipe ``set[8:1]``
* tag ``= addr[32:9]``

Because the tag holds all of ``addr[32:9]``, a line's address is rebuilt from its tag and set as ``addr[32:9] = tag`` and ``addr[j] = set[j] ^ ^(tag & set_mask[j])``. A line's virtual slice depends on its tag alone (``addr[32:11]`` is ``tag[23:2]``, ``addr[10:9]`` is ``tag[1:0]``).

Example. With ``set_mask[0]`` = 0x000001, ``set_mask[8]`` = 0x800000, ``slice_mask[0]`` = 0x000004, the other masks zero and REMAP at its default, the address 0x1_2345_6789 gives:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - tag ``addr[32:9]``
     - 0x91A2B3
   * - ``set[0]``
     - ``addr[0]`` 1 XOR ``tag[0]`` 1 = 0
   * - ``set[8]``
     - ``addr[8]`` 1 XOR ``tag[23]`` 1 = 0
   * - ``set[7:1]``
     - ``addr[7:1]`` = 0x44
   * - set
     - 0x088 (136)
   * - ``vslice[0]``
     - ``addr[9]`` 1 XOR ``addr[13]`` 1 = 0
   * - ``vslice[1]``
     - ``addr[10]`` = 1
   * - virtual slice, physical slice
     - 2, 2
   * - pipe, local set
     - 4 (link ``res4``), 68
   * - rebuilt ``addr[0]``, ``addr[8]``
     - 0 XOR 1 = 1, 0 XOR 1 = 1, so the rebuilt address is 0x1_2345_6789 again

Tag entries
-----------

Each set holds ``WAYS`` entries of 32 bits. They are not visible at the ports, but the outcome rules are written in terms of them.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - tag
     - ``addr[32:9]`` of the line
   * - [25:24]
     - valid
     - Valid sectors. The line is valid when valid is not 00
   * - [27:26]
     - dirty
     - Dirty sectors, always a subset of valid
   * - [29:28]
     - part
     - Partition that allocated the line
   * - [30]
     - parity
     - ``^entry[29:0]``, so that the whole entry, spare bit included, has even parity
   * - [31]
     - spare
     - 0

An invalid entry is all zero. For example a write of sectors 01 by partition 2 to the address above leaves the entry 0x2591A2B3.

An entry fails parity when ``^entry[31:0]`` is 1, so a flipped spare bit is a parity error like any other. A *usable* entry is one that is valid and not a clean entry with a parity error. An entry whose parity fails and whose dirty bits are 00 is treated as invalid everywhere (match, victim choice, flush). A dirty entry whose parity fails is used as it reads, because dropping it would lose data.

Tree PLRU
---------

Each set has ``WAYS`` - 1 PLRU bits in heap order. Bit n - 1 belongs to node n. The root is node 1, node n has children 2n (left) and 2n + 1, and way w is the leaf node ``WAYS`` + w. A node bit of 0 means the victim lies in the left subtree.

* *Promote way w*: every node on the path from the root to leaf w is set to point away from w (1 where the path goes left, 0 where it goes right).
* *Victim among allowed ways A*: start at the root. At each node take the side its bit points to, unless that subtree holds no way of A, in which case take the other side. The leaf reached is the victim. A is never empty when this is used.

Example (``WAYS`` = 16). All bits start at zero, so the victim is way 0. Promoting way 5 (path 1, 2, 5, 10, leaf 21) sets node 1 to 1, node 2 to 0, node 5 to 1 and node 10 to 0, which gives 0x0011. The victim is then way 8 with all ways allowed, way 0 with mask 0x000F, and way 6 with mask 0x00F0 (the root points right, where no way is allowed, so the walk goes left, then right at node 2 because node 4 holds no allowed way, then follows node 5 to node 11 and node 11 to way 6). Promoting way 8 next gives 0x0834, whose victim is way 0 with all ways allowed and way 10 with mask 0x0F00.

Masked victim choice
--------------------

The allowed ways of a request are ``WAY_MASK[part]``. The victim is the lowest-numbered allowed way whose entry is not usable. If every allowed way is usable, the victim is the tree-PLRU victim among the allowed ways. A partition whose way mask is zero never allocates.

Lookup outcome
==============

The table holds for both revisions with every CTRL.no_promote bit at 0. In revision B, a lookup whose ``part`` has its CTRL.no_promote bit set makes every tag entry change that the table gives, but no PLRU change at all: neither the promote of a matching way nor that of the way it allocates. Its victim choice is unchanged and reads the PLRU state that other lookups left. For example, with every way of a set usable and no other traffic, a partition with its bit set allocates into the same way again and again.

A way *matches* when its entry is usable and its tag equals ``addr[32:9]``. If more than one way matches (only possible after a parity fault), the lowest-numbered one is used. The matching way's entry is ``E``. Every rule is applied to the state left by every request that the pipe processed before it (see Ordering).

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 46

   * - Command
     - Case
     - Result fields
     - State change
   * - read, write
     - match
     - hit = (M & ~E.valid) == 00, fetch = M & ~E.valid, way = matching way, fill = (fetch != 00), victim fields 0
     - E.valid \|= M. A write also sets E.dirty \|= M. E.part and E.tag unchanged. PLRU promotes the way
   * - read, write
     - no match, mask non-zero
     - hit = 0, fetch = M, way = victim, fill = 1, victim_valid = 1 if the victim entry was usable, and then victim_dirty = its dirty bits and victim_addr = its rebuilt address, otherwise all three 0
     - Victim entry becomes tag = ``addr[32:9]``, valid = M, dirty = M for a write and 00 for a read, part = request's ``part``. PLRU promotes the victim
   * - read, write
     - no match, mask zero
     - hit = 0, fetch = M, way = 0, fill = 0, victim fields 0
     - None
   * - read without allocation
     - match
     - hit = (M & ~E.valid) == 00, fetch = M & ~E.valid, way = matching way, fill = 0, victim fields 0
     - PLRU promotes the way only on a hit. Entry unchanged
   * - read without allocation
     - no match
     - hit = 0, fetch = M, way = 0, fill = 0, victim fields 0
     - None
   * - clean-invalidate
     - match
     - hit = 1, fetch = 00, way = matching way, fill = 0, victim_valid = 1, victim_dirty = E.dirty, victim_addr = line address
     - Entry becomes all zero. PLRU unchanged
   * - clean-invalidate
     - no match
     - hit = 0, fetch = 00, way = 0, fill = 0, victim fields 0
     - None

A pipe writes an entry only when the table above changes one of its fields: an allocation, new valid or dirty sectors, or an invalidation. The entry is then written whole, with the fields the table gives, spare 0 and fresh parity. A lookup that changes no field writes nothing. A dirty entry with a parity fault that such a lookup matches therefore keeps its fault, and every later lookup of that set reports it again until a change or a flush writes the entry. The other entries in the written macro word are written back as they were read, faults included.

In every lookup result ``kind`` = 0, ``client``, ``id``, ``op`` and ``addr`` come from the request, and ``set`` is the hashed set. ``parity_error`` = 1 when any of the ``WAYS`` entries of the set, as read by this lookup, fails parity. Each result with ``parity_error`` = 1 adds one to PARITY_COUNT.

Example. Write of line A with sectors 01 misses and allocates way 0 of an empty set: hit 0, fetch 01, way 0, fill 1, victim_valid 0, and the entry holds valid 01, dirty 01. A read of A with sectors 11 then matches: hit 0, fetch 10, way 0, fill 1. The data arrays fetch sector 1 alone and keep the dirty sector 0. The entry becomes valid 11, dirty 01.

Ordering and meeting cases
==========================

Each pipe processes requests one at a time in a fixed order, and its results leave its link in that order. The order follows these rules:

* Requests of one client that go to one pipe are processed in the order the client sent them.
* Requests that reach one pipe in the same cycle are processed lane 0 first, then lane 1. Which client gets which lane is decided by round-robin arbitration, so between clients the order is free.
* When two clients offer a request for one pipe in the same cycle at stage H, and the pipe has two free credits and no flush is due, both are granted in that cycle, one on each lane. A third request for that pipe waits for the next cycle.
* Requests of one client that go to different pipes may be answered in any order relative to each other.

A testbench therefore checks each result against a model that applies that link's results in the order they appear.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two clients send requests for one line in one cycle
     - Both go to the same pipe. Either may be processed first (order free). The second sees the first's complete update, for example a read miss that allocates followed by a read hit in the same way.
   * - Lookups to one set at distance 1, 2 or 3 (in consecutive pipe cycles or with one or two other lookups between)
     - Each sees every tag and PLRU update of the lookups before it, as if they had been processed far apart. The pipe takes no bubble for this.
   * - Lookups to the two local sets that share a PLRU word (local sets 2i and 2i + 1, so sets 4i + p and 4i + 2 + p on pipe p)
     - The two PLRU states are independent. An update of one set never changes the other, at any distance.
   * - Lookup of a moving virtual slice whose set equals the walk pointer
     - Waits until the pointer has moved past its set, then goes to the destination slice. The client's later requests wait behind it.
   * - Lookup and flush of one line
     - A lookup of the moving virtual slice that was steered to the source slice is processed there before the flush of its set. A lookup steered to the destination after the pointer passed its set produces its result only after every writeback of that set has been accepted on the source slice's link.
   * - ``resP_ready`` held low
     - Link P's results hold. Pipe P takes no new lookup while its result FIFO has no free slot. Clients whose next request needs pipe P stall once the pipe's input FIFO and credits are used up. Other pipes and clients carry on. A walk that needs pipe P waits.
   * - Way mask write during traffic
     - Each lookup uses one way mask, the old or the new. A lookup whose result transferred before the ring answered the write used the old mask. A lookup accepted after the ring has answered a later frame to a core register uses the new one. Any other lookup may use either.
   * - CTRL.no_promote write during traffic (revision B)
     - As for a way mask write: each lookup uses the old or the new bit of its partition. A lookup whose result transferred before the ring answered the write used the old bit, and a lookup accepted after the ring has answered a later frame to a core register uses the new one. Any other lookup may use either.
   * - Ring write to a locked mask (SET_MASK or SLICE_MASK while CTRL.enable = 1) or to REMAP
     - Answered with ``done`` set, and ignored. A later read returns the unchanged value.
   * - Ring frames while a reset is active
     - See Resets.

A flush that invalidates a clean line produces no result, and a flush of a way that holds no usable line of V changes nothing. It takes place at some point between the start of the walk and the moment the pointer leaves its set, and it can be seen only through a later victim choice in that set, since an invalidated way becomes the first invalid way. The flushes of one set are processed in way order. A testbench that checks victim choice during a walk must accept any point for them in that window.

Walker
======

The walker moves a virtual slice V from its physical slice A to a slice D. For each set s from 0 to 511 in order, and for each way w from 0 to ``WAYS`` - 1, it sends a flush to pipe ``2A + (s & 1)`` for local set ``s >> 1``. A flush of way w invalidates the entry if it is usable and its line belongs to V (computed from its tag and the slice masks), and if that line had dirty sectors it returns a writeback result. A clean entry with a parity error is not usable, so a flush leaves it as it is. The walk pointer is s, and it moves past s only after every flush of set s has been acknowledged, which happens only after every earlier result of that pipe, lookups included, has been accepted at its result port.

While V walks, lookups of V are steered by their set: a set below the pointer goes to D, a set above it to A, and a set equal to it waits. After set 511 the remap entry of V becomes D, and every set counts as behind the pointer until the new entry is in use.

A writeback result has these fields:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - ``kind``
     - 1
   * - ``client``, ``id``, ``op``, ``hit``, ``fetch``, ``fill``
     - 0
   * - ``addr``, ``victim_addr``
     - The flushed line's address, rebuilt from its tag and set
   * - ``set``
     - s
   * - ``way``
     - w
   * - ``victim_valid``
     - 1
   * - ``victim_dirty``
     - The line's dirty sectors (never 00)
   * - ``parity_error``
     - 1 if the entry failed parity

The walker is guaranteed lane 1 of its pipe and a credit for it at least once every 8 cycles while a flush waits, so client traffic to that pipe slows a walk but cannot stop it.

Commands
--------

A command is a write to WALK_CMD. The core takes every such write, counts it in STATUS[27:24], and either starts it or rejects it with no other change. The checks are made in this order, the first that fails giving the code:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Command ``[1:0]``
     - Action
     - Rejected (code) when
   * - 0 none
     - Nothing. Clears the rejected flag
     - Walker busy (0)
   * - 1 move V to D
     - Walk V from its current slice to D
     - Walker busy (0). Slice D is off, or V is already in D (1)
   * - 2 power down S
     - Walk every virtual slice mapped to S, in increasing order, each to the first running slice among S + 1, S + 2, S + 3 (mod 4). Then, once no remap entry names S, slice S reports idle and the top holds nothing for it, close the clock of S
     - Walker busy (0). Slice S is off, or S is the only running slice (2)
   * - 3 power up S
     - Open the clock of S, then walk virtual slice S back to S if it is mapped elsewhere
     - Walker busy (0). Slice S is on (2)

STATUS[2] (busy) is set from the start of a command until its last walk has ended and, for a power-down, the clock of S has closed. A command that the core takes as a walk ends is either rejected as busy (code 0) or checked on the idle walker. A slice whose clock is closed keeps its tag and PLRU contents, all of them invalid after its power-down. Its result links hold ``resP_valid`` low.

A command written before every slice has finished its initialization is checked and counted at once, and its walk starts once initialization is done, with STATUS[2] set meanwhile.

Register ring
=============

The ring carries one frame each ``ring_clk`` cycle:

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - The frame carries an access
   * - ``write``
     - 1
     - 1 write, 0 read
   * - ``done``
     - 1
     - Set by the node that answered the access
   * - ``addr``
     - 16
     - ``[15:8]`` node window, ``[7:0]`` register index
   * - ``data``
     - 32
     - Write data, or read data once answered

The node registers every frame and sends it on one ring cycle later. It answers a frame with ``valid`` = 1, ``done`` = 0 and ``addr[15:8]`` = 0x5C. A read is answered by putting the register's value in ``data`` and setting ``done``. A write is answered by performing it and setting ``done``, with ``data`` passed on unchanged. Every other frame, and every frame the node does not answer, passes on unchanged.

Every register of the map lives in the core domain. A write crosses to the core by a request and acknowledge handshake with the data held stable, and is *posted*: the node answers it as soon as the handshake starts. Reads are answered at once from a copy in the ring domain that the core refreshes. A write is *pending* from its answer until the ring copy holds a snapshot that the core took after it applied (or ignored) the write. The node leaves ``done`` clear on a frame to a register of the map when:

* the core is in reset, as seen in the ring domain,
* the ring copy has not yet been filled since the last reset of either domain,
* the frame is a write and the handshake of an earlier write has not finished, or
* the frame is a read and an earlier write is still pending.

So once a write is answered, every later answered read sees its effect, and a later write is answered only after the core has applied the earlier one. In particular, after a WALK_CMD write, STATUS is answered only once it shows the core's response to that command, and STATUS[27:24] then equals the number of WALK_CMD writes since the core reset, mod 16. With the clocks of ``func`` and no reset in between, a read that reaches the node 9 or more ring cycles after the latest answered write to a register of the map is answered, so a master that resends a refused read is answered within about 10 ring cycles of the write's answer. A write to a read-only register (STATUS, REMAP, PARITY_COUNT) is answered like any other write and then ignored. Frames to unused indices of the window are answered (read 0, write ignored) in every case except while the ring node itself is in reset.

Register map
------------

Index is ``addr[7:0]``. Unlisted bits read 0 and ignore writes. Reset values are those after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 9 16 7 10 12 46

   * - Index
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - RW
     - [0]
     - 0
     - enable. Opens the client ports and locks the hash masks. Sticky: a write of 0 does not clear it, only a core reset does
   * - 0x00
     - CTRL
     - RW
     - [11:8]
     - 0
     - no_promote, one bit per partition (revision B). While bit p is 1, lookups of partition p leave the PLRU state unchanged (see Lookup outcome). In revision A the field is reserved and reads 0
   * - 0x01
     - STATUS
     - RO
     - [0]
     - 0
     - init_done: every slice has invalidated its tags and cleared its PLRU state
   * - 
     - 
     - 
     - [1]
     - 0
     - enable, as CTRL[0]
   * - 
     - 
     - 
     - [2]
     - 0
     - walker busy
   * - 
     - 
     - 
     - [3]
     - 0
     - The last command was rejected (cleared when a command is started)
   * - 
     - 
     - 
     - [5:4]
     - 0
     - Reject code of that command: 0 busy, 1 bad destination, 2 slice state. 0 when [3] is 0
   * - 
     - 
     - 
     - [11:8]
     - 0xF
     - Clock of slice 3..0 running. A slice's bit is set as a power-up of that slice starts, and cleared in the cycle in which busy ([2]) clears after its power-down
   * - 
     - 
     - 
     - [20:12]
     - 0
     - Walk pointer (set being walked), 0 while no walk runs
   * - 
     - 
     - 
     - [27:24]
     - 0
     - WALK_CMD writes taken by the core, mod 16 (started and rejected alike)
   * - 0x02
     - WALK_CMD
     - RW
     - [5:0]
     - 0
     - ``[1:0]`` command, ``[3:2]`` V (move) or S, ``[5:4]`` D (move). A read returns the last value written
   * - 0x03
     - REMAP
     - RO
     - [7:0]
     - 0xE4
     - ``[2v+1:2v]`` physical slice of virtual slice v. Writes answered and ignored
   * - 0x04
     - PARITY_COUNT
     - RO
     - [15:0]
     - 0
     - Results with ``parity_error`` = 1, saturating at 0xFFFF
   * - 0x08 + j (j = 0..8)
     - SET_MASK j
     - RW
     - [23:0]
     - 0
     - ``set_mask[j]``. Writes ignored while CTRL.enable = 1
   * - 0x11 + k (k = 0, 1)
     - SLICE_MASK k
     - RW
     - [21:0]
     - 0
     - ``slice_mask[k]``. Writes ignored while CTRL.enable = 1
   * - 0x14 + p (p = 0..3)
     - WAY_MASK p
     - RW
     - [WAYS-1:0]
     - all ones
     - Ways that partition p may allocate into. May change at any time
   * - others
     - 
     - RO
     - 
     - 0
     - Read 0, writes answered and ignored

With the default masks, ``set = addr[8:0]`` and ``vslice = addr[10:9]``.

Resets
======

The block has two active-low resets, ``rst_n`` for the core and ``ring_rst_n`` for the ring. Each is asserted asynchronously and released through a two-flop synchronizer in every domain that it clears (``test_mode`` = 1 bypasses the synchronizers, so that the reset ports act directly in ``shift`` mode). Either reset clears both ends of every handshake between the two domains.

Minimum length: a reset must be held low for at least 8 ``ring_clk`` periods and at least 16 ``clk`` periods, whichever is longer. That is 80 ns in ``func`` and 160 ns in ``shift``. The plan, section Resets, derives it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Leaves
   * - ``rst_n`` alone
     - Every request, lookup, flush and result in flight, the client queues, the walker, all configuration (back to the reset values of the register map, on the core side and in the ring copy), the core end and the ring end of every handshake. Every slice's clock is opened. After release each pipe invalidates all its tag entries and clears its PLRU state, which takes about 256 cycles, and then STATUS.init_done is set
     - Nothing of the cache or mapping survives. A posted ring write that had not yet reached the core is lost
   * - ``ring_rst_n`` alone
     - The ring node, the ring copy of the registers, the ring's pending-write state, and both ends of every handshake
     - The core configuration, the mapping, the cache, the walker and all client and result traffic, which carry on undisturbed. A write whose handshake was cut is either applied whole or not at all
   * - both
     - As ``rst_n``, and the ring as ``ring_rst_n``
     - Nothing

No port accepts a transfer while the logic behind it is in reset:

* During a core reset ``reqN_ready`` and ``resP_valid`` are low, from the moment ``rst_n`` is asserted until after release, because the synchronized reset falls at once and gates both. Frames to registers of the map pass with ``done`` clear.
* During a ring reset the node forwards every frame unchanged one ring cycle later and answers none. ``ring_out_*`` repeat ``ring_in_*`` of the previous ring cycle.

First access after a reset:

* After ``rst_n``: ``reqN_ready`` stays low until STATUS.init_done and CTRL.enable, so a request offered in the first cycle after release is not taken. Frames to the map pass with ``done`` clear until the ring copy has been filled with the reset values (a few ring cycles after the core leaves reset). The first answered read returns the reset values, and the first answered write takes effect.
* After ``ring_rst_n`` alone: frames pass unanswered for the two ring cycles of the synchronizer and until the ring copy has been filled from the core, then they are answered as usual. Client traffic never notices.
* After both: as after ``rst_n``.

Test ports and modes
====================

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Mode
     - Inputs
     - Behaviour
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - Normal operation, ``clk`` at 1.25 ns, ``ring_clk`` at 10 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` free
     - Both clocks at 10 ns. Reset synchronizers bypassed, every clock gate open while ``scan_en`` = 1

Core chain c (c = 0 to 7) runs from ``scan_in[c]`` through chain c mod 2 of slice c / 2 and then through a segment of top flops, and ends at ``scan_out[c]``. The ring chain runs from ``scan_in[8]`` through the ring-domain flops to ``scan_out[8]``. The chains are stitched after synthesis, so in RTL ``scan_out`` is tied to 0.

Ports of slc_slice
==================

The slice holds pipes 0 and 1. In ``slc_top`` slice s is instance ``u_sliceS`` (``u_slice0`` to ``u_slice3``), and its ``res0`` and ``res1`` drive top links 2s and 2s + 1. L is a lane (0, 1) and p a pipe of the slice (0, 1).

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, gated at the top for this slice (closed while the slice is powered down)
   * - ``rst_n``
     - in
     - 1
     - clk
     - Synchronized core reset from the top, active low, used as a synchronous reset
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - clk
     - Slice chains 0 and 1
   * - ``cfg_way_mask``
     - in
     - 4 x ``WAYS``
     - clk
     - ``[WAYS*p +: WAYS]`` is WAY_MASK p
   * - ``cfg_set_mask``
     - in
     - 9 x 24
     - clk
     - ``[24*j +: 24]`` is SET_MASK j
   * - ``cfg_slice_mask``
     - in
     - 2 x 22
     - clk
     - ``[22*k +: 22]`` is SLICE_MASK k
   * - ``cfg_no_promote``
     - in
     - 4
     - clk
     - Revision B only. Bit p is CTRL.no_promote[p]
   * - ``laneL_pp_valid``
     - in
     - 1
     - clk
     - Lane carries an operation for pipe p this cycle
   * - ``laneL_pp_client``
     - in
     - 2
     - clk
     - Client of the request
   * - ``laneL_pp_addr``
     - in
     - 33
     - clk
     - Request ``addr`` (0 for a flush)
   * - ``laneL_pp_set``
     - in
     - 8
     - clk
     - Local set (``set[8:1]``)
   * - ``laneL_pp_part``, ``laneL_pp_op``, ``laneL_pp_id``
     - in
     - 2, 4, 25
     - clk
     - Request fields (0 for a flush)
   * - ``lane1_pp_flush``
     - in
     - 1
     - clk
     - Lane 1 carries a walker flush
   * - ``lane1_pp_way``
     - in
     - 4
     - clk
     - Way to flush
   * - ``lane1_pp_vslice``
     - in
     - 2
     - clk
     - Virtual slice being moved
   * - ``pp_credit``
     - out
     - 1
     - clk
     - One pulse for each entry popped from pipe p's input FIFO
   * - ``pp_flush_ack``
     - out
     - 1
     - clk
     - One pulse for each flush, after every earlier result of the pipe has been accepted
   * - ``pp_parity_error``
     - out
     - 1
     - clk
     - One pulse for each result with ``parity_error`` = 1
   * - ``res0_*``, ``res1_*``
     - 
     - 
     - clk
     - Result links of pipes 0 and 1, fields and rules as ``resP_*`` of the top
   * - ``init_done``
     - out
     - 1
     - clk
     - Both pipes have invalidated all tag entries and cleared PLRU state since reset
   * - ``idle``
     - out
     - 1
     - clk
     - Both pipes have empty input FIFOs, no operation in any stage, empty result FIFOs and tag write buffer, and no credit, acknowledge or parity pulse in their output registers

Top to slice protocol
---------------------

* The lanes are registers of the top's stage A. A lane write is one cycle with ``laneL_pp_valid`` = 1, and the pipe writes it into its input FIFO (8 entries) in stage I. Both lanes may write in one cycle, lane 0 being the older.
* Lane 0 never carries a flush. A flush on lane 1 has ``lane1_pp_flush`` = 1, ``set``, ``way`` and ``vslice`` set, and every other field 0.
* After reset the top holds 8 credits for each pipe and spends one per lane write. ``pp_credit`` returns them, one pulse per FIFO entry popped. The top never writes a lane without a credit, so the input FIFO never overflows.
* A flush takes a result FIFO slot like a lookup and leaves either as its writeback result or as a marker that never reaches the port. ``pp_flush_ack`` pulses when that result transfers, or when the marker reaches the head of the FIFO.
* Outputs are registered. ``res0_valid``, ``res1_valid``, ``pp_credit``, ``pp_flush_ack`` and ``pp_parity_error`` are their registers ANDed with ``rst_n``, so they are low while ``rst_n`` is low, from the moment it falls. While the slice clock is closed the outputs hold: those handshake outputs low, ``idle`` and ``init_done`` high.
* ``cfg_set_mask`` and ``cfg_slice_mask`` change only while CTRL.enable = 0. ``cfg_way_mask`` and, in revision B, ``cfg_no_promote`` may change in any cycle, and the slice registers them before use.
