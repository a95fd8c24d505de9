module framer
  import honeyguide_rch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          entry_valid,
  input  logic [1:0]                    entry_kind,
  input  logic [159:0]                  entry_data,
  output logic                          entry_take,
  input  logic                          fifo_clear_request,
  output logic                          fifo_clear_ack,
  output logic [FIFO_STORAGE_WIDTH-1:0] fifo_words,
  output logic [5:0]                    write_pointer_gray,
  input  logic [5:0]                    read_pointer_gray,
  output logic                          dropped_event,
  output logic                          truncated_event,
  output logic [15:0]                   last_frame_number,
  output logic                          busy
);

  // free entries needed: header plus trailer, whole record plus trailer
  localparam logic [5:0] HEADER_USED_LIMIT = 6'(FIFO_DEPTH - 2);
  localparam logic [5:0] RECORD_USED_LIMIT = 6'(FIFO_DEPTH - 6);

  function automatic logic [5:0] binary_of(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [5:0]  read_pointer_sync;
  logic [5:0]  read_pointer_q;
  logic [5:0]  write_pointer_q;
  logic [5:0]  write_pointer_next;
  logic [5:0]  used;
  logic        header_room;
  logic        record_room;

  logic        packet_open_q;
  logic        truncating_q;
  logic        dropped_flag_q;
  logic [4:0]  record_count_q;
  logic [2:0]  word_index_q;

  logic        clearing;
  logic        is_start;
  logic        is_record;
  logic        is_end;
  logic        write_header;
  logic        drop_frame;
  logic        abandon;
  logic        record_first;
  logic        admit_record;
  logic        refuse_record;
  logic        write_record;
  logic        record_done;
  logic        write_trailer;
  logic        write;
  logic [31:0] record_word;
  logic [31:0] write_word;

  logic [FIFO_DEPTH-1:0][FIFO_ENTRY_WIDTH-1:0] storage_q;

  // free space from the synchronised read pointer
  sync_bits #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_read_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
    end else begin
      read_pointer_q <= binary_of(read_pointer_sync);
    end
  end

  // a used count above the depth is a pointer in transit after a clear and admits nothing
  assign used = write_pointer_q - read_pointer_q;
  assign header_room = (used <= HEADER_USED_LIMIT);
  assign record_room = (used <= RECORD_USED_LIMIT);

  // entry decisions
  assign clearing = fifo_clear_request;
  assign is_start = (entry_kind == ENTRY_START);
  assign is_record = (entry_kind == ENTRY_RECORD);
  assign is_end = (entry_kind == ENTRY_END);

  assign write_header = entry_valid & is_start & ~packet_open_q & header_room & ~clearing;
  assign drop_frame = entry_valid & is_start & ~packet_open_q & (~header_room | clearing);
  assign abandon = clearing & packet_open_q;

  assign record_first = entry_valid & is_record & packet_open_q & (word_index_q == 3'd0) & ~clearing;
  assign admit_record = record_first & record_room & ~truncating_q;
  assign refuse_record = record_first & ~admit_record;
  assign write_record = admit_record | (entry_valid & is_record & packet_open_q & (word_index_q != 3'd0) & ~clearing);
  assign record_done = write_record & (word_index_q == 3'd4);
  assign write_trailer = entry_valid & is_end & packet_open_q & ~clearing;

  assign write = write_header | write_record | write_trailer;

  // a record stays at the head until its last word is written
  assign entry_take = entry_valid & (~packet_open_q | clearing | ~is_record | refuse_record | record_done);

  always_comb begin
    case (word_index_q)
      3'd0: record_word = entry_data[159:128];
      3'd1: record_word = entry_data[127:96];
      3'd2: record_word = entry_data[95:64];
      3'd3: record_word = entry_data[63:32];
      default: record_word = entry_data[31:0];
    endcase
  end

  always_comb begin
    if (write_header) begin
      write_word = {WORD_HEADER, entry_data[16], entry_data[17], dropped_flag_q, 11'd0, entry_data[15:0]};
    end else if (write_trailer) begin
      write_word = {WORD_TRAILER, truncating_q, 24'd0, record_count_q};
    end else begin
      write_word = record_word;
    end
  end

  // storage and write pointer
  always_ff @(posedge clk) begin
    if (write) begin
      storage_q[write_pointer_q[FIFO_ADDRESS_WIDTH-1:0]] <= {write_header, write_trailer, write_word};
    end
  end

  assign fifo_words = storage_q;

  always_comb begin
    if (clearing) begin
      write_pointer_next = '0;
    end else if (write) begin
      write_pointer_next = write_pointer_q + 1'b1;
    end else begin
      write_pointer_next = write_pointer_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open_q <= 1'b0;
      truncating_q <= 1'b0;
      record_count_q <= '0;
      word_index_q <= '0;
    end else if (clearing) begin
      packet_open_q <= 1'b0;
      word_index_q <= '0;
    end else begin
      if (write_header) begin
        packet_open_q <= 1'b1;
        truncating_q <= 1'b0;
        record_count_q <= '0;
      end else if (write_trailer) begin
        packet_open_q <= 1'b0;
      end
      if (refuse_record) begin
        truncating_q <= 1'b1;
      end
      if (record_done) begin
        record_count_q <= record_count_q + 1'b1;
        word_index_q <= '0;
      end else if (write_record) begin
        word_index_q <= word_index_q + 1'b1;
      end
    end
  end

  // events and the dropped flag of the next header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_flag_q <= 1'b0;
      dropped_event <= 1'b0;
      truncated_event <= 1'b0;
      last_frame_number <= '0;
      fifo_clear_ack <= 1'b0;
    end else begin
      dropped_event <= drop_frame | abandon;
      truncated_event <= write_trailer & truncating_q;
      if (drop_frame || abandon) begin
        dropped_flag_q <= 1'b1;
      end else if (write_header) begin
        dropped_flag_q <= 1'b0;
      end
      if (write_header) begin
        last_frame_number <= entry_data[15:0];
      end
      fifo_clear_ack <= fifo_clear_request & ~fifo_clear_ack;
    end
  end

  assign busy = packet_open_q;

endmodule
