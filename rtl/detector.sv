module detector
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
  input  logic               frame_update,
  input  logic               frame_load,
  input  logic [7:0]         threshold,
  input  logic [2:0]         shift,
  input  logic               flag_enable,
  output logic [127:0]       flags,
  output logic               busy,
  input  logic               host_strobe,
  input  logic [6:0]         host_address,
  output logic               host_done,
  output logic [31:0]        host_rdata
);

  // stage s holds a bin s cycles after it was on the input, and the read is placed so
  // that the stored word and the squares meet in one stage
  localparam int PRODUCT_STAGE = MULTIPLIER_LATENCY;
  localparam int READ_STAGE = PRODUCT_STAGE - 2;
  localparam int COMPARE_STAGE = PRODUCT_STAGE + 2;
  localparam int AVERAGE_STAGE = PRODUCT_STAGE + 3;
  localparam int WRITE_STAGE = PRODUCT_STAGE + 4;

  localparam int WORD_WIDTH = 25;

  localparam int FLAG_WORDS = 4;
  localparam int FLAG_WORD_WIDTH = 32;

  logic       frame_active_q;
  logic       frame_load_q;
  logic [6:0] position_q;
  logic       take;
  logic       take_load;

  logic [WRITE_STAGE:1]      stage_valid_q;
  logic [WRITE_STAGE:1]      stage_load_q;
  logic [WRITE_STAGE:1][6:0] stage_index_q;

  logic        stream_read;
  logic        pipeline_idle;
  logic        request_pending_q;
  logic [6:0]  request_address_q;
  logic        catch_read;
  logic        catch_load;
  logic        free_read;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic [2:1]  host_read_q;
  logic        host_done_q;
  logic [WORD_WIDTH-1:0] host_word_q;
  logic                  host_word_load;
  logic                  host_word_clk;

  logic signed [31:0] square_re;
  logic signed [31:0] square_im;
  logic [31:0]        power;
  logic [31:0]        power_q;
  logic [15:0]        read_average_q;
  logic [7:0]         read_peak_q;

  logic [7:0]  level;
  logic [8:0]  limit;
  logic [7:0]  level_q;
  logic [8:0]  limit_q;
  logic [15:0] old_average_q;
  logic [7:0]  old_peak_q;

  logic [15:0]        target;
  logic [16:0]        difference_complement;
  logic [9:0]         limit_margin;
  logic [8:0]         peak_margin;
  logic               above_limit;
  logic               above_peak;
  logic signed [16:0] difference_q;
  logic [15:0]        base_average_q;
  logic [7:0]         peak_q;
  logic               flag_q;

  logic [2:0]         shift_amount;
  logic signed [16:0] step;
  logic [15:0]        average;
  logic [WORD_WIDTH-1:0] word;

  logic                  write_enable;
  logic [WORD_WIDTH-1:0] write_word_q;
  logic [127:0]          flags_q;

  logic [FLAG_WORD_WIDTH-1:0] flag_select;
  logic [FLAG_WORDS-1:0]      flags_load;
  logic [FLAG_WORDS-1:0]      flags_clk;

  // update frames, marked at their first bin
  assign take = in_valid & (in_sof ? frame_update : frame_active_q);
  assign take_load = in_sof ? frame_load : frame_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      frame_load_q <= 1'b0;
      position_q <= '0;
    end else if (in_valid && in_sof) begin
      frame_active_q <= frame_update;
      frame_load_q <= frame_load;
      position_q <= 7'd1;
    end else if (take) begin
      position_q <= position_q + 7'd1;
      if (position_q == 7'(BINS - 1)) begin
        frame_active_q <= 1'b0;
      end
    end
  end

  // bin pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[WRITE_STAGE-1:1], take};
    end
  end

  always_ff @(posedge clk) begin
    stage_load_q <= {stage_load_q[WRITE_STAGE-1:1], take_load};
    stage_index_q <= {stage_index_q[WRITE_STAGE-1:1], in_index};
  end

  // host reads
  // a free read waits until no bin of an update frame is in flight, so it never meets a
  // pending write of its bin and never sees a bin that a load frame has yet to write
  assign stream_read = stage_valid_q[READ_STAGE] & ~stage_load_q[READ_STAGE];
  assign pipeline_idle = ~frame_active_q & ~|stage_valid_q;
  assign catch_read = request_pending_q & stream_read & (stage_index_q[READ_STAGE] == request_address_q);
  assign catch_load = request_pending_q & stage_valid_q[AVERAGE_STAGE] & stage_load_q[AVERAGE_STAGE]
                      & (stage_index_q[AVERAGE_STAGE] == request_address_q);
  assign free_read = request_pending_q & pipeline_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending_q <= 1'b0;
      host_read_q <= '0;
      host_done_q <= 1'b0;
    end else begin
      if (host_strobe) begin
        request_pending_q <= 1'b1;
      end else if (catch_read || catch_load || free_read) begin
        request_pending_q <= 1'b0;
      end
      host_read_q <= {host_read_q[1], catch_read | free_read};
      host_done_q <= host_read_q[2] | catch_load;
    end
  end

  always_ff @(posedge clk) begin
    if (host_strobe) begin
      request_address_q <= host_address;
    end
  end

  // a load frame answers with the loaded word, so the old content never reaches the host
  assign host_word_load = host_read_q[2] | catch_load;

  clock_gate u_gate_host_word (
    .clk         (clk),
    .enable      (host_word_load),
    .test_enable (scan_en),
    .gated_clk   (host_word_clk)
  );

  always_ff @(posedge host_word_clk) begin
    host_word_q <= host_read_q[2] ? read_data[WORD_WIDTH-1:0] : word;
  end

  // history memory
  assign read_enable = stream_read | free_read;
  assign read_address = {1'b0, free_read ? request_address_q : stage_index_q[READ_STAGE]};
  assign write_enable = stage_valid_q[WRITE_STAGE];

  sram_256x32 H0 (
    .clk           (clk),
    .scan_en       (1'b0),
    .port0_enable  (write_enable),
    .port0_write   (1'b1),
    .port0_address ({1'b0, stage_index_q[WRITE_STAGE]}),
    .port0_wdata   ({{(32 - WORD_WIDTH){1'b0}}, write_word_q}),
    .port0_rdata   (),
    .port1_enable  (read_enable),
    .port1_address (read_address),
    .port1_rdata   (read_data)
  );

  // power
  booth_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_square_re (
    .clk     (clk),
    .a       (in_re),
    .b       (in_re),
    .product (square_re)
  );

  booth_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_square_im (
    .clk     (clk),
    .a       (in_im),
    .b       (in_im),
    .product (square_im)
  );

  prefix_adder #(.WIDTH(32)) u_power_adder (
    .augend (square_re),
    .addend (square_im),
    .sum    (power)
  );

  always_ff @(posedge clk) begin
    power_q <= power;
    read_average_q <= read_data[15:0];
    read_peak_q <= read_data[23:16];
  end

  // log value and flag limit
  log_power u_log_power (
    .power (power_q),
    .level (level)
  );

  prefix_adder #(.WIDTH(9)) u_limit_adder (
    .augend ({1'b0, read_average_q[15:8]}),
    .addend ({1'b0, threshold}),
    .sum    (limit)
  );

  always_ff @(posedge clk) begin
    level_q <= level;
    limit_q <= limit;
    old_average_q <= read_average_q;
    old_peak_q <= read_peak_q;
  end

  // flag, peak and average step
  assign target = {level_q, 8'h00};

  // target - average taken as ~(~target + average), so no carry input is needed
  prefix_adder #(.WIDTH(17)) u_difference_adder (
    .augend ({1'b1, ~target}),
    .addend ({1'b0, old_average_q}),
    .sum    (difference_complement)
  );

  // level - limit - 1 and level - peak - 1 stay positive when the level is above them
  prefix_adder #(.WIDTH(10)) u_limit_compare (
    .augend ({2'b00, level_q}),
    .addend ({1'b1, ~limit_q}),
    .sum    (limit_margin)
  );

  prefix_adder #(.WIDTH(9)) u_peak_compare (
    .augend ({1'b0, level_q}),
    .addend ({1'b1, ~old_peak_q}),
    .sum    (peak_margin)
  );

  assign above_limit = ~limit_margin[9];
  assign above_peak = ~peak_margin[8];

  always_ff @(posedge clk) begin
    if (stage_load_q[COMPARE_STAGE]) begin
      difference_q <= '0;
      base_average_q <= target;
      peak_q <= level_q;
      flag_q <= 1'b0;
    end else begin
      difference_q <= ~difference_complement;
      base_average_q <= old_average_q;
      peak_q <= above_peak ? level_q : old_peak_q;
      flag_q <= flag_enable & above_limit;
    end
  end

  // new word
  assign shift_amount = (shift == 3'd0) ? 3'd1 : shift;
  assign step = difference_q >>> shift_amount;

  prefix_adder #(.WIDTH(16)) u_average_adder (
    .augend (base_average_q),
    .addend (step[15:0]),
    .sum    (average)
  );

  assign word = {flag_q, peak_q, average};

  always_ff @(posedge clk) begin
    write_word_q <= word;
  end

  // flag bank, written six cycles after the notch took the bin
  // A word's clock runs only in the cycles that write one of its bins. The other
  // 31 bits of that word keep their value through the bit select.
  assign flag_select = FLAG_WORD_WIDTH'(1) << stage_index_q[AVERAGE_STAGE][4:0];

  for (genvar w = 0; w < FLAG_WORDS; w++) begin : gen_flags
    assign flags_load[w] = stage_valid_q[AVERAGE_STAGE] & (stage_index_q[AVERAGE_STAGE][6:5] == 2'(w));

    clock_gate u_gate_flags (
      .clk         (clk),
      .enable      (flags_load[w]),
      .test_enable (scan_en),
      .gated_clk   (flags_clk[w])
    );

    always_ff @(posedge flags_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        flags_q[FLAG_WORD_WIDTH*w +: FLAG_WORD_WIDTH] <= '0;
      end else begin
        flags_q[FLAG_WORD_WIDTH*w +: FLAG_WORD_WIDTH] <= (flags_q[FLAG_WORD_WIDTH*w +: FLAG_WORD_WIDTH] & ~flag_select)
                                                         | ({FLAG_WORD_WIDTH{flag_q}} & flag_select);
      end
    end
  end

  assign flags = flags_q;
  assign busy = ~pipeline_idle | request_pending_q | (|host_read_q) | host_done_q;
  assign host_done = host_done_q;
  assign host_rdata = {{(32 - WORD_WIDTH){1'b0}}, host_word_q};

  // a write and a read of one address never share a cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && read_enable && read_address == {1'b0, stage_index_q[WRITE_STAGE]}));

endmodule
