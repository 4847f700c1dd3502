// Simulation model of the kit's fakeram_256x128 single-port macro
// A write replaces the word (the kit's own model ORs it in). The read data
// changes only on a read, and is undefined in the cycle after a write.

// Yosys reads this file for the ports alone, and its Verilog reader takes no
// package, so the simulation-only parts stand behind SYNTHESIS.
`ifndef SYNTHESIS
// Stored-bit faults posted by the testbench. The macro whose word fault_word
// holds fault_key_entry in lane fault_key_lane XORs fault_flips into that
// word at its next clock edge.
package fakeram_256x128_faults;
  int unsigned fault_posted = 0;
  int unsigned fault_applied = 0;
  logic [7:0] fault_word = '0;
  logic [1:0] fault_key_lane = '0;
  logic [31:0] fault_key_entry = '0;
  logic [127:0] fault_flips = '0;
endpackage
`endif

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] mem [0:255];

`ifndef SYNTHESIS
  import fakeram_256x128_faults::*;

  int unsigned faults_taken = 0;

  // Power-up contents
  // Real macros power up with arbitrary words. Where the simulator starts
  // them at zero, as Verilator does unless told otherwise, they take a
  // pattern seeded by the instance name and the run's +seed. An unknown,
  // random or all-ones start that the simulator chose is kept.
  initial begin
    string name;
    longint unsigned state;
    longint seed;
    bit blank;
    blank = 1'b1;
    for (int i = 0; i < 256; i++)
      if (mem[i] !== '0)
        blank = 1'b0;
    name = $sformatf("%m");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 64'hCBF2_9CE4_8422_2325 ^ seed;
    for (int i = 0; i < name.len(); i++)
      state = (state ^ name[i]) * 64'h0000_0100_0000_01B3;
    if (blank)
      for (int i = 0; i < 256; i++)
        for (int j = 0; j < 2; j++) begin
          state ^= state << 13;
          state ^= state >> 7;
          state ^= state << 17;
          mem[i][64*j +: 64] <= state;
        end
  end
`endif

  always @(posedge clk) begin
`ifndef SYNTHESIS
    if (fault_posted != faults_taken) begin
      faults_taken = fault_posted;
      if (mem[fault_word][32*fault_key_lane +: 32] == fault_key_entry) begin
        mem[fault_word] <= mem[fault_word] ^ fault_flips;
        fault_applied = fault_applied + 1;
      end
    end
`endif
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
