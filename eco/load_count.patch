--- a/rtl/spr_settings.sv
+++ b/rtl/spr_settings.sv
@@ -46,6 +46,7 @@
     localparam logic [7:0] ADDRESS_WIDTH            = 8'h04;
     localparam logic [7:0] ADDRESS_PERIOD           = 8'h05;
     localparam logic [7:0] ADDRESS_HEIGHT           = 8'h06;
+    localparam logic [7:0] ADDRESS_LOAD_COUNT       = 8'h07;
     localparam logic [7:0] ADDRESS_DETECT_THRESHOLD = 8'h08;
     localparam logic [7:0] ADDRESS_DETECT_GAIN      = 8'h09;
     localparam logic [7:0] ADDRESS_EDGE_THRESHOLD   = 8'h0A;
@@ -267,6 +268,27 @@
     end
 
     // ------------------------------------------------------------------------
+    // Load count
+    // ------------------------------------------------------------------------
+    logic        load_count_clk;
+    logic [15:0] load_count;
+
+    spr_clock_gate u_load_count_gate (
+        .clk         (clk),
+        .enable      (copy || resetting),
+        .test_enable (scan_en),
+        .gated_clk   (load_count_clk)
+    );
+
+    always_ff @(posedge load_count_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            load_count <= 16'd0;
+        end else begin
+            load_count <= load_count + 16'd1;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Decode knots
     // ------------------------------------------------------------------------
     logic [SEGMENTS:0][15:0] decode_read;
@@ -421,6 +443,7 @@
             ADDRESS_WIDTH:            fixed_read = {5'd0, measured_width};
             ADDRESS_PERIOD:           fixed_read = measured_period;
             ADDRESS_HEIGHT:           fixed_read = {4'd0, measured_height};
+            ADDRESS_LOAD_COUNT:       fixed_read = load_count;
             ADDRESS_DETECT_THRESHOLD: fixed_read = {4'd0, detect_threshold_staged};
             ADDRESS_DETECT_GAIN:      fixed_read = {8'd0, detect_gain_staged};
             ADDRESS_EDGE_THRESHOLD:   fixed_read = {4'd0, edge_threshold_staged};
--- a/model/spr_registers.py
+++ b/model/spr_registers.py
@@ -14,6 +14,7 @@
 WIDTH = 0x04
 PERIOD = 0x05
 HEIGHT = 0x06
+LOAD_COUNT = 0x07
 DETECT_THRESHOLD = 0x08
 DETECT_GAIN = 0x09
 EDGE_THRESHOLD = 0x0A
@@ -25,6 +26,7 @@
 SHARP1 = 0x80
 
 ID_VALUE = 0x5350
+LOAD_COUNT_MODULUS = 1 << 16
 
 # ------------------------------------------------------------------------------
 # STATUS bits
@@ -43,7 +45,7 @@
 
 
 class RegisterFile:
-    """pclk-domain registers: staged settings, HOLD, STATUS and measurements."""
+    """pclk-domain registers: staged settings, HOLD, STATUS, measurements and load count."""
 
     def __init__(self, segments=16):
         self.segments = segments
@@ -57,6 +59,7 @@
         self.width = 0
         self.period = 0
         self.height = 0
+        self.load_count = 0
 
     # Field access
     def _knot_field(self, address):
@@ -88,6 +91,7 @@
             WIDTH: self.width,
             PERIOD: self.period,
             HEIGHT: self.height,
+            LOAD_COUNT: self.load_count,
             DETECT_THRESHOLD: staged.detect_threshold,
             DETECT_GAIN: staged.detect_gain,
             EDGE_THRESHOLD: staged.edge_threshold,
@@ -126,6 +130,7 @@
 
     def copy_to_active(self):
         self.active = self.staged.copy()
+        self.load_count = (self.load_count + 1) % LOAD_COUNT_MODULUS
 
 
 def settings_writes(settings):
--- a/tb/spr_ref_pkg.sv
+++ b/tb/spr_ref_pkg.sv
@@ -188,6 +188,54 @@
   endclass
 
   // =========================================================================
+  // Load count
+  // =========================================================================
+
+  // LOAD_COUNT as a range of counts. A load that an open write of HOLD may
+  // have blocked raises only the top, and a read narrows the range again.
+  class spr_load_count;
+    longint low;
+    longint high;
+    longint chances;
+
+    function new();
+      low     = 0;
+      high    = 0;
+      chances = 0;
+    endfunction
+
+    function void reset();
+      low  = 0;
+      high = 0;
+    endfunction
+
+    // One load edge, with each HOLD value that the open writes allow
+    function void load(bit may_hold, bit may_load);
+      if (may_load) begin
+        high++;
+        chances++;
+      end
+      if (!may_hold) low++;
+    endfunction
+
+    // The count when known, else -1
+    function int value();
+      return (low == high) ? int'(low % 65536) : -1;
+    endfunction
+
+    // A read returns the count of its own pclk cycle, which lies between the
+    // lowest count at the request and the highest at the acknowledge. Returns
+    // 0 for a value outside that range.
+    function bit read(int rdata, longint request_low, longint request_chances);
+      longint count = request_low + ((longint'(rdata) - request_low) % 65536 + 65536) % 65536;
+      if (count > high) return 0;
+      if (count > low) low = count;
+      if (chances == request_chances) high = low;
+      return 1;
+    endfunction
+  endclass
+
+  // =========================================================================
   // Frame and its expected output
   // =========================================================================
 
--- a/tb/spr_tb.sv
+++ b/tb/spr_tb.sv
@@ -151,6 +151,8 @@
   int          status_expect = 0;
   spr_settings active[$];
 
+  spr_load_count loads = new();
+
   // Accesses whose effect is not known yet: the one in flight and those cut by a reset
   int open_address[$];
   int open_data[$];
@@ -168,6 +170,7 @@
     if (address == 'h01) return int'(hold_bit);
     if (address == 'h03) return status_expect;
     if (address inside {'h04, 'h05, 'h06}) return -1;
+    if (address == 'h07) return loads.value();
     return staged.read(address);
   endfunction
 
@@ -181,6 +184,7 @@
     staged.load_reset();
     hold_bit = 1'b0;
     status_expect = 0;
+    loads.reset();
     active.delete();
     active.push_back(staged.copy());
   endfunction
@@ -213,6 +217,17 @@
     return 0;
   endfunction
 
+  function automatic void count_load();
+    bit may_hold = hold_bit;
+    bit may_load = !hold_bit;
+    foreach (open_address[i])
+      if (open_address[i] == 'h01) begin
+        if (open_data[i] % 2 == 1) may_hold = 1'b1;
+        else may_load = 1'b1;
+      end
+    loads.load(may_hold, may_load);
+  endfunction
+
   // =========================================================================
   // Register master
   // =========================================================================
@@ -233,9 +248,14 @@
     int     expected;
     int     waited;
     bit     bounded;
+    bit     counted = (address == 'h07);
+    longint request_low;
+    longint request_chances;
 
     if (master_ready_time != $realtime) @(negedge cfg_clk);
-    expected = is_open(address) ? -1 : model_read(address);
+    expected = (is_open(address) || counted) ? -1 : model_read(address);
+    request_low = loads.low;
+    request_chances = loads.chances;
     reg_write = write;
     reg_addr  = address[7:0];
     reg_wdata = data[15:0];
@@ -268,6 +288,9 @@
       fail($sformatf("reg_ack rose %0d cycles after reg_req was sampled (limit 8)", cfg_edge - first_edge));
     rdata = reg_rdata;
     access.rdata = rdata;
+    if (counted && !reset_during_access && !loads.read(rdata, request_low, request_chances))
+      fail($sformatf("LOAD_COUNT returned %0d, expected %0d to %0d (modulo 65,536)", rdata, request_low % 65536,
+                     loads.high % 65536));
 
     // performed: the model follows unless a reset left the outcome open
     if (write) begin
@@ -403,6 +426,28 @@
   end
 
   // =========================================================================
+  // Load monitor
+  // =========================================================================
+
+  int pclk_edges_released = 0;
+  bit load_due = 1'b0;
+
+  // A pair with in_sof that the block accepts loads at the next edge. The
+  // first two edges after a release accept none.
+  always @(posedge pclk) begin
+    if (pclk_rst_n !== 1'b1) begin
+      pclk_edges_released = 0;
+      load_due = 1'b0;
+    end else begin
+      pclk_edges_released++;
+      if (load_due && staged != null) count_load();
+      load_due = in_valid === 1'b1 && in_sof === 1'b1 && pclk_edges_released >= (scan_mode ? 1 : 3);
+    end
+  end
+
+  always @(negedge pclk_rst_n) load_due = 1'b0;
+
+  // =========================================================================
   // Pixel driver
   // =========================================================================
 
@@ -777,6 +822,13 @@
     reg_expect('h03, value, {what, " STATUS"});
   endtask
 
+  // The read is checked against the loads that the monitor saw
+  task automatic check_load_count_at_end();
+    int rdata;
+    reg_read_value('h07, rdata);
+    note($sformatf("LOAD_COUNT %0d after %0d pclk edges", rdata, pclk_edge));
+  endtask
+
   // =========================================================================
   // Runs
   // =========================================================================
@@ -797,18 +849,21 @@
     join_none
     start_up();
     case (test_name)
-      "workload":  run_workload(1);
-      "half_rate": run_workload(2);
-      "idle":      run_idle();
-      "settings":  run_settings();
-      "regport":   run_regport();
-      "resets":    run_resets();
-      "widths":    run_widths();
-      "edges":     run_edges();
-      "errors":    run_errors();
-      "vectors":   run_vectors();
-      default:     fail($sformatf("unknown test %s", test_name));
+      "workload":   run_workload(1);
+      "half_rate":  run_workload(2);
+      "idle":       run_idle();
+      "settings":   run_settings();
+      "regport":    run_regport();
+      "resets":     run_resets();
+      "widths":     run_widths();
+      "edges":      run_edges();
+      "errors":     run_errors();
+      "vectors":    run_vectors();
+      "load_count": run_load_count();
+      "load_wrap":  run_load_wrap();
+      default:      fail($sformatf("unknown test %s", test_name));
     endcase
+    check_load_count_at_end();
     finish_run();
   end
 
--- a/tb/spr_tb_runs.svh
+++ b/tb/spr_tb_runs.svh
@@ -478,6 +478,11 @@
     reg_write_value('h0a, 321);
     begin
       wait (reg_req === 1'b1);
+
+      // The master breaks its hold rule here on purpose. The accepted request
+      // must keep its data while it waits.
+      @(posedge cfg_clk);
+      #1 reg_wdata = ~reg_wdata;
       repeat (10) begin
         @(negedge cfg_clk);
         if (reg_ack !== 1'b0) fail("reg_ack rose while pclk_rst_n was asserted");
@@ -912,3 +917,246 @@
   end
   return same;
 endfunction
+
+// ---------------------------------------------------------------------------
+// load_count
+// ---------------------------------------------------------------------------
+
+task automatic expect_loads(int count, string what);
+  reg_expect('h07, count, {what, " LOAD_COUNT"});
+endtask
+
+// One pair with in_sof but not in_sol, sampled 'lead' pclk edges after the
+// first edge that follows the cfg_clk edge sampling the request. The pins are
+// driven here, because the pixel driver only changes them at a falling edge.
+task automatic sof_after_request(int lead);
+  wait (reg_req === 1'b1);
+  @(posedge cfg_clk);
+  if (lead > 0) begin
+    repeat (lead) @(posedge pclk);
+    #1;
+  end
+  in_valid = 1'b1;
+  in_sol   = 1'b0;
+  in_sof   = 1'b1;
+  contract_error(pclk_edge + 1);
+  status_expect |= 'h01;
+  @(posedge pclk);
+  #1;
+  in_valid = 1'b0;
+  in_sof   = 1'b0;
+endtask
+
+// A write of HOLD and a read of LOAD_COUNT meet a load at leads 0 to 3. HOLD
+// written in the cycle before the load edge does not stop the load, and a read
+// in that cycle returns the count before it, so exactly one lead shows both.
+// This rests on the access being performed a fixed number of pclk edges after
+// the cfg_clk edge that samples the request, which the lead order checks.
+task automatic load_against_access();
+  bit loaded[4];
+  bit read_new[4];
+  int same_cycle = 0;
+  int old_count;
+  int new_count;
+  int rdata;
+  string outcome;
+
+  for (int lead = 0; lead < 4; lead++) begin
+    reg_read_value('h07, old_count);
+    fork
+      reg_write_value('h01, 1);
+      sof_after_request(lead);
+    join
+    reg_write_value('h01, 0);
+    reg_read_value('h07, new_count);
+    loaded[lead] = new_count != old_count;
+
+    fork
+      reg_read_value('h07, rdata);
+      sof_after_request(lead);
+    join
+    reg_read_value('h07, new_count);
+    read_new[lead] = rdata == new_count;
+    if (loaded[lead] && !read_new[lead]) same_cycle++;
+    outcome = "loaded before the HOLD write";
+    if (!loaded[lead]) outcome = "held by the HOLD write";
+    note($sformatf("in_sof at lead %0d: %s, read %0d with the count at %0d", lead, outcome, rdata, new_count));
+  end
+
+  if (!read_new[0] || loaded[3]) fail("the leads do not reach across the access cycle");
+  for (int lead = 1; lead < 4; lead++)
+    if (loaded[lead] && !loaded[lead - 1] || read_new[lead] && !read_new[lead - 1])
+      fail($sformatf("load against access out of order at lead %0d", lead));
+  if (same_cycle != 1)
+    fail($sformatf("%0d leads with the load not held and the old count read, expected exactly 1", same_cycle));
+endtask
+
+task automatic run_load_count();
+  spr_frame frame;
+  int count;
+  int rdata;
+
+  // one count a frame from 0 after reset
+  expect_loads(0, "after reset");
+  for (int i = 0; i < 3; i++) send_frame(random_frame($sformatf("counted%0d", i), 8, 2, 1));
+  expect_loads(3, "after three frames");
+
+  // in_sof without in_valid
+  repeat (8) begin
+    @(negedge pclk);
+    in_valid = 1'b0;
+    in_sol   = 1'b1;
+    in_sof   = 1'b1;
+  end
+  @(negedge pclk);
+  in_sol = 1'b0;
+  in_sof = 1'b0;
+  expect_loads(3, "after in_sof without in_valid");
+
+  // HOLD stops load and count, and the first in_sof after HOLD clears loads
+  reg_write_value('h01, 1);
+  reg_write_value('h02, 1);
+  send_frame(random_frame("held0", 8, 2, 1));
+  send_frame(random_frame("held1", 8, 2, 1));
+  expect_loads(3, "under HOLD");
+  reg_write_value('h01, 0);
+  expect_loads(3, "once HOLD is clear");
+  send_frame(random_frame("released", 8, 2, 1));
+  expect_loads(4, "after the first frame without HOLD");
+
+  // in_sof without in_sol opens no frame and still loads
+  drive(1'b1, 1'b0, 1'b1, '1);
+  contract_error(pclk_edge + 1);
+  status_expect |= 'h01;
+  idle(20);
+  expect_loads(5, "after in_sof without in_sol");
+  clear_status();
+
+  // a contract error counts nothing, and the next in_sof counts once
+  frame = random_frame("short_line", 8, 3, 1);
+  send_line(frame, 0, 4, 1, 12, 1'b1, 1'b1, 1'b1);
+  contract_error(pclk_edge + 5);
+  send_line(frame, 1, 3, 1, 12, 1'b1, 1'b0, 1'b0);
+  send_line(frame, 2, 4, 1, 12, 1'b1, 1'b0, 1'b0);
+  idle(24);
+  expect_loads(6, "after a WIDTH error");
+  error_result('h02, "WIDTH");
+  expect_loads(7, "after the frame that follows the error");
+
+  // the in_sof flagged FRAME_SHORT or SOF_EARLY starts a frame and counts
+  send_line(random_frame("one_line", 8, 1, 1), 0, 4, 1, 12, 1'b1, 1'b1, 1'b0);
+  idle(24);
+  error_at_next_sof = 1'b1;
+  send_frame(random_frame("after_one_line", 8, 3, 1));
+  error_result('h20, "FRAME_SHORT");
+  expect_loads(10, "after FRAME_SHORT");
+  send_frame(random_frame("before_early", 8, 3, 1), 23);
+  error_at_next_sof = 1'b1;
+  send_frame(random_frame("early", 8, 3, 1));
+  error_result('h10, "SOF_EARLY");
+  expect_loads(13, "after SOF_EARLY");
+
+  // pclk_rst_n alone in mid-frame, then in_sof at edges 1 to 3 after a release
+  frame = random_frame("cut", 16, 4, 1);
+  fork
+    send_frame(frame);
+    begin
+      repeat (frame.period + 13) @(posedge pclk);
+      #1.7;
+      pclk_reset_pulse();
+    end
+  join
+  expect_loads(0, "after pclk_rst_n");
+  for (int k = 1; k <= 3; k++) begin
+    pclk_rst_n = 1'b0;
+    repeat (3) @(posedge pclk);
+    #1 pclk_rst_n = 1'b1;
+    idle(k - 1);
+    send_frame(random_frame($sformatf("sof_at_edge%0d", k), 8, 2, 1), -1, k >= 3);
+    expect_loads((k < 3) ? 0 : 1, $sformatf("after in_sof at edge %0d", k));
+  end
+
+  // a read that waits out pclk_rst_n sees the load of an in_sof at edge 3
+  pclk_rst_n = 1'b0;
+  ack_bound_on = 1'b0;
+  fork
+    reg_read_value('h07, rdata);
+    begin
+      wait (reg_req === 1'b1);
+      repeat (2) @(posedge cfg_clk);
+      @(posedge pclk);
+      #1 pclk_rst_n = 1'b1;
+      idle(2);
+      send_frame(random_frame("under_waiting_read", 8, 2, 1));
+    end
+  join
+  ack_bound_on = 1'b1;
+  if (rdata != 1) fail($sformatf("read waiting in pclk_rst_n returned LOAD_COUNT %0d, expected 1", rdata));
+
+  // cfg_rst_n alone: loads go on counting, and the first request after it reads the count
+  fork
+    for (int i = 0; i < 4; i++) send_frame(random_frame($sformatf("through_cfg_reset%0d", i), 4, 2, 1));
+    begin
+      repeat (10) @(posedge pclk);
+      #1 cfg_rst_n = 1'b0;
+      repeat (12) @(posedge cfg_clk);
+      #1 cfg_rst_n = 1'b1;
+      ack_bound_on = 1'b0;
+      reg_read_value('h07, rdata);
+      ack_bound_on = 1'b1;
+    end
+  join
+  expect_loads(5, "after four frames across cfg_rst_n");
+
+  // a load in the cycle of an access
+  drain();
+  load_against_access();
+  clear_status();
+  send_frame(random_frame("after_access_loads", 8, 3, 1));
+  drain();
+
+  // read-only
+  reg_read_value('h07, count);
+  reg_write_value('h07, ~count & 'hffff);
+  expect_loads(count, "after a write to it");
+  check_status(0, "after the load count frames");
+endtask
+
+// ---------------------------------------------------------------------------
+// load_wrap
+// ---------------------------------------------------------------------------
+
+// Pairs with in_sof but not in_sol, one a cycle. Each is flagged SOL_MISSING
+// and loads, which is the fastest way to count through the ports.
+task automatic sof_burst(int pairs);
+  @(negedge pclk);
+  contract_error(pclk_edge + 1);
+  status_expect |= 'h01;
+  repeat (pairs) begin
+    in_valid = 1'b1;
+    in_sol   = 1'b0;
+    in_sof   = 1'b1;
+    @(negedge pclk);
+  end
+  in_valid = 1'b0;
+  in_sof   = 1'b0;
+endtask
+
+task automatic run_load_wrap();
+  // under HOLD nothing counts
+  reg_write_value('h01, 1);
+  sof_burst(1000);
+  expect_loads(0, "after 1,000 pairs with in_sof under HOLD");
+  reg_write_value('h01, 0);
+
+  // 65,535 loads, then the wrap to 0
+  sof_burst(65535);
+  expect_loads(65535, "after 65,535 loads");
+  sof_burst(1);
+  expect_loads(0, "after 65,536 loads");
+  clear_status();
+  send_frame(random_frame("after_wrap", 8, 3, 1));
+  drain();
+  expect_loads(1, "after a frame past the wrap");
+  check_status(0, "after the wrap");
+endtask
