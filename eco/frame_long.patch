--- a/model/spr_registers.py
+++ b/model/spr_registers.py
@@ -37,9 +37,10 @@
 PERIOD_ERROR = 3
 SOF_EARLY = 4
 FRAME_SHORT = 5
+FRAME_LONG = 6
 
-STATUS_NAMES = ("SOL_MISSING", "WIDTH", "CADENCE", "PERIOD", "SOF_EARLY", "FRAME_SHORT")
-STATUS_MASK = 0x3F
+STATUS_NAMES = ("SOL_MISSING", "WIDTH", "CADENCE", "PERIOD", "SOF_EARLY", "FRAME_SHORT", "FRAME_LONG")
+STATUS_MASK = 0x7F
 
 WEIGHT_BASES = ((AREA0, "area", 0), (AREA1, "area", 1), (SHARP0, "sharp", 0), (SHARP1, "sharp", 1))
 
--- a/model/spr_stream.py
+++ b/model/spr_stream.py
@@ -16,6 +16,8 @@
 PIPELINE_CYCLES = 12
 MIN_BLANKING = 8
 MAX_PAIRS = 720
+# The end of this line of a frame, and of every later one, sets FRAME_LONG
+LONG_LINE = 4096
 PERIOD_LIMIT = 0xFFFF
 # Cycles since the last in_sol are counted up to this value and held there
 SINCE_SOL_LIMIT = 2**18 - 1
@@ -66,6 +68,7 @@
     def __init__(self, register_file):
         self.registers = register_file
         self.frames = []
+        self.long_line_end = False
         self.close(None)
 
     def close(self, edge):
@@ -81,6 +84,7 @@
     def step(self, edge, cycle):
         """Sample one cycle and return the set of STATUS bits it raises."""
         errors = set()
+        self.long_line_end = False
         if cycle.valid and cycle.sof:
             self.frame_start(edge, cycle, errors)
             return errors
@@ -143,6 +147,7 @@
                 errors.add(registers.SOL_MISSING)
         elif gap == (self.line_cadence or 2):
             self.end_line(errors)
+            self.long_line_end = not errors and self.lines >= LONG_LINE
 
     def start_line(self, edge, cycle):
         self.lines += 1
@@ -237,6 +242,7 @@
     reads = [None] * len(accesses)
     errors = []
     copy_pending = False
+    long_pending = False
     for edge, cycle in enumerate(cycles):
         access = accesses[access_at[edge][0]] if edge in access_at else None
 
@@ -245,6 +251,7 @@
             register_file.reset()
             front_end.close(edge)
             copy_pending = False
+            long_pending = False
             continue
 
         # Access reads the value held before this edge
@@ -271,6 +278,11 @@
             else:
                 register_file.write(access.address, access.data)
         status_set = sum(1 << bit for bit in raised)
+
+        # FRAME_LONG sets at the edge after the one that sees the line end
+        if long_pending:
+            status_set |= 1 << registers.FRAME_LONG
+        long_pending = front_end.long_line_end
         register_file.status = (register_file.status & ~clear) | status_set
         errors.extend((edge, bit) for bit in sorted(raised))
 
--- a/rtl/spr.sv
+++ b/rtl/spr.sv
@@ -72,6 +72,7 @@
 
     logic                     frame_start;
     logic [5:0]               status_set;
+    logic                     frame_long;
     logic [10:0]              measured_width;
     logic [15:0]              measured_period;
     logic [11:0]              measured_height;
@@ -117,6 +118,7 @@
         .access_read_data  (access_read_data),
         .frame_start       (frame_start),
         .status_set        (status_set),
+        .frame_long        (frame_long),
         .measured_width    (measured_width),
         .measured_period   (measured_period),
         .measured_height   (measured_height),
@@ -172,6 +174,7 @@
         .line_end         (line_end),
         .frame_start      (frame_start),
         .status_set       (status_set),
+        .frame_long       (frame_long),
         .measured_width   (measured_width),
         .measured_period  (measured_period),
         .measured_height  (measured_height)
