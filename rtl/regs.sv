module regs
  import honeyguide_rch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access_strobe,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,
  output logic         run_request,
  output logic         hist_clear,
  output logic [6:0]   fft_scale,
  output logic [11:0]  blank_threshold,
  output logic [7:0]   blank_hold,
  output logic [7:0]   detect_threshold,
  output logic [2:0]   detect_shift,
  output logic [7:0]   detect_interval,
  output logic         flag_enable,
  output logic [127:0] notch_mask,
  output logic [15:0]  channel_enable,
  output logic [111:0] channel_first,
  output logic [111:0] channel_last,
  output logic         map_any,
  input  logic         busy,
  input  logic         running,
  input  logic         stopped_event,
  input  logic         dropped_event,
  input  logic         truncated_event,
  input  logic         frame_end,
  input  logic         frame_gap,
  input  logic         frame_blank,
  input  logic [15:0]  last_frame_number,
  output logic         irq_level,
  output logic         host_filter_request,
  output logic         coef_strobe,
  output logic         coef_write,
  output logic         coef_select,
  output logic [7:0]   coef_address,
  output logic [31:0]  coef_wdata,
  input  logic         coef_done,
  input  logic [31:0]  coef_rdata,
  output logic         host_detector_request,
  output logic         history_strobe,
  output logic [6:0]   history_address,
  input  logic         history_done,
  input  logic [31:0]  history_rdata
);

  // the region clock gets its enable flop and two gated edges before the strobe
  localparam int HOST_WAKE_CYCLES = 3;

  // the request stays up after host_done so that the unit's done flop clears before its clock stops
  localparam int HOST_TAIL_CYCLES = 2;

  localparam int IRQ_BITS = 5;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAKE,
    HOST_WAIT,
    HOST_TAIL
  } host_state_t;

  // decode
  logic       word_aligned;
  logic       hit_ctrl;
  logic       hit_irq_status;
  logic       hit_irq_enable;
  logic       hit_fft_scale;
  logic       hit_blank;
  logic       hit_detect;
  logic       hit_counts;
  logic       hit_frame;
  logic       hit_notch;
  logic       hit_channel;
  logic       hit_coef;
  logic       hit_history;
  logic [1:0] notch_index;
  logic [3:0] channel_index;

  assign word_aligned = (access_address[1:0] == 2'b00);
  assign hit_ctrl = (access_address == REG_CTRL);
  assign hit_irq_status = (access_address == REG_IRQ_STATUS);
  assign hit_irq_enable = (access_address == REG_IRQ_ENABLE);
  assign hit_fft_scale = (access_address == REG_FFT_SCALE);
  assign hit_blank = (access_address == REG_BLANK);
  assign hit_detect = (access_address == REG_DETECT);
  assign hit_counts = (access_address == REG_COUNTS);
  assign hit_frame = (access_address == REG_FRAME);
  assign hit_notch = (access_address[15:4] == REG_NOTCH_BASE[15:4]) & word_aligned;
  assign hit_channel = (access_address[15:6] == REG_CHANNEL_BASE[15:6]) & word_aligned;
  assign hit_coef = (access_address[15:11] == COEF_C0_BASE[15:11]) & word_aligned;
  assign hit_history = (access_address[15:9] == HISTORY_BASE[15:9]) & word_aligned;
  assign notch_index = access_address[3:2];
  assign channel_index = access_address[5:2];

  // register state
  logic           run_q;
  logic           hist_clear_q;
  logic [IRQ_BITS-1:0] irq_status_q;
  logic [IRQ_BITS-1:0] irq_enable_q;
  logic [6:0]     fft_scale_q;
  logic [11:0]    blank_threshold_q;
  logic [7:0]     blank_hold_q;
  logic [7:0]     detect_threshold_q;
  logic [2:0]     detect_shift_q;
  logic [7:0]     detect_interval_q;
  logic           flag_enable_q;
  logic [127:0]   notch_mask_q;
  logic [15:0]    channel_enable_q;
  logic [111:0]   channel_first_q;
  logic [111:0]   channel_last_q;
  logic [15:0]    dropped_count_q;
  logic [15:0]    truncated_count_q;
  logic           irq_level_q;

  // access sequencing
  host_state_t state_q;
  logic [1:0]  count_q;
  logic        host_is_history_q;
  logic        filter_request_q;
  logic        detector_request_q;
  logic        coef_strobe_q;
  logic        history_strobe_q;
  logic        done_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // one access at a time, each classified in its strobe cycle
  logic        take;
  logic        draining;
  logic        start_coef;
  logic        start_history;
  logic        register_write;
  logic        run_refused;
  logic        refused;
  logic        mapped;
  logic [31:0] read_value;

  assign take = access_strobe & (state_q == HOST_IDLE);
  assign draining = busy & ~running;
  assign run_refused = hit_ctrl & access_write & access_wdata[0] & draining;
  assign start_coef = take & hit_coef & ~busy;
  assign start_history = take & hit_history & ~access_write;
  assign mapped = hit_ctrl | hit_irq_status | hit_irq_enable | hit_fft_scale | hit_blank | hit_detect
                | hit_counts | hit_frame | hit_notch | hit_channel | hit_coef | hit_history;
  assign refused = ~mapped | (hit_coef & busy) | run_refused;
  assign register_write = take & access_write & ~refused;

  // read multiplexer
  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = run_q;
    end
    if (hit_irq_status) begin
      read_value[IRQ_BITS-1:0] = irq_status_q;
    end
    if (hit_irq_enable) begin
      read_value[IRQ_BITS-1:0] = irq_enable_q;
    end
    if (hit_fft_scale) begin
      read_value[6:0] = fft_scale_q;
    end
    if (hit_blank) begin
      read_value[11:0] = blank_threshold_q;
      read_value[23:16] = blank_hold_q;
    end
    if (hit_detect) begin
      read_value[7:0] = detect_threshold_q;
      read_value[10:8] = detect_shift_q;
      read_value[23:16] = detect_interval_q;
      read_value[31] = flag_enable_q;
    end
    if (hit_counts) begin
      read_value = {truncated_count_q, dropped_count_q};
    end
    if (hit_frame) begin
      read_value[15:0] = last_frame_number;
    end
    for (int word = 0; word < 4; word++) begin
      if (hit_notch && notch_index == 2'(word)) begin
        read_value = notch_mask_q[32*word +: 32];
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (hit_channel && channel_index == 4'(channel)) begin
        read_value[31] = channel_enable_q[channel];
        read_value[14:8] = channel_last_q[7*channel +: 7];
        read_value[6:0] = channel_first_q[7*channel +: 7];
      end
    end
  end

  // control and configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      hist_clear_q <= 1'b0;
      irq_enable_q <= '0;
      fft_scale_q <= 7'h7F;
    end else begin
      hist_clear_q <= register_write & hit_ctrl & access_wdata[1];
      if (register_write) begin
        if (hit_ctrl) begin
          run_q <= access_wdata[0];
        end
        if (hit_irq_enable) begin
          irq_enable_q <= access_wdata[IRQ_BITS-1:0];
        end
        if (hit_fft_scale) begin
          fft_scale_q <= access_wdata[6:0];
        end
      end
    end
  end

  // bank loads
  // A write to these addresses is never refused, so each load is the address decode and the
  // strobe alone. This keeps the gate enables a short cone from the bridge registers.
  logic write_take;
  logic blank_load;
  logic detect_load;

  assign write_take = take & access_write;
  assign blank_load = write_take & hit_blank;
  assign detect_load = write_take & hit_detect;

  // blank register
  logic blank_clk;

  clock_gate u_gate_blank (
    .clk         (clk),
    .enable      (blank_load),
    .test_enable (scan_en),
    .gated_clk   (blank_clk)
  );

  always_ff @(posedge blank_clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_threshold_q <= '0;
      blank_hold_q <= '0;
    end else begin
      blank_threshold_q <= access_wdata[11:0];
      blank_hold_q <= access_wdata[23:16];
    end
  end

  // detect register
  logic detect_clk;

  clock_gate u_gate_detect (
    .clk         (clk),
    .enable      (detect_load),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_threshold_q <= '0;
      detect_shift_q <= 3'd4;
      detect_interval_q <= '0;
      flag_enable_q <= 1'b0;
    end else begin
      detect_threshold_q <= access_wdata[7:0];
      detect_shift_q <= access_wdata[10:8];
      detect_interval_q <= access_wdata[23:16];
      flag_enable_q <= access_wdata[31];
    end
  end

  // notch mask, one gate per word
  for (genvar word = 0; word < 4; word++) begin : gen_notch
    logic word_load;
    logic word_clk;

    assign word_load = write_take & hit_notch & (notch_index == 2'(word));

    clock_gate u_gate_word (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        notch_mask_q[32*word +: 32] <= '0;
      end else begin
        notch_mask_q[32*word +: 32] <= access_wdata;
      end
    end
  end

  // channel map, one gate per channel
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    logic channel_load;
    logic channel_clk;

    assign channel_load = write_take & hit_channel & (channel_index == 4'(channel));

    clock_gate u_gate_channel (
      .clk         (clk),
      .enable      (channel_load),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_enable_q[channel] <= 1'b0;
        channel_last_q[7*channel +: 7] <= '0;
        channel_first_q[7*channel +: 7] <= '0;
      end else begin
        channel_enable_q[channel] <= access_wdata[31];
        channel_last_q[7*channel +: 7] <= access_wdata[14:8];
        channel_first_q[7*channel +: 7] <= access_wdata[6:0];
      end
    end
  end

  // interrupt status, set wins over a clear in the same cycle
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [IRQ_BITS-1:0] irq_status_next;
  logic [IRQ_BITS-1:0] irq_enable_next;

  assign irq_set = {stopped_event, frame_end & frame_gap, frame_end & frame_blank, truncated_event, dropped_event};
  assign irq_clear = (register_write & hit_irq_status) ? access_wdata[IRQ_BITS-1:0] : '0;
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
  assign irq_enable_next = (register_write & hit_irq_enable) ? access_wdata[IRQ_BITS-1:0] : irq_enable_q;

  // irq_level moves with the registers so that the hclk side sees a change within its budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_level_q <= 1'b0;
    end else begin
      irq_status_q <= irq_status_next;
      irq_level_q <= |(irq_status_next & irq_enable_next);
    end
  end

  // event counters, saturating
  logic dropped_load;
  logic truncated_load;
  logic dropped_clk;
  logic truncated_clk;

  assign dropped_load = dropped_event & (dropped_count_q != 16'hFFFF);
  assign truncated_load = truncated_event & (truncated_count_q != 16'hFFFF);

  clock_gate u_gate_dropped (
    .clk         (clk),
    .enable      (dropped_load),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  clock_gate u_gate_truncated (
    .clk         (clk),
    .enable      (truncated_load),
    .test_enable (scan_en),
    .gated_clk   (truncated_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count_q <= '0;
    end else begin
      dropped_count_q <= dropped_count_q + 16'd1;
    end
  end

  always_ff @(posedge truncated_clk or negedge rst_n) begin
    if (!rst_n) begin
      truncated_count_q <= '0;
    end else begin
      truncated_count_q <= truncated_count_q + 16'd1;
    end
  end

  // memory accesses through the units' host ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HOST_IDLE;
      count_q <= '0;
      host_is_history_q <= 1'b0;
      filter_request_q <= 1'b0;
      detector_request_q <= 1'b0;
      coef_strobe_q <= 1'b0;
      history_strobe_q <= 1'b0;
    end else begin
      coef_strobe_q <= 1'b0;
      history_strobe_q <= 1'b0;
      case (state_q)
        HOST_IDLE: begin
          count_q <= '0;
          host_is_history_q <= start_history;
          if (start_coef) begin
            state_q <= HOST_WAKE;
            filter_request_q <= 1'b1;
          end
          if (start_history) begin
            state_q <= HOST_WAKE;
            detector_request_q <= 1'b1;
          end
        end
        HOST_WAKE: begin
          count_q <= count_q + 2'd1;
          if (count_q == 2'(HOST_WAKE_CYCLES - 1)) begin
            state_q <= HOST_WAIT;
            coef_strobe_q <= ~host_is_history_q;
            history_strobe_q <= host_is_history_q;
          end
        end
        HOST_WAIT: begin
          count_q <= '0;
          if (host_is_history_q ? history_done : coef_done) begin
            state_q <= HOST_TAIL;
          end
        end
        default: begin
          count_q <= count_q + 2'd1;
          if (count_q == 2'(HOST_TAIL_CYCLES - 1)) begin
            state_q <= HOST_IDLE;
            filter_request_q <= 1'b0;
            detector_request_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // answer to the bridge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      done_q <= (take & ~start_coef & ~start_history) | ((state_q == HOST_TAIL) & (count_q == 2'(HOST_TAIL_CYCLES - 1)));
      if (take) begin
        error_q <= refused;
      end
    end
  end

  // read data holds until the next access
  always_ff @(posedge clk) begin
    if (take) begin
      rdata_q <= read_value;
    end else if (state_q == HOST_WAIT && host_is_history_q && history_done) begin
      rdata_q <= history_rdata;
    end else if (state_q == HOST_WAIT && !host_is_history_q && coef_done) begin
      rdata_q <= coef_rdata;
    end
  end

  assign access_done = done_q;
  assign access_error = error_q;
  assign access_rdata = rdata_q;

  assign run_request = run_q;
  assign hist_clear = hist_clear_q;
  assign fft_scale = fft_scale_q;
  assign blank_threshold = blank_threshold_q;
  assign blank_hold = blank_hold_q;
  assign detect_threshold = detect_threshold_q;
  assign detect_shift = detect_shift_q;
  assign detect_interval = detect_interval_q;
  assign flag_enable = flag_enable_q;
  assign notch_mask = notch_mask_q;
  assign channel_enable = channel_enable_q;
  assign channel_first = channel_first_q;
  assign channel_last = channel_last_q;
  assign irq_level = irq_level_q;

  assign host_filter_request = filter_request_q;
  assign host_detector_request = detector_request_q;
  assign coef_strobe = coef_strobe_q;
  assign coef_write = access_write;
  assign coef_select = access_address[10];
  assign coef_address = access_address[9:2];
  assign coef_wdata = access_wdata;
  assign history_strobe = history_strobe_q;
  assign history_address = access_address[8:2];

  // a channel maps a bin when it is enabled and its range is not empty
  always_comb begin
    map_any = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_enable_q[c] && channel_first_q[7*c +: 7] <= channel_last_q[7*c +: 7]) begin
        map_any = 1'b1;
      end
    end
  end

endmodule
