diff --git a/model/slc_model.py b/model/slc_model.py
index 9006a3a..e26b277 100644
--- a/model/slc_model.py
+++ b/model/slc_model.py
@@ -274,6 +274,7 @@ class Config:
         self.set_masks = [0] * SET_BITS
         self.slice_masks = [0] * 2
         self.way_masks = [full_mask(ways)] * PARTS
+        self.no_promote = 0
 
 
 def empty_result():
@@ -314,6 +315,12 @@ class Pipe:
         index = plru_word_index(local_set)
         self.plru_words[index] = plru_insert(self.plru_words[index], local_set, bits, self.ways)
 
+    def promote(self, local_set, way, part):
+        # Lookups of a no-promote partition leave the PLRU bits as they were
+        if (self.config.no_promote >> part) & 1:
+            return
+        self.set_plru(local_set, plru_promote(self.plru(local_set), way, self.ways))
+
     def corrupt(self, local_set, way, bit):
         self.write_entry(local_set, way, self.read_entry(local_set, way) ^ (1 << bit))
 
@@ -368,7 +375,7 @@ class Pipe:
             if match is None:
                 result["fetch"] = sectors
             elif result["hit"]:
-                self.set_plru(local_set, plru_promote(self.plru(local_set), match, self.ways))
+                self.promote(local_set, match, part)
             return result
 
         # Read or write to a present line
@@ -378,7 +385,7 @@ class Pipe:
             result["fill"] = int(result["fetch"] != 0)
             if (valid, dirty) != (line["valid"], line["dirty"]):
                 self.write_entry(local_set, match, encode_entry(tag, valid, dirty, line["part"]))
-            self.set_plru(local_set, plru_promote(self.plru(local_set), match, self.ways))
+            self.promote(local_set, match, part)
             return result
 
         # Miss
@@ -395,7 +402,7 @@ class Pipe:
             result["victim_addr"] = rebuild_addr(old["tag"], set_index, config.set_masks)
         dirty = sectors if command == WRITE else 0
         self.write_entry(local_set, victim, encode_entry(tag, sectors, dirty, part))
-        self.set_plru(local_set, plru_promote(self.plru(local_set), victim, self.ways))
+        self.promote(local_set, victim, part)
         return result
 
     def flush(self, local_set, way, vslice):
@@ -585,7 +592,7 @@ class Block:
         index &= 0xFF
         config = self.config
         if index == REG_CTRL:
-            return int(self.enable)
+            return int(self.enable) | config.no_promote << 8
         if index == REG_STATUS:
             return self.status()
         if index == REG_WALK_CMD:
@@ -608,6 +615,7 @@ class Block:
         config = self.config
         if index == REG_CTRL:
             self.enable = self.enable or bool(value & 1)
+            config.no_promote = (value >> 8) & 0xF
         elif index == REG_WALK_CMD:
             self.walk_cmd = value & 0x3F
             if self.start_command(value) and run_walk:
diff --git a/model/test_slc_model.py b/model/test_slc_model.py
index 7e08035..c287b2e 100644
--- a/model/test_slc_model.py
+++ b/model/test_slc_model.py
@@ -671,8 +671,10 @@ def test_read_only_and_unused_registers():
         block.write(index, 0xFFFFFFFF)
         assert block.read(index) == 0
     block.write(m.REG_CTRL, 0xF01)
-    assert block.read(m.REG_CTRL) == 1
+    assert block.read(m.REG_CTRL) == 0xF01
     assert block.read(m.REG_STATUS) == 0x0F03
+    block.write(m.REG_CTRL, 0xFFFFF0FE)
+    assert block.read(m.REG_CTRL) == 0x001
 
 
 def test_masks_steer_requests():
@@ -691,6 +693,149 @@ def test_masks_steer_requests():
     m.check_result(result, {"hit": 1, "victim_valid": 1, "victim_dirty": 3, "victim_addr": addr})
 
 
