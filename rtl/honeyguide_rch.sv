module honeyguide_rch
  import honeyguide_rch_pkg::*;
(
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic [11:0] adc_sample0,
  input  logic [11:0] adc_sample1,
  input  logic        adc_valid,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        clk_xport,
  input  logic        rst_xport_n,
  output logic [31:0] pkt_data,
  output logic        pkt_valid,
  output logic        pkt_sop,
  output logic        pkt_eop,
  input  logic        pkt_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic rst_dsp_sync_n;
  logic rst_xport_sync_n;

  // regional clocks
  logic clk_filter;
  logic clk_fft;
  logic clk_detector;
  logic clk_packet;

  // blanker
  logic               port_valid;
  logic               pair_active;
  logic               pair_sof;
  logic               pair_first;
  logic               blanker_valid;
  logic               blanker_sof;
  logic signed [11:0] blanker_sample0;
  logic signed [11:0] blanker_sample1;
  logic               frame_end;
  logic               frame_gap;
  logic               frame_blank;
  logic               blanker_busy;

  // filterbank
  logic               filterbank_valid;
  logic               filterbank_sof;
  logic signed [15:0] filterbank_re;
  logic signed [15:0] filterbank_im;
  logic               filterbank_busy;

  // fft and split
  logic               fft_valid;
  logic               fft_sof;
  logic signed [15:0] fft_re;
  logic signed [15:0] fft_im;
  logic               fft_busy;
  logic               split_valid;
  logic               split_sof;
  logic [6:0]         split_index;
  logic signed [15:0] split_re;
  logic signed [15:0] split_im;
  logic               split_lead;
  logic               split_busy;

  // detector
  logic [127:0]       flags;
  logic               detector_busy;

  // packet region
  logic               notch_valid;
  logic               notch_sof;
  logic [6:0]         notch_index;
  logic signed [15:0] notch_re;
  logic signed [15:0] notch_im;
  logic               map_any_latched;
  logic               packet_in_flight;
  logic               entry_valid;
  logic [1:0]         entry_kind;
  logic [159:0]       entry_data;
  logic               entry_take;
  logic               compressor_busy;
  logic               fifo_clear_ack;
  logic [FIFO_STORAGE_WIDTH-1:0] fifo_words;
  logic [5:0]         write_pointer_gray;
  logic [5:0]         read_pointer_gray;
  logic               dropped_event;
  logic               truncated_event;
  logic [15:0]        last_frame_number;
  logic               framer_busy;

  // sequencer
  logic [15:0]        frame_number;
  logic               frame_gap_held;
  logic               frame_blank_held;
  logic               frame_eligible;
  logic               frame_update;
  logic               frame_load;
  logic               filter_request;
  logic               fft_request;
  logic               detector_request;
  logic               packet_run;
  logic               running;
  logic               busy;
  logic               stopped_event;

  // register file
  logic               run_request;
  logic               hist_clear;
  logic [6:0]         fft_scale;
  logic [11:0]        blank_threshold;
  logic [7:0]         blank_hold;
  logic [7:0]         detect_threshold;
  logic [2:0]         detect_shift;
  logic [7:0]         detect_interval;
  logic               flag_enable;
  logic [127:0]       notch_mask;
  logic [15:0]        channel_enable;
  logic [111:0]       channel_first;
  logic [111:0]       channel_last;
  logic               map_any_registers;
  logic               irq_level;
  logic               host_filter_request;
  logic               coef_strobe;
  logic               coef_write;
  logic               coef_select;
  logic [7:0]         coef_address;
  logic [31:0]        coef_wdata;
  logic               coef_done;
  logic [31:0]        coef_rdata;
  logic               host_detector_request;
  logic               history_strobe;
  logic [6:0]         history_address;
  logic               history_done;
  logic [31:0]        history_rdata;

  // bridge and bus
  logic               request;
  logic               request_write;
  logic [15:0]        request_address;
  logic [31:0]        request_wdata;
  logic               response;
  logic               response_error;
  logic [31:0]        response_rdata;
  logic               dsp_in_reset;
  logic               access_strobe;
  logic               access_write;
  logic [15:0]        access_address;
  logic [31:0]        access_wdata;
  logic               access_done;
  logic               access_error;
  logic [31:0]        access_rdata;

  // fifo clear after a clk_xport reset
  logic               xport_in_reset;
  logic               fifo_clear_q;

  reset_sync u_reset_dsp (
    .clk         (clk_dsp),
    .async_rst_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (rst_dsp_sync_n)
  );

  reset_sync u_reset_xport (
    .clk         (clk_xport),
    .async_rst_n (rst_xport_n),
    .test_mode   (test_mode),
    .rst_n       (rst_xport_sync_n)
  );

  // the request stays up while clk_xport is held in reset and until the framer has cleared
  sync_bits u_sync_xport_reset (
    .clk      (clk_dsp),
    .rst_n    (rst_dsp_sync_n),
    .async_in (~rst_xport_sync_n),
    .sync_out (xport_in_reset)
  );

  always_ff @(posedge clk_dsp or negedge rst_dsp_sync_n) begin
    if (!rst_dsp_sync_n) begin
      fifo_clear_q <= 1'b0;
    end else begin
      fifo_clear_q <= xport_in_reset | (fifo_clear_q & ~fifo_clear_ack);
    end
  end

  // root
  sequencer u_sequencer (
    .clk              (clk_dsp),
    .rst_n            (rst_dsp_sync_n),
    .scan_en          (scan_en),
    .run_request      (run_request),
    .hist_clear       (hist_clear),
    .detect_interval  (detect_interval),
    .port_valid       (port_valid),
    .pair_active      (pair_active),
    .pair_sof         (pair_sof),
    .pair_first       (pair_first),
    .frame_end        (frame_end),
    .frame_gap        (frame_gap),
    .frame_blank      (frame_blank),
    .split_lead       (split_lead),
    .frame_number     (frame_number),
    .frame_gap_held   (frame_gap_held),
    .frame_blank_held (frame_blank_held),
    .frame_eligible   (frame_eligible),
    .frame_update     (frame_update),
    .frame_load       (frame_load),
    .filter_busy      (blanker_busy | filterbank_busy),
    .fft_busy         (fft_busy | split_busy),
    .detector_busy    (detector_busy),
    .packet_busy      (compressor_busy | framer_busy),
    .filter_request   (filter_request),
    .fft_request      (fft_request),
    .detector_request (detector_request),
    .packet_run       (packet_run),
    .running          (running),
    .busy             (busy),
    .stopped_event    (stopped_event)
  );

  // a packet already started keeps its clock after the map is cleared
  assign packet_in_flight = map_any_latched | compressor_busy | framer_busy;

  clock_regions u_clock_regions (
    .clk                   (clk_dsp),
    .rst_n                 (rst_dsp_sync_n),
    .scan_en               (scan_en),
    .filter_request        (filter_request),
    .fft_request           (fft_request),
    .detector_request      (detector_request),
    .packet_run            (packet_run),
    .map_any_registers     (map_any_registers),
    .map_any_latched       (packet_in_flight),
    .fifo_clear_request    (fifo_clear_q),
    .host_filter_request   (host_filter_request),
    .host_detector_request (host_detector_request),
    .clk_filter            (clk_filter),
    .clk_fft               (clk_fft),
    .clk_detector          (clk_detector),
    .clk_packet            (clk_packet)
  );

  regs u_regs (
    .clk                   (clk_dsp),
    .rst_n                 (rst_dsp_sync_n),
    .scan_en               (scan_en),
    .access_strobe         (access_strobe),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_error          (access_error),
    .access_rdata          (access_rdata),
    .run_request           (run_request),
    .hist_clear            (hist_clear),
    .fft_scale             (fft_scale),
    .blank_threshold       (blank_threshold),
    .blank_hold            (blank_hold),
    .detect_threshold      (detect_threshold),
    .detect_shift          (detect_shift),
    .detect_interval       (detect_interval),
    .flag_enable           (flag_enable),
    .notch_mask            (notch_mask),
    .channel_enable        (channel_enable),
    .channel_first         (channel_first),
    .channel_last          (channel_last),
    .map_any               (map_any_registers),
    .busy                  (busy),
    .running               (running),
    .stopped_event         (stopped_event),
    .dropped_event         (dropped_event),
    .truncated_event       (truncated_event),
    .frame_end             (frame_end),
    .frame_gap             (frame_gap),
    .frame_blank           (frame_blank),
    .last_frame_number     (last_frame_number),
    .irq_level             (irq_level),
    .host_filter_request   (host_filter_request),
    .coef_strobe           (coef_strobe),
    .coef_write            (coef_write),
    .coef_select           (coef_select),
    .coef_address          (coef_address),
    .coef_wdata            (coef_wdata),
    .coef_done             (coef_done),
    .coef_rdata            (coef_rdata),
    .host_detector_request (host_detector_request),
    .history_strobe        (history_strobe),
    .history_address       (history_address),
    .history_done          (history_done),
    .history_rdata         (history_rdata)
  );

  // bus
  bridge u_bridge (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .clk_dsp         (clk_dsp),
    .dsp_rst_n       (rst_dsp_sync_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .dsp_in_reset    (dsp_in_reset),
    .access_strobe   (access_strobe),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata)
  );

  ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .dsp_in_reset    (dsp_in_reset),
    .irq_level_dsp   (irq_level),
    .busy_dsp        (busy),
    .running_dsp     (running)
  );

  // filter region
  blanker u_blanker (
    .clk             (clk_filter),
    .rst_n           (rst_dsp_sync_n),
    .adc_sample0     (adc_sample0),
    .adc_sample1     (adc_sample1),
    .adc_valid       (adc_valid),
    .port_valid      (port_valid),
    .pair_active     (pair_active),
    .pair_sof        (pair_sof),
    .pair_first      (pair_first),
    .blank_threshold (blank_threshold),
    .blank_hold      (blank_hold),
    .out_valid       (blanker_valid),
    .out_sof         (blanker_sof),
    .out_sample0     (blanker_sample0),
    .out_sample1     (blanker_sample1),
    .frame_end       (frame_end),
    .frame_gap       (frame_gap),
    .frame_blank     (frame_blank),
    .busy            (blanker_busy)
  );

  filterbank u_filterbank (
    .clk          (clk_filter),
    .rst_n        (rst_dsp_sync_n),
    .scan_en      (scan_en),
    .in_valid     (blanker_valid),
    .in_sof       (blanker_sof),
    .in_sample0   (blanker_sample0),
    .in_sample1   (blanker_sample1),
    .out_valid    (filterbank_valid),
    .out_sof      (filterbank_sof),
    .out_re       (filterbank_re),
    .out_im       (filterbank_im),
    .busy         (filterbank_busy),
    .host_strobe  (coef_strobe),
    .host_write   (coef_write),
    .host_select  (coef_select),
    .host_address (coef_address),
    .host_wdata   (coef_wdata),
    .host_done    (coef_done),
    .host_rdata   (coef_rdata)
  );

  // fft region
  fft u_fft (
    .clk       (clk_fft),
    .rst_n     (rst_dsp_sync_n),
    .in_valid  (filterbank_valid),
    .in_sof    (filterbank_sof),
    .in_re     (filterbank_re),
    .in_im     (filterbank_im),
    .scale     (fft_scale),
    .out_valid (fft_valid),
    .out_sof   (fft_sof),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .busy      (fft_busy)
  );

  split u_split (
    .clk       (clk_fft),
    .rst_n     (rst_dsp_sync_n),
    .in_valid  (fft_valid),
    .in_sof    (fft_sof),
    .in_re     (fft_re),
    .in_im     (fft_im),
    .out_valid (split_valid),
    .out_sof   (split_sof),
    .out_index (split_index),
    .out_re    (split_re),
    .out_im    (split_im),
    .out_lead  (split_lead),
    .busy      (split_busy)
  );

  // detector region
  detector u_detector (
    .clk          (clk_detector),
    .rst_n        (rst_dsp_sync_n),
    .scan_en      (scan_en),
    .in_valid     (split_valid),
    .in_sof       (split_sof),
    .in_index     (split_index),
    .in_re        (split_re),
    .in_im        (split_im),
    .frame_update (frame_update),
    .frame_load   (frame_load),
    .threshold    (detect_threshold),
    .shift        (detect_shift),
    .flag_enable  (flag_enable),
    .flags        (flags),
    .busy         (detector_busy),
    .host_strobe  (history_strobe),
    .host_address (history_address),
    .host_done    (history_done),
    .host_rdata   (history_rdata)
  );

  // packet region
  notch u_notch (
    .clk        (clk_packet),
    .rst_n      (rst_dsp_sync_n),
    .in_valid   (split_valid),
    .in_sof     (split_sof),
    .in_index   (split_index),
    .in_re      (split_re),
    .in_im      (split_im),
    .flags      (flags),
    .notch_mask (notch_mask),
    .out_valid  (notch_valid),
    .out_sof    (notch_sof),
    .out_index  (notch_index),
    .out_re     (notch_re),
    .out_im     (notch_im)
  );

  compressor u_compressor (
    .clk            (clk_packet),
    .rst_n          (rst_dsp_sync_n),
    .scan_en        (scan_en),
    .in_valid       (notch_valid),
    .in_sof         (notch_sof),
    .in_index       (notch_index),
    .in_re          (notch_re),
    .in_im          (notch_im),
    .channel_enable (channel_enable),
    .channel_first  (channel_first),
    .channel_last   (channel_last),
    .frame_number   (frame_number),
    .frame_gap      (frame_gap_held),
    .frame_blank    (frame_blank_held),
    .frame_eligible (frame_eligible),
    .map_any        (map_any_latched),
    .entry_valid    (entry_valid),
    .entry_kind     (entry_kind),
    .entry_data     (entry_data),
    .entry_take     (entry_take),
    .busy           (compressor_busy)
  );

  framer u_framer (
    .clk                (clk_packet),
    .rst_n              (rst_dsp_sync_n),
    .entry_valid        (entry_valid),
    .entry_kind         (entry_kind),
    .entry_data         (entry_data),
    .entry_take         (entry_take),
    .fifo_clear_request (fifo_clear_q),
    .fifo_clear_ack     (fifo_clear_ack),
    .fifo_words         (fifo_words),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .dropped_event      (dropped_event),
    .truncated_event    (truncated_event),
    .last_frame_number  (last_frame_number),
    .busy               (framer_busy)
  );

  // clk_xport
  stream u_stream (
    .clk                (clk_xport),
    .rst_n              (rst_xport_sync_n),
    .fifo_words         (fifo_words),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .dsp_reset_n        (rst_dsp_sync_n),
    .pkt_data           (pkt_data),
    .pkt_valid          (pkt_valid),
    .pkt_sop            (pkt_sop),
    .pkt_eop            (pkt_eop),
    .pkt_ready          (pkt_ready)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
