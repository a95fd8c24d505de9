module filterbank
  import honeyguide_rch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic signed [11:0] in_sample0,
  input  logic signed [11:0] in_sample1,
  output logic               out_valid,
  output logic               out_sof,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               busy,
  input  logic               host_strobe,
  input  logic               host_write,
  input  logic               host_select,
  input  logic [7:0]         host_address,
  input  logic [31:0]        host_wdata,
  output logic               host_done,
  output logic [31:0]        host_rdata
);

  // tap t of a pair leaves its delay line t cycles after the pair arrives
  localparam int OPERAND_STAGES = 3;

  logic [6:0]                      in_index;
  logic [6:0]                      index1_q;
  logic [6:0]                      index2_q;
  logic [FILTERBANK_LATENCY:1]     valid_q;
  logic [FILTERBANK_LATENCY:1]     sof_q;

  logic [31:0]                     d0_rdata;
  logic [31:0]                     d1_rdata;
  logic [31:0]                     c0_rdata_even;
  logic [31:0]                     c0_rdata_odd;
  logic [31:0]                     c1_rdata_even;
  logic [31:0]                     c1_rdata_odd;
  logic                            unused_pair_bits;

  logic [OPERAND_STAGES-1:0][23:0] tap0_q;
  logic [1:0][23:0]                tap1_q;
  logic [23:0]                     tap2_q;
  logic [TAPS-1:0][23:0]           taps;
  logic [TAPS-1:0][15:0]           coefficients_even;
  logic [TAPS-1:0][15:0]           coefficients_odd;
  logic [TAPS-1:0][11:0]           samples_even;
  logic [TAPS-1:0][11:0]           samples_odd;

  logic                            coef_read;
  logic                            host_c0;
  logic                            host_c1;
  logic [7:0]                      coef_address;
  logic                            host_pending_q;
  logic                            host_done_q;
  logic                            host_select_q;

  // pair index and stream marks
  assign in_index = in_sof ? 7'd0 : index1_q + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index1_q <= '0;
      valid_q <= '0;
      sof_q <= '0;
    end else begin
      if (in_valid) begin
        index1_q <= in_index;
      end
      valid_q <= {valid_q[FILTERBANK_LATENCY-1:1], in_valid};
      sof_q <= {sof_q[FILTERBANK_LATENCY-1:1], in_sof & in_valid};
    end
  end

  always_ff @(posedge clk) begin
    index2_q <= index1_q;
  end

  // delay lines: each writes pair m and reads pair m + 1 for the next cycle
  sram_256x32 #(
    .GATED       (1'b1),
    .PORT0_READS (1'b0)
  ) D0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .port0_enable  (in_valid),
    .port0_write   (1'b1),
    .port0_address ({1'b0, in_index}),
    .port0_wdata   ({8'h00, in_sample1, in_sample0}),
    .port0_rdata   (),
    .port1_enable  (in_valid),
    .port1_address ({1'b0, in_index + 7'd1}),
    .port1_rdata   (d0_rdata)
  );

  sram_256x32 #(
    .GATED       (1'b1),
    .PORT0_READS (1'b0)
  ) D1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .port0_enable  (valid_q[1]),
    .port0_write   (1'b1),
    .port0_address ({1'b0, index1_q}),
    .port0_wdata   ({8'h00, d0_rdata[23:0]}),
    .port0_rdata   (),
    .port1_enable  (valid_q[1]),
    .port1_address ({1'b0, index1_q + 7'd1}),
    .port1_rdata   (d1_rdata)
  );

  assign unused_pair_bits = ^{d0_rdata[31:24], d1_rdata[31:24]};

  // coefficients: port 0 reads branch 2m and takes host accesses while stopped, port 1 reads 2m + 1
  assign coef_read = valid_q[1];
  assign host_c0 = host_strobe & ~host_select;
  assign host_c1 = host_strobe & host_select;
  assign coef_address = host_strobe ? host_address : {index1_q, 1'b0};

  sram_256x32 #(
    .GATED (1'b1)
  ) C0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .port0_enable  (coef_read | host_c0),
    .port0_write   (host_c0 & host_write),
    .port0_address (coef_address),
    .port0_wdata   (host_wdata),
    .port0_rdata   (c0_rdata_even),
    .port1_enable  (coef_read),
    .port1_address ({index1_q, 1'b1}),
    .port1_rdata   (c0_rdata_odd)
  );

  sram_256x32 #(
    .GATED (1'b1)
  ) C1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .port0_enable  (coef_read | host_c1),
    .port0_write   (host_c1 & host_write),
    .port0_address (coef_address),
    .port0_wdata   (host_wdata),
    .port0_rdata   (c1_rdata_even),
    .port1_enable  (coef_read),
    .port1_address ({index1_q, 1'b1}),
    .port1_rdata   (c1_rdata_odd)
  );

  // operand alignment
  always_ff @(posedge clk) begin
    tap0_q <= {tap0_q[OPERAND_STAGES-2:0], in_sample1, in_sample0};
    tap1_q <= {tap1_q[0], d0_rdata[23:0]};
    tap2_q <= d1_rdata[23:0];
  end

  assign taps[0] = tap0_q[OPERAND_STAGES-1];
  assign taps[1] = tap1_q[1];
  assign taps[2] = tap2_q;
  assign coefficients_even[0] = c0_rdata_even[15:0];
  assign coefficients_even[1] = c0_rdata_even[31:16];
  assign coefficients_even[2] = c1_rdata_even[15:0];
  assign coefficients_odd[0] = c0_rdata_odd[15:0];
  assign coefficients_odd[1] = c0_rdata_odd[31:16];
  assign coefficients_odd[2] = c1_rdata_odd[15:0];

  if (TAPS == 4) begin : gen_tap3
    logic [31:0] d2_rdata;
    logic        unused_d2_bits;

    sram_256x32 #(
      .GATED       (1'b1),
      .PORT0_READS (1'b0)
    ) D2 (
      .clk           (clk),
      .scan_en       (scan_en),
      .port0_enable  (valid_q[2]),
      .port0_write   (1'b1),
      .port0_address ({1'b0, index2_q}),
      .port0_wdata   ({8'h00, d1_rdata[23:0]}),
      .port0_rdata   (),
      .port1_enable  (valid_q[2]),
      .port1_address ({1'b0, index2_q + 7'd1}),
      .port1_rdata   (d2_rdata)
    );

    assign unused_d2_bits = ^d2_rdata[31:24];
    assign taps[3] = d2_rdata[23:0];
    assign coefficients_even[3] = c1_rdata_even[31:16];
    assign coefficients_odd[3] = c1_rdata_odd[31:16];
  end else begin : gen_no_tap3
    logic unused_tap3_bits;

    assign unused_tap3_bits = ^{index2_q, c1_rdata_even[31:16], c1_rdata_odd[31:16]};
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_operands
    assign samples_even[tap] = taps[tap][11:0];
    assign samples_odd[tap] = taps[tap][23:12];
  end

  filterbank_branch u_branch_re (
    .clk          (clk),
    .samples      (samples_even),
    .coefficients (coefficients_even),
    .result       (out_re)
  );

  filterbank_branch u_branch_im (
    .clk          (clk),
    .samples      (samples_odd),
    .coefficients (coefficients_odd),
    .result       (out_im)
  );

  assign out_valid = valid_q[FILTERBANK_LATENCY];
  assign out_sof = sof_q[FILTERBANK_LATENCY];
  assign busy = |valid_q;

  // host access: read data is in the wrapper two cycles after the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 1'b0;
      host_done_q <= 1'b0;
    end else begin
      host_pending_q <= host_strobe;
      host_done_q <= host_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (host_strobe) begin
      host_select_q <= host_select;
    end
  end

  assign host_done = host_done_q;
  assign host_rdata = host_select_q ? c1_rdata_even : c0_rdata_even;

endmodule
