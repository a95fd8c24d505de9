module split
  import honeyguide_rch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic               out_sof,
  output logic [6:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               out_lead,
  output logic               busy
);

  // slot 2 reads Z[127], the frame's last element, one cycle after it is written
  localparam logic [6:0] READ_START = 7'd126;
  localparam logic [6:0] CALC_START = 7'd4;
  localparam logic [6:0] OUT_START = 7'(COMPLEX_MULTIPLIER_LATENCY + 1);
  localparam logic [6:0] LEAD_STEP = 7'(COMPLEX_MULTIPLIER_LATENCY - 3);

  logic [6:0]  write_position_q;
  logic        write_half_q;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;

  logic        read_start;
  logic        read_half;
  logic [6:0]  read_step_q;
  logic        read_half_q;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic [31:0] read_data;

  logic        calc_start;
  logic [6:0]  calc_step_next;
  logic [6:0]  calc_step_q;
  logic        pair_q;
  logic [6:0]  calc_bin;

  logic        out_start;
  logic [6:0]  out_step_next;
  logic [6:0]  out_step_q;
  logic        out_first_q;
  logic        out_valid_q;
  logic        out_sof_q;
  logic        out_lead_q;
  logic [6:0]  out_index_q;
  logic [7:0]  drain_q;

  logic signed [15:0] read_re;
  logic signed [15:0] read_im;
  logic signed [15:0] first_re_q;
  logic signed [15:0] first_im_q;
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;

  logic [16:0]        even_re;
  logic [16:0]        even_im_complement;
  logic [16:0]        odd_re;
  logic [16:0]        odd_im_complement;
  logic signed [16:0] even_re_q;
  logic signed [16:0] even_im_q;
  logic signed [16:0] odd_re_q;
  logic signed [16:0] odd_im_q;
  logic signed [15:0] table_re;
  logic signed [15:0] table_im;
  logic signed [15:0] twiddle_re_q;
  logic signed [15:0] twiddle_im_q;

  logic signed [16:0] even_late_re;
  logic signed [16:0] even_late_im;
  logic signed [17:0] product_re;
  logic signed [17:0] product_im;

  logic [18:0]        even_wide_re;
  logic [18:0]        even_wide_im;
  logic [18:0]        product_wide_re;
  logic [18:0]        product_wide_im;
  logic [18:0]        bin_sum_re;
  logic [18:0]        bin_sum_im;
  logic [18:0]        mirror_sum_re;
  logic [18:0]        mirror_sum_im;
  logic signed [15:0] mirror_re_q;
  logic signed [15:0] mirror_im_q;
  logic signed [15:0] out_re_q;
  logic signed [15:0] out_im_q;

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      bitrev7[i] = value[6-i];
    end
  endfunction

  // bin of slot r in pair order: 0, 1, 127, 2, 126, ..., 63, 65, 64
  function automatic logic [6:0] pair_bin(input logic [6:0] slot);
    logic [6:0] half;
    half = {1'b0, slot[6:1]};
    return slot[0] ? half + 7'd1 : 7'd0 - half;
  endfunction

  function automatic logic signed [15:0] halve_saturate(input logic [18:0] value);
    if (value[18:16] != 3'b000 && value[18:16] != 3'b111) begin
      return {value[18], {15{~value[18]}}};
    end
    return value[16:1];
  endfunction

  // write side, natural bin address in the half of this frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position_q <= '0;
      write_half_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      if ((in_valid && in_sof) || write_position_q != '0) begin
        write_position_q <= write_position_q + 7'd1;
      end
      if (write_position_q == 7'd127) begin
        write_half_q <= ~write_half_q;
      end
      write_enable_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= {write_half_q, bitrev7(write_position_q)};
    write_data_q <= {in_re, in_im};
  end

  // read side, pair order from the half just written
  assign read_start = write_position_q == READ_START;
  assign read_half = read_start ? write_half_q : read_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step_q <= '0;
      read_half_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      if (read_start || read_step_q != '0) begin
        read_step_q <= read_step_q + 7'd1;
      end
      read_half_q <= read_half;
      read_enable_q <= read_start || read_step_q != '0;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= {read_half, pair_bin(read_step_q)};
  end

  sram_256x32 S0 (
    .clk           (clk),
    .scan_en       (1'b0),
    .port0_enable  (write_enable_q),
    .port0_write   (1'b1),
    .port0_address (write_address_q),
    .port0_wdata   (write_data_q),
    .port0_rdata   (),
    .port1_enable  (read_enable_q),
    .port1_address (read_address_q),
    .port1_rdata   (read_data)
  );

  assign read_re = read_data[31:16];
  assign read_im = read_data[15:0];

  always_ff @(posedge clk) begin
    first_re_q <= read_re;
    first_im_q <= read_im;
  end

  // In step j the first register holds slot j and the read data slot j + 1. Odd steps
  // below 127 pair Z[k] with Z[128-k], steps 0 and 127 take Z[0] and Z[64] twice.
  assign calc_start = read_step_q == CALC_START;
  assign calc_step_next = (calc_start || calc_step_q != '0) ? calc_step_q + 7'd1 : '0;

  // the operand select comes straight from a flop because it fans out to every operand bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_step_q <= '0;
      pair_q <= 1'b0;
    end else begin
      calc_step_q <= calc_step_next;
      pair_q <= calc_step_next[0] && calc_step_next != 7'd127;
    end
  end

  assign calc_bin = 7'((8'(calc_step_q) + 8'd1) >> 1);
  assign second_re = pair_q ? read_re : first_re_q;
  assign second_im = pair_q ? read_im : first_im_q;

  twiddle_table_split u_table (
    .index      (calc_bin),
    .twiddle_re (table_re),
    .twiddle_im (table_im)
  );

  // even part A and odd part C = -j B, differences taken as ~(~x + y)
  prefix_adder #(.WIDTH(17)) u_even_re (
    .augend ({first_re_q[15], first_re_q}),
    .addend ({second_re[15], second_re}),
    .sum    (even_re)
  );

  prefix_adder #(.WIDTH(17)) u_even_im (
    .augend (~{first_im_q[15], first_im_q}),
    .addend ({second_im[15], second_im}),
    .sum    (even_im_complement)
  );

  prefix_adder #(.WIDTH(17)) u_odd_re (
    .augend ({first_im_q[15], first_im_q}),
    .addend ({second_im[15], second_im}),
    .sum    (odd_re)
  );

  prefix_adder #(.WIDTH(17)) u_odd_im (
    .augend (~{second_re[15], second_re}),
    .addend ({first_re_q[15], first_re_q}),
    .sum    (odd_im_complement)
  );

  always_ff @(posedge clk) begin
    even_re_q <= even_re;
    even_im_q <= ~even_im_complement;
    odd_re_q <= odd_re;
    odd_im_q <= ~odd_im_complement;
    twiddle_re_q <= table_re;
    twiddle_im_q <= table_im;
  end

  // P = W256^k C, exact, so 18 bits hold it without saturation
  complex_multiplier #(.OPERAND_WIDTH(17), .RESULT_WIDTH(18), .SATURATE(1'b0)) u_multiplier (
    .clk        (clk),
    .data_re    (odd_re_q),
    .data_im    (odd_im_q),
    .twiddle_re (twiddle_re_q),
    .twiddle_im (twiddle_im_q),
    .product_re (product_re),
    .product_im (product_im)
  );

  delay_line #(.WIDTH(34), .DEPTH(COMPLEX_MULTIPLIER_LATENCY)) u_even_delay (
    .clk      (clk),
    .in_data  ({even_re_q, even_im_q}),
    .out_data ({even_late_re, even_late_im})
  );

  // F[k] = (A + P + 1) >>> 1 and F[128-k] = ((A.re - P.re + 1) >>> 1, (P.im - A.im) >>> 1),
  // the last because -round_1(x) equals (-x) >>> 1
  assign even_wide_re = 19'(even_late_re);
  assign even_wide_im = 19'(even_late_im);
  assign product_wide_re = 19'(product_re);
  assign product_wide_im = 19'(product_im);

  three_operand_adder #(.WIDTH(19)) u_bin_re (
    .augend (even_wide_re),
    .addend (product_wide_re),
    .extra  (19'd1),
    .sum    (bin_sum_re)
  );

  three_operand_adder #(.WIDTH(19)) u_bin_im (
    .augend (even_wide_im),
    .addend (product_wide_im),
    .extra  (19'd1),
    .sum    (bin_sum_im)
  );

  three_operand_adder #(.WIDTH(19)) u_mirror_re (
    .augend (even_wide_re),
    .addend (~product_wide_re),
    .extra  (19'd2),
    .sum    (mirror_sum_re)
  );

  three_operand_adder #(.WIDTH(19)) u_mirror_im (
    .augend (product_wide_im),
    .addend (~even_wide_im),
    .extra  (19'd1),
    .sum    (mirror_sum_im)
  );

  // output steps follow the calc steps: slot 0 and odd slots take F[k], even slots F[128-k]
  assign out_start = calc_step_q == OUT_START;
  assign out_step_next = (out_start || out_step_q != '0) ? out_step_q + 7'd1 : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_step_q <= '0;
      out_first_q <= 1'b1;
      out_valid_q <= 1'b0;
      out_sof_q <= 1'b0;
      out_lead_q <= 1'b0;
    end else begin
      out_step_q <= out_step_next;
      out_first_q <= out_step_next == '0 || out_step_next[0];
      out_valid_q <= out_start || out_step_q != '0;
      out_sof_q <= out_start;
      out_lead_q <= calc_step_q == LEAD_STEP;
    end
  end

  always_ff @(posedge clk) begin
    mirror_re_q <= halve_saturate(mirror_sum_re);
    mirror_im_q <= halve_saturate(mirror_sum_im);
    out_re_q <= out_first_q ? halve_saturate(bin_sum_re) : mirror_re_q;
    out_im_q <= out_first_q ? halve_saturate(bin_sum_im) : mirror_im_q;
    out_index_q <= pair_bin(out_step_q);
  end

  // busy from the first element written until the last bin has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (in_valid) begin
      drain_q <= 8'(SPLIT_LATENCY);
    end else if (drain_q != '0) begin
      drain_q <= drain_q - 8'd1;
    end
  end

  assign out_valid = out_valid_q;
  assign out_sof = out_sof_q;
  assign out_index = out_index_q;
  assign out_re = out_re_q;
  assign out_im = out_im_q;
  assign out_lead = out_lead_q;
  assign busy = in_valid | (drain_q != '0);

endmodule
