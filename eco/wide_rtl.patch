--- a/model/spr_registers.py
+++ b/model/spr_registers.py
@@ -25,7 +25,7 @@
 SHARP0 = 0x70
 SHARP1 = 0x80
 
-ID_VALUE = 0x5350
+ID_VALUE = 0x5357
 LOAD_COUNT_MODULUS = 1 << 16
 
 # ------------------------------------------------------------------------------
--- a/model/spr_stream.py
+++ b/model/spr_stream.py
@@ -15,7 +15,7 @@
 
 PIPELINE_CYCLES = 12
 MIN_BLANKING = 8
-MAX_PAIRS = 720
+MAX_PAIRS = 1280
 # The end of this line of a frame, and of every later one, sets FRAME_LONG
 LONG_LINE = 4096
 PERIOD_LIMIT = 0xFFFF
--- a/rtl/spr.sv
+++ b/rtl/spr.sv
@@ -1,10 +1,13 @@
 // ============================================================================
-// spr.sv: subpixel rendering engine top level
+// spr.sv: wide-line subpixel rendering engine top level
 // ============================================================================
 
 `default_nettype none
 
-module spr #(
+// The derivative keeps the file name of the released top.
+/* verilator lint_off DECLFILENAME */
+module spr_wide #(
+/* verilator lint_on DECLFILENAME */
     parameter int SEGMENTS = 8
 ) (
     input  wire         pclk,
@@ -73,7 +76,7 @@
     logic                     frame_start;
     logic [5:0]               status_set;
     logic                     frame_long;
-    logic [10:0]              measured_width;
+    logic [11:0]              measured_width;
     logic [15:0]              measured_period;
     logic [11:0]              measured_height;
 
@@ -140,7 +143,7 @@
     logic        pair_store;
     logic        pair_fetch;
     logic        pair_odd;
-    logic [8:0]  pair_word;
+    logic [9:0]  pair_word;
     logic        pair_valid;
     logic        pair_first;
     logic        pair_last;
--- a/rtl/spr_linebuf.sv
+++ b/rtl/spr_linebuf.sv
@@ -14,7 +14,7 @@
     input  wire         pair_store,
     input  wire         pair_fetch,
     input  wire         pair_odd,
-    input  wire  [8:0]  pair_word,
+    input  wire  [9:0]  pair_word,
     input  wire         row_top,
     input  wire         line_end,
 
@@ -33,7 +33,7 @@
     logic        save;
     logic        save_clk;
     logic [47:0] saved_pair;
-    logic [8:0]  saved_word;
+    logic [9:0]  saved_word;
     logic        pending;
 
     assign save = pair_store & ~pair_odd;
@@ -89,29 +89,29 @@
     logic       prefetch;
     logic       prefetched;
     logic       read;
-    logic [8:0] read_ahead;
-    logic [8:0] read_address;
+    logic [9:0] read_ahead;
+    logic [9:0] read_address;
     logic       capture;
     logic       old_line;
 
     assign read         = (pair_fetch & ~pair_odd) | prefetch;
-    assign read_address = prefetch ? 9'd0 : read_ahead;
+    assign read_address = prefetch ? 10'd0 : read_ahead;
     assign capture      = (pair_fetch & pair_odd) | prefetched;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             prefetch   <= 1'b0;
             prefetched <= 1'b0;
-            read_ahead <= 9'd1;
+            read_ahead <= 10'd1;
             old_line   <= 1'b0;
         end else begin
             prefetch   <= line_end;
             prefetched <= prefetch;
 
             if (line_end) begin
-                read_ahead <= 9'd1;
+                read_ahead <= 10'd1;
             end else if (pair_fetch & ~pair_odd) begin
-                read_ahead <= read_ahead + 9'd1;
+                read_ahead <= read_ahead + 10'd1;
             end
 
             if (line_end) begin
@@ -127,7 +127,7 @@
     // a word always comes at least one cycle before the write of that word.
     logic [1:0]       line_enable;
     logic [1:0]       line_write;
-    logic [1:0][8:0]  line_address;
+    logic [1:0][9:0]  line_address;
     logic [1:0][2:0][31:0] macro_data;
 
     always_comb begin
--- a/rtl/spr_settings.sv
+++ b/rtl/spr_settings.sv
@@ -23,7 +23,7 @@
     input  wire                          frame_start,
     input  wire  [5:0]                   status_set,
     input  wire                          frame_long,
-    input  wire  [10:0]                  measured_width,
+    input  wire  [11:0]                  measured_width,
     input  wire  [15:0]                  measured_period,
     input  wire  [11:0]                  measured_height,
 
@@ -56,7 +56,7 @@
     localparam logic [7:0] ADDRESS_AREA             = 8'h50;
     localparam logic [7:0] ADDRESS_SHARP            = 8'h70;
 
-    localparam logic [15:0] BLOCK_ID = 16'h5350;
+    localparam logic [15:0] BLOCK_ID = 16'h5357;
 
     // ------------------------------------------------------------------------
     // Reset values
@@ -464,7 +464,7 @@
             ADDRESS_CONTROL:          fixed_read = {15'd0, hold};
             ADDRESS_PHASE:            fixed_read = {15'd0, phase_staged};
             ADDRESS_STATUS:           fixed_read = {9'd0, frame_long_status, status};
-            ADDRESS_WIDTH:            fixed_read = {5'd0, measured_width};
+            ADDRESS_WIDTH:            fixed_read = {4'd0, measured_width};
             ADDRESS_PERIOD:           fixed_read = measured_period;
             ADDRESS_HEIGHT:           fixed_read = {4'd0, measured_height};
             ADDRESS_LOAD_COUNT:       fixed_read = load_count;
--- a/rtl/spr_sram.sv
+++ b/rtl/spr_sram.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// spr_sram.sv: single-port 512x32 line-buffer macro
+// spr_sram.sv: single-port 1024x32 line-buffer macro
 // ============================================================================
 
 `default_nettype none
