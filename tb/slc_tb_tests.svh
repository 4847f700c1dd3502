// Runs of the slc_top testbench, included in module slc_tb

  // Well-spread traffic from all four clients: misses, then a mix with hits, then misses into four ways from cold
  task automatic test_workload();
    real misses;
    real mixed;
    real masked;
    watchdog_cycles = 40000;
    start();
    spread_part = 2'd0;
    spread_write_percent = 50;
    sources(SOURCE_SPREAD, 100);
    cycles(1000);
    measure(4000, misses);
    $display("FIGURE lookups_per_cycle %.3f", misses);
    drain();
    if (hits_total != 0)
      model.fail($sformatf("%0d lookups of the workload hit, every one must miss", hits_total));

    // Half of the lookups go to recent lines
    spread_hit_percent = 50;
    sources(SOURCE_SPREAD, 100);
    cycles(500);
    measure(4000, mixed);
    $display("FIGURE mixed_lookups_per_cycle %.3f", mixed);
    drain();
    spread_hit_percent = 0;

    // Way mask 000f from cold: the first fills all go to ways 0 to 3
    core_reset_pulse(RESET_NS);
    write_way_mask(0, 16'h000F);
    enable_ports();
    hits_total = 0;
    sources(SOURCE_SPREAD, 100);
    measure(4000, masked);
    $display("FIGURE cold_000f_lookups_per_cycle %.3f", masked);
    drain();
    if (hits_total != 0)
      model.fail($sformatf("%0d lookups with way mask 000f hit, every one must miss", hits_total));
    if (misses < 3.99 || mixed < 3.99 || masked < 3.99)
      model.fail($sformatf("well-spread traffic gave %.3f, %.3f and %.3f lookups per cycle, below 3.99", misses, mixed,
                           masked));
  endtask

  // Single requests without contention
  task automatic test_latency();
    logic [ADDR_BITS-1:0] lines [$];
    logic [ADDR_BITS-1:0] addr;
    int pipe;
    int vslice;
    int first;
    int second;
    int other;
    watchdog_cycles = 20000;
    start();
    measure_latency = 1'b1;
    for (int i = 0; i < 96; i++) begin
      pipe = (i * 3) % PIPES;
      vslice = vslice_in_slice(pipe / 2);
      if (i % 3 == 2 && lines.size() > 0)
        addr = lines[model.random_below(lines.size())];
      else
        addr = model.make_addr(vslice, random_set_of_pipe(pipe), fresh_upper());
      lines.push_back(addr);
      send(i % CLIENTS, addr, i % 2 ? OP_WRITE : OP_READ, model.random_below(6));
      settle();
    end
    measure_latency = 1'b0;
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT)
      model.fail($sformatf("request to result took %0d cycles, more than %0d", worst_latency, LATENCY_LIMIT));
    if (worst_latency != LATENCY || best_latency != LATENCY)
      model.fail($sformatf("uncontended requests took %0d to %0d cycles, the specified latency is %0d", best_latency,
                           worst_latency, LATENCY));

    // Two clients ask for one pipe in one cycle, then each for an idle pipe of its own
    for (pipe = 0; pipe < PIPES; pipe++) begin
      first = pipe % CLIENTS;
      second = (pipe + 1) % CLIENTS;
      timings.delete();
      record_timing = 1'b1;
      send(first, model.make_addr(vslice_in_slice(pipe / 2), random_set_of_pipe(pipe), fresh_upper()), OP_READ);
      send(second, model.make_addr(vslice_in_slice(pipe / 2), random_set_of_pipe(pipe), fresh_upper()), OP_WRITE);
      for (int i = 0; i < 2; i++) begin
        other = (pipe + 3 + 2 * i) % PIPES;
        send(i ? second : first, model.make_addr(vslice_in_slice(other / 2), random_set_of_pipe(other), fresh_upper()), OP_READ);
      end
      settle();
      record_timing = 1'b0;
      check_shared_pipe(pipe);
    end
  endtask

  // Both requests for the shared pipe take a lane in the same cycle, so lane 1
  // is answered one cycle after lane 0 and neither client's next request waits.
  function automatic void check_shared_pipe(int pipe);
    longint start_cycle;
    int shared;
    bit early_seen;
    bit late_seen;
    if (timings.size() != 4) begin
      model.fail($sformatf("two clients on pipe %0d: %0d results instead of 4", pipe, timings.size()));
      return;
    end
    start_cycle = timings[0].accepted;
    foreach (timings[i])
      if (timings[i].accepted < start_cycle)
        start_cycle = timings[i].accepted;
    shared = 0;
    early_seen = 1'b0;
    late_seen = 1'b0;
    foreach (timings[i]) begin
      if (timings[i].pipe == pipe) begin
        shared++;
        if (timings[i].accepted == start_cycle && timings[i].latency == LATENCY)
          early_seen = 1'b1;
        else if (timings[i].accepted == start_cycle && timings[i].latency == LATENCY + 1)
          late_seen = 1'b1;
        else
          model.fail($sformatf("two clients on pipe %0d: client %0d accepted in cycle %0d answered after %0d cycles", pipe,
                               timings[i].client, timings[i].accepted - start_cycle, timings[i].latency));
      end else if (timings[i].accepted != start_cycle + 1 || timings[i].latency != LATENCY) begin
        model.fail($sformatf("two clients on pipe %0d: client %0d on idle pipe %0d accepted in cycle %0d answered after %0d cycles",
                             pipe, timings[i].client, timings[i].pipe, timings[i].accepted - start_cycle, timings[i].latency));
      end
    end
    if (shared != 2 || !early_seen || !late_seen)
      model.fail($sformatf("two clients on pipe %0d were not answered after %0d and %0d cycles", pipe, LATENCY, LATENCY + 1));
  endfunction

  // Random masks, addresses, operations and back-pressure
  task automatic test_random();
    real rate;
    logic [WAYS-1:0] mask;
    watchdog_cycles = 40000;
    start(1'b1, 1'b0);
    for (int p = 0; p < PARTS; p++) begin
      case (model.random_below(4))
        0: mask = 16'h000F;
        1: mask = WAYS'(model.random32()) | WAYS'(1 << model.random_below(WAYS));
        2: mask = p == 3 ? '0 : '1;
        default: mask = WAYS'(model.random32() & model.random32());
      endcase
      write_way_mask(p, mask);
    end
    parts_in_use = 4'b1111;
    enable_ports();

    // Uniform addresses at full offered load
    sources(SOURCE_UNIFORM, 100);
    cycles(1000);
    measure(4000, rate);
    $display("FIGURE random_lookups_per_cycle %.3f", rate);
    drain();

    // Conflicting addresses with back-pressure and mask changes
    fill_pool(480, -1, 24);
    sources(SOURCE_POOL, 60);
    sinks(SINK_RANDOM, 70);
    for (int i = 0; i < 3; i++) begin
      cycles(1500);
      write_way_mask(model.random_below(PARTS), WAYS'(model.random32()));
    end
    cycles(1500);
    release_sinks();
    drain();
  endtask

  // Lookups to one set and to the two sets of one PLRU word at distances 1 to 4
  task automatic test_same_set();
    logic [SET_BITS-1:0] set_a;
    logic [SET_BITS-1:0] set_b;
    logic [ADDR_BITS-1:0] lines [$];
    logic [ADDR_BITS-1:0] addr;
    watchdog_cycles = 40000;
    start();
    for (int pipe = 0; pipe < PIPES; pipe++)
      pipe_model_cases(pipe);

    // A partial line: sector 0 written, then both sectors read, then sector 1 read
    addr = model.make_addr(2, 9'd5, fresh_upper());
    send(0, addr, OP_WRITE, 0, 2'b01, 2'd2);
    send(0, addr, OP_READ, 0, 2'b11);
    send(0, addr, OP_READ, 0, 2'b10);
    send(0, addr, OP_READ_NO_ALLOC, 0, 2'b11);
    settle();

    // Two clients send one line in one cycle
    for (int i = 0; i < 8; i++) begin
      addr = model.make_addr(i % SLICES, SET_BITS'(model.random32()), fresh_upper());
      send(0, addr, i % 2 ? OP_WRITE : OP_READ, 2);
      send(1, addr, OP_READ, 2);
      settle();
    end

    // Sets 80 and 82 of pipe 0 share a PLRU word
    set_a = 9'd80;
    set_b = 9'd82;
    for (int w = 0; w < WAYS; w++)
      send(0, model.make_addr(0, set_a, fresh_upper()), OP_WRITE);
    for (int w = 0; w < WAYS; w++)
      send(1, model.make_addr(0, set_b, fresh_upper()), OP_WRITE);
    settle();

    // Misses to set A at distances 1 to 4, with and without idle cycles
    for (int distance = 1; distance <= 4; distance++)
      for (int gap = 0; gap <= 2; gap++) begin
        send(0, model.make_addr(0, set_a, fresh_upper()), OP_WRITE);
        for (int i = 1; i < distance; i++)
          send(0, model.make_addr(0, set_b, fresh_upper()), i % 2 ? OP_READ : OP_WRITE, gap);
        send(0, model.make_addr(0, set_a, fresh_upper()), OP_READ, gap);
        send(0, model.make_addr(0, set_a, fresh_upper()), OP_WRITE, 0);
        settle();
      end

    // Both lanes of the pipe in one cycle
    for (int i = 0; i < 8; i++) begin
      send(0, model.make_addr(0, i % 2 ? set_a : set_b, fresh_upper()), OP_WRITE, 3);
      send(1, model.make_addr(0, set_a, fresh_upper()), OP_READ, 3);
      send(2, model.make_addr(0, set_b, fresh_upper()), OP_WRITE, 4);
      settle();
    end

    // Random traffic on a few sets that share PLRU words
    for (int i = 0; i < 48; i++)
      lines.push_back(model.make_addr(0, 9'd80 + 9'(2 * model.random_below(4)), fresh_upper()));
    for (int c = 0; c < CLIENTS; c++)
      for (int i = 0; i < 400; i++) begin
        logic [OP_BITS-1:0] op;
        op = random_op();
        send(c, lines[model.random_below(lines.size())], op[3:2], model.random_below(4) == 0 ? model.random_below(4) : 0, op[1:0]);
      end
    settle();

  endtask

  // Results recorded since timings was last cleared, in transfer order

  function automatic int recorded(logic [ADDR_BITS-1:0] addr, int nth = 0, logic kind = RESULT_LOOKUP);
    foreach (timings[i])
      if (timings[i].result.kind == kind && timings[i].result.addr == addr) begin
        if (nth == 0)
          return i;
        nth--;
      end
    return -1;
  endfunction

  // One lookup result against its sequence; -1 leaves a field unchecked
  function automatic int expect_lookup(string label, logic [ADDR_BITS-1:0] addr, int nth, int hit, int way = -1,
                                       int latency = LATENCY, int pipe = -1);
    int index;
    index = recorded(addr, nth);
    if (index < 0) begin
      model.fail($sformatf("%s: lookup %0d of %h has no result", label, nth, addr));
      return -1;
    end
    if (hit >= 0 && timings[index].result.hit !== 1'(hit))
      model.fail($sformatf("%s: lookup %0d of %h gave hit %b, expected %0d", label, nth, addr, timings[index].result.hit, hit));
    if (way >= 0 && int'(timings[index].result.way) != way)
      model.fail($sformatf("%s: lookup %0d of %h gave way %0d, expected %0d", label, nth, addr, timings[index].result.way, way));
    if (latency >= 0 && timings[index].latency != latency)
      model.fail($sformatf("%s: lookup %0d of %h took %0d cycles, expected %0d without a wait", label, nth, addr,
                           timings[index].latency, latency));
    if (pipe >= 0 && timings[index].pipe != pipe)
      model.fail($sformatf("%s: lookup %0d of %h answered on res%0d, expected res%0d", label, nth, addr, timings[index].pipe, pipe));
    return index;
  endfunction

  // The tree victim of a full set as the model holds it, and the line in that way
  function automatic int victim_of(int slice, logic [SET_BITS-1:0] set, output logic [ADDR_BITS-1:0] line);
    set_state_t state;
    int way;
    if (model.hypotheses[slice][set] != 1)
      model.fail($sformatf("testbench: slice %0d set %0d has %0d possible states", slice, set, model.hypotheses[slice][set]));
    state = model.hypothesis[slice][set][0];
    way = model.plru_victim(state.plru, '1);
    line = model.line_addr(state.entries[way][TAG_BITS-1:0], set);
    return way;
  endfunction

  // Counterexamples of the pipe model on one pipe. One client sends the
  // lookups back to back, so they reach the pipe in consecutive cycles, and
  // each one must take exactly LATENCY cycles to show that none waited. The
  // sets are numbered as for pipe 0, plus one on odd pipes.
  task automatic pipe_model_cases(int pipe);
    logic [ADDR_BITS-1:0] line;
    logic [ADDR_BITS-1:0] other;
    logic [ADDR_BITS-1:0] victim_line;
    logic [ADDR_BITS-1:0] neighbours [5];
    int index;
    int way;
    int victim;
    string label;
    int slice;
    int client;
    logic [SET_BITS-1:0] odd;
    slice = pipe / 2;
    client = pipe % CLIENTS;
    odd = SET_BITS'(pipe % 2);
    record_timing = 1'b1;

    // P1: read X misses, read X in the next cycle hits its way
    line = model.make_addr(slice, 9'd300 | odd, fresh_upper());
    timings.delete();
    send(client, line, OP_READ);
    send(client, line, OP_READ);
    settle();
    index = expect_lookup("P1", line, 0, 0);
    way = index < 0 ? -1 : int'(timings[index].result.way);
    void'(expect_lookup("P1", line, 1, 1, way));

    // P1: the same with a write in the next cycle, which leaves the line dirty
    line = model.make_addr(slice, 9'd302 | odd, fresh_upper());
    timings.delete();
    send(client, line, OP_READ);
    send(client, line, OP_WRITE);
    send(client, line, OP_CLEAN_INVALIDATE, 4);
    settle();
    index = expect_lookup("P1 write", line, 0, 0);
    way = index < 0 ? -1 : int'(timings[index].result.way);
    void'(expect_lookup("P1 write", line, 1, 1, way));
    index = expect_lookup("P1 write", line, 2, 1, way);
    if (index >= 0 && timings[index].result.victim_dirty !== 2'b11)
      model.fail($sformatf("P1 write: clean-invalidate reports dirty %b, expected 11", timings[index].result.victim_dirty));

    // P2: read X misses, read X two cycles later hits
    line = model.make_addr(slice, 9'd304 | odd, fresh_upper());
    timings.delete();
    send(client, line, OP_READ);
    send(client, line, OP_READ, 1);
    settle();
    index = expect_lookup("P2", line, 0, 0);
    way = index < 0 ? -1 : int'(timings[index].result.way);
    void'(expect_lookup("P2", line, 1, 1, way));

    // P2: five hits of other sets in the cycles between, so X's word cannot drain
    for (int k = 0; k < 5; k++) begin
      neighbours[k] = model.make_addr(slice, SET_BITS'(306 + 2 * k) | odd, fresh_upper());
      send(client, neighbours[k], OP_READ);
    end
    settle();
    line = model.make_addr(slice, 9'd316 | odd, fresh_upper());
    timings.delete();
    send(client, line, OP_READ);
    for (int k = 0; k < 5; k++)
      send(client, neighbours[k], OP_READ);
    send(client, line, OP_READ);
    settle();
    index = expect_lookup("P2 behind hits", line, 0, 0);
    way = index < 0 ? -1 : int'(timings[index].result.way);
    for (int k = 0; k < 5; k++)
      void'(expect_lookup("P2 behind hits", neighbours[k], 0, 1));
    void'(expect_lookup("P2 behind hits", line, 1, 1, way));

    // P3 and P4: in a full set, a hit of the tree victim, then a miss two or
    // three cycles later, which must not evict the line just hit
    for (int w = 0; w < WAYS; w++)
      send(client, model.make_addr(slice, 9'd320 | odd, fresh_upper()), OP_READ);
    settle();
    for (int distance = 2; distance <= 3; distance++) begin
      label = distance == 2 ? "P3" : "P4";
      victim = victim_of(slice, 9'd320 | odd, victim_line);
      other = model.make_addr(slice, 9'd320 | odd, fresh_upper());
      timings.delete();
      send(client, victim_line, OP_READ);
      send(client, other, OP_READ, distance - 1);
      settle();
      void'(expect_lookup(label, victim_line, 0, 1, victim));
      index = expect_lookup(label, other, 0, 0);
      if (index >= 0 && int'(timings[index].result.way) == victim)
        model.fail($sformatf("%s: miss %0d cycles after a hit of way %0d evicted that way", label, distance, victim));
    end

    // P5: full local sets 162 and 163 share a PLRU word. Hit the victims of 162
    // and 163, then miss in 162: the whole word comes forward to the miss, which
    // writes it back, so a later miss in 163 must not evict its victim either.
    for (int w = 0; w < WAYS; w++) begin
      send(client, model.make_addr(slice, 9'd324 | odd, fresh_upper()), OP_READ);
      send(client, model.make_addr(slice, 9'd326 | odd, fresh_upper()), OP_READ);
    end
    settle();
    victim = victim_of(slice, 9'd324 | odd, victim_line);
    way = victim_of(slice, 9'd326 | odd, line);
    other = model.make_addr(slice, 9'd324 | odd, fresh_upper());
    timings.delete();
    send(client, victim_line, OP_READ);
    send(client, line, OP_READ);
    send(client, other, OP_READ);
    settle();
    void'(expect_lookup("P5", victim_line, 0, 1, victim));
    void'(expect_lookup("P5", line, 0, 1, way));
    index = expect_lookup("P5", other, 0, 0);
    if (index >= 0 && int'(timings[index].result.way) == victim)
      model.fail($sformatf("P5: miss behind a hit of the other half of the PLRU word evicted way %0d", victim));
    other = model.make_addr(slice, 9'd326 | odd, fresh_upper());
    timings.delete();
    send(client, other, OP_READ, 4);
    settle();
    index = expect_lookup("P5", other, 0, 0);
    if (index >= 0 && int'(timings[index].result.way) == way)
      model.fail($sformatf("P5: miss in local set 163 evicted way %0d, which was hit before the word was written back", way));

    // P6: misses to ways 0 and 1 of one macro word, two idle cycles, then both hit
    line = model.make_addr(slice, 9'd330 | odd, fresh_upper());
    other = model.make_addr(slice, 9'd330 | odd, fresh_upper());
    timings.delete();
    send(client, line, OP_READ);
    send(client, other, OP_READ);
    send(client, line, OP_READ, 2);
    send(client, other, OP_READ);
    settle();
    void'(expect_lookup("P6", line, 0, 0, 0));
    void'(expect_lookup("P6", other, 0, 0, 1));
    void'(expect_lookup("P6", line, 1, 1, 0));
    void'(expect_lookup("P6", other, 1, 1, 1));

    // P6: the same with a write hit of way 0 in the second cycle
    line = model.make_addr(slice, 9'd332 | odd, fresh_upper());
    timings.delete();
    send(client, line, OP_READ);
    send(client, line, OP_WRITE);
    send(client, line, OP_READ, 2);
    send(client, line, OP_CLEAN_INVALIDATE);
    settle();
    void'(expect_lookup("P6 write", line, 0, 0, 0));
    void'(expect_lookup("P6 write", line, 1, 1, 0));
    void'(expect_lookup("P6 write", line, 2, 1, 0));
    index = expect_lookup("P6 write", line, 3, 1, 0);
    if (index >= 0 && timings[index].result.victim_dirty !== 2'b11)
      model.fail($sformatf("P6 write: clean-invalidate reports dirty %b, expected 11", timings[index].result.victim_dirty));
    record_timing = 1'b0;
  endtask

  // Misses into one way group of one pipe, with and without back-pressure
  task automatic test_write_buffer();
    logic [ADDR_BITS-1:0] lines [$];
    logic [ADDR_BITS-1:0] addr;
    int low_before;
    int index;
    watchdog_cycles = 40000;
    start(1'b0, 1'b0);
    write_way_mask(0, 16'h000F);
    enable_ports();
    record_timing = 1'b1;

    // P7: twelve misses to twelve local sets of the empty pipe 0 in consecutive
    // cycles. The first seven take every buffer entry and go through without a
    // bubble, the eighth waits for a drain, and afterwards all twelve lines hit.
    timings.delete();
    for (int i = 0; i < 12; i++) begin
      lines.push_back(model.make_addr(0, SET_BITS'(16 * i), fresh_upper()));
      send(0, lines[i], OP_READ);
    end
    settle();
    foreach (lines[i])
      send(0, lines[i], OP_READ);
    settle();
    foreach (lines[i]) begin
      index = expect_lookup("P7", lines[i], 0, 0, -1, i < 7 ? LATENCY : -1);
      if (i == 7 && index >= 0 && timings[index].latency <= LATENCY)
        model.fail($sformatf("P7: eighth miss took %0d cycles with every buffer entry taken", timings[index].latency));
      void'(expect_lookup("P7", lines[i], 1, 1, -1, -1));
    end

    // P8: a read miss every two cycles, all into ways 0 to 3 of local sets 4i,
    // which are in tag macro 0. No lookup may wait for a buffer entry.
    lines.delete();
    timings.delete();
    for (int i = 0; i < 64; i++) begin
      lines.push_back(model.make_addr(0, SET_BITS'(8 * i), fresh_upper()));
      send(0, lines[i], OP_READ, i == 0 ? 0 : 1);
    end
    settle();
    foreach (lines[i])
      void'(expect_lookup("P8", lines[i], 0, 0));
    record_timing = 1'b0;

    // A miss every cycle into pipe 0, then two a cycle
    lines.delete();
    low_before = int'(ready_low_cycles[0] + ready_low_cycles[1]);
    for (int i = 0; i < 300; i++) begin
      addr = model.make_addr(0, random_set_of_pipe(0), fresh_upper());
      lines.push_back(addr);
      send(0, addr, OP_WRITE);
    end
    settle();
    for (int i = 0; i < 300; i++) begin
      addr = model.make_addr(0, random_set_of_pipe(0), fresh_upper());
      lines.push_back(addr);
      send(i % 2, addr, i % 3 ? OP_WRITE : OP_READ);
    end
    settle();
    $display("cycle %0d: client ports 0 and 1 held off for %0d cycles while flooding pipe 0", cycle,
             int'(ready_low_cycles[0] + ready_low_cycles[1]) - low_before);

    // No update was lost: every line is read back
    foreach (lines[i])
      send(i % CLIENTS, lines[i], OP_READ_NO_ALLOC);
    settle();

    // Misses while res0 is held low, then while it toggles
    lines.delete();
    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        sink_mode[0] = SINK_HOLD;
      else begin
        sink_mode[0] = SINK_RANDOM;
        sink_rate[0] = 25;
      end
      for (int i = 0; i < 200; i++) begin
        addr = model.make_addr(0, random_set_of_pipe(0), fresh_upper());
        lines.push_back(addr);
        send(i % 2, addr, OP_WRITE);
      end
      cycles(300);
      sink_mode[0] = SINK_READY;
      settle();
    end
    foreach (lines[i])
      send(i % CLIENTS, lines[i], OP_READ);
    settle();
  endtask

  // Way masks that change under traffic, zero masks, partial sectors and every command
  task automatic test_ways();
    logic [SET_BITS-1:0] set;
    logic [ADDR_BITS-1:0] lines [WAYS];
    int vslice;
    watchdog_cycles = 40000;
    start();
    plru_cleared_case();

    // The rest starts from empty sets and default masks
    core_reset_pulse(RESET_NS);
    enable_ports();

    // A clean-invalidate leaves PLRU alone. Every pipe fills one set in way
    // order, so ways 8 to 15 are the newest, and invalidates way 0. A miss that
    // may not use way 0 then takes the tree victim among ways 1 to 15.
    write_way_mask(3, 16'hFFFE);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      set = random_set_of_pipe(pipe);
      vslice = vslice_in_slice(pipe / 2);
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = model.make_addr(vslice, set, fresh_upper());
        send(pipe % CLIENTS, lines[w], OP_WRITE);
      end
      send(pipe % CLIENTS, lines[0], OP_CLEAN_INVALIDATE);
      send(pipe % CLIENTS, model.make_addr(vslice, set, fresh_upper()), OP_READ, 0, 2'b11, 2'd3);
    end
    settle();

    // Way masks change while lookups run; some partitions allocate nothing for a while
    fill_pool(400, -1, 16);
    parts_in_use = 4'b1111;
    sources(SOURCE_POOL, 50);
    sinks(SINK_RANDOM, 80);
    for (int i = 0; i < 14; i++) begin
      cycles(300);
      case (i)
        1: write_way_mask(2, '0);
        5: write_way_mask(2, 16'hF0F0);
        8: begin
          write_way_mask(0, '0);
          write_way_mask(1, '0);
        end
        10: write_way_mask(0, WAYS'(1 << model.random_below(WAYS)));
        11: write_way_mask(1, 16'h8001);
        default: write_way_mask(i % 2 ? 3 : i % 4, WAYS'(model.random32()) | WAYS'(1 << model.random_below(WAYS)));
      endcase
    end
    cycles(300);
    release_sinks();
    drain();
  endtask

  // The init sweep clears every PLRU word, whatever the macro held before.
  // Partition 3 puts lines in ways 0, 4, 8 and 12 of each tested set, and the
  // other twelve ways get valid entries by flipping their stored bits, so no
  // fill has promoted them. Misses of partition 2 then take tree victims
  // through nodes that only the sweep has set. The rows set and clear every
  // bit of the PLRU word address.
  task automatic plru_cleared_case();
    int rows [16] = '{0, 1, 2, 4, 8, 16, 32, 64, 127, 126, 125, 123, 119, 111, 95, 63};
    logic [SET_BITS-1:0] set;
    logic [3:0][ENTRY_BITS-1:0] flips;
    int vslice;
    write_way_mask(3, 16'h1111);
    write_way_mask(2, 16'hEEEE);

    // Lines in ways 0, 4, 8 and 12
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      vslice = vslice_in_slice(pipe / 2);
      foreach (rows[r]) begin
        set = {8'(2 * rows[r]), 1'(pipe)};
        for (int i = 0; i < 4; i++)
          send(pipe % CLIENTS, model.make_addr(vslice, set, fresh_upper()), OP_READ, 0, 2'b11, 2'd3);
      end
    end
    settle();

    // Clean lines in the other ways, never promoted
    for (int pipe = 0; pipe < PIPES; pipe++)
      foreach (rows[r]) begin
        set = {8'(2 * rows[r]), 1'(pipe)};
        for (int group = 0; group < 4; group++) begin
          flips = '0;
          for (int k = 1; k < 4; k++)
            flips[k] = model.make_entry(TAG_BITS'(model.random32()), 2'b11, 2'b00, 2'd0);
          flip_tag_bits(pipe / 2, set, 4 * group, flips);
        end
      end

    // Tree victims
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      vslice = vslice_in_slice(pipe / 2);
      foreach (rows[r]) begin
        set = {8'(2 * rows[r]), 1'(pipe)};
        for (int i = 0; i < 4; i++)
          send(pipe % CLIENTS, model.make_addr(vslice, set, fresh_upper()), OP_READ, 0, 2'b11, 2'd2);
      end
    end
    settle();
  endtask

  // Walks out and back, model.writebacks held behind back-pressure, and a walk under saturating traffic
  task automatic test_walk();
    logic [ADDR_BITS-1:0] moving [$];
    logic [ADDR_BITS-1:0] crowded [$];
    logic [ADDR_BITS-1:0] hot [$];
    logic [ADDR_BITS-1:0] first_line;
    logic [ADDR_BITS-1:0] second_line;
    logic [ADDR_BITS-1:0] addr;
    logic [31:0] status;
    longint walk_parity;
    watchdog_cycles = 250000;
    start();
    parts_in_use = 4'b0001;

    // Commands that must be rejected while idle
    walk_command(CMD_MOVE, 1, 1, REJECT_DESTINATION);
    walk_command(CMD_POWER_UP, 2, 0, REJECT_SLICE_STATE);

    // Parity errors that the walk meets, in the parity bit and the spare bit
    parity_lines(1, 42, 30);
    parity_lines(1, 43, 31);
    walk_parity = parity_writebacks;

    // Lines of virtual slice 1, clean and dirty
    for (int i = 0; i < 256; i++) begin
      addr = model.make_addr(1, SET_BITS'(model.random32()), fresh_upper());
      moving.push_back(addr);
      send(i % CLIENTS, addr, i % 3 ? OP_READ : OP_WRITE);
    end
    settle();

    // Set 40 is full of dirty lines of virtual slice 1
    for (int w = 0; w < WAYS; w++) begin
      crowded.push_back(model.make_addr(1, 9'd40, fresh_upper()));
      send(1, crowded[w], OP_WRITE);
    end
    settle();

    // Partition 1 has two ways; set 20 holds two dirty lines of virtual slice 1
    write_way_mask(1, 16'h0003);
    first_line = model.make_addr(1, 9'd20, fresh_upper());
    second_line = model.make_addr(1, 9'd20, fresh_upper());
    send(0, first_line, OP_WRITE, 0, 2'b11, 2'd1);
    send(0, second_line, OP_WRITE, 0, 2'b11, 2'd1);
    settle();

    // Walk virtual slice 1 to slice 2 while the eviction of a dirty line waits on res2
    sink_mode[2] = SINK_HOLD;
    walk_command(CMD_MOVE, 1, 2);
    send(1, model.make_addr(1, 9'd20, fresh_upper()), OP_READ, 0, 2'b11, 2'd1);
    cycles(300);
    send(2, first_line, OP_READ, 0, 2'b11, 2'd1);
    cycles(300);
    if (res_valid[2] !== 1'b1)
      model.fail("no result is waiting on res2 while its ready is held low");
    read_status(status);
    if (int'(status[20:12]) > 20)
      model.fail($sformatf("walk pointer reached set %0d while a writeback of set 20 waited on res2", status[20:12]));
    walk_command(CMD_MOVE, 0, 3, REJECT_BUSY);
    sink_mode[2] = SINK_READY;

    // Lookups of set 40 while the pointer passes it and res2 is ready in short bursts: none may overtake its writebacks
    wait_pointer(28);
    sink_mode[2] = SINK_BURST;
    sink_rate[2] = 20;
    for (int i = 0; i < 40 * WAYS; i++)
      send(3, crowded[i % WAYS], OP_READ);
    settle();
    sink_mode[2] = SINK_READY;

    // Traffic to the moving lines during the walk
    pool = moving;
    sources(SOURCE_POOL, 15);
    wait_command();
    drain();
    if (parity_writebacks - walk_parity != 4)
      model.fail($sformatf("the walk wrote back %0d lines with parity errors, expected ways 3 and 7 of sets 42 and 43",
                           parity_writebacks - walk_parity));

    // Virtual slice 2 stays in slice 2 and has a few lines in its even sets
    for (int i = 0; i < 8; i++) begin
      addr = model.make_addr(2, random_set_of_pipe(0), fresh_upper());
      hot.push_back(addr);
      send(0, addr, OP_READ);
    end
    settle();

    // W5: walk back while two clients keep both lanes and every credit of
    // pipe 4 busy with lines of virtual slice 2, which stays in slice 2
    for (int i = 0; i < 2500; i++) begin
      send(2, hot[model.random_below(hot.size())], OP_READ);
      send(3, hot[model.random_below(hot.size())], OP_READ);
    end
    walk_command(CMD_MOVE, 1, 1);
    cycles(3000);
    read_status(status);
    $display("cycle %0d: walk pointer at set %0d after 3000 cycles of saturated pipe 4", cycle, status[20:12]);
    // At one flush in 8 cycles an even set takes about 140 cycles and an odd one,
    // on the idle pipe 5, about 30, so 3000 cycles reach set 16 with room to spare.
    if (status[2] && int'(status[20:12]) < 16)
      model.fail($sformatf("walk pointer only reached set %0d while pipe 4 was saturated", status[20:12]));
    script[2].delete();
    script[3].delete();
    source_mode[0] = SOURCE_POOL;
    source_rate[0] = 10;
    wait_command();
    drain();

    // Every line of virtual slice 1 is read again: no stale copy may hit
    foreach (moving[i])
      send(i % CLIENTS, moving[i], OP_READ);
    settle();
    for (int i = 0; i < 16; i++)
      send(i % CLIENTS, moving[i], OP_CLEAN_INVALIDATE);
    settle();

    // Flushes right behind a lookup that changed the same way, with non-zero slice masks
    core_reset_pulse(RESET_NS);
    write_slice_mask(0, 22'h2C_5A93);
    write_slice_mask(1, 22'h13_0E65);
    write_way_mask(3, 16'h0001);
    enable_ports();
    walk_behind_streams(3, 0, -1);
    walk_behind_streams(0, 1, 3);
    walk_behind_streams(1, 2, 0);
    walk_behind_streams(2, 3, 1);
    walk_behind_streams(3, 3, -1);
    walk_behind_streams(2, 2, 3);
    walk_behind_streams(1, 1, 2);
    walk_behind_streams(0, 0, 1);
    walk_model_cases();
  endtask

  // Dirty lines of one virtual slice in ways 0 to 7 of an empty set and a
  // clean one in way 8, then bit position of ways 3, 7 and 8 flipped. A
  // flush writes back ways 3 and 7 with parity_error set and the other dirty
  // ways without, and leaves way 8, which is not usable, as it is.
  task automatic parity_lines(int vslice, logic [SET_BITS-1:0] set, int position);
    int slice;
    slice = model.remap[vslice];
    for (int w = 0; w < 8; w++)
      send(0, model.make_addr(vslice, set, fresh_upper()), OP_WRITE);
    send(0, model.make_addr(vslice, set, fresh_upper()), OP_READ);
    settle();
    for (int w = 0; w <= 8; w++)
      if (!model.usable(model.hypothesis[slice][set][0].entries[w]))
        model.fail($sformatf("testbench: way %0d of slice %0d set %0d holds no line", w, slice, set));
    break_parity(slice, set, 3, position);
    break_parity(slice, set, 7, position);
    break_parity(slice, set, 8, position);
  endtask

  // Counterexamples of the walk model: virtual slice 1 moves from slice 1 to
  // slice 2 and back. Lines of set 0 are on pipe 2 in slice 1 and pipe 4 in
  // slice 2, and x1 of set 5 is on pipes 3 and 5.
  task automatic walk_model_cases();
    logic [ADDR_BITS-1:0] x1;
    logic [ADDR_BITS-1:0] x2;
    logic [ADDR_BITS-1:0] x3;
    logic [ADDR_BITS-1:0] x7;
    logic [ADDR_BITS-1:0] evicted;
    logic [ADDR_BITS-1:0] evicting;
    logic [ADDR_BITS-1:0] busy [6];
    int first;
    int second;
    int index;
    int count;
    x1 = model.make_addr(1, 9'd5, fresh_upper());
    x3 = model.make_addr(1, 9'd0, fresh_upper());
    x7 = model.make_addr(1, 9'd0, fresh_upper());
    for (int i = 0; i < 6; i++)
      busy[i] = model.make_addr(1, SET_BITS'(400 + 2 * i), fresh_upper());

    // W1: x1 filled clean in slice 1
    send(0, x1, OP_READ);
    foreach (busy[i])
      send(1, busy[i], OP_READ);
    settle();

    // W3: clients 1 to 3 keep pipe 2 full, so reads of x3 from client 0 wait in
    // stage A when the walk starts. Slice 1 answers them until slice 2 has
    // answered one, and the first answer of slice 2 is a miss.
    timings.delete();
    record_timing = 1'b1;
    for (int i = 0; i < 1500; i++) begin
      send(0, x3, OP_READ);
      for (int c = 1; c < CLIENTS; c++)
        send(c, busy[(i + c) % 6], OP_READ);
    end
    cycles(100);
    walk_command(CMD_MOVE, 1, 2);
    wait_pointer(2);
    for (int c = 0; c < CLIENTS; c++)
      script[c].delete();
    settle();
    send(0, x3, OP_READ);
    settle();
    first = -1;
    count = 0;
    foreach (timings[i])
      if (timings[i].result.kind == RESULT_LOOKUP && timings[i].result.addr == x3) begin
        if (timings[i].pipe == 4) begin
          if (first < 0) begin
            first = i;
            if (timings[i].result.hit || timings[i].result.fetch != 2'b11)
              model.fail($sformatf("W3: first read of x3 in slice 2 gave hit %b fetch %b, expected a miss",
                                   timings[i].result.hit, timings[i].result.fetch));
          end
        end else if (first >= 0 || timings[i].pipe != 2) begin
          model.fail($sformatf("W3: read of x3 answered on res%0d after slice 2 had answered it", timings[i].pipe));
        end else begin
          count++;
        end
      end
    if (first < 0 || count == 0)
      model.fail($sformatf("W3: %0d reads of x3 answered by slice 1, %0d by slice 2", count, first < 0 ? 0 : 1));

    // W7: x7 of set 0 read in every cycle across the end of the walk, and
    // every read is answered by slice 2
    wait_pointer(500);
    timings.delete();
    for (int i = 0; i < 4000; i++)
      send(0, x7, OP_READ);
    wait_command();
    cycles(200);
    if (script[0].size() == 0)
      model.fail("testbench: the reads of x7 ended before the walk");
    script[0].delete();
    settle();
    count = 0;
    foreach (timings[i])
      if (timings[i].result.kind == RESULT_LOOKUP && timings[i].result.addr == x7) begin
        count++;
        if (timings[i].pipe != 4)
          model.fail($sformatf("W7: read %0d of x7 answered on res%0d, expected res4", count, timings[i].pipe));
      end
    $display("cycle %0d: %0d reads of x7 across the end of the walk", cycle, count);

    // W1: x1 written in slice 2
    timings.delete();
    send(0, x1, OP_WRITE);
    settle();
    void'(expect_lookup("W1", x1, 0, 0, -1, -1, 5));

    // W2: res4 is held while a read of x2 and an eviction of the dirty line
    // evicted wait there. The walk back starts, then x2 and evicted are read
    // again. Neither may be answered before the result held at res4.
    x2 = model.make_addr(1, 9'd2, fresh_upper());
    evicted = model.make_addr(1, 9'd4, fresh_upper());
    evicting = model.make_addr(1, 9'd4, fresh_upper());
    send(0, evicted, OP_WRITE, 0, 2'b11, 2'd3);
    settle();
    timings.delete();
    sink_mode[4] = SINK_HOLD;
    send(0, x2, OP_READ);
    send(0, evicting, OP_READ, 0, 2'b11, 2'd3);
    cycles(50);
    walk_command(CMD_MOVE, 1, 1);
    cycles(300);
    send(1, x2, OP_READ);
    send(1, evicted, OP_READ, 0, 2'b11, 2'd3);
    cycles(300);
    if (res_valid[4] !== 1'b1)
      model.fail("W2: no result is waiting on res4 while its ready is held low");
    sink_mode[4] = SINK_READY;
    wait_command();
    settle();
    first = recorded(x2, 0);
    second = recorded(x2, 1);
    if (first < 0 || second < 0 || timings[second].transferred <= timings[first].transferred)
      model.fail($sformatf("W2: the two reads of x2 were answered in results %0d and %0d", first, second));
    first = -1;
    foreach (timings[i])
      if (timings[i].result.kind == RESULT_LOOKUP && timings[i].result.addr == evicting && timings[i].result.victim_valid
          && timings[i].result.victim_addr == evicted && timings[i].result.victim_dirty == 2'b11)
        first = i;
    second = recorded(evicted, 0);
    if (first < 0 || second < 0 || timings[second].transferred <= timings[first].transferred)
      model.fail($sformatf("W2: eviction of the dirty line in result %0d, its read again in result %0d", first, second));

    // W1: x1 misses in slice 1 after its writeback from slice 2, and no read of
    // x3 or x7 left a line in slice 1
    send(0, x1, OP_READ);
    send(0, x3, OP_READ);
    send(0, x7, OP_READ);
    settle();
    first = recorded(x1, 0, RESULT_FLUSH);
    if (first < 0 || timings[first].pipe != 5)
      model.fail($sformatf("W1: no writeback of x1 on res5, result %0d", first));
    second = expect_lookup("W1", x1, 0, 0, -1, -1, 3);
    if (second >= 0 && timings[second].result.fetch != 2'b11)
      model.fail($sformatf("W1: read of x1 in slice 1 fetches %b, expected 11", timings[second].result.fetch));
    if (first >= 0 && second >= 0 && timings[second].transferred <= timings[first].transferred)
      model.fail("W1: read of x1 in slice 1 was answered before the writeback of x1 from slice 2");
    void'(expect_lookup("W3", x3, 0, 0, -1, -1, 2));
    void'(expect_lookup("W7", x7, 0, 0, -1, -1, 2));
    record_timing = 1'b0;
  endtask

  // Move a virtual slice while clients 0 to 3 write sets 0, 1, 8 and 9 of its
  // source, so that each flush of way 0 comes right after a lookup that
  // allocated way 0. Partition 3 has way 0 alone, and every stream alternates
  // between two lines. A stream of the moving virtual slice waits once the
  // pointer reaches its set, and a stream of the one that stays runs on beside
  // the flushes. A second stream on the pipe would get between the two, so
  // sets 8 and 9 start only after sets 0 and 1 have been swept.
  task automatic walk_behind_streams(int vslice, int destination, int staying);
    logic [ADDR_BITS-1:0] lines [4][2];
    logic [SET_BITS-1:0] set;
    int stream_vslice;
    if (staying >= 0 && model.remap[staying] != model.remap[vslice])
      model.fail($sformatf("testbench: virtual slice %0d is not in the source of virtual slice %0d", staying, vslice));
    for (int k = 0; k < 4; k++) begin
      set = SET_BITS'(k < 2 ? k : 6 + k);
      stream_vslice = (k == 0 || k == 3 || staying < 0) ? vslice : staying;
      for (int i = 0; i < 2; i++)
        lines[k][i] = model.make_addr(stream_vslice, set, fresh_upper());
    end

    // Moving lines in set 0, staying lines in set 1
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 600; i++)
        send(k, lines[k][i % 2], OP_WRITE, 0, 2'b11, 2'd3);
    walk_command(CMD_MOVE, vslice, destination);
    wait_pointer(2);
    stop_streams(0, 1, 6);

    // Staying lines in set 8, moving lines in set 9
    for (int k = 2; k < 4; k++)
      for (int i = 0; i < 2000; i++)
        send(k, lines[k][i % 2], OP_WRITE, 0, 2'b11, 2'd3);
    wait_pointer(10);
    stop_streams(2, 3, SETS);
    wait_command();
    settle();

    // Every stream line once more, where it lives now
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 2; i++)
        send(k, lines[k][i], OP_READ_NO_ALLOC);
    settle();
  endtask

  // The streams must still run when the pointer has passed their sets, and the
  // next streams must start well before the pointer reaches theirs.
  task automatic stop_streams(int first, int second, int limit);
    logic [31:0] status;
    read_status(status);
    if (script[first].size() == 0 || script[second].size() == 0)
      model.fail($sformatf("testbench: streams of clients %0d and %0d ended before the walk pointer passed their sets", first,
                           second));
    if (int'(status[20:12]) > limit)
      model.fail($sformatf("testbench: walk pointer already at set %0d when the streams of clients %0d and %0d stop",
                           status[20:12], first, second));
    script[first].delete();
    script[second].delete();
  endtask

  // Power down a slice that hosts two virtual slices, then power it up
  task automatic test_power();
    logic [31:0] status;
    logic [31:0] value;
    logic [ADDR_BITS-1:0] behind;
    logic [ADDR_BITS-1:0] ahead;
    int waited;
    watchdog_cycles = 300000;
    start();
    fill_pool(400, -1, 48);
    parts_in_use = 4'b1111;
    mix_read = 35;
    mix_write = 45;
    mix_no_alloc = 15;
    sources(SOURCE_POOL, 25);
    sinks(SINK_RANDOM, 85);
    cycles(1000);

    // Slice 3 off: virtual slice 3 goes to slice 0. W6: walk_command reads
    // STATUS at once and needs the count of this command and the walker busy.
    walk_command(CMD_POWER_DOWN, 3, 0);
    wait_command();

    // Slice 0 off: virtual slices 0 and 3 go to slice 1
    walk_command(CMD_POWER_DOWN, 0, 0);
    do begin
      ring_cycles(20);
      ring_read(REG_REMAP, value);
    end while (value[1:0] != 2'd1);
    wait_pointer(504);

    // A result of the last set waits on res1 while the walk ends
    sink_mode[1] = SINK_HOLD;
    send(0, model.make_addr(3, 9'd511, fresh_upper()), OP_READ);
    cycles(400);
    if (res_valid[1] !== 1'b1)
      model.fail("no result is waiting on res1 while its ready is held low");
    read_status(status);
    if (!status[2] || !status[8])
      model.fail($sformatf("STATUS %h: slice 0 closed while res1 still held a result", status));
    sink_mode[1] = SINK_RANDOM;
    wait_command();
    cycles(500);

    // Commands that must be rejected with slices 0 and 3 off
    walk_command(CMD_MOVE, 2, 3, REJECT_DESTINATION);
    walk_command(CMD_POWER_DOWN, 3, 0, REJECT_SLICE_STATE);
    walk_command(CMD_POWER_UP, 1, 0, REJECT_SLICE_STATE);

    // Slice 0 on again: virtual slice 0 comes back
    walk_command(CMD_POWER_UP, 0, 0);

    // W4: during the walk back, a line of a set already walked is answered by
    // slice 0 and one of a set ahead of the pointer by slice 1
    wait_pointer(40);
    behind = model.make_addr(0, 9'd10, fresh_upper());
    ahead = model.make_addr(0, 9'd300, fresh_upper());
    timings.delete();
    record_timing = 1'b1;
    send(3, behind, OP_READ);
    send(3, ahead, OP_READ);
    waited = 0;
    while ((recorded(behind) < 0 || recorded(ahead) < 0) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    record_timing = 1'b0;
    void'(expect_lookup("W4", behind, 0, -1, -1, -1, 0));
    void'(expect_lookup("W4", ahead, 0, -1, -1, -1, 2));
    source_mode[3] = SOURCE_POOL;
    wait_command();
    cycles(1000);
    release_sinks();
    drain();
  endtask

  // The cases of the second design review, each as a directed test
  task automatic test_review();
    logic [ADDR_BITS-1:0] line;
    logic [ADDR_BITS-1:0] first_line;
    logic [ADDR_BITS-1:0] second_line;
    logic [31:0] status;
    watchdog_cycles = 60000;
    start();

    // Case 1: sector 0 written, then both read: only sector 1 is fetched, and the dirty sector 0 stays
    line = model.make_addr(2, 9'd136, fresh_upper());
    send(0, line, OP_WRITE, 0, 2'b01, 2'd2);
    send(0, line, OP_READ, 0, 2'b11, 2'd2);
    send(0, line, OP_CLEAN_INVALIDATE, 0, 2'b00, 2'd2);
    settle();

    // Case 4 without a walk: the virtual slice is already there, the slice is already on
    walk_command(CMD_MOVE, 3, 3, REJECT_DESTINATION);
    walk_command(CMD_POWER_UP, 0, 0, REJECT_SLICE_STATE);

    // Light traffic to every virtual slice from here on
    fill_pool(200, -1, 64);
    parts_in_use = 4'b0001;
    sources(SOURCE_POOL, 10);

    // Case 2: partition 1 has two ways, and set 20 of slice 1 two dirty lines
    write_way_mask(1, 16'h0003);
    first_line = model.make_addr(1, 9'd20, fresh_upper());
    second_line = model.make_addr(1, 9'd20, fresh_upper());
    send(0, first_line, OP_WRITE, 0, 2'b11, 2'd1);
    send(0, second_line, OP_WRITE, 0, 2'b11, 2'd1);
    settle();

    // Slice 1 powers down while an eviction of a dirty line of set 20 waits on res2
    sink_mode[2] = SINK_HOLD;
    walk_command(CMD_POWER_DOWN, 1, 0);
    send(1, model.make_addr(1, 9'd20, fresh_upper()), OP_READ, 0, 2'b11, 2'd1);
    cycles(300);
    send(2, first_line, OP_READ, 0, 2'b11, 2'd1);
    cycles(300);
    if (res_valid[2] !== 1'b1)
      model.fail("no result is waiting on res2 while its ready is held low");
    read_status(status);
    if (int'(status[20:12]) > 20)
      model.fail($sformatf("walk pointer reached set %0d while a writeback of set 20 waited on res2", status[20:12]));

    // Case 4 while busy
    walk_command(CMD_MOVE, 0, 3, REJECT_BUSY);
    sink_mode[2] = SINK_READY;

    // Case 3: a result of set 511 waits on res3 while the walk ends
    wait_pointer(504);
    sink_mode[3] = SINK_HOLD;
    send(0, model.make_addr(1, 9'd511, fresh_upper()), OP_READ);
    cycles(400);
    if (res_valid[3] !== 1'b1)
      model.fail("no result is waiting on res3 while its ready is held low");
    read_status(status);
    if (!status[2] || !status[9])
      model.fail($sformatf("STATUS %h: slice 1 closed while res3 still held a result", status));
    sink_mode[3] = SINK_READY;
    wait_command();

    // Case 4 with slice 1 off: a move to it, and its power-down
    walk_command(CMD_MOVE, 2, 1, REJECT_DESTINATION);
    walk_command(CMD_POWER_DOWN, 1, 0, REJECT_SLICE_STATE);

    // The lines of virtual slice 1 now live in slice 2
    send(3, first_line, OP_READ, 0, 2'b11, 2'd1);
    send(3, second_line, OP_READ, 0, 2'b11, 2'd1);
    settle();
  endtask

  // Register map, locked registers, ring reset alone, frames during a core reset
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    logic [7:0] unused [8] = '{8'h05, 8'h06, 8'h07, 8'h13, 8'h18, 8'h1F, 8'h40, 8'hFF};
    watchdog_cycles = 60000;
    start(1'b0, 1'b0);

    // A command written before initialization ends is taken
    walk_command(0, 0, 0);

    // Defaults
    check_defaults("after reset");
    do
      ring_read(REG_STATUS, value);
    while (!value[0] && ring_cycle < 2000);
    if (value !== 32'h0100_0F01)
      model.fail($sformatf("STATUS after reset and one command reads %h, expected 01000f01", value));

    // Single reads 2 to 12 ring cycles behind a write. The core refreshes the
    // ring copy every three ring cycles, so the gap before each write moves it
    // one ring cycle on within that round, and the three writes at a distance
    // meet every phase of it.
    for (int distance = 2; distance <= 12; distance++)
      for (int j = 0; j < 3; j++) begin
        ring_cycles((3 - (distance + 1) % 3) % 3);
        write_set_mask(j, SET_MASK_BITS'(model.random32()));
        ring_cycles(distance - 2);
        ring_frame(1'b0, {RING_WINDOW, 8'(REG_SET_MASK + j)}, 32'h0, done, data);
        if (done && data !== 32'(model.set_mask[j]))
          model.fail($sformatf("SET_MASK %0d read %0d ring cycles after its write gave %h, expected %h", j, distance, data,
                               model.set_mask[j]));
      end

    // Every writable register reads back
    for (int j = 0; j < SET_BITS; j++)
      write_set_mask(j, SET_MASK_BITS'(model.random32()));
    for (int k = 0; k < 2; k++)
      write_slice_mask(k, SLICE_MASK_BITS'(model.random32()));
    for (int p = 0; p < PARTS; p++)
      write_way_mask(p, WAYS'(model.random32()) | 16'h0101);
    check_configuration("read back", 1'b0);

    // Read-only and unused indices
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_write(REG_REMAP, 32'h0000_001B);
    ring_write(REG_PARITY_COUNT, 32'h0000_0055);
    foreach (unused[i]) begin
      ring_write(int'(unused[i]), 32'h1234_5678);
      expect_register(int'(unused[i]), 32'h0, "unused index");
    end
    expect_register(REG_STATUS, 32'h0100_0F01, "STATUS after a write to it");
    expect_register(REG_REMAP, 32'hE4, "REMAP after a write to it");
    expect_register(REG_PARITY_COUNT, 32'h0, "PARITY_COUNT after a write to it");

    // Frames that are not the node's pass unchanged
    ring_frame(1'b0, 16'h1234, 32'hCAFE_0001, done, data);
    ring_frame(1'b1, 16'h5D00, 32'hCAFE_0002, done, data);
    ring_frame(1'b0, 16'h5C00, 32'hCAFE_0003, done, data, 1'b1);
    if (!done || data !== 32'hCAFE_0003)
      model.fail($sformatf("a read frame already done came back with done %b data %h", done, data));
    ring_frame(1'b1, 16'h5C14, 32'h0000_0000, done, data, 1'b1);
    if (!done)
      model.fail("a write frame already done came back with done clear");
    expect_register(REG_WAY_MASK, 32'(model.way_mask[0]), "WAY_MASK after a write frame that was already done");

    // Once enabled, hash masks and REMAP ignore writes
    enable_ports();
    ring_write(REG_SET_MASK + 3, 32'(~model.set_mask[3]));
    ring_write(REG_SLICE_MASK + 1, 32'(~model.slice_mask[1]));
    ring_write(REG_REMAP, 32'h0000_001B);
    ring_write(REG_CTRL, 32'h0);
    check_configuration("after writes to locked registers", 1'b1);
    fill_pool(300, -1, 32);
    parts_in_use = 4'b1111;
    sources(SOURCE_POOL, 40);
    sinks(SINK_RANDOM, 80);
    cycles(800);

    // A command write followed at once by a STATUS read; command 0 clears the rejection
    walk_command(CMD_MOVE, 2, 2, REJECT_DESTINATION);
    walk_command(0, 0, 0);

    // A ring reset alone leaves everything as it was
    ring_reset_pulse(RESET_NS);
    cycles(600);
    check_configuration("after a ring reset", 1'b1);
    read_status(value);
    if (value[27:24] != 4'(command_writes) || value[1:0] != 2'b11)
      model.fail($sformatf("STATUS after a ring reset reads %h", value));
    release_sinks();
    drain();
    parity_count_case();

    // Frames to core registers during a core reset come back with done clear
    sources(SOURCE_POOL, 40);
    cycles(200);
    fork
      core_reset_pulse(400.0);
      begin
        ring_cycles(3);
        for (int i = 0; i < 8; i++)
          ring_frame(i % 2, {RING_WINDOW, i % 2 ? 8'(REG_WAY_MASK) : 8'(REG_CTRL)}, 32'h0000_0003, done, data);
        ring_frame(1'b0, {RING_WINDOW, 8'h30}, 32'h0000_0003, done, data);
        if (!done || data !== 32'h0)
          model.fail($sformatf("a read of an unused index during a core reset came back with done %b data %h", done, data));
      end
    join
    stop_sources();
    check_defaults("after a core reset");
    enable_ports();
    fill_pool(200, -1, 32);
    sources(SOURCE_POOL, 40);
    cycles(500);
  endtask

  // Tag parity errors and PARITY_COUNT. In one set of every pipe a dirty line
  // and a clean line get a flipped parity bit (even pipes) or spare bit (odd
  // pipes). The dirty one is still used, the clean one is not, and reads
  // without allocation leave both in place. A read then refills the clean
  // line's way. Hits on the dirty line that add no sector leave its fault in
  // place, and only a change to the entry clears it. The counter passes 64.
  task automatic parity_count_case();
    logic [ADDR_BITS-1:0] dirty_line [PIPES];
    logic [ADDR_BITS-1:0] clean_line [PIPES];
    logic [ADDR_BITS-1:0] other_line [PIPES];
    logic [SET_BITS-1:0] set;
    int slice;
    int vslice;
    longint counted;
    write_way_mask(0, '1);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      vslice = vslice_in_slice(pipe / 2);
      set = random_set_of_pipe(pipe);
      dirty_line[pipe] = model.make_addr(vslice, set, fresh_upper());
      clean_line[pipe] = model.make_addr(vslice, set, fresh_upper());
      other_line[pipe] = model.make_addr(vslice, set, fresh_upper());
      send(pipe % CLIENTS, dirty_line[pipe], OP_WRITE, 0, 2'b01);
      send(pipe % CLIENTS, clean_line[pipe], OP_READ);
      send(pipe % CLIENTS, other_line[pipe], OP_READ);
    end
    settle();

    // Parity or spare bits flipped
    counted = parity_results;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      slice = pipe / 2;
      set = model.hash_set(dirty_line[pipe]);
      break_parity(slice, set, way_of(slice, dirty_line[pipe]), 30 + pipe % 2);
      break_parity(slice, set, way_of(slice, clean_line[pipe]), 30 + pipe % 2);
    end

    // Lookups of the set: hit, miss, hit
    for (int round = 0; round < 2; round++)
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        send(pipe % CLIENTS, dirty_line[pipe], OP_READ_NO_ALLOC, 0, 2'b01);
        send(pipe % CLIENTS, clean_line[pipe], OP_READ_NO_ALLOC);
        send(pipe % CLIENTS, other_line[pipe], OP_READ_NO_ALLOC);
      end

    // Clean line refilled, then hits that change nothing
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      send(pipe % CLIENTS, clean_line[pipe], OP_READ);
      send(pipe % CLIENTS, dirty_line[pipe], OP_WRITE, 0, 2'b01);
      send(pipe % CLIENTS, dirty_line[pipe], OP_READ, 0, 2'b01);
    end
    settle();
    if (parity_results - counted != 9 * PIPES)
      model.fail($sformatf("%0d results with parity errors, expected %0d", parity_results - counted, 9 * PIPES));

    // A write to the counter is ignored, and the read after it sees every result
    ring_write(REG_PARITY_COUNT, 32'h0);
    expect_register(REG_PARITY_COUNT, 32'(parity_results), "PARITY_COUNT after hits that change nothing");

    // Dirty line invalidated (even pipes) or its sector 1 written (odd pipes), then the set reads clean
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      send(pipe % CLIENTS, dirty_line[pipe], pipe % 2 ? OP_WRITE : OP_CLEAN_INVALIDATE);
      send(pipe % CLIENTS, dirty_line[pipe], OP_READ);
    end
    settle();
    if (parity_results - counted != 10 * PIPES)
      model.fail($sformatf("%0d results with parity errors, expected %0d", parity_results - counted, 10 * PIPES));
    ring_write(REG_PARITY_COUNT, 32'h0);
    expect_register(REG_PARITY_COUNT, 32'(parity_results), "PARITY_COUNT after the faulty entries were rewritten");
  endtask

  // Each reset alone and together in mid-traffic, and resets across a ring write
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    logic [ADDR_BITS-1:0] addr;
    watchdog_cycles = 200000;
    start(1'b1, 1'b0);
    for (int p = 0; p < PARTS; p++)
      write_way_mask(p, WAYS'(model.random32()) | WAYS'(1 << model.random_below(WAYS)));
    enable_ports();

    // A random start state
    parts_in_use = 4'b1111;
    fill_pool(400, -1, 40);
    sources(SOURCE_POOL, 50);
    sinks(SINK_RANDOM, 75);
    cycles(1500);

    // Ring reset alone, then a frame in its first cycle
    ring_reset_pulse(RESET_NS);
    ring_frame(1'b0, {RING_WINDOW, 8'(REG_WAY_MASK + 1)}, 32'h0, done, data);
    if (done && data !== 32'(model.way_mask[1]))
      model.fail($sformatf("first frame after a ring reset read WAY_MASK 1 as %h, expected %h", data, model.way_mask[1]));
    cycles(300);
    check_configuration("after a ring reset in mid-traffic", 1'b1);
    cycles(300);

    // Core reset alone, then a request and a frame in their first cycles
    fork
      core_reset_pulse(RESET_NS);
      begin
        wait (!rst_n);
        stop_sources();
        release_sinks();
        addr = model.make_addr(1, 9'd7, fresh_upper());
        send(0, addr, OP_WRITE);
        wait (rst_n);
        ring_write(REG_WAY_MASK + 2, 32'h0000_0F0F);
        model.set_way_mask(2, 16'h0F0F);
      end
    join
    cycles(50);
    if (outstanding.num() != 0)
      model.fail("a request was accepted before the ports were enabled after a core reset");
    expect_register(REG_WAY_MASK + 2, 32'(model.way_mask[2]), "after a core reset");
    enable_ports();
    settle();
    fill_pool(300, -1, 40);
    sources(SOURCE_POOL, 50);
    sinks(SINK_RANDOM, 75);
    cycles(1000);

    // Both resets together from a random state, then a request and a frame in their first cycles
    fork
      both_resets_pulse(RESET_NS);
      begin
        wait (!rst_n);
        stop_sources();
        release_sinks();
        send(1, model.make_addr(2, 9'd9, fresh_upper()), OP_READ);
      end
    join
    check_defaults("after both resets");
    if (outstanding.num() != 0)
      model.fail("a request was accepted before the ports were enabled after both resets");
    enable_ports();
    fill_pool(200, -1, 40);
    sources(SOURCE_POOL, 50);
    cycles(500);
    drain();

    // A reset in every core cycle of one ring write, its crossing and the refresh after it
    for (int core = 1; core >= 0; core--)
      for (int offset = 0; offset < 64; offset++)
        reset_across_write(core, offset);
    $display("resets across a ring write: %0d answered before a core reset, %0d kept and %0d lost by a ring reset",
             sweep_answered, sweep_kept, sweep_lost);
  endtask

  int sweep_answered = 0;
  int sweep_kept = 0;
  int sweep_lost = 0;

  task automatic reset_across_write(bit core, int offset);
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    write_way_mask(3, 16'h00FF);
    cycles(150);
    fork
      ring_frame(1'b1, {RING_WINDOW, 8'(REG_WAY_MASK + 3)}, 32'h0000_FF00, done, data);
      begin
        @(negedge ring_clk);
        cycles(offset);
        if (core)
          core_reset_pulse(RESET_NS);
        else
          ring_reset_pulse(RESET_NS);
      end
    join
    if (core) begin
      sweep_answered += done;
      expect_register(REG_WAY_MASK + 3, 32'h0000_FFFF, $sformatf("core reset %0d cycles into a ring write", offset));
      enable_ports();
    end else begin
      ring_read(REG_WAY_MASK + 3, value);
      if (value !== 32'h0000_00FF && value !== 32'h0000_FF00)
        model.fail($sformatf("ring reset %0d cycles into a ring write left WAY_MASK 3 at %h", offset, value));
      sweep_kept += value == 32'h0000_FF00;
      sweep_lost += value == 32'h0000_00FF;
      model.set_way_mask(3, WAYS'(value));
    end

    // Misses of partition 3 model.show which mask the core uses
    for (int i = 0; i < 4; i++)
      send(i, model.make_addr(i, SET_BITS'(model.random32()), fresh_upper()), OP_READ, 0, 2'b11, 2'd3);
    settle();
  endtask
