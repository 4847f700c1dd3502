// Formal wrapper of slc_slice: reset gate of the eight handshake outputs
module slc_slice_reset_gate
  import slc_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // scan
  input logic scan_en,
  input logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // configuration
  input logic [PARTS*WAYS-1:0] cfg_way_mask,
  input logic [9*SET_MASK_BITS-1:0] cfg_set_mask,
  input logic [2*SLICE_MASK_BITS-1:0] cfg_slice_mask,

  // pipe 0 request lanes
  input logic lane0_p0_valid,
  input logic [CLIENT_BITS-1:0] lane0_p0_client,
  input logic [ADDR_BITS-1:0] lane0_p0_addr,
  input logic [LOCAL_SET_BITS-1:0] lane0_p0_set,
  input logic [PART_BITS-1:0] lane0_p0_part,
  input logic [OP_BITS-1:0] lane0_p0_op,
  input logic [ID_BITS-1:0] lane0_p0_id,
  input logic lane1_p0_valid,
  input logic lane1_p0_flush,
  input logic [CLIENT_BITS-1:0] lane1_p0_client,
  input logic [ADDR_BITS-1:0] lane1_p0_addr,
  input logic [LOCAL_SET_BITS-1:0] lane1_p0_set,
  input logic [PART_BITS-1:0] lane1_p0_part,
  input logic [OP_BITS-1:0] lane1_p0_op,
  input logic [ID_BITS-1:0] lane1_p0_id,
  input logic [WAY_BITS-1:0] lane1_p0_way,
  input logic [SLICE_BITS-1:0] lane1_p0_vslice,
  output logic p0_credit,
  output logic p0_flush_ack,
  output logic p0_parity_error,

  // pipe 1 request lanes
  input logic lane0_p1_valid,
  input logic [CLIENT_BITS-1:0] lane0_p1_client,
  input logic [ADDR_BITS-1:0] lane0_p1_addr,
  input logic [LOCAL_SET_BITS-1:0] lane0_p1_set,
  input logic [PART_BITS-1:0] lane0_p1_part,
  input logic [OP_BITS-1:0] lane0_p1_op,
  input logic [ID_BITS-1:0] lane0_p1_id,
  input logic lane1_p1_valid,
  input logic lane1_p1_flush,
  input logic [CLIENT_BITS-1:0] lane1_p1_client,
  input logic [ADDR_BITS-1:0] lane1_p1_addr,
  input logic [LOCAL_SET_BITS-1:0] lane1_p1_set,
  input logic [PART_BITS-1:0] lane1_p1_part,
  input logic [OP_BITS-1:0] lane1_p1_op,
  input logic [ID_BITS-1:0] lane1_p1_id,
  input logic [WAY_BITS-1:0] lane1_p1_way,
  input logic [SLICE_BITS-1:0] lane1_p1_vslice,
  output logic p1_credit,
  output logic p1_flush_ack,
  output logic p1_parity_error,

  // pipe 0 result link
  output logic res0_valid,
  input logic res0_ready,
  output logic res0_kind,
  output logic [CLIENT_BITS-1:0] res0_client,
  output logic [ID_BITS-1:0] res0_id,
  output logic [OP_BITS-1:0] res0_op,
  output logic [ADDR_BITS-1:0] res0_addr,
  output logic [SET_BITS-1:0] res0_set,
  output logic res0_hit,
  output logic [1:0] res0_fetch,
  output logic [WAY_BITS-1:0] res0_way,
  output logic res0_fill,
  output logic res0_victim_valid,
  output logic [1:0] res0_victim_dirty,
  output logic [ADDR_BITS-1:0] res0_victim_addr,
  output logic res0_parity_error,

  // pipe 1 result link
  output logic res1_valid,
  input logic res1_ready,
  output logic res1_kind,
  output logic [CLIENT_BITS-1:0] res1_client,
  output logic [ID_BITS-1:0] res1_id,
  output logic [OP_BITS-1:0] res1_op,
  output logic [ADDR_BITS-1:0] res1_addr,
  output logic [SET_BITS-1:0] res1_set,
  output logic res1_hit,
  output logic [1:0] res1_fetch,
  output logic [WAY_BITS-1:0] res1_way,
  output logic res1_fill,
  output logic res1_victim_valid,
  output logic [1:0] res1_victim_dirty,
  output logic [ADDR_BITS-1:0] res1_victim_addr,
  output logic res1_parity_error,

  // status
  output logic init_done,
  output logic idle
);

  slc_slice u_slice (.*);

  // rst_n low in the previous cycle
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  // Outputs low while rst_n is low
  always_comb begin
    if (!rst_n) begin
      gate_res0_valid: assert (!res0_valid);
      gate_res1_valid: assert (!res1_valid);
      gate_p0_credit: assert (!p0_credit);
      gate_p1_credit: assert (!p1_credit);
      gate_p0_flush_ack: assert (!p0_flush_ack);
      gate_p1_flush_ack: assert (!p1_flush_ack);
      gate_p0_parity_error: assert (!p0_parity_error);
      gate_p1_parity_error: assert (!p1_parity_error);
    end
  end

  // Registers behind the gates are clear in every cycle after a reset edge,
  // so they do not change at the edge where rst_n rises
  always_comb begin
    if (reset_seen) begin
      clear_res_valid_0: assert (!u_slice.pipe_res_valid[0]);
      clear_res_valid_1: assert (!u_slice.pipe_res_valid[1]);
      clear_credit_0: assert (!u_slice.pipe_credit[0]);
      clear_credit_1: assert (!u_slice.pipe_credit[1]);
      clear_flush_ack_0: assert (!u_slice.pipe_flush_ack[0]);
      clear_flush_ack_1: assert (!u_slice.pipe_flush_ack[1]);
      clear_parity_error_0: assert (!u_slice.pipe_parity_error[0]);
      clear_parity_error_1: assert (!u_slice.pipe_parity_error[1]);
    end
  end

  // Outputs still low in the cycle rst_n rises
  always_comb begin
    if (reset_seen && rst_n) begin
      rise_res0_valid: assert (!res0_valid);
      rise_res1_valid: assert (!res1_valid);
      rise_p0_credit: assert (!p0_credit);
      rise_p1_credit: assert (!p1_credit);
      rise_p0_flush_ack: assert (!p0_flush_ack);
      rise_p1_flush_ack: assert (!p1_flush_ack);
      rise_p0_parity_error: assert (!p0_parity_error);
      rise_p1_parity_error: assert (!p1_parity_error);
    end
  end

endmodule
