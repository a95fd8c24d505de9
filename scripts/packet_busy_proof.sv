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
  // The enable flop ahead of the gate lets one edge through after the region went idle, and
  // the bin it takes holds the next edge back, so the second bin of such a start may skip one.
  function automatic logic [6:0] pair_next(input logic [6:0] index);
    if (index == 7'd0) begin
      return 7'd1;
    end else if (index < 7'd64) begin
      return 7'd0 - index;
    end
    return 7'd1 - index;
  endfunction

  logic       previous_valid_q;
  logic [6:0] previous_index_q;
  logic       region_idle_q;
  logic       skip_allowed_q;
  logic [6:0] next_index;
  logic [6:0] skip_index;
  logic       stream_legal;
  logic       stream_broken_q;
  logic       map_any_latched;
  logic       compressor_busy;
  logic       framer_busy;

  always_ff @(posedge clk) begin
    previous_valid_q <= bin_valid;
    previous_index_q <= bin_index;
    region_idle_q <= ~map_any_latched & ~compressor_busy & ~framer_busy;
    skip_allowed_q <= bin_valid & ~previous_valid_q & region_idle_q;
  end

  assign next_index = pair_next(previous_index_q);
  assign skip_index = pair_next(next_index);

  assign stream_legal = (~bin_sof | (bin_valid & (bin_index == 7'd0)))
`ifndef STREAM_GAPS
                      & (~previous_valid_q | bin_valid | (previous_index_q == 7'd64))
`endif
                      & (~previous_valid_q | ~bin_valid | bin_sof | (bin_index == next_index)
                         | (skip_allowed_q & (next_index != 7'd64) & (bin_index == skip_index)))
                      & (~previous_valid_q | ~bin_valid | (previous_index_q != 7'd64) | bin_sof)
                      & (~previous_valid_q | ~bin_sof | (previous_index_q == 7'd64)
                         | (skip_allowed_q & (next_index == 7'd64)))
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
    .scan_en        (1'b0),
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

`ifdef QUEUE_FULL_COVER
  // an open packet with the entry queue full must be reachable under the same stream
  assign bad = ~stream_broken_q & stream_legal & framer_busy & (u_compressor.queue_count_q == 3'd4);
`else
  // the mutant's packet busy term differs from the design's exactly here
  assign bad = ~stream_broken_q & stream_legal & framer_busy & ~compressor_busy;
`endif

endmodule