+# No-promote partitions
+
+def full_set(block, set_index, part=0):
+    # Sixteen reads in way order leave every PLRU bit of the set at 0
+    residents = [line_addr(100 + way, 0, set_index) for way in range(16)]
+    for way, addr in enumerate(residents):
+        _, result = block.lookup(read(addr, part=part))
+        assert result["way"] == way
+    return residents
+
+
+def test_no_promote_register():
+    block = m.Block()
+    assert block.read(m.REG_CTRL) == 0
+    block.write(m.REG_CTRL, 0xA00)
+    assert block.read(m.REG_CTRL) == 0xA00
+    assert block.read(m.REG_STATUS) & 2 == 0
+    block.write(m.REG_CTRL, 0x501)
+    assert block.read(m.REG_CTRL) == 0x501
+    block.write(m.REG_CTRL, 0)
+    assert block.read(m.REG_CTRL) == 0x001
+    block.write(m.REG_CTRL, 0x300)
+    block.core_reset()
+    assert block.read(m.REG_CTRL) == 0
+    assert block.config.no_promote == 0
+
+
+def test_no_promote_hit_leaves_plru():
+    block = m.Block()
+    pipe = block.pipes[0]
+    residents = full_set(block, 12)
+    assert pipe.plru(6) == 0
+    block.write(m.REG_CTRL, 0x401)
+
+    # Partition 2 reads, writes and reads without allocation way 5. Only the write changes the entry.
+    _, result = block.lookup(read(residents[5], part=2))
+    m.check_result(result, {"hit": 1, "way": 5, "fill": 0})
+    _, result = block.lookup(write(residents[5], part=2))
+    m.check_result(result, {"hit": 1, "way": 5, "fill": 0})
+    _, result = block.lookup(read_no_alloc(residents[5], part=2))
+    m.check_result(result, {"hit": 1, "way": 5})
+    assert entry_of(block, 0, 12, 5)["dirty"] == 3
+    assert pipe.plru(6) == 0
+
+    # Promoting way 5 would give 0x0011 and victim way 8
+    _, result = block.lookup(read(line_addr(200, 0, 12), part=0))
+    m.check_result(result, {"hit": 0, "way": 0, "victim_valid": 1, "victim_addr": residents[0]})
+    assert pipe.plru(6) == 0x008B
+
+
+def test_no_promote_partial_hit_fills_without_promote():
+    block = m.Block()
+    pipe = block.pipes[0]
+    addr = line_addr(3, 0, 10)
+    block.lookup(write(addr, sectors=0b01))
+    block.lookup(read(line_addr(4, 0, 10)))
+    plru = pipe.plru(5)
+    assert plru != m.plru_promote(plru, 0)
+    block.write(m.REG_CTRL, 0x800)
+    _, result = block.lookup(read(addr, sectors=0b11, part=3))
+    m.check_result(result, {"hit": 0, "fetch": 2, "fill": 1, "way": 0})
+    assert entry_of(block, 0, 10, 0) == {"tag": 12, "valid": 3, "dirty": 1, "part": 0, "parity_error": 0}
+    assert pipe.plru(5) == plru
+
+
+def test_no_promote_fill_leaves_plru():
+    block = m.Block()
+    pipe = block.pipes[0]
+    residents = full_set(block, 12)
+    block.write(m.REG_CTRL, 0x400)
+
+    # Partition 2 allocates into way 0 again and again
+    previous, dirty = residents[0], 0
+    for upper in range(300, 303):
+        addr = line_addr(upper, 0, 12)
+        _, result = block.lookup(write(addr, part=2))
+        m.check_result(result, {"hit": 0, "fetch": 3, "fill": 1, "way": 0, "victim_valid": 1,
+                                "victim_dirty": dirty, "victim_addr": previous})
+        assert entry_of(block, 0, 12, 0) == {"tag": upper << 2, "valid": 3, "dirty": 3, "part": 2, "parity_error": 0}
+        assert pipe.plru(6) == 0
+        previous, dirty = addr, 3
+
+    # Partition 0 still promotes: way 0 gives 0x008B, whose victim is way 8
+    _, result = block.lookup(read(line_addr(400, 0, 12), part=0))
+    m.check_result(result, {"way": 0, "victim_addr": previous})
+    assert pipe.plru(6) == 0x008B
+    _, result = block.lookup(read(line_addr(401, 0, 12), part=2))
+    m.check_result(result, {"way": 8, "victim_addr": residents[8]})
+    assert pipe.plru(6) == 0x008B
+
+
+def test_no_promote_victim_reads_other_partitions_plru():
+    # Partition 2 (way mask 0x00F0) promotes nothing, so its victims follow the
+    # state that partitions 0 and 1 leave: 0x0011 after way 5, 0x0834 after way 8
+    block = m.Block()
+    pipe = block.pipes[0]
+    residents = full_set(block, 12)
+    block.write(m.REG_WAY_MASK + 2, 0x00F0)
+    block.write(m.REG_WAY_MASK + 1, 0x0F00)
+    block.write(m.REG_CTRL, 0x401)
+
+    block.lookup(read(residents[5], part=0))
+    assert pipe.plru(6) == 0x0011
+    first = line_addr(500, 0, 12)
+    second = line_addr(501, 0, 12)
+    _, result = block.lookup(read(first, part=2))
+    m.check_result(result, {"way": 6, "victim_addr": residents[6]})
+    _, result = block.lookup(read(second, part=2))
+    m.check_result(result, {"way": 6, "victim_addr": first})
+    assert pipe.plru(6) == 0x0011
+
+    _, result = block.lookup(read(line_addr(502, 0, 12), part=0))
+    m.check_result(result, {"way": 8, "victim_addr": residents[8]})
+    assert pipe.plru(6) == 0x0834
+    _, result = block.lookup(read(line_addr(503, 0, 12), part=1))
+    m.check_result(result, {"way": 10, "victim_addr": residents[10]})
+    assert pipe.plru(6) == m.plru_promote(0x0834, 10)
+
+    # With the bit cleared partition 2 promotes again
+    block.write(m.REG_CTRL, 0x001)
+    _, result = block.lookup(read(second, part=2))
+    m.check_result(result, {"hit": 1, "way": 6})
+    assert pipe.plru(6) == m.plru_promote(m.plru_promote(0x0834, 10), 6)
+
+
+def test_no_promote_every_partition_random():
+    generator = random.Random(13)
+    block = m.Block()
+    block.write(m.REG_WAY_MASK + 1, 0x0F0F)
+    block.write(m.REG_WAY_MASK + 3, 0)
+    block.write(m.REG_CTRL, 0xF00)
+    addresses = [line_addr(generator.randrange(1, 40), generator.randrange(4), generator.choice((6, 7, 14)))
+                 for _ in range(60)]
+    fills = 0
+    for _ in range(2000):
+        request = m.make_request(generator.choice(addresses), generator.randrange(4), generator.randrange(4),
+                                 generator.randrange(4))
+        _, result = block.lookup(request)
+        fills += result["fill"]
+    assert fills > 100
+    assert all(word == 0 for pipe in block.pipes for word in pipe.plru_words)
+
+
 # Other sizes
 
 @pytest.mark.parametrize("ways", [12, 16, 20])
