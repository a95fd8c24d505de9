module ahb
  import honeyguide_rch_pkg::*;
(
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
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        dsp_in_reset,
  input  logic        irq_level_dsp,
  input  logic        busy_dsp,
  input  logic        running_dsp
);

  // state bits: [0] hreadyout, [1] hresp, [2] capture write data, [3] wait for the bridge
  localparam logic [3:0] STATE_IDLE = 4'b0001;
  localparam logic [3:0] STATE_CAPTURE = 4'b0100;
  localparam logic [3:0] STATE_WAIT = 4'b1000;
  localparam logic [3:0] STATE_ERROR_FIRST = 4'b0010;
  localparam logic [3:0] STATE_ERROR_LAST = 4'b0011;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;
  logic [31:0] hrdata_q;
  logic        irq_q;
  logic        irq_seen;
  logic        busy_seen;
  logic        running_seen;
  logic        take;
  logic        size_error;
  logic        local_hit;
  logic        load_local;
  logic        start_bridge;
  logic [31:0] local_value;

  // status levels from clk_dsp
  sync_bits #(
    .WIDTH (3)
  ) u_sync_status (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in ({irq_level_dsp, running_dsp, busy_dsp}),
    .sync_out ({irq_seen, running_seen, busy_seen})
  );

  // address phase
  assign take = hsel & hready & htrans[1];
  assign size_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  assign local_hit = (haddr == REG_ID) | (haddr == REG_STATUS);
  assign load_local = take & ~size_error & local_hit;
  assign start_bridge = take & ~size_error & ~local_hit & ~dsp_in_reset;
  assign local_value = (haddr == REG_ID) ? ID_VALUE : {28'd0, irq_q, dsp_in_reset, running_seen, busy_seen};

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_CAPTURE: begin
        state_next = STATE_WAIT;
      end
      STATE_WAIT: begin
        if (response && response_error) begin
          state_next = STATE_ERROR_FIRST;
        end else if (response) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_LAST;
      end
      default: begin
        // a bridged transfer while the clk_dsp side counts as in reset ends with ERROR and leaves
        // the held request as it is, since an access taken before a short hresetn may still read it
        if (take && (size_error || (!local_hit && dsp_in_reset))) begin
          state_next = STATE_ERROR_FIRST;
        end else if (start_bridge) begin
          state_next = STATE_CAPTURE;
        end else begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q <= STATE_IDLE;
      request_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      state_q <= state_next;
      request_q <= (state_q == STATE_CAPTURE);
      irq_q <= irq_seen;
    end
  end

  // held transfer for the bridge
  always_ff @(posedge hclk) begin
    if (start_bridge) begin
      write_q <= hwrite;
      address_q <= haddr;
    end
    if (state_q == STATE_CAPTURE) begin
      wdata_q <= hwdata;
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (load_local) begin
      hrdata_q <= local_value;
    end else if (state_q == STATE_WAIT && response) begin
      hrdata_q <= response_rdata;
    end
  end

  assign hreadyout = state_q[0];
  assign hresp = state_q[1];
  assign hrdata = hrdata_q;
  assign irq = irq_q;
  assign request = request_q;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_wdata = wdata_q;

endmodule
