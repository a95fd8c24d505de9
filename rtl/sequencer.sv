module sequencer
  import honeyguide_rch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_request,
  input  logic        hist_clear,
  input  logic [7:0]  detect_interval,
  input  logic        port_valid,
  output logic        pair_active,
  output logic        pair_sof,
  output logic        pair_first,
  input  logic        frame_end,
  input  logic        frame_gap,
  input  logic        frame_blank,
  input  logic        split_lead,
  output logic [15:0] frame_number,
  output logic        frame_gap_held,
  output logic        frame_blank_held,
  output logic        frame_eligible,
  output logic        frame_update,
  output logic        frame_load,
  input  logic        filter_busy,
  input  logic        fft_busy,
  input  logic        detector_busy,
  input  logic        packet_busy,
  output logic        filter_request,
  output logic        fft_request,
  output logic        detector_request,
  output logic        packet_run,
  output logic        running,
  output logic        busy,
  output logic        stopped_event
);

  // the enable flop and the first gated edge pass before the port registers hold a fresh pair
  localparam int WAKE_CYCLES = 2;

  // requests stay up this long after the last pair so that the units' busy flags take over
  localparam int DRAIN_HOLD = 3;

  // detector clock from the lead until the detector's own busy flag is up
  localparam int DETECT_WINDOW = 7;

  localparam int INFO_DEPTH = 4;
  localparam int INFO_POINTER_WIDTH = $clog2(INFO_DEPTH);
  localparam int INFO_WIDTH = 20;
  localparam int WARM_WIDTH = $clog2(TAPS);

  typedef enum logic [1:0] {
    STOPPED,
    WAKING,
    ARMED,
    TAKING
  } run_state_t;

  run_state_t state_q;
  logic [1:0] wake_count_q;
  logic [6:0] pair_count_q;
  logic [1:0] hold_count_q;
  logic       start;
  logic       active;

  logic [TAPS-2:0]       gap_history_q;
  logic [TAPS-2:0]       blank_history_q;
  logic [15:0]           end_number_q;
  logic                  end_number_load;
  logic                  end_number_clk;
  logic [WARM_WIDTH-1:0] warm_count_q;
  logic [7:0]            update_phase_q;
  logic                  end_gap_held;
  logic                  end_blank_held;
  logic                  end_eligible;
  logic                  end_update;

  logic [INFO_DEPTH-1:0][INFO_WIDTH-1:0] info_q;
  logic [INFO_POINTER_WIDTH:0]           info_write_q;
  logic [INFO_POINTER_WIDTH:0]           info_read_q;
  logic                                  info_empty;
  logic                                  info_full;
  logic [INFO_WIDTH-1:0]                 info_head;
  logic                                  pop;
  logic                                  load_pending_q;
  logic [INFO_DEPTH-1:0]                 info_load;
  logic [INFO_DEPTH-1:0]                 info_clk;
  logic                                  frame_number_load;
  logic                                  frame_number_clk;

  logic [2:0] detect_window_q;
  logic       detect_start;
  logic       busy_q;
  logic       stopped_event_q;
  logic       quiet;

  assign start = (state_q == STOPPED) & run_request & ~busy_q;

  // run state at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STOPPED;
      wake_count_q <= '0;
      pair_count_q <= '0;
    end else begin
      case (state_q)
        STOPPED: begin
          wake_count_q <= '0;
          if (start) begin
            state_q <= WAKING;
          end
        end
        WAKING: begin
          wake_count_q <= wake_count_q + 2'd1;
          if (!run_request) begin
            state_q <= STOPPED;
          end else if (wake_count_q == 2'(WAKE_CYCLES - 1)) begin
            state_q <= ARMED;
          end
        end
        ARMED: begin
          pair_count_q <= 7'd1;
          if (!run_request) begin
            state_q <= STOPPED;
          end else if (port_valid) begin
            state_q <= TAKING;
          end
        end
        default: begin
          pair_count_q <= pair_count_q + 7'd1;
          if (pair_count_q == 7'(PAIRS_PER_FRAME - 1) && !run_request) begin
            state_q <= STOPPED;
          end
        end
      endcase
    end
  end

  // pair marks for the port registers
  assign pair_first = (state_q == ARMED) & run_request & port_valid;
  assign pair_active = pair_first | (state_q == TAKING);
  assign pair_sof = pair_first | ((state_q == TAKING) & (pair_count_q == '0));

  // drain hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count_q <= '0;
    end else if (state_q != STOPPED) begin
      hold_count_q <= 2'(DRAIN_HOLD);
    end else if (hold_count_q != '0) begin
      hold_count_q <= hold_count_q - 2'd1;
    end
  end

  assign active = (state_q != STOPPED) | (hold_count_q != '0);

  // frame flags and numbering at the blanker output
  assign end_gap_held = frame_gap | (|gap_history_q);
  assign end_blank_held = frame_blank | (|blank_history_q);
  assign end_eligible = (warm_count_q == WARM_WIDTH'(TAPS - 1));
  assign end_update = end_eligible & (update_phase_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_history_q <= '0;
      blank_history_q <= '0;
      warm_count_q <= '0;
      update_phase_q <= '0;
    end else if (start) begin
      gap_history_q <= '0;
      blank_history_q <= '0;
      warm_count_q <= '0;
      update_phase_q <= '0;
    end else if (frame_end) begin
      gap_history_q <= {gap_history_q[TAPS-3:0], frame_gap};
      blank_history_q <= {blank_history_q[TAPS-3:0], frame_blank};
      if (!end_eligible) begin
        warm_count_q <= warm_count_q + WARM_WIDTH'(1);
      end else if (update_phase_q >= detect_interval) begin
        update_phase_q <= '0;
      end else begin
        update_phase_q <= update_phase_q + 8'd1;
      end
    end
  end

  // next frame number
  assign end_number_load = start | frame_end;

  clock_gate u_gate_end_number (
    .clk         (clk),
    .enable      (end_number_load),
    .test_enable (scan_en),
    .gated_clk   (end_number_clk)
  );

  always_ff @(posedge end_number_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_number_q <= '0;
    end else begin
      end_number_q <= start ? 16'd0 : end_number_q + 16'd1;
    end
  end

  // frame information queue, from the blanker output to the split lead
  assign info_empty = (info_write_q == info_read_q);
  assign info_full = (info_write_q == {~info_read_q[INFO_POINTER_WIDTH], info_read_q[INFO_POINTER_WIDTH-1:0]});
  assign info_head = info_q[info_read_q[INFO_POINTER_WIDTH-1:0]];
  assign pop = split_lead & ~info_empty;

  for (genvar i = 0; i < INFO_DEPTH; i++) begin : gen_info
    assign info_load[i] = frame_end & ~info_full
                          & (info_write_q[INFO_POINTER_WIDTH-1:0] == INFO_POINTER_WIDTH'(i));

    clock_gate u_gate_info (
      .clk         (clk),
      .enable      (info_load[i]),
      .test_enable (scan_en),
      .gated_clk   (info_clk[i])
    );

    always_ff @(posedge info_clk[i]) begin
      info_q[i] <= {end_number_q, end_gap_held, end_blank_held, end_eligible, end_update};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write_q <= '0;
      info_read_q <= '0;
    end else if (start) begin
      info_write_q <= '0;
      info_read_q <= '0;
    end else begin
      if (frame_end && !info_full) begin
        info_write_q <= info_write_q + 1'b1;
      end
      if (pop) begin
        info_read_q <= info_read_q + 1'b1;
      end
    end
  end

  // frame_info register
  assign frame_number_load = pop;

  clock_gate u_gate_frame_number (
    .clk         (clk),
    .enable      (frame_number_load),
    .test_enable (scan_en),
    .gated_clk   (frame_number_clk)
  );

  always_ff @(posedge frame_number_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else begin
      frame_number <= info_head[19:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_gap_held <= 1'b0;
      frame_blank_held <= 1'b0;
      frame_eligible <= 1'b0;
      frame_update <= 1'b0;
      frame_load <= 1'b0;
    end else if (pop) begin
      frame_gap_held <= info_head[3];
      frame_blank_held <= info_head[2];
      frame_eligible <= info_head[1];
      frame_update <= info_head[0];
      frame_load <= info_head[0] & load_pending_q;
    end
  end

  // the history is loaded after rst_n and after hist_clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending_q <= 1'b1;
    end else if (hist_clear) begin
      load_pending_q <= 1'b1;
    end else if (pop && info_head[0]) begin
      load_pending_q <= 1'b0;
    end
  end

  // detector window
  assign detect_start = pop & info_head[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_window_q <= '0;
    end else if (detect_start) begin
      detect_window_q <= 3'(DETECT_WINDOW);
    end else if (detect_window_q != '0) begin
      detect_window_q <= detect_window_q - 3'd1;
    end
  end

  // region requests, each held while anything upstream still carries data
  assign filter_request = active | filter_busy;
  assign fft_request = active | filter_busy | fft_busy;
  assign detector_request = detect_start | (detect_window_q != '0) | detector_busy;
  assign packet_run = active | filter_busy | fft_busy | packet_busy;

  // session from the start until every region has drained
  assign quiet = ~active & ~filter_busy & ~fft_busy & ~detector_busy & ~packet_busy & (detect_window_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      stopped_event_q <= 1'b0;
    end else begin
      busy_q <= start | (busy_q & ~quiet);
      stopped_event_q <= busy_q & quiet;
    end
  end

  assign busy = busy_q;
  assign stopped_event = stopped_event_q;
  assign running = run_request;

endmodule