diff --git a/tb/slc_tb.sv b/tb/slc_tb.sv
index 71c217d..19769a0 100644
--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -886,6 +886,17 @@ module slc_tb;
     expect_register(REG_WAY_MASK + part, 32'(mask), "WAY_MASK read after its write");
   endtask
 
+  // Bit 0 is written as 0, which leaves the sticky CTRL.enable as it is.
+  // The read after the write settles it.
+  task automatic write_no_promote(logic [PARTS-1:0] bits);
+    logic [31:0] value;
+    model.post_no_promote(bits);
+    ring_write(REG_CTRL, {20'h0, bits, 8'h00});
+    ring_read(REG_CTRL, value);
+    if (value[31:1] !== {20'h0, bits, 7'h00})
+      model.fail($sformatf("CTRL reads %h after a write of no_promote %b", value, bits));
+  endtask
+
   task automatic random_hash_masks();
     for (int j = 0; j < SET_BITS; j++)
       write_set_mask(j, model.chance(50) ? '0 : SET_MASK_BITS'(model.random32() & model.random32()));
@@ -949,10 +960,11 @@ module slc_tb;
     closing = 1'b0;
   endfunction
 
+  // Every CTRL write also writes the no-promote bits
   task automatic enable_ports();
     logic [31:0] status;
     int waited;
-    ring_write(REG_CTRL, 32'h1);
+    ring_write(REG_CTRL, {20'h0, model.no_promote, 8'h01});
     waited = 0;
     do begin
       ring_read(REG_STATUS, status);
@@ -1272,7 +1284,7 @@ module slc_tb;
 
   // Configuration as the model holds it
   task automatic check_configuration(string what, bit enabled);
-    expect_register(REG_CTRL, 32'(enabled), what);
+    expect_register(REG_CTRL, {20'h0, model.no_promote, 7'h00, enabled}, what);
     expect_register(REG_REMAP, remap_word(), what);
     for (int j = 0; j < SET_BITS; j++)
       expect_register(REG_SET_MASK + j, 32'(model.set_mask[j]), what);
diff --git a/tb/slc_tb_pkg.sv b/tb/slc_tb_pkg.sv
index bc83824..4f99839 100644
--- a/tb/slc_tb_pkg.sv
+++ b/tb/slc_tb_pkg.sv
@@ -85,6 +85,8 @@ package slc_tb_pkg;
     logic [SLICE_MASK_BITS-1:0] slice_mask [2];
     logic [WAYS-1:0] way_mask [PARTS];
     setting_t way_mask_history [PARTS][$];
+    logic [PARTS-1:0] no_promote;
+    setting_t no_promote_history [$];
     int remap [SLICES];
     bit slice_on [SLICES];
     int left_slice [SLICES];
@@ -232,10 +234,11 @@ package slc_tb_pkg;
       return node - WAYS;
     endfunction
 
-    // One lookup on one set
+    // One lookup on one set. Without promote it leaves the PLRU bits as they were.
     function result_t lookup(inout set_state_t state, input request_t request, input logic [SET_BITS-1:0] set,
-                                       input logic [WAYS-1:0] mask);
+                                       input logic [WAYS-1:0] mask, input bit promote = 1'b1);
       result_t result;
+      logic [PLRU_BITS-1:0] plru_before;
       logic [1:0] sectors;
       logic [1:0] command;
       logic [TAG_BITS-1:0] tag;
@@ -254,6 +257,7 @@ package slc_tb_pkg;
       command = request.op[3:2];
       sectors = request.op[1:0] == 2'b00 ? 2'b11 : request.op[1:0];
       tag = request.addr[32:9];
+      plru_before = state.plru;
 
       // Compare
       match = -1;
@@ -321,6 +325,10 @@ package slc_tb_pkg;
           end
         end
       endcase
+
+      // No-promote partition
+      if (!promote)
+        state.plru = plru_before;
       return result;
     endfunction
 
@@ -361,6 +369,7 @@ package slc_tb_pkg;
         slice_mask[k] = '0;
       for (int p = 0; p < PARTS; p++)
         set_way_mask(p, '1);
+      set_no_promote('0);
       for (int s = 0; s < SLICES; s++) begin
         remap[s] = s;
         slice_on[s] = 1;
@@ -390,6 +399,18 @@ package slc_tb_pkg;
       way_mask_history[part].push_back('{32'(mask), 0.0, 0.0});
     endfunction
 
+    // No-promote bits, written like a way mask
+    function void post_no_promote(logic [PARTS-1:0] bits);
+      no_promote = bits;
+      no_promote_history.push_back('{32'(bits), NEVER, NEVER});
+    endfunction
+
+    function void set_no_promote(logic [PARTS-1:0] bits);
+      no_promote = bits;
+      no_promote_history.delete();
+      no_promote_history.push_back('{32'(bits), 0.0, 0.0});
+    endfunction
+
     // A frame to a register of the map came back done. It answers a posted
     // write to that register and settles every write answered before it.
     function void frame_answered(real now, bit write, int index);
@@ -400,6 +421,12 @@ package slc_tb_pkg;
           if (write && index == REG_WAY_MASK + p && way_mask_history[p][i].answered == NEVER)
             way_mask_history[p][i].answered = now;
         end
+      for (int i = 1; i < no_promote_history.size(); i++) begin
+        if (no_promote_history[i].answered < now && no_promote_history[i].settled == NEVER)
+          no_promote_history[i].settled = now;
+        if (write && index == REG_CTRL && no_promote_history[i].answered == NEVER)
+          no_promote_history[i].answered = now;
+      end
     endfunction
 
     // Values of a register that a lookup may have used. A write answered
@@ -529,6 +556,8 @@ package slc_tb_pkg;
       int vslice;
       logic [SET_BITS-1:0] set;
       logic [WAYS-1:0] masks [$];
+      bit promotes [$];
+      bit promote;
       int first_setting;
       int last_setting;
       bit moving;
@@ -564,6 +593,15 @@ package slc_tb_pkg;
         if (!(WAYS'(way_mask_history[request.part][i].value) inside {masks}))
           masks.push_back(WAYS'(way_mask_history[request.part][i].value));
 
+      // No-promote bits likewise. Both give the same result, so only a later
+      // victim choice in the set tells them apart.
+      settings_in_reach(no_promote_history, request.accepted_ns, transferred, first_setting, last_setting);
+      for (int i = first_setting; i <= last_setting; i++) begin
+        promote = !no_promote_history[i].value[request.part];
+        if (!(promote inside {promotes}))
+          promotes.push_back(promote);
+      end
+
       first_taken = 0;
       for (int h = 0; h < hypotheses[slice][set]; h++) begin
         state = hypothesis[slice][set][h];
@@ -573,16 +611,17 @@ package slc_tb_pkg;
               break;
           if (of_walk && count != 0)
             break;
-          foreach (masks[m]) begin
-            after = state;
-            expected = lookup(after, request, set, masks[m]);
-            if (!first_taken) begin
-              first = expected;
-              first_taken = 1;
+          foreach (masks[m])
+            foreach (promotes[n]) begin
+              after = state;
+              expected = lookup(after, request, set, masks[m], promotes[n]);
+              if (!first_taken) begin
+                first = expected;
+                first_taken = 1;
+              end
+              if (expected == seen)
+                keep(states, counts, after, count);
             end
-            if (expected == seen)
-              keep(states, counts, after, count);
-          end
         end
       end
 
diff --git a/tb/slc_tb_tests.svh b/tb/slc_tb_tests.svh
index 0e26edc..8481257 100644
--- a/tb/slc_tb_tests.svh
+++ b/tb/slc_tb_tests.svh
@@ -143,6 +143,10 @@
       endcase
       write_way_mask(p, mask);
     end
+    // No-promote bits in steps of the seed, so that seeds 1 to 14 start from
+    // different bits and seeds 1 and 2 from complementary ones
+    write_no_promote(PARTS'(1 + seed * 9 % 14));
+    $display("cycle %0d: no_promote %b", cycle, model.no_promote);
     parts_in_use = 4'b1111;
     enable_ports();
 
@@ -153,13 +157,27 @@
     $display("FIGURE random_lookups_per_cycle %.3f", rate);
     drain();
 
-    // Conflicting addresses with back-pressure and mask changes
+    // Other no-promote bits, written with no lookup in flight
+    write_no_promote(model.no_promote ^ PARTS'(1 + seed * 7 % 15));
+    $display("cycle %0d: no_promote %b", cycle, model.no_promote);
+
+    // Conflicting addresses with back-pressure and mask changes. The
+    // no-promote bits change once more under light traffic, because every
+    // lookup of a changed partition in the write's window doubles the states
+    // that its set may be in.
     fill_pool(480, -1, 24);
     sources(SOURCE_POOL, 60);
     sinks(SINK_RANDOM, 70);
     for (int i = 0; i < 3; i++) begin
       cycles(1500);
       write_way_mask(model.random_below(PARTS), WAYS'(model.random32()));
+      if (i == 1) begin
+        sources(SOURCE_POOL, 2);
+        cycles(200);
+        write_no_promote(model.no_promote ^ PARTS'(1 + (seed * 4 + 2) % 15));
+        $display("cycle %0d: no_promote %b under light traffic", cycle, model.no_promote);
+        sources(SOURCE_POOL, 60);
+      end
     end
     cycles(1500);
     release_sinks();
@@ -232,6 +250,157 @@
       end
     settle();
 
+    // No-promote partitions between promoting ones, every spacing on pipe 0
+    for (int pipe = 0; pipe < PIPES; pipe++)
+      no_promote_pass(pipe);
+
+    // The bit of partition 1 set and cleared under a stream of its misses
+    for (int i = 0; i < 2; i++)
+      no_promote_stream(1);
+
+    // The random traffic again, partitions 1 and 2 without promotes
+    write_no_promote(4'b0110);
+    parts_in_use = 4'b1111;
+    for (int c = 0; c < CLIENTS; c++)
+      for (int i = 0; i < 200; i++) begin
+        logic [OP_BITS-1:0] op;
+        op = random_op();
+        send(c, lines[model.random_below(lines.size())], op[3:2], model.random_below(4) == 0 ? model.random_below(4) : 0, op[1:0],
+             random_part());
+      end
+    settle();
+  endtask
+
+  // Misses of one partition into one full set of pipe 0, one a cycle, while
+  // its no-promote bit flips. A miss that promotes turns the tree away from
+  // its victim and one that does not leaves the next miss the same way, so
+  // each result shows which bit the miss before it used. Results that left
+  // before the ring answered the write must show the old bit.
+  task automatic no_promote_stream(int part);
+    for (int i = 0; i < 300; i++)
+      send(0, model.make_addr(0, 9'd200, fresh_upper()), OP_READ, 0, 2'b11, PART_BITS'(part));
+    cycles(40);
+    write_no_promote(model.no_promote ^ PARTS'(1 << part));
+    $display("cycle %0d: no_promote %b under a stream of misses of partition %0d", cycle, model.no_promote, part);
+    settle();
+  endtask
+
+  // The turn-th partition, counting round, whose no-promote bit is value
+  function automatic logic [PART_BITS-1:0] part_with(bit value, int turn);
+    int found [$];
+    for (int p = 0; p < PARTS; p++)
+      if (model.no_promote[p] == value)
+        found.push_back(p);
+    if (found.size() == 0) begin
+      model.fail($sformatf("testbench: no partition has no-promote bit %0d in %b", value, model.no_promote));
+      return '0;
+    end
+    return PART_BITS'(found[turn % found.size()]);
+  endfunction
+
+  // Local sets 170 and 171 share a PLRU word. Both are filled, then each
+  // case runs in one of them with hits of the other one in between. On pipe 0
+  // the no-promote lookup is at distance 1, 2 and 3 from the lookups on either
+  // side, with 0 to 2 idle cycles before each lookup, and the other pipes run
+  // a few of these. Each spacing has its own no-promote bits, and those with a
+  // single bit set or clear show a bit taken from the wrong partition.
+  task automatic no_promote_pass(int pipe);
+    logic [3:0] patterns [9] = '{4'b0001, 4'b1110, 4'b0010, 4'b1101, 4'b0100, 4'b1011, 4'b1000, 4'b0111, 4'b0110};
+    logic [SET_BITS-1:0] sets [2];
+    int slice;
+    int client;
+    int turn;
+    slice = pipe / 2;
+    client = pipe % CLIENTS;
+    sets[0] = 9'd340 | SET_BITS'(pipe % 2);
+    sets[1] = 9'd342 | SET_BITS'(pipe % 2);
+    for (int w = 0; w < WAYS; w++)
+      for (int k = 0; k < 2; k++)
+        send(client, model.make_addr(slice, sets[k], fresh_upper()), w % 2 ? OP_READ : OP_WRITE);
+    settle();
+
+    record_timing = 1'b1;
+    turn = 0;
+    if (pipe == 0) begin
+      for (int hits_ahead = 0; hits_ahead < 3; hits_ahead++)
+        for (int hits_behind = 0; hits_behind < 3; hits_behind++) begin
+          write_no_promote(patterns[3 * hits_ahead + hits_behind]);
+          for (int gap = 0; gap < 3; gap++)
+            for (int kind = 0; kind < 5; kind++) begin
+              no_promote_case(pipe, sets[turn % 2], sets[1 - turn % 2], hits_ahead, hits_behind, gap, kind, turn);
+              turn++;
+            end
+        end
+    end else begin
+      write_no_promote(pipe < 4 ? 4'b0001 << pipe % 4 : ~(4'b0001 << pipe % 4));
+      for (int kind = 0; kind < 5; kind++) begin
+        no_promote_case(pipe, sets[turn % 2], sets[1 - turn % 2], 0, 0, 0, kind, turn);
+        turn++;
+        no_promote_case(pipe, sets[turn % 2], sets[1 - turn % 2], 2, 1, 1, kind, turn);
+        turn++;
+      end
+    end
+    record_timing = 1'b0;
+  endtask
+
+  // A promoting hit of the tree victim of a full set, then a lookup of a
+  // no-promote partition that hits or allocates the next victim, then a
+  // promoting miss. The miss takes the same way as the no-promote lookup only
+  // if that lookup left PLRU alone and the first promote was kept: promoting a
+  // way turns every node on its path away from it.
+  task automatic no_promote_case(int pipe, logic [SET_BITS-1:0] set, logic [SET_BITS-1:0] other, int hits_ahead, int hits_behind,
+                                 int gap, int kind, int turn);
+    set_state_t state;
+    logic [ADDR_BITS-1:0] first_line;
+    logic [ADDR_BITS-1:0] line;
+    logic [ADDR_BITS-1:0] last_line;
+    int first_way;
+    int way;
+    int slice;
+    int client;
+    string label;
+    slice = pipe / 2;
+    client = pipe % CLIENTS;
+    label = $sformatf("no-promote pipe %0d set %0d, kind %0d, %0d and %0d between, gap %0d", pipe, set, kind, hits_ahead,
+                      hits_behind, gap);
+    first_way = victim_of(slice, set, first_line);
+    state = model.hypothesis[slice][set][0];
+    way = model.plru_victim(model.plru_promote(state.plru, first_way), '1);
+    if (kind < 3)
+      line = model.line_addr(state.entries[way][TAG_BITS-1:0], set);
+    else
+      line = model.make_addr(slice, set, fresh_upper());
+    last_line = model.make_addr(slice, set, fresh_upper());
+
+    timings.delete();
+    send(client, first_line, OP_READ, 0, 2'b11, part_with(1'b0, turn));
+    hits_between(client, slice, other, hits_ahead, gap, turn);
+    case (kind)
+      0: send(client, line, OP_READ, gap, 2'b11, part_with(1'b1, turn));
+      1: send(client, line, OP_WRITE, gap, 2'b11, part_with(1'b1, turn));
+      2: send(client, line, OP_READ_NO_ALLOC, gap, 2'b11, part_with(1'b1, turn));
+      3: send(client, line, OP_READ, gap, 2'b11, part_with(1'b1, turn));
+      default: send(client, line, OP_WRITE, gap, 2'b11, part_with(1'b1, turn));
+    endcase
+    hits_between(client, slice, other, hits_behind, gap, turn + 1);
+    send(client, last_line, OP_READ, gap, 2'b11, part_with(1'b0, turn + 1));
+    settle();
+
+    void'(expect_lookup(label, first_line, 0, 1, first_way));
+    void'(expect_lookup(label, line, 0, kind < 3, way));
+    void'(expect_lookup(label, last_line, 0, 0, way));
+  endtask
+
+  // Hits in the other set of the PLRU word, no-promote partitions first
+  task automatic hits_between(int client, int slice, logic [SET_BITS-1:0] set, int count, int gap, int turn);
+    set_state_t state;
+    int way;
+    state = model.hypothesis[slice][set][0];
+    for (int i = 0; i < count; i++) begin
+      way = (turn + 5 * i) % WAYS;
+      send(client, model.line_addr(state.entries[way][TAG_BITS-1:0], set), i % 2 ? OP_WRITE : OP_READ, gap, 2'b11,
+           part_with(i % 2 == 0, turn + i));
+    end
   endtask
 
   // Results recorded since timings was last cleared, in transfer order
@@ -1173,8 +1342,15 @@
       write_slice_mask(k, SLICE_MASK_BITS'(model.random32()));
     for (int p = 0; p < PARTS; p++)
       write_way_mask(p, WAYS'(model.random32()) | 16'h0101);
+    for (int i = 0; i < 16; i++)
+      write_no_promote(4'(7 * i + 3));
     check_configuration("read back", 1'b0);
 
+    // Unlisted CTRL bits read 0
+    model.post_no_promote(4'b0101);
+    ring_write(REG_CTRL, 32'hFFFF_F5FE);
+    check_configuration("after a CTRL write of ones outside its fields", 1'b0);
+
     // Read-only and unused indices
     ring_write(REG_STATUS, 32'hFFFF_FFFF);
     ring_write(REG_REMAP, 32'h0000_001B);
@@ -1198,13 +1374,17 @@
       model.fail("a write frame already done came back with done clear");
     expect_register(REG_WAY_MASK, 32'(model.way_mask[0]), "WAY_MASK after a write frame that was already done");
 
-    // Once enabled, hash masks and REMAP ignore writes
+    // Once enabled, hash masks and REMAP ignore writes, and CTRL writes of 0 leave enable set
     enable_ports();
     ring_write(REG_SET_MASK + 3, 32'(~model.set_mask[3]));
     ring_write(REG_SLICE_MASK + 1, 32'(~model.slice_mask[1]));
     ring_write(REG_REMAP, 32'h0000_001B);
-    ring_write(REG_CTRL, 32'h0);
+    write_no_promote('0);
     check_configuration("after writes to locked registers", 1'b1);
+    for (int i = 0; i < 16; i++)
+      write_no_promote(4'(5 * i + 9));
+    write_no_promote(4'b0110);
+    check_configuration("after no_promote writes", 1'b1);
     fill_pool(300, -1, 32);
     parts_in_use = 4'b1111;
     sources(SOURCE_POOL, 40);
