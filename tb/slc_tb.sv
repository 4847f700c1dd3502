// Top-level testbench of slc_top
`timescale 1ns/1ps

module slc_tb;
  import slc_pkg::*;
  import slc_tb_pkg::*;

  localparam int CMD_MOVE = 1;
  localparam int CMD_POWER_DOWN = 2;
  localparam int CMD_POWER_UP = 3;
  localparam int REJECT_BUSY = 0;
  localparam int REJECT_DESTINATION = 1;
  localparam int REJECT_SLICE_STATE = 2;

  // Traffic sources and result sinks
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_SPREAD = 1;
  localparam int SOURCE_UNIFORM = 2;
  localparam int SOURCE_POOL = 3;
  localparam int SOURCE_SCRIPT = 4;
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;
  localparam int SINK_BURST = 3;

  // Minimum reset length: 8 ring periods, longer than 16 core periods at 1.25 ns
  localparam real RESET_NS = 80.0;

  // Request to result without contention, in core cycles
  localparam int LATENCY = 9;
  localparam int LATENCY_LIMIT = 10;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [PART_BITS-1:0] part;
    logic [OP_BITS-1:0] op;
    int gap;
  } stimulus_t;

  typedef struct {
    int pipe;
    int client;
    longint accepted;
    int latency;
    longint transferred;
    result_t result;
  } timing_t;

  slc_model model = new();

  // Clocks, resets and test inputs
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  real period_ns = 1.25;
  real ring_half_ns = 5.0173;

  // Client ports
  logic req_valid [CLIENTS];
  logic req_ready [CLIENTS];
  logic [ADDR_BITS-1:0] req_addr [CLIENTS];
  logic [PART_BITS-1:0] req_part [CLIENTS];
  logic [OP_BITS-1:0] req_op [CLIENTS];
  logic [ID_BITS-1:0] req_id [CLIENTS];

  // Result ports
  logic res_valid [PIPES];
  logic res_ready [PIPES];
  logic res_kind [PIPES];
  logic [CLIENT_BITS-1:0] res_client [PIPES];
  logic [ID_BITS-1:0] res_id [PIPES];
  logic [OP_BITS-1:0] res_op [PIPES];
  logic [ADDR_BITS-1:0] res_addr [PIPES];
  logic [SET_BITS-1:0] res_set [PIPES];
  logic res_hit [PIPES];
  logic [1:0] res_fetch [PIPES];
  logic [WAY_BITS-1:0] res_way [PIPES];
  logic res_fill [PIPES];
  logic res_victim_valid [PIPES];
  logic [1:0] res_victim_dirty [PIPES];
  logic [ADDR_BITS-1:0] res_victim_addr [PIPES];
  logic res_parity_error [PIPES];

  // Ring ports
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_done = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_done;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  slc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_addr(req_addr[0]),
    .req0_part(req_part[0]),
    .req0_op(req_op[0]),
    .req0_id(req_id[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_addr(req_addr[1]),
    .req1_part(req_part[1]),
    .req1_op(req_op[1]),
    .req1_id(req_id[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_addr(req_addr[2]),
    .req2_part(req_part[2]),
    .req2_op(req_op[2]),
    .req2_id(req_id[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_addr(req_addr[3]),
    .req3_part(req_part[3]),
    .req3_op(req_op[3]),
    .req3_id(req_id[3]),
    .res0_valid(res_valid[0]),
    .res0_ready(res_ready[0]),
    .res0_kind(res_kind[0]),
    .res0_client(res_client[0]),
    .res0_id(res_id[0]),
    .res0_op(res_op[0]),
    .res0_addr(res_addr[0]),
    .res0_set(res_set[0]),
    .res0_hit(res_hit[0]),
    .res0_fetch(res_fetch[0]),
    .res0_way(res_way[0]),
    .res0_fill(res_fill[0]),
    .res0_victim_valid(res_victim_valid[0]),
    .res0_victim_dirty(res_victim_dirty[0]),
    .res0_victim_addr(res_victim_addr[0]),
    .res0_parity_error(res_parity_error[0]),
    .res1_valid(res_valid[1]),
    .res1_ready(res_ready[1]),
    .res1_kind(res_kind[1]),
    .res1_client(res_client[1]),
    .res1_id(res_id[1]),
    .res1_op(res_op[1]),
    .res1_addr(res_addr[1]),
    .res1_set(res_set[1]),
    .res1_hit(res_hit[1]),
    .res1_fetch(res_fetch[1]),
    .res1_way(res_way[1]),
    .res1_fill(res_fill[1]),
    .res1_victim_valid(res_victim_valid[1]),
    .res1_victim_dirty(res_victim_dirty[1]),
    .res1_victim_addr(res_victim_addr[1]),
    .res1_parity_error(res_parity_error[1]),
    .res2_valid(res_valid[2]),
    .res2_ready(res_ready[2]),
    .res2_kind(res_kind[2]),
    .res2_client(res_client[2]),
    .res2_id(res_id[2]),
    .res2_op(res_op[2]),
    .res2_addr(res_addr[2]),
    .res2_set(res_set[2]),
    .res2_hit(res_hit[2]),
    .res2_fetch(res_fetch[2]),
    .res2_way(res_way[2]),
    .res2_fill(res_fill[2]),
    .res2_victim_valid(res_victim_valid[2]),
    .res2_victim_dirty(res_victim_dirty[2]),
    .res2_victim_addr(res_victim_addr[2]),
    .res2_parity_error(res_parity_error[2]),
    .res3_valid(res_valid[3]),
    .res3_ready(res_ready[3]),
    .res3_kind(res_kind[3]),
    .res3_client(res_client[3]),
    .res3_id(res_id[3]),
    .res3_op(res_op[3]),
    .res3_addr(res_addr[3]),
    .res3_set(res_set[3]),
    .res3_hit(res_hit[3]),
    .res3_fetch(res_fetch[3]),
    .res3_way(res_way[3]),
    .res3_fill(res_fill[3]),
    .res3_victim_valid(res_victim_valid[3]),
    .res3_victim_dirty(res_victim_dirty[3]),
    .res3_victim_addr(res_victim_addr[3]),
    .res3_parity_error(res_parity_error[3]),
    .res4_valid(res_valid[4]),
    .res4_ready(res_ready[4]),
    .res4_kind(res_kind[4]),
    .res4_client(res_client[4]),
    .res4_id(res_id[4]),
    .res4_op(res_op[4]),
    .res4_addr(res_addr[4]),
    .res4_set(res_set[4]),
    .res4_hit(res_hit[4]),
    .res4_fetch(res_fetch[4]),
    .res4_way(res_way[4]),
    .res4_fill(res_fill[4]),
    .res4_victim_valid(res_victim_valid[4]),
    .res4_victim_dirty(res_victim_dirty[4]),
    .res4_victim_addr(res_victim_addr[4]),
    .res4_parity_error(res_parity_error[4]),
    .res5_valid(res_valid[5]),
    .res5_ready(res_ready[5]),
    .res5_kind(res_kind[5]),
    .res5_client(res_client[5]),
    .res5_id(res_id[5]),
    .res5_op(res_op[5]),
    .res5_addr(res_addr[5]),
    .res5_set(res_set[5]),
    .res5_hit(res_hit[5]),
    .res5_fetch(res_fetch[5]),
    .res5_way(res_way[5]),
    .res5_fill(res_fill[5]),
    .res5_victim_valid(res_victim_valid[5]),
    .res5_victim_dirty(res_victim_dirty[5]),
    .res5_victim_addr(res_victim_addr[5]),
    .res5_parity_error(res_parity_error[5]),
    .res6_valid(res_valid[6]),
    .res6_ready(res_ready[6]),
    .res6_kind(res_kind[6]),
    .res6_client(res_client[6]),
    .res6_id(res_id[6]),
    .res6_op(res_op[6]),
    .res6_addr(res_addr[6]),
    .res6_set(res_set[6]),
    .res6_hit(res_hit[6]),
    .res6_fetch(res_fetch[6]),
    .res6_way(res_way[6]),
    .res6_fill(res_fill[6]),
    .res6_victim_valid(res_victim_valid[6]),
    .res6_victim_dirty(res_victim_dirty[6]),
    .res6_victim_addr(res_victim_addr[6]),
    .res6_parity_error(res_parity_error[6]),
    .res7_valid(res_valid[7]),
    .res7_ready(res_ready[7]),
    .res7_kind(res_kind[7]),
    .res7_client(res_client[7]),
    .res7_id(res_id[7]),
    .res7_op(res_op[7]),
    .res7_addr(res_addr[7]),
    .res7_set(res_set[7]),
    .res7_hit(res_hit[7]),
    .res7_fetch(res_fetch[7]),
    .res7_way(res_way[7]),
    .res7_fill(res_fill[7]),
    .res7_victim_valid(res_victim_valid[7]),
    .res7_victim_dirty(res_victim_dirty[7]),
    .res7_victim_addr(res_victim_addr[7]),
    .res7_parity_error(res_parity_error[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // The ring clock runs 0.35% slow of 10 ns and starts at a random phase, so
  // that its edges walk across the core clock cycle.
  real ring_phase_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0;
    #(ring_phase_ns);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  // Cycle count and reset history
  longint cycle = 0;
  longint ring_cycle = 0;
  int core_reset_edges = 0;
  int core_live_edges = 0;
  bit first_reset_over = 1'b0;
  int ring_live_edges = 0;
  int core_reset_ring_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    core_live_edges <= rst_n ? core_live_edges + 1 : 0;
    if (rst_n)
      first_reset_over <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_live_edges <= ring_rst_n ? ring_live_edges + 1 : 0;
    core_reset_ring_edges <= rst_n ? 0 : core_reset_ring_edges + 1;
  end

  // Test state
  string test_name;
  longint seed = 1;
  longint watchdog_cycles = 0;
  bit finished = 1'b0;

  int source_mode [CLIENTS];
  int source_rate [CLIENTS];
  stimulus_t script [CLIENTS][$];
  int spread_index [CLIENTS];
  logic [PART_BITS-1:0] spread_part = '0;
  int spread_write_percent = 50;
  int spread_hit_percent = 0;
  logic [ADDR_BITS-1:0] spread_recent [PIPES][$];
  logic [ADDR_BITS-1:0] pool [$];
  int mix_read = 40;
  int mix_write = 35;
  int mix_no_alloc = 15;
  bit random_sectors = 1'b1;
  logic [PARTS-1:0] parts_in_use = 4'b0001;
  int fresh_lines = 1;

  bit offering [CLIENTS];
  int gap_left [CLIENTS];
  request_t offered [CLIENTS];
  longint client_sequence [CLIENTS];

  int sink_mode [PIPES];
  int sink_rate [PIPES];

  request_t outstanding [longint];
  longint last_sequence [CLIENTS][PIPES];
  longint accepted_total = 0;
  longint results_total = 0;
  longint hits_total = 0;
  longint results_on_link [PIPES];
  longint parity_results = 0;
  longint parity_writebacks = 0;

  bit measuring = 1'b0;
  longint measured_cycles = 0;
  longint measured_accepts = 0;
  bit measure_latency = 1'b0;
  int worst_latency = 0;
  int best_latency = 1000;
  bit record_timing = 1'b0;
  timing_t timings [$];
  longint first_valid [PIPES];
  bit was_held [PIPES];
  result_t held_result [PIPES];
  longint ready_low_cycles [CLIENTS];

  int command_writes = 0;
  int last_reject = -1;
  bit closing = 1'b0;
  int closing_slice = 0;

  // Addresses

  function automatic logic [21:0] fresh_upper();
    fresh_lines++;
    return 22'(fresh_lines * 32'h0002_F6B5);
  endfunction

  function automatic logic [SET_BITS-1:0] random_set_of_pipe(int pipe);
    return {8'(model.random32()), 1'(pipe)};
  endfunction

  function automatic int vslice_in_slice(int slice);
    for (int v = 0; v < SLICES; v++)
      if (model.remap[v] == slice)
        return v;
    return -1;
  endfunction

  function automatic logic [OP_BITS-1:0] random_op();
    int pick;
    logic [1:0] command;
    logic [1:0] sectors;
    pick = model.random_below(100);
    if (pick < mix_read)
      command = OP_READ;
    else if (pick < mix_read + mix_write)
      command = OP_WRITE;
    else if (pick < mix_read + mix_write + mix_no_alloc)
      command = OP_READ_NO_ALLOC;
    else
      command = OP_CLEAN_INVALIDATE;
    sectors = random_sectors ? 2'(model.random32()) : 2'b11;
    return {command, sectors};
  endfunction

  function automatic logic [PART_BITS-1:0] random_part();
    logic [PART_BITS-1:0] part;
    for (int tries = 0; tries < 16; tries++) begin
      part = 2'(model.random32());
      if (parts_in_use[part])
        return part;
    end
    for (int p = 0; p < PARTS; p++)
      if (parts_in_use[p])
        return 2'(p);
    return '0;
  endfunction

  // The next request of one client, if it has one
  function automatic bit next_stimulus(int client, output stimulus_t stimulus);
    int index;
    int pipe;
    int vslice;
    stimulus.gap = 0;
    case (source_mode[client])
      SOURCE_SPREAD: begin
        // The four clients cover four different pipes in every cycle, and
        // every pipe gets one request each two cycles.
        index = spread_index[client];
        spread_index[client]++;
        pipe = 2 * ((client + (index >> 1)) % SLICES) + (index & 1);
        vslice = vslice_in_slice(pipe / 2);
        if (vslice < 0)
          vslice = pipe / 2;
        if (spread_recent[pipe].size() > 0 && model.chance(spread_hit_percent)) begin
          stimulus.addr = spread_recent[pipe][model.random_below(spread_recent[pipe].size())];
        end else begin
          stimulus.addr = model.make_addr(vslice, random_set_of_pipe(pipe), fresh_upper());
          spread_recent[pipe].push_back(stimulus.addr);
          if (spread_recent[pipe].size() > 256)
            void'(spread_recent[pipe].pop_front());
        end
        stimulus.part = spread_part;
        stimulus.op = {model.chance(spread_write_percent) ? OP_WRITE : OP_READ, 2'b11};
        return 1;
      end
      SOURCE_UNIFORM: begin
        if (!model.chance(source_rate[client]))
          return 0;
        stimulus.addr = {1'(model.random32()), model.random32()};
        stimulus.part = random_part();
        stimulus.op = random_op();
        return 1;
      end
      SOURCE_POOL: begin
        if (!model.chance(source_rate[client]) || pool.size() == 0)
          return 0;
        stimulus.addr = pool[model.random_below(pool.size())];
        stimulus.part = random_part();
        stimulus.op = random_op();
        return 1;
      end
      SOURCE_SCRIPT: begin
        if (script[client].size() == 0)
          return 0;
        stimulus = script[client].pop_front();
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // Client drivers and result monitors, all at the falling edge
  // Inputs change at the falling edge and outputs are read there, so nothing
  // races the rising edge at which the design samples.
  always @(negedge clk) begin
    stimulus_t stimulus;
    result_t seen;
    int accepted_now;
    bit in_reset;
    bit strict_reset;
    model.now_cycle = cycle;
    in_reset = !rst_n;
    // At power-up the gated slice clocks need a few edges before the reset reaches the slices
    strict_reset = !rst_n && core_reset_edges >= (first_reset_over ? 1 : 8);
    accepted_now = 0;

    // Ports during a core reset
    if (strict_reset) begin
      for (int c = 0; c < CLIENTS; c++)
        if (req_ready[c] !== 1'b0)
          model.fail($sformatf("req%0d_ready is %b during core reset", c, req_ready[c]));
      for (int p = 0; p < PIPES; p++)
        if (res_valid[p] !== 1'b0)
          model.fail($sformatf("res%0d_valid is %b during core reset", p, res_valid[p]));
    end
    if (in_reset)
      forget_traffic();

    // Clients
    for (int c = 0; c < CLIENTS; c++) begin
      if (!offering[c] && !in_reset) begin
        if (gap_left[c] > 0) begin
          gap_left[c]--;
        end else if (next_stimulus(c, stimulus)) begin
          if (stimulus.gap > 0) begin
            gap_left[c] = stimulus.gap - 1;
            stimulus.gap = 0;
            script[c].push_front(stimulus);
          end else begin
            client_sequence[c]++;
            offered[c].client = c;
            offered[c].id = int'(ID_BITS'(client_sequence[c]));
            offered[c].addr = stimulus.addr;
            offered[c].part = stimulus.part;
            offered[c].op = stimulus.op;
            offered[c].order = client_sequence[c];
            offering[c] = 1'b1;
          end
        end
      end
      req_valid[c] = offering[c];
      req_addr[c] = offering[c] ? offered[c].addr : '0;
      req_part[c] = offering[c] ? offered[c].part : '0;
      req_op[c] = offering[c] ? offered[c].op : '0;
      req_id[c] = offering[c] ? ID_BITS'(offered[c].id) : '0;
      if (req_ready[c] !== 1'b1 && req_ready[c] !== 1'b0 && core_live_edges > 4)
        model.fail($sformatf("req%0d_ready is %b", c, req_ready[c]));
      if (!req_ready[c] && !in_reset)
        ready_low_cycles[c]++;
      if (offering[c] && req_ready[c] === 1'b1 && !in_reset) begin
        offered[c].accepted = cycle;
        offered[c].accepted_ns = next_rising_ns();
        offered[c].pipes = model.candidate_pipes(offered[c].addr);
        outstanding[key(c, offered[c].id)] = offered[c];
        offering[c] = 1'b0;
        accepted_now++;
        accepted_total++;
      end
    end
    if (measuring) begin
      measured_cycles++;
      measured_accepts += accepted_now;
    end

    // Result links
    for (int p = 0; p < PIPES; p++) begin
      seen.kind = res_kind[p];
      seen.client = res_client[p];
      seen.id = res_id[p];
      seen.op = res_op[p];
      seen.addr = res_addr[p];
      seen.set = res_set[p];
      seen.hit = res_hit[p];
      seen.fetch = res_fetch[p];
      seen.way = res_way[p];
      seen.fill = res_fill[p];
      seen.victim_valid = res_victim_valid[p];
      seen.victim_dirty = res_victim_dirty[p];
      seen.victim_addr = res_victim_addr[p];
      seen.parity_error = res_parity_error[p];
      if (res_valid[p] !== 1'b1 && res_valid[p] !== 1'b0 && core_live_edges > 4)
        model.fail($sformatf("res%0d_valid is %b", p, res_valid[p]));
      if (was_held[p] && !in_reset && (res_valid[p] !== 1'b1 || seen !== held_result[p]))
        model.fail($sformatf("res%0d changed while ready was low: held %s, now valid %b %s", p, model.show(held_result[p]), res_valid[p], model.show(seen)));
      if (res_valid[p] === 1'b1 && !was_held[p])
        first_valid[p] = cycle;

      case (sink_mode[p])
        SINK_HOLD: res_ready[p] = 1'b0;
        SINK_RANDOM: res_ready[p] = model.chance(sink_rate[p]);
        SINK_BURST: res_ready[p] = cycle % 64 < 64 * sink_rate[p] / 100;
        default: res_ready[p] = 1'b1;
      endcase

      was_held[p] = res_valid[p] === 1'b1 && !res_ready[p] && !in_reset;
      held_result[p] = seen;
      if (res_valid[p] === 1'b1 && res_ready[p] && !in_reset)
        take_result(p, seen);
    end
  end

  // Handshakes seen at the falling edge complete at the next rising edge
  function automatic real next_rising_ns();
    return $realtime + period_ns / 2.0;
  endfunction

  function automatic longint key(int client, int id);
    return (longint'(client) << 32) | longint'(id);
  endfunction

  // A core reset loses every request in flight
  function automatic void forget_traffic();
    outstanding.delete();
    for (int c = 0; c < CLIENTS; c++) begin
      offering[c] = 1'b0;
      gap_left[c] = 0;
      for (int p = 0; p < PIPES; p++)
        last_sequence[c][p] = 0;
    end
    for (int p = 0; p < PIPES; p++)
      was_held[p] = 1'b0;
  endfunction

  function automatic void take_result(int pipe, result_t seen);
    request_t request;
    longint name;
    int latency;
    results_total++;
    results_on_link[pipe]++;
    if (seen.parity_error) begin
      parity_results++;
      if (seen.kind == RESULT_FLUSH)
        parity_writebacks++;
    end
    if (seen.kind == RESULT_FLUSH) begin
      if (record_timing)
        timings.push_back('{pipe, -1, 0, 0, cycle, seen});
      model.check_writeback(pipe, seen);
      return;
    end
    name = key(int'(seen.client), int'(seen.id));
    if (!outstanding.exists(name)) begin
      model.fail($sformatf("res%0d gave a result that no request is waiting for: %s", pipe, model.show(seen)));
      return;
    end
    request = outstanding[name];
    outstanding.delete(name);

    // Stage H steers a request, and a request can wait in its client queue
    // past the start of a walk. The pipes of both moments are allowed.
    request.pipes |= model.candidate_pipes(request.addr);
    if (!request.pipes[pipe])
      model.fail($sformatf("res%0d answered %h, which belongs on pipes %b", pipe, request.addr, request.pipes));
    if (request.order <= last_sequence[request.client][pipe])
      model.fail($sformatf("res%0d answered request %0d of client %0d after its request %0d", pipe, request.order, request.client,
                     last_sequence[request.client][pipe]));
    last_sequence[request.client][pipe] = request.order;
    model.check_lookup(pipe, request, seen, next_rising_ns());
    if (seen.hit)
      hits_total++;
    latency = int'(first_valid[pipe] - request.accepted);
    if (measure_latency && latency > worst_latency)
      worst_latency = latency;
    if (measure_latency && latency < best_latency)
      best_latency = latency;
    if (record_timing)
      timings.push_back('{pipe, request.client, request.accepted, latency, cycle, seen});
  endfunction

  // Waits

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic bit sources_quiet();
    for (int c = 0; c < CLIENTS; c++)
      if (offering[c] || script[c].size() > 0 || gap_left[c] > 0)
        return 0;
    return 1;
  endfunction

  task automatic stop_sources();
    for (int c = 0; c < CLIENTS; c++)
      if (source_mode[c] != SOURCE_SCRIPT)
        source_mode[c] = SOURCE_IDLE;
  endtask

  task automatic release_sinks();
    for (int p = 0; p < PIPES; p++)
      sink_mode[p] = SINK_READY;
  endtask

  // Every request offered so far gets its result
  task automatic drain(int limit = 20000);
    int waited;
    stop_sources();
    waited = 0;
    while (!(sources_quiet() && outstanding.num() == 0)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("%0d requests still have no result after %0d cycles", outstanding.num(), limit));
        foreach (outstanding[name]) begin
          $display("  waiting: client %0d id %0d addr %h pipes %b accepted at %0d", outstanding[name].client,
                   outstanding[name].id, outstanding[name].addr, outstanding[name].pipes, outstanding[name].accepted);
          break;
        end
        return;
      end
    end
    for (int c = 0; c < CLIENTS; c++)
      source_mode[c] = SOURCE_IDLE;
  endtask

  // Register ring master

  // One process drives the ring, so that the frame logic exists once and
  // the tasks below only post a request and wait for its reply.
  bit ring_request = 1'b0;
  bit ring_request_write = 1'b0;
  bit ring_request_done_in = 1'b0;
  bit ring_request_retry = 1'b0;
  logic [15:0] ring_request_addr = '0;
  logic [31:0] ring_request_data = '0;
  bit ring_reply_done = 1'b0;
  logic [31:0] ring_reply_data = '0;

  // Reads behind a write
  // The ring ports are the node's own, so a frame driven at a falling edge
  // reaches the node at the next rising edge, and ring_cycle counts that edge
  // by the falling edge after it. With the func clocks and no reset since the
  // latest answered write, a read that reaches the node this many ring cycles
  // after that write must be answered.
  localparam int READ_BEHIND_WRITE_LIMIT = 9;
  int reset_count = 0;
  longint write_edge = -1;
  int write_resets = 0;
  int read_wait_worst = -1;
  int read_refused_worst = -1;

  always @(negedge rst_n or negedge ring_rst_n)
    reset_count++;

  initial begin
    bit node_live;
    bit core_held;
    bit out_of_reset;
    int resets;
    bit ours;
    bit done;
    int tries;
    real answered_ns;
    forever begin
      wait (ring_request);
      tries = 0;
      do begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_write = ring_request_write;
        ring_in_done = ring_request_done_in;
        ring_in_addr = ring_request_addr;
        ring_in_data = ring_request_data;
        @(posedge ring_clk);
        answered_ns = $realtime;
        node_live = ring_live_edges >= 2 && ring_rst_n;
        core_held = core_reset_ring_edges >= 2 && !rst_n;
        out_of_reset = rst_n && ring_rst_n;
        resets = reset_count;
        @(negedge ring_clk);
        done = ring_out_done === 1'b1;
        ours = ring_request_addr[15:8] == RING_WINDOW && !ring_request_done_in;
        check_frame(ours, done, node_live, core_held);
        if (ours && done && is_register(ring_request_addr[7:0]))
          model.frame_answered(answered_ns, ring_request_write, int'(ring_request_addr[7:0]));
        if (ours && is_register(ring_request_addr[7:0]))
          check_read_behind_write(done, tries > 0, ring_cycle, out_of_reset, resets);
        ring_in_valid = 1'b0;
        ring_in_write = 1'b0;
        ring_in_done = 1'b0;
        ring_in_addr = '0;
        ring_in_data = '0;
        tries++;
      end while (ring_request_retry && !done && tries < 400);
      if (ring_request_retry && !done)
        model.fail($sformatf("ring %s of register %h never came back done", ring_request_write ? "write" : "read",
                       ring_request_addr));
      ring_reply_done = done;
      ring_reply_data = ring_out_data;
      ring_request = 1'b0;
    end
  end

  // Every frame comes back one ring cycle later; only the node's own may change
  function automatic void check_frame(bit ours, bit done, bit node_live, bit core_held);
    string name;
    name = $sformatf("ring frame %s %h", ring_request_write ? "write" : "read", ring_request_addr);
    if (ring_out_valid !== 1'b1 || ring_out_write !== ring_request_write || ring_out_addr !== ring_request_addr)
      model.fail($sformatf("%s came back as valid %b write %b addr %h", name, ring_out_valid, ring_out_write, ring_out_addr));
    if ((!ours || !done || ring_request_write) && ring_out_data !== ring_request_data)
      model.fail($sformatf("%s came back with data %h, sent %h (done %b)", name, ring_out_data, ring_request_data, ring_out_done));
    if (!ours && ring_out_done !== ring_request_done_in)
      model.fail($sformatf("%s, not the node's, came back with done %b", name, ring_out_done));
    if (ours && ring_out_done !== 1'b0 && ring_out_done !== 1'b1)
      model.fail($sformatf("%s came back with done %b", name, ring_out_done));
    if (ours && done && !node_live)
      model.fail($sformatf("%s was answered while the ring node was in reset", name));
    if (ours && done && core_held && is_register(ring_request_addr[7:0]))
      model.fail($sformatf("%s was answered during a core reset", name));
  endfunction

  // The ring clock runs 0.35% slow, so the func clocks are matched within 1%.
  function automatic bit func_clocks();
    return !test_mode && !scan_en && period_ns > 1.25 * 0.99 && period_ns < 1.25 * 1.01 && ring_half_ns > 5.0 * 0.99
           && ring_half_ns < 5.0 * 1.01;
  endfunction

  // Distances in ring cycles from the latest answered write to a register,
  // counted where the frames reach the node. A read that waited came back not
  // done at least once before its answer.
  function automatic void check_read_behind_write(bit done, bit waited, longint node_edge, bit out_of_reset, int resets);
    int distance;
    if (ring_request_write) begin
      if (done) begin
        write_edge = out_of_reset ? node_edge : -1;
        write_resets = resets;
      end
      return;
    end
    if (write_edge < 0 || !out_of_reset || resets != write_resets || !func_clocks())
      return;
    distance = int'(node_edge - write_edge);
    if (!done && distance > read_refused_worst)
      read_refused_worst = distance;
    if (!done && distance >= READ_BEHIND_WRITE_LIMIT)
      model.fail($sformatf("ring read of register %h reached the node %0d ring cycles after the latest answered write and came back not done",
                           ring_request_addr, distance));
    if (done && waited && distance > read_wait_worst)
      read_wait_worst = distance;
  endfunction

  task automatic ring_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit retry,
                             input bit done_in, output bit done, output logic [31:0] read_data);
    wait (!ring_request);
    ring_request_write = write;
    ring_request_addr = addr;
    ring_request_data = data;
    ring_request_retry = retry;
    ring_request_done_in = done_in;
    ring_request = 1'b1;
    wait (!ring_request);
    done = ring_reply_done;
    read_data = ring_reply_data;
  endtask

  // One frame: returns whether it came back done, and its data
  task automatic ring_frame(input bit write, input logic [15:0] addr, input logic [31:0] data, output bit done,
                            output logic [31:0] read_data, input bit done_in = 1'b0);
    ring_access(write, addr, data, 1'b0, done_in, done, read_data);
  endtask

  function automatic bit is_register(logic [7:0] index);
    return index <= REG_PARITY_COUNT || (index >= REG_SET_MASK && index < REG_SET_MASK + SET_BITS)
           || (index >= REG_SLICE_MASK && index < REG_SLICE_MASK + 2) || (index >= REG_WAY_MASK && index < REG_WAY_MASK + PARTS);
  endfunction

  task automatic ring_write(int index, logic [31:0] data);
    bit done;
    logic [31:0] ignored;
    ring_access(1'b1, {RING_WINDOW, 8'(index)}, data, 1'b1, 1'b0, done, ignored);
  endtask

  task automatic ring_read(int index, output logic [31:0] data);
    bit done;
    ring_access(1'b0, {RING_WINDOW, 8'(index)}, 32'hDEAD_BEEF, 1'b1, 1'b0, done, data);
  endtask

  task automatic expect_register(int index, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(index, data);
    if (data !== expected)
      model.fail($sformatf("%s: register %h reads %h, expected %h", what, index, data, expected));
  endtask

  // Configuration

  task automatic write_set_mask(int j, logic [SET_MASK_BITS-1:0] mask);
    ring_write(REG_SET_MASK + j, 32'(mask));
    model.set_mask[j] = mask;
  endtask

  task automatic write_slice_mask(int k, logic [SLICE_MASK_BITS-1:0] mask);
    ring_write(REG_SLICE_MASK + k, 32'(mask));
    model.slice_mask[k] = mask;
  endtask

  // The read after the write settles it
  task automatic write_way_mask(int part, logic [WAYS-1:0] mask);
    model.post_way_mask(part, mask);
    ring_write(REG_WAY_MASK + part, 32'(mask));
    expect_register(REG_WAY_MASK + part, 32'(mask), "WAY_MASK read after its write");
  endtask

  task automatic random_hash_masks();
    for (int j = 0; j < SET_BITS; j++)
      write_set_mask(j, model.chance(50) ? '0 : SET_MASK_BITS'(model.random32() & model.random32()));
    for (int k = 0; k < 2; k++)
      write_slice_mask(k, model.chance(30) ? '0 : SLICE_MASK_BITS'(model.random32() & model.random32()));
  endtask

  function automatic logic [31:0] status_now(bit busy);
    logic [31:0] value;
    value = '0;
    value[0] = 1'b1;
    value[1] = 1'b1;
    value[2] = busy;
    if (last_reject >= 0) begin
      value[3] = 1'b1;
      value[5:4] = 2'(last_reject);
    end
    for (int s = 0; s < SLICES; s++)
      value[8+s] = model.slice_on[s];
    value[27:24] = 4'(command_writes);
    return value;
  endfunction

  function automatic logic [31:0] remap_word();
    logic [31:0] value;
    value = '0;
    for (int v = 0; v < SLICES; v++)
      value[2*v +: 2] = 2'(model.remap[v]);
    return value;
  endfunction

  // Reset, configure and enable
  task automatic start(bit random_masks = 1'b0, bit enable = 1'b1);
    logic [31:0] status;
    for (int c = 0; c < CLIENTS; c++) begin
      source_mode[c] = SOURCE_IDLE;
      script[c].delete();
    end
    release_sinks();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 20.0);
    @(posedge ring_clk);
    #(ring_half_ns * 0.3);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    restart_model();
    if (random_masks)
      random_hash_masks();
    if (enable)
      enable_ports();
  endtask

  function automatic void restart_model();
    model.reset_model();
    parity_results = 0;
    command_writes = 0;
    last_reject = -1;
    closing = 1'b0;
  endfunction

  task automatic enable_ports();
    logic [31:0] status;
    int waited;
    ring_write(REG_CTRL, 32'h1);
    waited = 0;
    do begin
      ring_read(REG_STATUS, status);
      waited++;
      if (waited > 100) begin
        model.fail($sformatf("STATUS never shows init_done and enable: %h", status));
        return;
      end
    end while (status[1:0] != 2'b11);
    waited = 0;
    while (!(req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3])) begin
      cycles(1);
      waited++;
      if (waited > 100) begin
        model.fail("client ports are not ready after init_done and enable");
        return;
      end
    end
  endtask

  // Walker commands

  // The model.walks of a command, or the reason why it must be rejected
  function automatic int plan_command(int command, int target, int destination, output walk_t planned[$]);
    int running;
    int found;
    planned.delete();
    if (model.walks.size() > 0 || closing)
      return REJECT_BUSY;
    running = 0;
    for (int s = 0; s < SLICES; s++)
      running += model.slice_on[s];
    case (command)
      CMD_MOVE: begin
        if (!model.slice_on[destination] || model.remap[target] == destination)
          return REJECT_DESTINATION;
        planned.push_back('{target, model.remap[target], destination});
      end
      CMD_POWER_DOWN: begin
        if (!model.slice_on[target] || running == 1)
          return REJECT_SLICE_STATE;
        found = -1;
        for (int step = 1; step < SLICES; step++)
          if (found < 0 && model.slice_on[(target + step) % SLICES])
            found = (target + step) % SLICES;
        for (int v = 0; v < SLICES; v++)
          if (model.remap[v] == target)
            planned.push_back('{v, target, found});
      end
      CMD_POWER_UP: begin
        if (model.slice_on[target])
          return REJECT_SLICE_STATE;
        if (model.remap[target] != target)
          planned.push_back('{target, model.remap[target], target});
      end
      default: return -1;
    endcase
    return -1;
  endfunction

  // Send a command, then read STATUS at once: it must already model.show the command
  task automatic walk_command(int command, int target, int destination, int expect_reject = -1);
    walk_t planned[$];
    int reject;
    logic [31:0] status;
    reject = plan_command(command, target, destination, planned);
    if (reject != expect_reject)
      model.fail($sformatf("testbench: command %0d %0d %0d plans reject %0d, test expects %0d", command, target, destination,
                     reject, expect_reject));
    if (reject < 0) begin
      if (command == CMD_POWER_UP)
        model.slice_on[target] = 1'b1;
      if (command == CMD_POWER_DOWN) begin
        closing = 1'b1;
        closing_slice = target;
      end
      model.plan_walks(planned);
    end
    ring_write(REG_WALK_CMD, 32'(command | target << 2 | destination << 4));
    command_writes++;
    last_reject = reject;
    ring_read(REG_STATUS, status);
    if (status[27:24] != 4'(command_writes))
      model.fail($sformatf("STATUS right after a command shows count %0d, expected %0d", status[27:24], 4'(command_writes)));
    if (reject >= 0) begin
      if (!status[3] || status[5:4] != 2'(reject))
        model.fail($sformatf("STATUS %h after a command that must be rejected with code %0d", status, reject));
    end else begin
      if (status[3] || (planned.size() > 0 && !status[2]))
        model.fail($sformatf("STATUS %h right after an accepted command", status));
    end
    expect_register(REG_WALK_CMD, 32'(command | target << 2 | destination << 4), "WALK_CMD");
    $display("cycle %0d: command %0d target %0d destination %0d %s", cycle, command, target, destination,
             reject < 0 ? "accepted" : $sformatf("rejected with code %0d", reject));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // Poll STATUS until the walker is idle, then close the command in the model
  task automatic wait_command(int limit = 200000);
    logic [31:0] status;
    longint started;
    started = cycle;
    do begin
      ring_cycles(8);
      read_status(status);
      if (cycle - started > limit) begin
        model.fail($sformatf("walk command still busy after %0d cycles, STATUS %h", limit, status));
        return;
      end
    end while (status[2]);
    while (model.walks.size() > 0)
      model.end_walk();
    if (closing)
      model.slice_on[closing_slice] = 1'b0;
    closing = 1'b0;
    if (status !== status_now(1'b0))
      model.fail($sformatf("STATUS after a command reads %h, expected %h", status, status_now(1'b0)));
    expect_register(REG_REMAP, remap_word(), "REMAP after a command");
    $display("cycle %0d: command done in %0d cycles, remap %h, %0d writebacks so far", cycle, cycle - started, remap_word(),
             model.writebacks);
  endtask

  task automatic wait_pointer(int at_least, int limit = 100000);
    logic [31:0] status;
    longint started;
    started = cycle;
    do begin
      ring_cycles(4);
      read_status(status);
      if (cycle - started > limit) begin
        model.fail($sformatf("walk pointer did not reach %0d in %0d cycles, STATUS %h", at_least, limit, status));
        return;
      end
    end while (status[2] && int'(status[20:12]) < at_least);
  endtask

  // Tag faults

  // Way that holds a line in the model, or -1
  function automatic int way_of(int slice, logic [ADDR_BITS-1:0] addr);
    logic [SET_BITS-1:0] set;
    set_state_t state;
    set = model.hash_set(addr);
    state = model.hypothesis[slice][set][0];
    for (int w = 0; w < WAYS; w++)
      if (model.usable(state.entries[w]) && state.entries[w][TAG_BITS-1:0] == addr[32:9])
        return w;
    return -1;
  endfunction

  // Flip stored bits in the tag macro word that holds way key_way of a set,
  // and the same bits in the model. Way w of local set s is lane w mod 4 of
  // word s in one macro, beside the other ways of its group of four, so
  // flips[k] lands on way 4 * (key_way / 4) + k. The macro is found by the
  // entry of key_way, which must have drained from the write buffer.
  task automatic flip_tag_bits(int slice, logic [SET_BITS-1:0] set, int key_way, logic [3:0][ENTRY_BITS-1:0] flips);
    logic [ENTRY_BITS-1:0] key;
    int unsigned applied;
    int group;
    if (model.hypotheses[slice][set] != 1) begin
      model.fail($sformatf("testbench: slice %0d set %0d has %0d possible states for a tag fault", slice, set,
                           model.hypotheses[slice][set]));
      return;
    end
    key = model.hypothesis[slice][set][0].entries[key_way];
    cycles(4);
    applied = fakeram_256x128_faults::fault_applied;
    fakeram_256x128_faults::fault_word = set[SET_BITS-1:1];
    fakeram_256x128_faults::fault_key_lane = 2'(key_way % 4);
    fakeram_256x128_faults::fault_key_entry = key;
    fakeram_256x128_faults::fault_flips = flips;
    fakeram_256x128_faults::fault_posted++;
    cycles(2);
    if (fakeram_256x128_faults::fault_applied != applied + 1) begin
      model.fail($sformatf("testbench: %0d tag macros took the fault at slice %0d set %0d way %0d, entry %h",
                           fakeram_256x128_faults::fault_applied - applied, slice, set, key_way, key));
      return;
    end
    group = key_way / 4 * 4;
    for (int k = 0; k < 4; k++)
      model.hypothesis[slice][set][0].entries[group + k] ^= flips[k];
  endtask

  // Flip one bit of the entry in one way, the parity bit unless told
  task automatic break_parity(int slice, logic [SET_BITS-1:0] set, int way, int position = 30);
    logic [3:0][ENTRY_BITS-1:0] flips;
    if (way < 0) begin
      model.fail($sformatf("testbench: no line to break in slice %0d set %0d", slice, set));
      return;
    end
    flips = '0;
    flips[way % 4] = ENTRY_BITS'(1) << position;
    flip_tag_bits(slice, set, way, flips);
  endtask

  // Pools of addresses

  task automatic fill_pool(int count, int vslice_choice, int sets, int pipe_choice = -1);
    logic [SET_BITS-1:0] set_list [$];
    logic [SET_BITS-1:0] set;
    int vslice;
    pool.delete();
    for (int i = 0; i < sets; i++) begin
      set = SET_BITS'(model.random32());
      if (pipe_choice >= 0)
        set[0] = 1'(pipe_choice);
      set_list.push_back(set);
    end
    for (int i = 0; i < count; i++) begin
      vslice = vslice_choice >= 0 ? vslice_choice : model.random_below(SLICES);
      pool.push_back(model.make_addr(vslice, set_list[model.random_below(sets)], fresh_upper()));
    end
  endtask

  task automatic sources(int mode, int rate);
    for (int c = 0; c < CLIENTS; c++) begin
      source_mode[c] = mode;
      source_rate[c] = rate;
    end
  endtask

  task automatic sinks(int mode, int rate);
    for (int p = 0; p < PIPES; p++) begin
      sink_mode[p] = mode;
      sink_rate[p] = rate;
    end
  endtask

  function automatic stimulus_t make_stimulus(logic [ADDR_BITS-1:0] addr, logic [1:0] command, int gap = 0,
                                              logic [1:0] sectors = 2'b11, logic [PART_BITS-1:0] part = '0);
    stimulus_t stimulus;
    stimulus.addr = addr;
    stimulus.op = {command, sectors};
    stimulus.part = part;
    stimulus.gap = gap;
    return stimulus;
  endfunction

  task automatic send(int client, logic [ADDR_BITS-1:0] addr, logic [1:0] command, int gap = 0,
                      logic [1:0] sectors = 2'b11, logic [PART_BITS-1:0] part = '0);
    source_mode[client] = SOURCE_SCRIPT;
    script[client].push_back(make_stimulus(addr, command, gap, sectors, part));
  endtask

  // Wait until the scripts are sent and answered
  task automatic settle(int limit = 20000);
    int waited;
    waited = 0;
    while (!(sources_quiet() && outstanding.num() == 0)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("%0d requests have no result after %0d cycles", outstanding.num(), limit));
        return;
      end
    end
  endtask

  // Throughput over a window
  task automatic measure(int window, output real rate);
    measured_cycles = 0;
    measured_accepts = 0;
    measuring = 1'b1;
    cycles(window);
    measuring = 1'b0;
    rate = real'(measured_accepts) / real'(measured_cycles);
  endtask

  // Resets

  // Assert in the first half of a cycle, so that the bench sees the reset at
  // the falling edge before it counts any transfer of that cycle.
  task automatic core_reset_pulse(real length_ns);
    @(posedge clk);
    #(period_ns * 0.1 + period_ns * 0.3 * real'(model.random_below(100)) / 100.0);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    restart_model();
  endtask

  task automatic ring_reset_pulse(real length_ns);
    @(posedge ring_clk);
    #(ring_half_ns * 0.1 + ring_half_ns * 0.8 * real'(model.random_below(100)) / 100.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse(real length_ns);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    restart_model();
  endtask

  // Default register values after a core reset
  task automatic check_defaults(string what);
    expect_register(REG_CTRL, 32'h0, what);
    expect_register(REG_WALK_CMD, 32'h0, what);
    expect_register(REG_REMAP, 32'hE4, what);
    expect_register(REG_PARITY_COUNT, 32'h0, what);
    for (int j = 0; j < SET_BITS; j++)
      expect_register(REG_SET_MASK + j, 32'h0, what);
    for (int k = 0; k < 2; k++)
      expect_register(REG_SLICE_MASK + k, 32'h0, what);
    for (int p = 0; p < PARTS; p++)
      expect_register(REG_WAY_MASK + p, 32'(WAYS'('1)), what);
  endtask

  // Configuration as the model holds it
  task automatic check_configuration(string what, bit enabled);
    expect_register(REG_CTRL, 32'(enabled), what);
    expect_register(REG_REMAP, remap_word(), what);
    for (int j = 0; j < SET_BITS; j++)
      expect_register(REG_SET_MASK + j, 32'(model.set_mask[j]), what);
    for (int k = 0; k < 2; k++)
      expect_register(REG_SLICE_MASK + k, 32'(model.slice_mask[k]), what);
    for (int p = 0; p < PARTS; p++)
      expect_register(REG_WAY_MASK + p, 32'(model.way_mask[p]), what);
  endtask

  // Tests
  `include "slc_tb_tests.svh"

  // Watchdog
  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle > watchdog_cycles);
    if (!finished) begin
      model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    for (int c = 0; c < CLIENTS; c++) begin
      req_valid[c] = 1'b0;
      req_addr[c] = '0;
      req_part[c] = '0;
      req_op[c] = '0;
      req_id[c] = '0;
      source_mode[c] = SOURCE_IDLE;
      source_rate[c] = 100;
      offering[c] = 1'b0;
      gap_left[c] = 0;
      client_sequence[c] = 0;
      spread_index[c] = 0;
      ready_low_cycles[c] = 0;
    end
    for (int p = 0; p < PIPES; p++) begin
      res_ready[p] = 1'b1;
      sink_mode[p] = SINK_READY;
      sink_rate[p] = 100;
      was_held[p] = 1'b0;
      first_valid[p] = 0;
      results_on_link[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model.seed_random(longint'(seed) * 1000003 + longint'(test_name.len()));
    ring_phase_ns = 10.0 * real'(model.random_below(1000)) / 1000.0;
    restart_model();
    watchdog_cycles = 0;
    $display("test %s seed %0d period %.3f ns, ring %.4f ns from %.3f ns", test_name, seed, period_ns, 2.0 * ring_half_ns,
             ring_phase_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "same_set": test_same_set();
      "write_buffer": test_write_buffer();
      "review": test_review();
      "ways": test_ways();
      "walk": test_walk();
      "power": test_power();
      "ring": test_ring();
      "resets": test_resets();
      default: model.fail($sformatf("no test named %s", test_name));
    endcase

    drain();
    finished = 1'b1;
    $display("ring reads behind a write: answered at most %0d ring cycles after it, left not done at most %0d after it",
             read_wait_worst, read_refused_worst);
    $display("%0d requests, %0d results, %0d hits, %0d writebacks, %0d cycles", accepted_total, results_total, hits_total,
             model.writebacks, cycle);
    if (model.errors == 0 && outstanding.num() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