--- a/rtl/spr_settings.sv
+++ b/rtl/spr_settings.sv
@@ -22,6 +22,7 @@
 
     input  wire                          frame_start,
     input  wire  [5:0]                   status_set,
+    input  wire                          frame_long,
     input  wire  [10:0]                  measured_width,
     input  wire  [15:0]                  measured_period,
     input  wire  [11:0]                  measured_height,
@@ -172,6 +173,29 @@
         end
     end
 
+    // The gate opens to set or clear the bit, and in reset like the other
+    // gates. Loading frame_long lets a set win over a clear in the same cycle.
+    logic frame_long_clear;
+    logic frame_long_clk;
+    logic frame_long_status;
+
+    assign frame_long_clear = status_write && access_write_data[6];
+
+    spr_clock_gate u_frame_long_gate (
+        .clk         (clk),
+        .enable      (frame_long || frame_long_clear || resetting),
+        .test_enable (scan_en),
+        .gated_clk   (frame_long_clk)
+    );
+
+    always_ff @(posedge frame_long_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_long_status <= 1'b0;
+        end else begin
+            frame_long_status <= frame_long;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Scalar settings
     // ------------------------------------------------------------------------
@@ -439,7 +463,7 @@
             ADDRESS_ID:               fixed_read = BLOCK_ID;
             ADDRESS_CONTROL:          fixed_read = {15'd0, hold};
             ADDRESS_PHASE:            fixed_read = {15'd0, phase_staged};
-            ADDRESS_STATUS:           fixed_read = {10'd0, status};
+            ADDRESS_STATUS:           fixed_read = {9'd0, frame_long_status, status};
             ADDRESS_WIDTH:            fixed_read = {5'd0, measured_width};
             ADDRESS_PERIOD:           fixed_read = measured_period;
             ADDRESS_HEIGHT:           fixed_read = {4'd0, measured_height};
--- a/rtl/spr_stream.sv
+++ b/rtl/spr_stream.sv
@@ -31,6 +31,7 @@
 
     output logic        frame_start,
     output logic [5:0]  status_set,
+    output logic        frame_long,
     output logic [10:0] measured_width,
     output logic [15:0] measured_period,
     output logic [11:0] measured_height
@@ -394,6 +395,10 @@
         end
     end
 
+    // Not registered like status_set, so STATUS bit 6 sets one cycle sooner
+    // after its cause than bits 0 to 5.
+    assign frame_long = line_done & row_full;
+
     spr_clock_gate u_width_gate (
         .clk         (clk),
         .enable      (line_measured | ~rst_n),
--- a/tb/spr_sram_model.sv
+++ b/tb/spr_sram_model.sv
@@ -0,0 +1,62 @@
+// ===========================================================================
+// spr_sram_model.sv: line-buffer macro model with a write-order check
+// ===========================================================================
+
+`timescale 1ns / 1ps
+
+module RM_IHPSG13_1P_512x32_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [8:0]  A_ADDR,
+  input  wire [31:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [31:0] A_DOUT,
+  input  wire [31:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [8:0]  A_BIST_ADDR,
+  input  wire [31:0] A_BIST_DIN,
+  input  wire [31:0] A_BIST_BM
+);
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (32),
+    .P_ADDR_WIDTH (9)
+  ) u_memory (
+    .A_CLK       (A_CLK),
+    .A_MEN       (A_MEN),
+    .A_WEN       (A_WEN),
+    .A_REN       (A_REN),
+    .A_ADDR      (A_ADDR),
+    .A_DLY       (A_DLY),
+    .A_DIN       (A_DIN),
+    .A_DOUT      (A_DOUT),
+    .A_BM        (A_BM),
+    .A_BIST_CLK  (A_BIST_CLK),
+    .A_BIST_EN   (A_BIST_EN),
+    .A_BIST_MEN  (A_BIST_MEN),
+    .A_BIST_WEN  (A_BIST_WEN),
+    .A_BIST_REN  (A_BIST_REN),
+    .A_BIST_ADDR (A_BIST_ADDR),
+    .A_BIST_DIN  (A_BIST_DIN),
+    .A_BIST_BM   (A_BIST_BM)
+  );
+
+  // Write order: every write goes to word 0 or to the word after the
+  // previous write of this macro
+  int last_word = -1;
+
+  always @(posedge A_CLK) begin
+    if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
+      if (A_ADDR != 9'd0 && int'(A_ADDR) != last_word + 1)
+        $error("%m: word %0d written after word %0d, out of the line-buffer write order", A_ADDR, last_word);
+      last_word = int'(A_ADDR);
+    end
+  end
+
+endmodule
--- a/tb/spr_tb_runs.svh
+++ b/tb/spr_tb_runs.svh
@@ -575,6 +575,9 @@
   drain();
   check_measurements(4, frame.period, 2050, "after the tall frame");
   check_status(0, "after cadence and width changes");
+
+  // frames of 4,095 lines and more
+  run_frame_long();
 endtask
 
 // ---------------------------------------------------------------------------
@@ -1160,3 +1163,166 @@
   expect_loads(1, "after a frame past the wrap");
   check_status(0, "after the wrap");
 endtask
+
+// ---------------------------------------------------------------------------
+// frame_long
+// ---------------------------------------------------------------------------
+
+realtime pclk_rise_time = 0.0;
+int      access_delay = -1;
+
+always @(posedge pclk) pclk_rise_time = $realtime;
+
+task automatic wait_pclk_edge(longint count);
+  while (pclk_edge < count) begin
+    @(posedge pclk);
+    #1;
+  end
+endtask
+
+// An access whose request is sampled by a cfg_clk edge placed 3 ns before
+// pclk edge 'first'. One low phase of cfg_clk is stretched by less than a
+// period to move that edge there, which the port allows, because the two
+// clocks are unrelated.
+task automatic aligned_access(bit write, int address, int data, longint first, output int rdata);
+  real     period = cfg_period;
+  realtime target;
+  realtime stretch = period;
+
+  while (stretch >= period) begin
+    @(posedge cfg_clk);
+    #1;
+    target = pclk_rise_time + real'(first - pclk_edge) * pclk_period - 3.0;
+    stretch = target - ($realtime - 1.0 + period);
+  end
+  if (stretch < 0.0) begin
+    fail($sformatf("the request for pclk edge %0d comes too late", first));
+    rdata = -1;
+    return;
+  end
+  cfg_period = period + 2.0 * stretch;
+  fork
+    begin
+      @(negedge cfg_clk);
+      #1 cfg_period = period;
+    end
+  join_none
+  reg_access(write, address, data, rdata);
+endtask
+
+// The cycle of a load is known exactly, so LOAD_COUNT reads at a spread of
+// leads before an in_sof give the number of pclk edges from the first edge
+// after the request is sampled to the start of the access cycle.
+task automatic find_access_delay();
+  bit loaded[10];
+
+  for (int lead = 0; lead < 10; lead++) begin
+    spr_frame frame = random_frame($sformatf("lead%0d", lead), 4, 2, 1);
+    longint   sof_edge;
+    int       old_count;
+    int       rdata;
+
+    drain();
+    reg_read_value('h07, old_count);
+    sof_edge = pclk_edge + 40;
+    fork
+      begin
+        wait_pclk_edge(sof_edge - 1);
+        send_frame(frame);
+      end
+      aligned_access(1'b0, 'h07, 0, sof_edge - lead, rdata);
+    join
+    loaded[lead] = rdata == ((old_count + 1) & 'hffff);
+    if (!loaded[lead] && rdata != old_count)
+      fail($sformatf("LOAD_COUNT read %0d at lead %0d, neither %0d nor one more", rdata, lead, old_count));
+    if (!loaded[lead] && access_delay < 0) access_delay = lead;
+    if (loaded[lead] && access_delay >= 0) fail($sformatf("LOAD_COUNT shows the load again at lead %0d", lead));
+  end
+  drain();
+  if (!loaded[0] || access_delay < 0) fail("the leads do not reach across the load cycle");
+  note($sformatf("an access starts %0d pclk edges after the first edge that follows its request", access_delay));
+endtask
+
+// Line 4,096 of a frame ends with the pair sampled at sof_edge + 4,095 LP +
+// C (P - 1), and the bit sets C + 1 edges later.
+function automatic longint long_set_edge(spr_frame frame);
+  return frame.sof_edge + 4095 * longint'(frame.period) + frame.cadence * frame.pairs + 1;
+endfunction
+
+// A write of 1 to FRAME_LONG performed in the cycle that starts 'offset'
+// edges after the set edge. It returns STATUS as it was in that cycle.
+task automatic clear_long_at(spr_frame frame, longint offset, output int rdata);
+  while (frame.sof_edge < 0) @(negedge pclk);
+  status_expect = -1;
+  aligned_access(1'b1, 'h03, 'h40, long_set_edge(frame) + offset - access_delay, rdata);
+endtask
+
+task automatic run_frame_long();
+  spr_frame frame;
+  int       rdata;
+
+  find_access_delay();
+
+  // 4,095 lines leave it clear
+  frame = random_frame("lines4095", 4, 4095, 1);
+  send_frame(frame);
+  drain();
+  check_measurements(4, frame.period, 4095, "after 4,095 lines");
+  check_status(0, "after 4,095 lines");
+
+  // a clear performed in the cycle before the set edge loses to the set,
+  // and a later error of the frame is still flagged
+  frame = random_frame("lines4097", 4, 4097, 1);
+  fork
+    begin
+      for (int row = 0; row < 4096; row++) send_line(frame, row, 2, 1, frame.period, 1'b1, row == 0, 1'b1);
+      contract_error(pclk_edge + 4);
+      send_line(frame, 4096, 3, 1, frame.period, 1'b1, 1'b0, 1'b0);
+      idle(frame.period + 12);
+    end
+    clear_long_at(frame, -1, rdata);
+  join
+  if (rdata != 0) fail($sformatf("STATUS read 0x%04x in the cycle before FRAME_LONG sets, expected 0", rdata));
+  status_expect = 'h42;
+  check_status('h42, "after a clear in the set cycle and a WIDTH error");
+
+  // sticky across frames, through writes of 0 to it and through cfg_rst_n
+  send_frame(random_frame("after_long0", 8, 3, 1));
+  send_frame(random_frame("after_long1", 8, 3, 1));
+  drain();
+  check_status('h42, "two frames after the long one");
+  reg_write_value('h03, 'h3f);
+  check_status('h40, "after clearing bits 0 to 5");
+  reg_write_value('h00, 'hffff);
+  reg_write_value('hff, 'hffff);
+  check_status('h40, "after writes of 0xffff to ID and to an unmapped address");
+  cfg_reset_pulse();
+  repeat (3) @(negedge cfg_clk);
+  check_status('h40, "after cfg_rst_n");
+
+  // pclk_rst_n alone in mid-traffic
+  frame = random_frame("cut_after_long", 16, 4, 1);
+  fork
+    send_frame(frame);
+    begin
+      repeat (frame.period + 15) @(posedge pclk);
+      #1.7;
+      pclk_reset_pulse();
+    end
+  join
+  check_status(0, "after pclk_rst_n");
+
+  // a clear performed in the cycle that the set edge starts returns the bit
+  // set and clears it
+  frame = random_frame("lines4096", 4, 4096, 1);
+  fork
+    send_frame(frame);
+    clear_long_at(frame, 0, rdata);
+  join
+  if (rdata != 'h40) fail($sformatf("STATUS read 0x%04x in the first cycle of FRAME_LONG, expected 0x0040", rdata));
+  status_expect = 0;
+  drain();
+  check_status(0, "after a clear in the cycle after the set");
+  reg_expect('h04, 4, "WIDTH after 4,096 lines");
+  reg_expect('h05, frame.period, "PERIOD after 4,096 lines");
+endtask
