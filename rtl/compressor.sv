module compressor
  import honeyguide_rch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic [6:0]         in_index,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [15:0]        channel_enable,
  input  logic [111:0]       channel_first,
  input  logic [111:0]       channel_last,
  input  logic [15:0]        frame_number,
  input  logic               frame_gap,
  input  logic               frame_blank,
  input  logic               frame_eligible,
  output logic               map_any,
  output logic               entry_valid,
  output logic [1:0]         entry_kind,
  output logic [159:0]       entry_data,
  input  logic               entry_take,
  output logic               busy
);

  // four entries cover the worst case at a frame boundary: two records, END and the next START
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_POINTER_WIDTH = 2;
  localparam int QUEUE_ENTRY_WIDTH = 20;

  function automatic logic [3:0] exponent_of(input logic [14:0] acc);
    logic [3:0] exponent;
    exponent = 4'd0;
    for (int bit_index = 7; bit_index < 15; bit_index++) begin
      if (acc[bit_index]) begin
        exponent = 4'(bit_index - 6);
      end
    end
    return exponent;
  endfunction

  // The group exponent keeps every mapped part within -128..127 after the shift. Rounding can
  // then only reach +128, which is the one value clipped.
  function automatic logic [7:0] mantissa_of(input logic signed [15:0] value, input logic [3:0] exponent);
    logic signed [16:0] doubled;
    logic [8:0]         scaled;
    doubled = {value, 1'b0};
    scaled = 9'(doubled >>> exponent);
    if (scaled[0] && scaled[8:1] == 8'h7f) begin
      return 8'h7f;
    end
    return scaled[8:1] + 8'(scaled[0]);
  endfunction

  logic                           start_frame;
  logic [CHANNELS-1:0][6:0]       live_first;
  logic [CHANNELS-1:0][6:0]       live_last;
  logic [CHANNELS-1:0]            live_nonempty;

  logic [CHANNELS-1:0]            map_enable_q;
  logic [CHANNELS-1:0][6:0]       map_first_q;
  logic [CHANNELS-1:0][6:0]       map_last_q;
  logic [15:0]                    number_q;
  logic                           gap_q;
  logic                           blank_q;
  logic                           frame_active_q;

  logic                           a_valid_q;
  logic                           a_sof_q;
  logic [6:0]                     a_index_q;
  logic signed [15:0]             a_re_q;
  logic signed [15:0]             a_im_q;
  logic [CHANNELS-1:0]            a_hit;
  logic                           a_mapped;

  logic                           b_valid_q;
  logic                           b_active_q;
  logic                           b_start_q;
  logic [6:0]                     b_index_q;
  logic                           b_mapped_q;
  logic signed [15:0]             b_re_q;
  logic signed [15:0]             b_im_q;
  logic                           b_upper;
  logic [2:0]                     b_position;
  logic                           b_first;
  logic                           b_last;
  logic [14:0]                    b_magnitude;
  logic [14:0]                    group_acc;

  logic [1:0][7:0][15:0]          buffer_re_q;
  logic [1:0][7:0][15:0]          buffer_im_q;
  logic [1:0][7:0]                buffer_mask_q;
  logic [1:0][14:0]               acc_q;
  logic [1:0][3:0]                exponent_q;
  logic [1:0][3:0]                group_q;

  logic [1:0]                     complete_q;
  logic                           c_end_q;
  logic                           c_start_q;
  logic                           d_end_q;
  logic                           d_start_q;
  logic                           c_upper;
  logic [7:0]                     c_mask;
  logic [3:0]                     c_exponent;
  logic [7:0][15:0]               c_mantissa;
  logic                           push_record;

  logic [1:0][127:0]              record_mantissa_q;
  logic [1:0][7:0]                record_mask_q;
  logic [1:0][3:0]                record_exponent_q;
  logic [1:0][3:0]                record_group_q;

  logic [QUEUE_DEPTH-1:0][QUEUE_ENTRY_WIDTH-1:0] queue_q;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_write_q;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_read_q;
  logic [QUEUE_POINTER_WIDTH:0]   queue_count_q;
  logic                           push;
  logic                           pop;
  logic [QUEUE_ENTRY_WIDTH-1:0]   push_entry;
  logic [QUEUE_ENTRY_WIDTH-1:0]   head;
  logic                           head_upper;

  // map and frame info held for the frame
  assign start_frame = in_valid & in_sof;
  assign live_first = channel_first;
  assign live_last = channel_last;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign live_nonempty[c] = channel_enable[c] & (live_first[c] <= live_last[c]);
    assign a_hit[c] = map_enable_q[c] & (map_first_q[c] <= a_index_q) & (a_index_q <= map_last_q[c]);
  end

  assign a_mapped = |a_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_any <= 1'b0;
      frame_active_q <= 1'b0;
    end else if (start_frame) begin
      map_any <= |live_nonempty;
      frame_active_q <= frame_eligible & (|live_nonempty);
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      gap_q <= frame_gap;
      blank_q <= frame_blank;
    end
  end

  logic frame_info_clk;

  clock_gate u_gate_frame_info (
    .clk         (clk),
    .enable      (start_frame),
    .test_enable (scan_en),
    .gated_clk   (frame_info_clk)
  );

  always_ff @(posedge frame_info_clk) begin
    map_enable_q <= channel_enable;
    number_q <= frame_number;
  end

  // channel map in words of four channels
  for (genvar w = 0; w < CHANNELS / 4; w++) begin : g_map_word
    logic first_clk;
    logic last_clk;

    clock_gate u_gate_first (
      .clk         (clk),
      .enable      (start_frame),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    clock_gate u_gate_last (
      .clk         (clk),
      .enable      (start_frame),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge first_clk) begin
      map_first_q[4*w +: 4] <= live_first[4*w +: 4];
    end

    always_ff @(posedge last_clk) begin
      map_last_q[4*w +: 4] <= live_last[4*w +: 4];
    end
  end

  // stage a, input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_sof_q <= 1'b0;
    end else begin
      a_valid_q <= in_valid;
      a_sof_q <= start_frame;
    end
  end

  always_ff @(posedge clk) begin
    a_index_q <= in_index;
    a_re_q <= in_re;
    a_im_q <= in_im;
  end

  // stage b, mapped bins only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_active_q <= 1'b0;
      b_start_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
      b_active_q <= a_valid_q & frame_active_q;
      b_start_q <= a_valid_q & a_sof_q & frame_active_q;
    end
  end

  always_ff @(posedge clk) begin
    b_index_q <= a_index_q;
    b_mapped_q <= a_mapped;
    b_re_q <= a_mapped ? a_re_q : 16'sd0;
    b_im_q <= a_mapped ? a_im_q : 16'sd0;
  end

  // group buffers, lower half ascending and upper half descending
  assign b_upper = b_index_q[6];
  assign b_position = b_index_q[2:0];
  assign b_first = b_upper ? (b_position == 3'd7) : (b_position == 3'd0);
  assign b_last = b_upper ? (b_position == 3'd0) : (b_position == 3'd7);
  assign b_magnitude = (b_re_q[14:0] ^ {15{b_re_q[15]}}) | (b_im_q[14:0] ^ {15{b_im_q[15]}});
  assign group_acc = b_magnitude | (b_first ? 15'd0 : acc_q[b_upper]);

  // one gate per buffered bin
  for (genvar h = 0; h < 2; h++) begin : g_buffer
    for (genvar p = 0; p < 8; p++) begin : g_bin
      logic bin_load;
      logic bin_clk;

      assign bin_load = b_valid_q & (b_upper == 1'(h)) & (b_position == 3'(p));

      clock_gate u_gate_bin (
        .clk         (clk),
        .enable      (bin_load),
        .test_enable (scan_en),
        .gated_clk   (bin_clk)
      );

      always_ff @(posedge bin_clk) begin
        buffer_re_q[h][p] <= b_re_q;
        buffer_im_q[h][p] <= b_im_q;
        buffer_mask_q[h][p] <= b_mapped_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid_q) begin
      acc_q[b_upper] <= group_acc;
      if (b_last) begin
        exponent_q[b_upper] <= exponent_of(group_acc);
        group_q[b_upper] <= b_index_q[6:3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_q <= 2'b00;
      c_end_q <= 1'b0;
      c_start_q <= 1'b0;
      d_end_q <= 1'b0;
      d_start_q <= 1'b0;
    end else begin
      complete_q[0] <= b_active_q & b_last & ~b_upper;
      complete_q[1] <= b_active_q & b_last & b_upper;
      c_end_q <= b_active_q & (b_index_q == 7'd64);
      c_start_q <= b_start_q;
      d_end_q <= c_end_q;
      d_start_q <= c_start_q;
    end
  end

  // stage c, mantissas of the completed group
  assign c_upper = complete_q[1];
  assign c_mask = buffer_mask_q[c_upper];
  assign c_exponent = exponent_q[c_upper];

  for (genvar p = 0; p < 8; p++) begin : g_mantissa
    assign c_mantissa[7-p] = {mantissa_of(buffer_re_q[c_upper][p], c_exponent), mantissa_of(buffer_im_q[c_upper][p], c_exponent)};
  end

  assign push_record = (|complete_q) & (|c_mask);

  // record words of two bins each, with their mask bits
  for (genvar h = 0; h < 2; h++) begin : g_record
    logic record_load;

    assign record_load = push_record & (c_upper == 1'(h));

    for (genvar w = 0; w < 4; w++) begin : g_word
      logic word_clk;

      clock_gate u_gate_word (
        .clk         (clk),
        .enable      (record_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        record_mantissa_q[h][32*w +: 32] <= c_mantissa[2*w +: 2];
        record_mask_q[h][6-2*w +: 2] <= c_mask[6-2*w +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_record) begin
      record_exponent_q[c_upper] <= c_exponent;
      record_group_q[c_upper] <= group_q[c_upper];
    end
  end

  // entry queue; records, END and START fall in distinct cycles of the frame
  assign push = push_record | d_end_q | d_start_q;
  assign pop = entry_take & entry_valid;

  always_comb begin
    if (push_record) begin
      push_entry = {ENTRY_RECORD, 17'd0, c_upper};
    end else if (d_end_q) begin
      push_entry = {ENTRY_END, 18'd0};
    end else begin
      push_entry = {ENTRY_START, blank_q, gap_q, number_q};
    end
  end

  // one gate per queue entry
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic queue_load;
    logic queue_clk;

    assign queue_load = push & (queue_write_q == QUEUE_POINTER_WIDTH'(i));

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (queue_load),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_q[i] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      if (push && !pop) begin
        queue_count_q <= queue_count_q + 1'b1;
      end else if (pop && !push) begin
        queue_count_q <= queue_count_q - 1'b1;
      end
    end
  end

  assign head = queue_q[queue_read_q];
  assign head_upper = head[0];
  assign entry_valid = (queue_count_q != '0);
  assign entry_kind = head[19:18];

  always_comb begin
    if (entry_kind == ENTRY_RECORD) begin
      entry_data = {WORD_DESCRIPTOR, 6'd0, record_group_q[head_upper], record_exponent_q[head_upper], 8'd0,
                    record_mask_q[head_upper], record_mantissa_q[head_upper]};
    end else begin
      entry_data = {142'd0, head[17:0]};
    end
  end

  assign busy = in_valid | a_valid_q | b_valid_q | (|complete_q) | c_end_q | c_start_q | d_end_q | d_start_q | entry_valid;

endmodule
