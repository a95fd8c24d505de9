module packet_busy_proof
  import honeyguide_rch_pkg::*;
(
  input  logic         clk,
  input  logic         bin_valid,
  input  logic         bin_sof,
  input  logic [6:0]   bin_index,
  input  logic [15:0]  bin_re,
  input  logic [15:0]  bin_im,
  input  logic [15:0]  channel_enable,
  input  logic [111:0] channel_first,
  input  logic [111:0] channel_last,
  input  logic [15:0]  frame_number,
  input  logic         frame_gap,
  input  logic         frame_blank,
  input  logic         frame_eligible,
  input  logic         fifo_clear_request,
  input  logic [5:0]   read_pointer_gray,
  output logic         bad
);

  // bin stream at the notch output: pair order 0, 1, 127, 2, 126, ..., 63, 65, 64, with sof
  // on bin 0
  // A stream may begin inside a frame only where the packet clock can have been off: the
  // region idle and its latched map empty, which also leaves the frame inactive.
  logic       previous_valid_q;
  logic [6:0] previous_index_q;
  logic       region_idle_q;
  logic [6:0] next_index;
  logic       stream_legal;
  logic       stream_broken_q;
  logic       map_any_latched;
  logic       compressor_busy;
  logic       framer_busy;

  always_ff @(posedge clk) begin
    previous_valid_q <= bin_valid;
    previous_index_q <= bin_index;
    region_idle_q <= ~map_any_latched & ~compressor_busy & ~framer_busy;
  end

  always_comb begin
    if (previous_index_q == 7'd0) begin
      next_index = 7'd1;
    end else if (previous_index_q < 7'd64) begin
      next_index = 7'd0 - previous_index_q;
    end else begin
      next_index = 7'd1 - previous_index_q;
    end
  end

  assign stream_legal = (~bin_sof | (bin_valid & (bin_index == 7'd0)))
`ifndef STREAM_GAPS
                      & (~previous_valid_q | bin_valid | (previous_index_q == 7'd64))
`endif
                      & (~previous_valid_q | ~bin_valid | bin_sof | (bin_index == next_index))
                      & (~previous_valid_q | ~bin_valid | (previous_index_q != 7'd64) | bin_sof)
                      & (~previous_valid_q | ~bin_sof | (previous_index_q == 7'd64))
                      & (previous_valid_q | ~bin_valid | bin_sof | region_idle_q);

  always_ff @(posedge clk) begin
    stream_broken_q <= stream_broken_q | ~stream_legal;
  end

  // packet region on one clock
  logic         entry_valid;
  logic [1:0]   entry_kind;
  logic [159:0] entry_data;
  logic         entry_take;

  compressor u_compressor (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (bin_valid),
    .in_sof         (bin_sof),
    .in_index       (bin_index),
    .in_re          (bin_re),
    .in_im          (bin_im),
    .channel_enable (channel_enable),
    .channel_first  (channel_first),
    .channel_last   (channel_last),
    .frame_number   (frame_number),
    .frame_gap      (frame_gap),
    .frame_blank    (frame_blank),
    .frame_eligible (frame_eligible),
    .map_any        (map_any_latched),
    .entry_valid    (entry_valid),
    .entry_kind     (entry_kind),
    .entry_data     (entry_data),
    .entry_take     (entry_take),
    .busy           (compressor_busy)
  );

  framer u_framer (
    .clk                (clk),
    .rst_n              (1'b1),
    .entry_valid        (entry_valid),
    .entry_kind         (entry_kind),
    .entry_data         (entry_data),
    .entry_take         (entry_take),
    .fifo_clear_request (fifo_clear_request),
    .fifo_clear_ack     (),
    .fifo_words         (),
    .write_pointer_gray (),
    .read_pointer_gray  (read_pointer_gray),
    .dropped_event      (),
    .truncated_event    (),
    .last_frame_number  (),
    .busy               (framer_busy)
  );

  // the mutant's packet busy term differs from the design's exactly here
  assign bad = ~stream_broken_q & stream_legal & framer_busy & ~compressor_busy;

endmodule
