// Simulation model of the kit's fakeregfile_128x64 two-port macro
// The kit ships a model with other ports. Enables and mask bits are active
// high. The kit gives no result for a read of the word that is being written
// in the same cycle, so here that read returns the bitwise inverse of the
// old word. The value is deterministic but always wrong, and a design that
// uses it fails the testbench.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input [6:0] raddr_in,
  input ren_in,
  input rclk,
  input [6:0] waddr_in,
  input wen_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wclk
);

  reg [63:0] mem [0:127];

  // Power-up contents
  // Real macros power up with arbitrary words. Where the simulator starts
  // them at zero, as Verilator does unless told otherwise, they take a
  // pattern seeded by the instance name and the run's +seed. An unknown,
  // random or all-ones start that the simulator chose is kept.
  // Yosys reads this file for the ports alone, hence SYNTHESIS.
`ifndef SYNTHESIS
  initial begin
    string name;
    longint unsigned state;
    longint seed;
    bit blank;
    blank = 1'b1;
    for (int i = 0; i < 128; i++)
      if (mem[i] !== '0)
        blank = 1'b0;
    name = $sformatf("%m");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 64'hCBF2_9CE4_8422_2325 ^ seed;
    for (int i = 0; i < name.len(); i++)
      state = (state ^ name[i]) * 64'h0000_0100_0000_01B3;
    if (blank)
      for (int i = 0; i < 128; i++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        mem[i] <= state;
      end
  end
`endif

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in))
        rdata_out <= ~mem[raddr_in];
      else
        rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
