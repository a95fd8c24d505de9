Release 1.1 of Honeyguide-RCH: the fixes of I-1 and I-2 (rtl/ahb.sv, rtl/bridge.sv) and the testbench
changes that test them. make eco-source applies it to copies of rtl/ and tb/ in build/eco/src. It is
the git diff between release 1.0's rtl/ and tb/ and the changed copies.

diff --git a/rtl/ahb.sv b/rtl/ahb.sv
index 8ea50af..9af497e 100644
--- a/rtl/ahb.sv
+++ b/rtl/ahb.sv
@@ -67,7 +67,7 @@ module ahb
   assign size_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
   assign local_hit = (haddr == REG_ID) | (haddr == REG_STATUS);
   assign load_local = take & ~size_error & local_hit;
-  assign start_bridge = take & ~size_error & ~local_hit;
+  assign start_bridge = take & ~size_error & ~local_hit & ~dsp_in_reset;
   assign local_value = (haddr == REG_ID) ? ID_VALUE : {28'd0, irq_q, dsp_in_reset, running_seen, busy_seen};
 
   always_comb begin
@@ -87,7 +87,9 @@ module ahb
         state_next = STATE_ERROR_LAST;
       end
       default: begin
-        if (take && size_error) begin
+        // a bridged transfer while the clk_dsp side counts as in reset ends with ERROR and leaves
+        // the held request as it is, since an access taken before a short hresetn may still read it
+        if (take && (size_error || (!local_hit && dsp_in_reset))) begin
           state_next = STATE_ERROR_FIRST;
         end else if (start_bridge) begin
           state_next = STATE_CAPTURE;
diff --git a/rtl/bridge.sv b/rtl/bridge.sv
index 95c86bd..c853a0e 100644
--- a/rtl/bridge.sv
+++ b/rtl/bridge.sv
@@ -37,6 +37,7 @@ module bridge (
   logic       req_q;
   logic       trusted_q;
   logic [1:0] idle_count_q;
+  logic       dsp_reset_seen;
   logic       ack_seen;
   logic       idle_seen;
   logic       launch;
@@ -66,11 +67,15 @@ module bridge (
     .clk      (hclk),
     .rst_n    (hresetn),
     .async_in ({~seen_low_q, ack_q, idle_q}),
-    .sync_out ({dsp_in_reset, ack_seen, idle_seen})
+    .sync_out ({dsp_reset_seen, ack_seen, idle_seen})
   );
 
+  // until the idle level is trusted after hresetn, the clk_dsp side may still take an access
+  // launched before the reset, with the held address and data, so it counts as in reset
+  assign dsp_in_reset = dsp_reset_seen | ~trusted_q;
+
   // after hresetn the acknowledge reads low in hclk for two cycles even when an old one is up,
-  // so the first request waits until the clk_dsp idle level has read high in IDLE_SAMPLES
+  // so no request is launched until the clk_dsp idle level has read high in IDLE_SAMPLES
   // consecutive samples, the last at least 50 ns after the reset was asserted, by which time a
   // request caught in the clk_dsp synchroniser at the reset has already pulled idle low
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -90,7 +95,7 @@ module bridge (
   end
 
   // four-phase request
-  assign launch = (pending_q | request) & trusted_q & ~ack_seen & ~dsp_in_reset & ~req_q;
+  assign launch = (pending_q | request) & ~ack_seen & ~dsp_in_reset & ~req_q;
   assign abort = (pending_q | req_q) & dsp_in_reset;
   assign complete = req_q & ack_seen & ~dsp_in_reset;
 
diff --git a/tb/bridge_access_monitor.sv b/tb/bridge_access_monitor.sv
new file mode 100644
index 0000000..59caa50
--- /dev/null
+++ b/tb/bridge_access_monitor.sv
@@ -0,0 +1,90 @@
+// Bound into the block, so it reaches inside the design. The sign-off bench must not, and runs on
+// flat netlists, so this file is built with the bench only by the project's own bench build.
+module bridge_access_monitor #(
+  parameter int KEPT = 4096
+) (
+  input logic        hclk,
+  input logic        hresetn,
+  input logic        hsel,
+  input logic        hready,
+  input logic [1:0]  htrans,
+  input logic        hwrite,
+  input logic [15:0] haddr,
+  input logic [31:0] hwdata,
+  input logic        clk_dsp,
+  input logic        access_strobe,
+  input logic        access_write,
+  input logic [15:0] access_address,
+  input logic [31:0] access_wdata
+);
+
+  typedef struct {
+    logic        write;
+    logic [15:0] address;
+    logic [31:0] wdata;
+  } access_t;
+
+  access_t issued [$];
+  logic data_phase = 1'b0;
+  int host_transfers = 0;
+  int performed = 0;
+
+  // host transfers, with the write data of the cycle after the address phase
+  always @(posedge hclk) begin
+    if (data_phase) issued[issued.size() - 1].wdata = hwdata;
+    data_phase = 1'b0;
+    if (hresetn && hsel && hready && htrans[1]) begin
+      access_t transfer;
+      transfer.write = hwrite;
+      transfer.address = haddr;
+      transfer.wdata = '0;
+      issued.push_back(transfer);
+      if (issued.size() > KEPT) void'(issued.pop_front());
+      data_phase = hwrite;
+      host_transfers++;
+    end
+  end
+
+  // Each access must equal a host transfer issued after the one that the access before it
+  // matched. Transfers before the match ended without reaching clk_dsp and are dropped.
+  always @(posedge clk_dsp) begin
+    if (access_strobe) begin
+      int found;
+      found = -1;
+      for (int i = 0; i < issued.size() && found < 0; i++) begin
+        if (issued[i].address == access_address && issued[i].write == access_write &&
+            (!access_write || issued[i].wdata == access_wdata)) begin
+          found = i;
+        end
+      end
+      performed++;
+      if (found < 0) begin
+        $error("bridge access monitor: clk_dsp performed a %s of %h%s that the host did not issue", access_write ? "write" : "read",
+               access_address, access_write ? $sformatf(" with %h", access_wdata) : "");
+      end else begin
+        for (int i = 0; i <= found; i++) void'(issued.pop_front());
+      end
+    end
+  end
+
+  final begin
+    $display("bridge access monitor: %0d accesses performed in clk_dsp, %0d host transfers", performed, host_transfers);
+  end
+
+endmodule
+
+bind honeyguide_rch bridge_access_monitor u_bridge_access_monitor (
+  .hclk           (hclk),
+  .hresetn        (hresetn),
+  .hsel           (hsel),
+  .hready         (hready),
+  .htrans         (htrans),
+  .hwrite         (hwrite),
+  .haddr          (haddr),
+  .hwdata         (hwdata),
+  .clk_dsp        (clk_dsp),
+  .access_strobe  (u_bridge.access_strobe),
+  .access_write   (u_bridge.access_write),
+  .access_address (u_bridge.access_address),
+  .access_wdata   (u_bridge.access_wdata)
+);
diff --git a/tb/honeyguide_rch_tb.sv b/tb/honeyguide_rch_tb.sv
index c256adf..ae298a5 100644
--- a/tb/honeyguide_rch_tb.sv
+++ b/tb/honeyguide_rch_tb.sv
@@ -397,6 +397,9 @@ module honeyguide_rch_tb;
   logic ahb_request_now = 1'b0;
   logic ahb_request = 1'b0;
   logic ahb_done = 1'b0;
+  logic ahb_reset_seen = 1'b0;
+
+  always @(negedge hresetn) ahb_reset_seen = 1'b1;
 
   task automatic ahb_execute(input int port, input int count, input logic start_now = 1'b0);
     if (!start_now) begin
@@ -437,6 +440,7 @@ module honeyguide_rch_tb;
     data_other = 1'b0;
     error_cycle = 1'b0;
     idle_taken = hsel && htrans == 2'b00;
+    ahb_reset_seen = 1'b0;
     for (int i = 0; i < count; i++) begin
       xfer_aborted[port][i] = 1'b1;
       xfer_error[port][i] = 1'b0;
@@ -446,8 +450,10 @@ module honeyguide_rch_tb;
     forever begin
       logic bus_ready;
 
-      // a reset of hclk ends the sequence, the transfers in it are lost
-      if (!hresetn) begin
+      // a reset of hclk ends the sequence, the transfers in it are lost, also when the pulse falls
+      // between two edges
+      if (!hresetn || ahb_reset_seen) begin
+        ahb_reset_seen = 1'b0;
         hsel = 1'b0;
         htrans = 2'b00;
         other_data_phase = 1'b0;
@@ -527,7 +533,7 @@ module honeyguide_rch_tb;
           return;
         end
       end
-      @(negedge hclk);
+      @(negedge hclk or negedge hresetn);
     end
   endtask
 
@@ -1666,6 +1672,115 @@ module honeyguide_rch_tb;
     reg_write(REG_IRQ_ENABLE, 32'h0);
   endtask
 
+  // STATUS read in each of the first hclk cycles after hresetn rises, from the address phase in the
+  // first cycle on; dsp_reset must read 1 in the first three, and throughout while clk_dsp is in reset
+  localparam int STATUS_POLLS = 16;
+
+  task automatic status_after_hresetn(input logic dsp_held, input string what);
+    int first_clear;
+    @(negedge hclk);
+    hresetn = 1'b1;
+    for (int i = 0; i < STATUS_POLLS; i++) ahb_set(0, i, 1'b0, REG_STATUS, '0);
+    ahb_execute(0, STATUS_POLLS, 1'b1);
+    first_clear = -1;
+    for (int i = 0; i < STATUS_POLLS; i++) begin
+      if (xfer_error[0][i] || xfer_aborted[0][i] || xfer_waits[0][i] != 0) begin
+        fail($sformatf("STATUS read in hclk cycle %0d after hresetn (%s) did not end with a zero-wait OKAY", i + 1, what));
+      end else if (first_clear < 0 && !xfer_rdata[0][i][2]) begin
+        first_clear = i;
+      end
+    end
+    if (first_clear >= 0 && first_clear < 3) begin
+      fail($sformatf("STATUS read in hclk cycle %0d after hresetn (%s) shows dsp_reset 0", first_clear + 1, what));
+    end
+    if (dsp_held && first_clear >= 0) begin
+      fail($sformatf("STATUS read in hclk cycle %0d after hresetn shows dsp_reset 0 while rst_dsp_n is asserted", first_clear + 1));
+    end
+    if (first_clear == 0) note($sformatf("after hresetn (%s) STATUS.dsp_reset reads 0 from cycle 1", what));
+    else if (first_clear > 0) note($sformatf("after hresetn (%s) STATUS.dsp_reset reads 1 in cycles 1 to %0d and 0 in cycle %0d", what,
+                                             first_clear, first_clear + 1));
+    else note($sformatf("after hresetn (%s) STATUS.dsp_reset reads 1 in cycles 1 to %0d", what, STATUS_POLLS));
+  endtask
+
+  // after hresetn a bridged access ends with ERROR until STATUS shows dsp_reset clear, and the
+  // read behind the STATUS read that shows it clear is taken
+  task automatic read_after_hresetn_clear(input logic [15:0] address, output logic [31:0] data, input string what);
+    do begin
+      ahb_set(0, 0, 1'b0, REG_STATUS, '0);
+      ahb_set(0, 1, 1'b0, address, '0);
+      ahb_execute(0, 2);
+    end while (xfer_rdata[0][0][2]);
+    if (xfer_error[0][1]) fail($sformatf("read of %h after STATUS.dsp_reset cleared after hresetn (%s) ended with ERROR", address, what));
+    data = xfer_rdata[0][1];
+  endtask
+
+  // An hresetn pulse shorter than one hclk cycle, between two rising edges, while a bridged write
+  // is launched and not yet taken in clk_dsp, and then a bridged write whose address phase is taken
+  // at the first edge after the pulse (presented at the falling edge, or at once after it). The pulse starts 1 ns after the clk_dsp
+  // edge that first samples the request, two hclk cycles after its address phase, so the clk_dsp side
+  // takes the request two edges later. The new write must end with ERROR and change nothing, and the
+  // old one must land as it was issued.
+  int short_pulses = 0;
+
+  task automatic short_hresetn_attempt(input int attempt);
+    logic [15:0] old_address;
+    logic [15:0] new_address;
+    logic [31:0] old_data;
+    logic [31:0] new_data;
+    logic [31:0] old_kept;
+    logic [31:0] new_kept;
+    logic [31:0] data;
+    logic pulsed;
+    old_address = REG_NOTCH_BASE + 16'(4 * (attempt % 2));
+    new_address = REG_NOTCH_BASE + 16'(4 * (2 + attempt % 2));
+    old_data = 32'hA5C3_0000 | 32'(attempt);
+    new_data = 32'h3C5A_0000 | 32'(attempt);
+    old_kept = 32'h0000_1100 | 32'(attempt);
+    new_kept = 32'h0000_2200 | 32'(attempt);
+    reg_write(old_address, old_kept);
+    reg_write(new_address, new_kept);
+
+    // the acknowledge of the write before must have fallen, or the launch waits for it
+    repeat (8) @(negedge hclk);
+    wait_dsp_cycles(attempt);
+    ahb_set(0, 0, 1'b1, old_address, old_data);
+    pulsed = 1'b0;
+    fork
+      ahb_execute(0, 1);
+      begin
+        realtime launch_edge;
+        do @(posedge hclk); while (!(hsel && hready && htrans[1] && haddr == old_address));
+        repeat (2) @(posedge hclk);
+        launch_edge = $realtime;
+        @(posedge clk_dsp);
+        #1;
+        if ($realtime + 3.0 < launch_edge + hclk_period) begin
+          hresetn = 1'b0;
+          #2;
+          hresetn = 1'b1;
+          pulsed = 1'b1;
+        end
+      end
+    join
+    if (!pulsed) begin
+      fail($sformatf("short hresetn attempt %0d: the pulse would have met a rising edge of hclk", attempt));
+      return;
+    end
+    short_pulses++;
+    ahb_set(0, 0, 1'b1, new_address, new_data);
+    ahb_execute(0, 1, !hclk);
+    if (xfer_aborted[0][0]) fail($sformatf("bridged write in the first cycle after a short hresetn (attempt %0d) did not end", attempt));
+    else if (!xfer_error[0][0]) fail($sformatf("bridged write in the first cycle after a short hresetn (attempt %0d) ended with OKAY, ERROR expected",
+                                               attempt));
+    wait_status(32'h0000_0004, 32'h0, 4, "dsp_reset clear after a short hresetn");
+    reg_read(new_address, data);
+    if (data !== new_kept) fail($sformatf("short hresetn attempt %0d: register %h reads %h after the write that ended with ERROR, %h expected",
+                                          attempt, new_address, data, new_kept));
+    reg_read(old_address, data);
+    if (data !== old_data) fail($sformatf("short hresetn attempt %0d: register %h reads %h, the write %h in flight expected", attempt,
+                                          old_address, data, old_data));
+  endtask
+
   task automatic run_reset_ahb();
     logic [31:0] data;
     logic error;
@@ -1678,6 +1793,7 @@ module honeyguide_rch_tb;
 
     for (int attempt = 0; attempt < 5; attempt++) begin
       logic [31:0] value;
+      logic [31:0] enable_kept;
       value = 32'h0000_0001 << attempt;
       if (attempt == 4) value = 32'h0000_0016;
       fork
@@ -1694,19 +1810,26 @@ module honeyguide_rch_tb;
       repeat (3) @(negedge hclk);
       if (hreadyout !== 1'b1) fail("hreadyout low while hresetn is asserted");
 
-      // write in the first cycle with hresetn high, then read back
+      // a write in the first cycle with hresetn high ends with ERROR and changes nothing
+      enable_kept = shadow_irq_enable;
       @(negedge hclk);
       hresetn = 1'b1;
       ahb_set(0, 0, 1'b1, REG_IRQ_ENABLE, value);
       ahb_execute(0, 1, 1'b1);
-      if (xfer_error[0][0] || xfer_aborted[0][0]) fail($sformatf("write in the first cycle after hresetn (attempt %0d) failed", attempt));
+      if (xfer_aborted[0][0]) fail($sformatf("write in the first cycle after hresetn (attempt %0d) did not end", attempt));
+      else if (!xfer_error[0][0]) fail($sformatf("write in the first cycle after hresetn (attempt %0d) ended with OKAY, ERROR expected", attempt));
+      read_after_hresetn_clear(REG_IRQ_ENABLE, data, $sformatf("attempt %0d", attempt));
+      if (data !== enable_kept) fail($sformatf("IRQ_ENABLE reads %h after the write that ended with ERROR (attempt %0d), %h expected", data,
+                                          attempt, enable_kept));
+      reg_write(REG_IRQ_ENABLE, value);
       reg_check(REG_IRQ_ENABLE, value);
       local_read(REG_ID, data);
       if (data !== ID_VALUE) fail($sformatf("ID reads %h after hresetn", data));
       repeat (10 + 17 * attempt) @(negedge hclk);
     end
 
-    // hresetn during a pipelined run of register writes
+    // hresetn during a pipelined run of register writes: after it, STATUS shows dsp_reset and the
+    // write behind it ends with ERROR
     for (int n = 0; n < 8; n++) ahb_set(0, n, 1'b1, REG_IRQ_ENABLE, 32'(n));
     fork
       ahb_execute(0, 8);
@@ -1721,14 +1844,38 @@ module honeyguide_rch_tb;
     ahb_set(0, 0, 1'b0, REG_STATUS, '0);
     ahb_set(0, 1, 1'b1, REG_IRQ_ENABLE, 32'h0000_001B);
     ahb_execute(0, 2, 1'b1);
-    if (xfer_error[0][0] || xfer_error[0][1]) fail("transfers in the first cycles after hresetn ended with ERROR");
+    if (xfer_error[0][0] || !xfer_rdata[0][0][2]) fail($sformatf("STATUS read in the first cycle after hresetn reads %h, dsp_reset expected", xfer_rdata[0][0]));
+    if (!xfer_error[0][1]) fail("write in the second cycle after hresetn ended with OKAY, ERROR expected");
+    read_after_hresetn_clear(REG_IRQ_ENABLE, data, "pipelined writes");
+    if (data > 32'h7) fail($sformatf("IRQ_ENABLE reads %h after the pipelined writes, one of them expected", data));
+    reg_write(REG_IRQ_ENABLE, 32'h0000_001B);
     reg_check(REG_IRQ_ENABLE, 32'h0000_001B);
     reg_write(REG_IRQ_ENABLE, 32'h0);
 
+    // hresetn with the bridge idle and clk_dsp out of reset
+    repeat (20) @(negedge hclk);
+    hresetn = 1'b0;
+    repeat (2) @(negedge hclk);
+    status_after_hresetn(1'b0, "clk_dsp idle");
+
     // the datapath went on undisturbed
     stop_block(case_frames - 1);
     finish_epoch(case_frames - 1, case_frames - 1);
     check_history("after hresetn pulses during history reads");
+
+    // short pulses with a bridged write in flight, with the block stopped, since NOTCH is written
+    for (int attempt = 0; attempt < 4; attempt++) short_hresetn_attempt(attempt);
+    for (int n = 0; n < 4; n++) reg_write(REG_NOTCH_BASE + 16'(4 * n), 32'h0);
+
+    // hresetn while clk_dsp is in reset
+    dsp_reset_assert();
+    wait_status(32'h0000_0004, 32'h0000_0004, 2, "dsp_reset while rst_dsp_n is asserted");
+    @(negedge hclk);
+    hresetn = 1'b0;
+    repeat (2) @(negedge hclk);
+    status_after_hresetn(1'b1, "clk_dsp in reset");
+    dsp_reset_release();
+    wait_status(32'h0000_0004, 32'h0, 4, "dsp_reset clear after rst_dsp_n");
   endtask
 
   task automatic run_reset_xport();
