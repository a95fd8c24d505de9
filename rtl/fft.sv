module fft
  import honeyguide_rch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [6:0]         scale,
  output logic               out_valid,
  output logic               out_sof,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               busy
);

  // node s is the input of butterfly stage s, node 8 the output
  logic               node_sof [1:8];
  logic signed [15:0] node_re [1:8];
  logic signed [15:0] node_im [1:8];

  logic signed [15:0] feedback_write_re [1:7];
  logic signed [15:0] feedback_write_im [1:7];
  logic signed [15:0] feedback_read_re [1:7];
  logic signed [15:0] feedback_read_im [1:7];

  logic [5:0]  write_address_q;
  logic [5:0]  read_address_q;
  logic [31:0] f0_rdata;
  logic [31:0] f1_rdata;

  logic               in_sof_q;
  logic signed [15:0] in_re_q;
  logic signed [15:0] in_im_q;
  logic [6:0]         out_position_q;
  logic [7:0]         drain_q;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sof_q <= 1'b0;
    end else begin
      in_sof_q <= in_valid & in_sof;
    end
  end

  always_ff @(posedge clk) begin
    in_re_q <= in_re;
    in_im_q <= in_im;
  end

  assign node_sof[1] = in_sof_q;
  assign node_re[1] = in_re_q;
  assign node_im[1] = in_im_q;

  // butterfly stages, twiddles after stages 2, 4 and 6
  for (genvar s = 1; s <= 7; s++) begin : stage
    localparam int SPAN = 2 ** (7 - s);

    logic               sof;
    logic signed [15:0] re;
    logic signed [15:0] im;

    fft_butterfly #(.SPAN(SPAN), .ROTATE(s % 2 == 0)) u_butterfly (
      .clk               (clk),
      .rst_n             (rst_n),
      .in_sof            (node_sof[s]),
      .in_re             (node_re[s]),
      .in_im             (node_im[s]),
      .scale             (scale[s-1]),
      .feedback_write_re (feedback_write_re[s]),
      .feedback_write_im (feedback_write_im[s]),
      .feedback_read_re  (feedback_read_re[s]),
      .feedback_read_im  (feedback_read_im[s]),
      .out_sof           (sof),
      .out_re            (re),
      .out_im            (im)
    );

    if (s % 2 == 0 && s < 7) begin : twiddle
      fft_twiddle #(.PASS(s / 2 - 1)) u_twiddle (
        .clk     (clk),
        .rst_n   (rst_n),
        .in_sof  (sof),
        .in_re   (re),
        .in_im   (im),
        .out_sof (node_sof[s+1]),
        .out_re  (node_re[s+1]),
        .out_im  (node_im[s+1])
      );
    end else begin : direct
      assign node_sof[s+1] = sof;
      assign node_re[s+1] = re;
      assign node_im[s+1] = im;
    end

    // the feedback register itself is the first word of the delay
    if (SPAN <= 16) begin : flop_delay
      delay_line #(.WIDTH(32), .DEPTH(SPAN - 1)) u_delay (
        .clk      (clk),
        .in_data  ({feedback_write_re[s], feedback_write_im[s]}),
        .out_data ({feedback_read_re[s], feedback_read_im[s]})
      );
    end
  end

  // F0 and F1 are circular buffers of 64 and 32 words. A word written in cycle k is read
  // in cycle k + SPAN - 3 and reaches the butterfly two cycles later, so the read address
  // runs three words ahead of the write address and never meets it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      read_address_q <= 6'd3;
    end else begin
      write_address_q <= write_address_q + 6'd1;
      read_address_q <= read_address_q + 6'd1;
    end
  end

  sram_256x32 F0 (
    .clk           (clk),
    .scan_en       (1'b0),
    .port0_enable  (1'b1),
    .port0_write   (1'b1),
    .port0_address ({2'b00, write_address_q}),
    .port0_wdata   ({feedback_write_re[1], feedback_write_im[1]}),
    .port0_rdata   (),
    .port1_enable  (1'b1),
    .port1_address ({2'b00, read_address_q}),
    .port1_rdata   (f0_rdata)
  );

  assign feedback_read_re[1] = f0_rdata[31:16];
  assign feedback_read_im[1] = f0_rdata[15:0];

  sram_256x32 F1 (
    .clk           (clk),
    .scan_en       (1'b0),
    .port0_enable  (1'b1),
    .port0_write   (1'b1),
    .port0_address ({3'b000, write_address_q[4:0]}),
    .port0_wdata   ({feedback_write_re[2], feedback_write_im[2]}),
    .port0_rdata   (),
    .port1_enable  (1'b1),
    .port1_address ({3'b000, read_address_q[4:0]}),
    .port1_rdata   (f1_rdata)
  );

  assign feedback_read_re[2] = f1_rdata[31:16];
  assign feedback_read_im[2] = f1_rdata[15:0];

  // output valid for the 128 elements from each output sof
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position_q <= '0;
    end else if (node_sof[8] || out_position_q != '0) begin
      out_position_q <= out_position_q + 7'd1;
    end
  end

  // busy until the last element taken has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (in_valid) begin
      drain_q <= 8'(FFT_LATENCY);
    end else if (drain_q != '0) begin
      drain_q <= drain_q - 8'd1;
    end
  end

  assign out_valid = node_sof[8] | (out_position_q != '0);
  assign out_sof = node_sof[8];
  assign out_re = node_re[8];
  assign out_im = node_im[8];
  assign busy = in_valid | (drain_q != '0);

endmodule