@@ -8,12 +8,12 @@
     input  wire        clk,
     input  wire        enable,
     input  wire        write,
-    input  wire [8:0]  address,
+    input  wire [9:0]  address,
     input  wire [31:0] write_data,
     output wire [31:0] read_data
 );
 
-    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
+    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
         .A_CLK       (clk),
         .A_MEN       (enable),
         .A_WEN       (enable & write),
@@ -28,7 +28,7 @@
         .A_BIST_MEN  (1'b0),
         .A_BIST_WEN  (1'b0),
         .A_BIST_REN  (1'b0),
-        .A_BIST_ADDR (9'd0),
+        .A_BIST_ADDR (10'd0),
         .A_BIST_DIN  (32'd0),
         .A_BIST_BM   (32'd0)
     );
--- a/rtl/spr_stream.sv
+++ b/rtl/spr_stream.sv
@@ -19,7 +19,7 @@
     output logic        pair_store,
     output logic        pair_fetch,
     output logic        pair_odd,
-    output logic [8:0]  pair_word,
+    output logic [9:0]  pair_word,
     output logic        pair_valid,
     output logic        pair_first,
     output logic        pair_last,
@@ -32,12 +32,12 @@
     output logic        frame_start,
     output logic [5:0]  status_set,
     output logic        frame_long,
-    output logic [10:0] measured_width,
+    output logic [11:0] measured_width,
     output logic [15:0] measured_period,
     output logic [11:0] measured_height
 );
 
-    localparam int MAX_PAIRS = 720;
+    localparam int MAX_PAIRS = 1280;
     localparam int BLANKING  = 8;
     localparam int K         = 12;
 
@@ -92,10 +92,10 @@
     // Line and frame state
     // ------------------------------------------------------------------------
     state_t      state;
-    logic [9:0]  column;
+    logic [10:0] column;
     logic [1:0]  since_pair;
     logic        line_half;
-    logic [9:0]  last_column;
+    logic [10:0] last_column;
     logic [11:0] row;
     logic [17:0] since_sol;
     logic [17:0] period_before;
@@ -114,7 +114,7 @@
     logic        in_gap;
     logic        in_tail;
     logic        row_zero;
-    logic [9:0]  next_column;
+    logic [10:0] next_column;
     logic        cadence_slot;
     logic        end_slot;
     logic        line_short;
@@ -128,7 +128,7 @@
     logic        sol_accept;
     logic        plain_accept;
     logic        pair_write;
-    logic [9:0]  pair_index;
+    logic [10:0] pair_index;
     logic        line_done;
 
     assign sof_pair   = input_valid & input_sof;
@@ -140,11 +140,11 @@
     assign in_tail  = state == FLUSH || state == TAIL;
     assign row_zero = row == 12'd0;
 
-    assign next_column  = column + 10'd1;
+    assign next_column  = column + 11'd1;
     assign cadence_slot = line_half ? since_pair == 2'd2 : since_pair == 2'd1;
-    assign end_slot     = (column == 10'd0) ? since_pair == 2'd2 : cadence_slot;
-    assign line_short   = row_zero ? column == 10'd0 : column != last_column;
-    assign over_limit   = row_zero ? next_column == 10'(MAX_PAIRS) : column == last_column;
+    assign end_slot     = (column == 11'd0) ? since_pair == 2'd2 : cadence_slot;
+    assign line_short   = row_zero ? column == 11'd0 : column != last_column;
+    assign over_limit   = row_zero ? next_column == 11'(MAX_PAIRS) : column == last_column;
 
     // Virtual pairs of the last row start exactly one line period after its
     // in_sol. period_due is registered, so that the macro strobes do not
@@ -163,16 +163,16 @@
 
         error[SOL_MISSING] = (sof_pair & ~input_sol)
                            | (plain_pair & in_gap & ~period_due)
-                           | (plain_pair & in_line & column != 10'd0 & ~cadence_slot);
+                           | (plain_pair & in_line & column != 11'd0 & ~cadence_slot);
 
-        error[WIDTH] = (plain_pair & in_line & column != 10'd0 & cadence_slot & over_limit)
+        error[WIDTH] = (plain_pair & in_line & column != 11'd0 & cadence_slot & over_limit)
                      | (~input_valid & in_line & end_slot & line_short)
                      | (sol_pair & in_line & line_short);
 
-        error[CADENCE] = plain_pair & in_line & column == 10'd0 & ~row_zero
+        error[CADENCE] = plain_pair & in_line & column == 11'd0 & ~row_zero
                        & ((since_pair == 2'd2) != half_rate);
 
-        error[PERIOD] = (sol_pair & in_line & ~(row_zero & column == 10'd0))
+        error[PERIOD] = (sol_pair & in_line & ~(row_zero & column == 11'd0))
                       | (sol_pair & in_gap & row_zero & since_sol < 18'(min_period))
                       | (sol_pair & in_gap & ~row_zero & ~period_due)
                       | (plain_pair & in_gap & period_due)
@@ -209,14 +209,14 @@
 
     always_comb begin
         if (sof_pair | sol_pair | flush_start) begin
-            pair_index = 10'd0;
+            pair_index = 11'd0;
         end else begin
             pair_index = next_column;
         end
     end
 
-    assign pair_word        = pair_index[9:1];
-    assign pair_first       = pair_index == 10'd0;
+    assign pair_word        = pair_index[10:1];
+    assign pair_first       = pair_index == 11'd0;
     assign pair_last        = pair_index == last_column;
     assign pair_frame_first = sol_accept & row_zero;
 
@@ -224,10 +224,10 @@
     // State update
     // ------------------------------------------------------------------------
     logic        row_full;
-    logic [10:0] line_pairs;
+    logic [11:0] line_pairs;
 
     assign row_full   = row == 12'hFFF;
-    assign line_pairs = {1'b0, column} + 11'd1;
+    assign line_pairs = {1'b0, column} + 12'd1;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -263,7 +263,7 @@
             end
 
             // cadence of the line from its second pair
-            if (plain_accept & column == 10'd0) begin
+            if (plain_accept & column == 11'd0) begin
                 line_half <= since_pair == 2'd2;
             end
 
@@ -410,7 +410,7 @@
         if (!rst_n) begin
             measured_width <= '0;
         end else begin
-            measured_width <= {line_pairs[9:0], 1'b0};
+            measured_width <= {line_pairs[10:0], 1'b0};
         end
     end
 
