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
