module sram_256x32 #(
  // port clocks and read captures behind local gates
  parameter bit GATED = 1'b0,
  // a port 0 that only writes has no read capture
  parameter bit PORT0_READS = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        port0_read_q;
  logic        port1_read_q;
  logic [31:0] port0_rdata_q;
  logic [31:0] port1_rdata_q;
  logic        port0_clk;
  logic        port1_clk;
  logic        capture0_clk;
  logic        capture1_clk;

  // The macro charges its clock power on every edge, selected or not, so a gated port stops its
  // clock in the cycles where it is not selected. Its select pin still decides the access.
  if (GATED) begin : gen_gated
    clock_gate u_gate_port0 (
      .clk         (clk),
      .enable      (port0_enable),
      .test_enable (scan_en),
      .gated_clk   (port0_clk)
    );

    clock_gate u_gate_port1 (
      .clk         (clk),
      .enable      (port1_enable),
      .test_enable (scan_en),
      .gated_clk   (port1_clk)
    );

    clock_gate u_gate_capture1 (
      .clk         (clk),
      .enable      (port1_read_q),
      .test_enable (scan_en),
      .gated_clk   (capture1_clk)
    );

    if (PORT0_READS) begin : gen_capture0
      clock_gate u_gate_capture0 (
        .clk         (clk),
        .enable      (port0_read_q),
        .test_enable (scan_en),
        .gated_clk   (capture0_clk)
      );

      always_ff @(posedge capture0_clk) begin
        port0_rdata_q <= macro_dout0;
      end
    end else begin : gen_write_only
      assign capture0_clk = 1'b0;
      assign port0_rdata_q = '0;
    end

    always_ff @(posedge capture1_clk) begin
      port1_rdata_q <= macro_dout1;
    end
  end else begin : gen_free
    assign port0_clk = clk;
    assign port1_clk = clk;
    assign capture0_clk = clk;
    assign capture1_clk = clk;

    // capture at the edge after the read, while the macro still drives the word
    always_ff @(posedge clk) begin
      if (port0_read_q) begin
        port0_rdata_q <= macro_dout0;
      end
      if (port1_read_q) begin
        port1_rdata_q <= macro_dout1;
      end
    end
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (port0_clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'hF),
    .addr0  (port0_address),
    .din0   (port0_wdata),
    .dout0  (macro_dout0),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (macro_dout1)
  );

  // read issued at this edge
  always_ff @(posedge clk) begin
    port0_read_q <= port0_enable & ~port0_write;
    port1_read_q <= port1_enable;
  end

  assign port0_rdata = port0_rdata_q;
  assign port1_rdata = port1_rdata_q;

endmodule
