--- a/tb/spr_sram_model.sv
+++ b/tb/spr_sram_model.sv
@@ -4,12 +4,20 @@
 
 `timescale 1ns / 1ps
 
-module RM_IHPSG13_1P_512x32_c2_bm_bist (
+// Write counts of every macro, which the testbench compares with the lines
+// it has sent
+package spr_sram_log_pkg;
+  longint writes       = 0;
+  longint upper_writes = 0;
+  int     highest_word = -1;
+endpackage
+
+module RM_IHPSG13_1P_1024x32_c2_bm_bist (
   input  wire        A_CLK,
   input  wire        A_MEN,
   input  wire        A_WEN,
   input  wire        A_REN,
-  input  wire [8:0]  A_ADDR,
+  input  wire [9:0]  A_ADDR,
   input  wire [31:0] A_DIN,
   input  wire        A_DLY,
   output wire [31:0] A_DOUT,
@@ -19,14 +27,14 @@
   input  wire        A_BIST_MEN,
   input  wire        A_BIST_WEN,
   input  wire        A_BIST_REN,
-  input  wire [8:0]  A_BIST_ADDR,
+  input  wire [9:0]  A_BIST_ADDR,
   input  wire [31:0] A_BIST_DIN,
   input  wire [31:0] A_BIST_BM
 );
 
   SRAM_1P_behavioral_bm_bist #(
     .P_DATA_WIDTH (32),
-    .P_ADDR_WIDTH (9)
+    .P_ADDR_WIDTH (10)
   ) u_memory (
     .A_CLK       (A_CLK),
     .A_MEN       (A_MEN),
@@ -48,14 +56,18 @@
   );
 
   // Write order: every write goes to word 0 or to the word after the
-  // previous write of this macro
+  // previous write of this macro, and a line of 2,560 pixels ends at word 639
   int last_word = -1;
 
   always @(posedge A_CLK) begin
     if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
-      if (A_ADDR != 9'd0 && int'(A_ADDR) != last_word + 1)
+      if (A_ADDR != 10'd0 && int'(A_ADDR) != last_word + 1)
         $error("%m: word %0d written after word %0d, out of the line-buffer write order", A_ADDR, last_word);
+      if (A_ADDR > 10'd639) $error("%m: word %0d written, beyond the 640 words of a line", A_ADDR);
       last_word = int'(A_ADDR);
+      spr_sram_log_pkg::writes++;
+      if (A_ADDR >= 10'd512) spr_sram_log_pkg::upper_writes++;
+      if (int'(A_ADDR) > spr_sram_log_pkg::highest_word) spr_sram_log_pkg::highest_word = int'(A_ADDR);
     end
   end
 
--- a/tb/spr_tb.sv
+++ b/tb/spr_tb.sv
@@ -35,7 +35,7 @@
   logic [7:0]  scan_in    = '0;
   logic [7:0]  scan_out;
 
-  spr dut (
+  spr_wide dut (
     .pclk       (pclk),
     .pclk_rst_n (pclk_rst_n),
     .cfg_clk    (cfg_clk),
@@ -65,9 +65,11 @@
   // Run control and reporting
   // =========================================================================
 
-  localparam int    ERROR_LIMIT  = 20;
-  localparam real   PIXEL_CLOCK_HZ = 115.0e6;
-  localparam string CASE_FOLDER  = "tests/cases";
+  localparam int    ERROR_LIMIT    = 20;
+  localparam real   PIXEL_CLOCK_HZ = 130.0e6;
+  localparam string CASE_FOLDER    = "tests/cases";
+  localparam int    BLOCK_ID       = 'h5357;
+  localparam int    MAX_PAIRS      = 1280;
 
   string test_name    = "workload";
   int    error_count  = 0;
@@ -112,7 +114,7 @@
   // Clocks
   // =========================================================================
 
-  real    pclk_period = 8.695;
+  real    pclk_period = 7.692;
   real    cfg_period  = 50.0;
   bit     cfg_running = 1'b1;
   longint pclk_edge   = 0;
@@ -166,7 +168,7 @@
 
   function automatic int model_read(int address);
     if (staged == null) return -1;
-    if (address == 'h00) return 'h5350;
+    if (address == 'h00) return BLOCK_ID;
     if (address == 'h01) return int'(hold_bit);
     if (address == 'h03) return status_expect;
     if (address inside {'h04, 'h05, 'h06}) return -1;
@@ -734,7 +736,6 @@
     // latency figures: from the edge that sampled the row's first pair to the edge that launches it
     if (latency_figures && matched && pair == 0) begin
       $display("FIGURE latency_cycles %0d", cycle - (frame.sof_edge + longint'(row) * frame.period));
-      $display("FIGURE line_period_cycles %0d", frame.period);
     end
     if (white_check > 0 && out_data !== {4{10'd1023}})
       fail($sformatf("frame %s row %0d pair %0d: white gives 0x%010x", frame.name, row, pair, out_data));
@@ -809,7 +810,7 @@
     active.delete();
     active.push_back(staged.copy());
     note($sformatf("test %s, SEGMENTS %0d, pclk period %0.3f ns", test_name, segments, pclk_period));
-    reg_expect('h00, 'h5350, "ID");
+    reg_expect('h00, BLOCK_ID, "ID");
   endtask
 
   task automatic check_measurements(int width, int period, int height, string what);
@@ -822,6 +823,50 @@
     reg_expect('h03, value, {what, " STATUS"});
   endtask
 
+  // =========================================================================
+  // Line-buffer writes
+  // =========================================================================
+
+  // A 96-bit word of four pixels spans three 32-bit macros, and each complete
+  // line writes its words once each
+  localparam int WORD_MACROS = 3;
+
+  longint sram_writes_from = 0;
+  longint sram_upper_from  = 0;
+  longint sram_words_due   = 0;
+  longint sram_upper_due   = 0;
+  int     sram_top_due     = -1;
+
+  task automatic sram_count_start();
+    sram_writes_from = spr_sram_log_pkg::writes;
+    sram_upper_from  = spr_sram_log_pkg::upper_writes;
+    spr_sram_log_pkg::highest_word = -1;
+    sram_words_due = 0;
+    sram_upper_due = 0;
+    sram_top_due   = -1;
+  endtask
+
+  function automatic void sram_count_frame(spr_frame frame);
+    int words = (frame.pairs + 1) / 2;
+    sram_words_due += longint'(words) * frame.height;
+    if (words > 512) sram_upper_due += longint'(words - 512) * frame.height;
+    if (words - 1 > sram_top_due) sram_top_due = words - 1;
+  endfunction
+
+  // Call once the frames have drained
+  task automatic sram_count_check(string what);
+    longint writes = spr_sram_log_pkg::writes - sram_writes_from;
+    longint upper  = spr_sram_log_pkg::upper_writes - sram_upper_from;
+    if (writes != WORD_MACROS * sram_words_due || upper != WORD_MACROS * sram_upper_due ||
+        spr_sram_log_pkg::highest_word != sram_top_due)
+      fail($sformatf("%s: %0d macro writes, %0d at words 512 and up, highest word %0d; expected %0d, %0d and %0d",
+                     what, writes, upper, spr_sram_log_pkg::highest_word, WORD_MACROS * sram_words_due,
+                     WORD_MACROS * sram_upper_due, sram_top_due));
+    else
+      note($sformatf("%s: %0d macro writes, %0d at words 512 and up, highest word %0d", what, writes, upper,
+                   sram_top_due));
+  endtask
+
   // The read is checked against the loads that the monitor saw
   task automatic check_load_count_at_end();
     int rdata;
--- a/tb/spr_tb_runs.svh
+++ b/tb/spr_tb_runs.svh
@@ -6,31 +6,45 @@
 // workload and half_rate
 // ---------------------------------------------------------------------------
 
+// Lines of 2,560 pixels at the shortest line period. The frame rate is that
+// of a 1,600-line frame at the measured line period and frame gap.
 task automatic run_workload(int cadence);
   spr_frame frame[2];
   realtime  from_ns;
   real      frame_cycles;
+  int       width;
 
   input_noise = 1'b0;
   random_state = 32'h0bad_cafe;
-  foreach (frame[i]) frame[i] = random_frame($sformatf("image%0d", i), 1440, 4, cadence);
+  foreach (frame[i]) frame[i] = random_frame($sformatf("image%0d", i), 2 * MAX_PAIRS, 4, cadence);
 
+  sram_count_start();
   from_ns = $realtime;
   latency_figures = (cadence == 1);
-  foreach (frame[i]) send_frame(frame[i]);
+  foreach (frame[i]) begin
+    send_frame(frame[i]);
+    sram_count_frame(frame[i]);
+  end
   drain();
   latency_figures = 1'b0;
   $display("FIGURE power_from_ns %0.1f", from_ns);
   $display("FIGURE power_to_ns %0.1f", $realtime);
+  sram_count_check("two frames");
+  check_status(0, "after two frames");
+  check_measurements(2 * MAX_PAIRS, frame[1].period, 4, "after two frames");
 
+  // figures of the lines just sent, the width as the register reads it
+  if (period_seen != frame[1].period)
+    fail($sformatf("output rows %0d cycles apart, expected the line period %0d", period_seen, frame[1].period));
   if (cadence == 1) begin
-    frame_cycles = 2559.0 * period_seen + frame_gap_seen;
+    reg_read_value('h04, width);
+    frame_cycles = 1599.0 * period_seen + frame_gap_seen;
     note($sformatf("output line period %0d cycles, frame-to-frame gap %0d cycles", period_seen, frame_gap_seen));
     $display("FIGURE pixels_per_cycle %0.4f", line_rate_sum / line_count);
+    $display("FIGURE line_width_pixels %0d", width);
+    $display("FIGURE line_period_cycles %0d", period_seen);
     $display("FIGURE frame_hz %0.2f", PIXEL_CLOCK_HZ / frame_cycles);
   end
-  check_status(0, "after two frames");
-  check_measurements(1440, frame[1].period, 4, "after two frames");
 endtask
 
 // ---------------------------------------------------------------------------
@@ -43,7 +57,7 @@
 
   input_noise = 1'b0;
   random_state = 32'h0bad_cafe;
-  frame = random_frame("image0", 1440, 4, 1);
+  frame = random_frame("image0", 2 * MAX_PAIRS, 4, 1);
   send_frame(frame);
   drain();
 
@@ -558,17 +572,32 @@
 // ---------------------------------------------------------------------------
 
 task automatic run_widths();
-  int width[14]   = '{4, 4, 6, 6, 10, 10, 14, 14, 1440, 1440, 1438, 6, 12, 4};
-  int cadence[14] = '{1, 2, 1, 2, 1, 2, 2, 1, 1, 2, 1, 2, 1, 2};
+  int width[18]   = '{4, 4, 6, 6, 10, 10, 14, 14, 1440, 1442, 2048, 2050, 2560, 2560, 2558, 6, 12, 4};
+  int cadence[18] = '{1, 2, 1, 2, 1, 2, 2, 1, 2, 1, 1, 2, 1, 2, 1, 2, 1, 2};
   spr_frame frame;
 
+  // wide lines are read back, so that every bit of WIDTH is seen set
+  sram_count_start();
   foreach (width[i]) begin
     frame = random_frame($sformatf("w%0d_c%0d", width[i], cadence[i]), width[i], 2, cadence[i]);
     send_frame(frame);
+    sram_count_frame(frame);
+    if (width[i] >= 1440) begin
+      drain();
+      check_measurements(width[i], frame.period, 2, $sformatf("after %0d pixels", width[i]));
+    end
   end
   drain();
   check_measurements(4, frame.period, 2, "after the last frame");
 
+  // the widest line at half rate in a taller frame
+  frame = random_frame("w2560_c2_h3", 2 * MAX_PAIRS, 3, 2);
+  send_frame(frame);
+  sram_count_frame(frame);
+  drain();
+  check_measurements(2 * MAX_PAIRS, 2 * MAX_PAIRS + 8, 3, "after 2,560-pixel lines at half rate");
+  sram_count_check("frames of every width");
+
   // a frame taller than 2,048 lines
   frame = random_frame("tall", 4, 2050, 1);
   send_frame(frame);
@@ -587,6 +616,7 @@
 task automatic run_edges();
   spr_frame frame;
   string    name;
+  int       threshold[2] = '{1100, 2200};
 
   // corners and edges with distinct values
   frame = new("distinct", 8, 4, 1);
@@ -628,6 +658,14 @@
     send_frame(random_frame($sformatf("random_phase%0d", phase), 32, 5, 1));
     send_frame(random_frame($sformatf("random_half_phase%0d", phase), 20, 3, 2));
   end
+
+  // detector thresholds above 1,023, with full gain and no fringe clamp
+  reg_write_value('h09, 255);
+  reg_write_value('h0a, 4095);
+  foreach (threshold[i]) begin
+    reg_write_value('h08, threshold[i]);
+    send_frame(random_frame($sformatf("threshold%0d", threshold[i]), 32, 4, 1));
+  end
   drain();
   check_status(0, "after the cycle frames");
 endtask
@@ -751,7 +789,16 @@
   send_frame(random_frame("inside", 8, 3, 1));
   error_result('h10, "SOF_EARLY inside a frame");
 
-  // WIDTH: a first line of one pair, and one of 721 pairs
+  // PERIOD saturates at 65,535 after a line of 65,536 cycles, and in_sof then cuts the frame
+  frame = random_frame("long_period", 8, 3, 1, 65536);
+  send_line(frame, 0, pairs, 1, frame.period, 1'b1, 1'b1, 1'b1);
+  send_line(frame, 1, pairs, 1, period, 1'b1, 1'b0, 1'b1);
+  reg_expect('h05, 'hffff, "PERIOD after a line period of 65,536");
+  error_at_next_sof = 1'b1;
+  send_frame(random_frame("after_long_period", 8, 3, 1));
+  error_result('h10, "SOF_EARLY after a line period of 65,536");
+
+  // WIDTH: a first line of one pair, and one of 1,281 pairs
   frame = random_frame("one_pair", 8, 3, 1);
   send_line(frame, 0, 1, 1, period, 1'b1, 1'b1, 1'b1);
   contract_error(pclk_edge - period + 2);
@@ -759,12 +806,33 @@
   send_line(frame, 2, 1, 1, period, 1'b1, 1'b0, 1'b0);
   idle(period + 12);
   error_result('h02, "WIDTH of one pair");
-  frame = random_frame("too_wide", 1442, 2, 1);
-  send_line(frame, 0, 721, 1, frame.period, 1'b1, 1'b1, 1'b1);
-  contract_error(pclk_edge - frame.period + 1 + 720);
-  send_line(frame, 1, 721, 1, frame.period, 1'b1, 1'b0, 1'b0);
+  frame = random_frame("too_wide", 2 * MAX_PAIRS + 2, 2, 1);
+  send_line(frame, 0, MAX_PAIRS + 1, 1, frame.period, 1'b1, 1'b1, 1'b1);
+  contract_error(pclk_edge - frame.period + 1 + MAX_PAIRS);
+  send_line(frame, 1, MAX_PAIRS + 1, 1, frame.period, 1'b1, 1'b0, 1'b0);
+  idle(frame.period + 12);
+  error_result('h02, "WIDTH of 1,281 pairs");
+
+  // a pair past the flagged one would fill word 640, which is never written
+  frame = random_frame("wider", 2 * MAX_PAIRS + 4, 2, 1);
+  send_line(frame, 0, MAX_PAIRS + 2, 1, frame.period, 1'b1, 1'b1, 1'b1);
+  contract_error(pclk_edge - frame.period + 1 + MAX_PAIRS);
+  idle(frame.period + 12);
+  error_result('h02, "WIDTH of 1,282 pairs");
+
+  // 1,280 pairs are no error, at full and half rate
+  send_frame(random_frame("widest", 2 * MAX_PAIRS, 2, 1));
+  send_frame(random_frame("widest_half", 2 * MAX_PAIRS, 2, 2));
+  drain();
+  check_status(0, "after lines of 1,280 pairs");
+
+  // PERIOD: seven cycles of blanking after 1,280 pairs
+  frame = random_frame("widest_short_blanking", 2 * MAX_PAIRS, 2, 1, MAX_PAIRS + 7);
+  send_line(frame, 0, MAX_PAIRS, 1, frame.period, 1'b1, 1'b1, 1'b1);
+  contract_error(pclk_edge + 2);
+  send_line(frame, 1, MAX_PAIRS, 1, frame.period, 1'b1, 1'b0, 1'b0);
   idle(frame.period + 12);
-  error_result('h02, "WIDTH of 721 pairs");
+  error_result('h08, "PERIOD short blanking after 1,280 pairs");
 
   // FRAME_SHORT: a frame of one line
   frame = random_frame("one_line", 8, 1, 1);
