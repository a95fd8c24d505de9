// cycle model of sky130_sram_1kbyte_1rw1r_32x256_8 for the mutant proofs
// A read returns port 0's write data of that edge, so every word can appear at every read.
// At an edge without a read the output takes the inverted write data instead of holding,
// because the kit's model drives X after every rising edge.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  reg [31:0] dout0_q;
  reg [31:0] dout1_q;

  always @(posedge clk0) begin
    if (!csb0 && web0) dout0_q <= din0 ^ {4{addr0}};
    else dout0_q <= ~din0;
  end

  always @(posedge clk1) begin
    if (!csb1) dout1_q <= din0 ^ {4{addr1}};
    else dout1_q <= ~din0;
  end

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

endmodule
