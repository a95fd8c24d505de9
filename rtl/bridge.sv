module bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        dsp_in_reset,
  output logic        access_strobe,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // consecutive high samples of the clk_dsp idle level needed after hresetn
  localparam int IDLE_SAMPLES = 3;

  // clk_dsp cycles after dsp_rst_n before the request line is read
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [1:0] {
    DSP_IDLE,
    DSP_BUSY,
    DSP_ACK
  } dsp_state_t;

  // hclk side
  logic       pending_q;
  logic       req_q;
  logic       trusted_q;
  logic [1:0] idle_count_q;
  logic       dsp_reset_seen;
  logic       ack_seen;
  logic       idle_seen;
  logic       launch;
  logic       abort;
  logic       complete;

  // clk_dsp side
  dsp_state_t state_q;
  logic [3:0] settle_count_q;
  logic       seen_low_q;
  logic       ack_q;
  logic       error_q;
  logic       idle_q;
  logic       strobe_q;
  logic       write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;
  logic       req_seen;
  logic       settled;
  logic       seen_low_next;
  dsp_state_t state_next;

  // crossings into hclk
  sync_bits #(
    .WIDTH (3)
  ) u_sync_host (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in ({~seen_low_q, ack_q, idle_q}),
    .sync_out ({dsp_reset_seen, ack_seen, idle_seen})
  );

  // until the idle level is trusted after hresetn, the clk_dsp side may still take an access
  // launched before the reset, with the held address and data, so it counts as in reset
  assign dsp_in_reset = dsp_reset_seen | ~trusted_q;

  // after hresetn the acknowledge reads low in hclk for two cycles even when an old one is up,
  // so no request is launched until the clk_dsp idle level has read high in IDLE_SAMPLES
  // consecutive samples, the last at least 50 ns after the reset was asserted, by which time a
  // request caught in the clk_dsp synchroniser at the reset has already pulled idle low
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      idle_count_q <= '0;
      trusted_q <= 1'b0;
    end else begin
      if (!idle_seen) begin
        idle_count_q <= '0;
      end else if (idle_count_q != 2'(IDLE_SAMPLES - 1)) begin
        idle_count_q <= idle_count_q + 2'd1;
      end
      if (idle_seen && idle_count_q == 2'(IDLE_SAMPLES - 1)) begin
        trusted_q <= 1'b1;
      end
    end
  end

  // four-phase request
  assign launch = (pending_q | request) & ~ack_seen & ~dsp_in_reset & ~req_q;
  assign abort = (pending_q | req_q) & dsp_in_reset;
  assign complete = req_q & ack_seen & ~dsp_in_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      pending_q <= (pending_q | request) & ~launch & ~abort;
      req_q <= (req_q | launch) & ~complete & ~abort;
    end
  end

  // error and read data are held on the clk_dsp side from the answer to the next access
  assign response = abort | complete;
  assign response_error = dsp_in_reset | error_q;
  assign response_rdata = access_rdata;

  // crossing into clk_dsp
  sync_bits u_sync_dsp (
    .clk      (clk_dsp),
    .rst_n    (dsp_rst_n),
    .async_in (req_q),
    .sync_out (req_seen)
  );

  // the clk_dsp side counts as in reset for SETTLE_CYCLES after dsp_rst_n and until it reads
  // the request line low, which outlasts the time the hclk side needs to see the reset and drop
  // a request launched just before it, so a request that ended there with ERROR is never
  // performed here afterwards
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      settle_count_q <= '0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 4'd1;
    end
  end

  assign settled = (settle_count_q == 4'(SETTLE_CYCLES));

  // a request still high when the wait ends keeps dsp_in_reset up until the hclk side ends it
  assign seen_low_next = seen_low_q | (settled & ~req_seen);

  always_comb begin
    state_next = state_q;
    case (state_q)
      DSP_IDLE: begin
        if (req_seen && seen_low_q) begin
          state_next = DSP_BUSY;
        end
      end
      DSP_BUSY: begin
        if (access_done) begin
          state_next = DSP_ACK;
        end
      end
      default: begin
        if (!req_seen) begin
          state_next = DSP_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      state_q <= DSP_IDLE;
      seen_low_q <= 1'b0;
      ack_q <= 1'b0;
      idle_q <= 1'b0;
      strobe_q <= 1'b0;
    end else begin
      state_q <= state_next;
      seen_low_q <= seen_low_next;
      ack_q <= (state_next == DSP_ACK);
      idle_q <= (state_next == DSP_IDLE) & seen_low_next;
      strobe_q <= (state_q == DSP_IDLE) & (state_next == DSP_BUSY);
    end
  end

  // no reset on the error: the synchronised acknowledge can still read high in hclk after
  // dsp_rst_n has cleared ack_q, and the answer it completes must keep its error
  always_ff @(posedge clk_dsp) begin
    if (state_q == DSP_BUSY && access_done) begin
      error_q <= access_error;
    end
  end

  // held address and data, taken once the request is seen
  logic access_load;
  logic address_clk;
  logic wdata_clk;

  assign access_load = (state_q == DSP_IDLE) & (state_next == DSP_BUSY);

  always_ff @(posedge clk_dsp) begin
    if (access_load) begin
      write_q <= request_write;
    end
  end

  clock_gate u_gate_address (
    .clk         (clk_dsp),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_gate_wdata (
    .clk         (clk_dsp),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= request_address;
  end

  always_ff @(posedge wdata_clk) begin
    wdata_q <= request_wdata;
  end

  assign access_strobe = strobe_q;
  assign access_write = write_q;
  assign access_address = address_q;
  assign access_wdata = wdata_q;

endmodule
