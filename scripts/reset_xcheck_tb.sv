// ============================================================================
// reset_xcheck_tb.sv: unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam realtime PCLK_HALF = 4.3475ns;
    localparam realtime CFG_HALF  = 25ns;
    localparam int      PCLK_CHECKS = 96;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    logic        pclk       = 1'b0;
    logic        cfg_clk    = 1'b0;
    logic        pclk_rst_n = 1'bx;
    logic        cfg_rst_n  = 1'bx;
    logic        in_valid   = 1'b0;
    logic        in_sol     = 1'bx;
    logic        in_sof     = 1'bx;
    logic [47:0] in_data    = 'x;
    logic        reg_req    = 1'b0;
    logic        reg_write  = 1'bx;
    logic [7:0]  reg_addr   = 'x;
    logic [15:0] reg_wdata  = 'x;
    logic        scan_en    = 1'b0;
    logic        scan_mode  = 1'b0;
    logic [7:0]  scan_in    = 'x;

    wire         out_valid;
    wire         out_sol;
    wire         out_eol;
    wire         out_sof;
    wire  [39:0] out_data;
    wire         reg_ack;
    wire  [15:0] reg_rdata;
    wire  [7:0]  scan_out;

    spr dut (
        .pclk, .pclk_rst_n, .cfg_clk, .cfg_rst_n,
        .in_valid, .in_sol, .in_sof, .in_data,
        .out_valid, .out_sol, .out_eol, .out_sof, .out_data,
        .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
        .scan_en, .scan_mode, .scan_in, .scan_out
    );

    always #(PCLK_HALF) pclk = ~pclk;
    always #(CFG_HALF) cfg_clk = ~cfg_clk;

    // ------------------------------------------------------------------------
    // Reset and checks
    // ------------------------------------------------------------------------
    int pixel_unknown [4];
    int ack_unknown;
    int pixel_samples;
    int ack_samples;
    bit checking;

    // Both resets rise between clock edges, away from either clock
    initial begin
        #3ns;
        pclk_rst_n = 1'b0;
        cfg_rst_n  = 1'b0;
        #207ns;
        pclk_rst_n = 1'b1;
        #31ns;
        cfg_rst_n  = 1'b1;
        checking = 1'b1;
        repeat (PCLK_CHECKS) @(negedge pclk);
        checking = 1'b0;
        $display("XCHECK out_valid samples %0d unknown %0d", pixel_samples, pixel_unknown[0]);
        $display("XCHECK out_sol samples %0d unknown %0d", pixel_samples, pixel_unknown[1]);
        $display("XCHECK out_eol samples %0d unknown %0d", pixel_samples, pixel_unknown[2]);
        $display("XCHECK out_sof samples %0d unknown %0d", pixel_samples, pixel_unknown[3]);
        $display("XCHECK reg_ack samples %0d unknown %0d", ack_samples, ack_unknown);
        $display("RESET XCHECK DONE");
        $finish;
    end

    always @(negedge pclk) begin
        if (checking) begin
            pixel_samples++;
            pixel_unknown[0] += $isunknown(out_valid);
            pixel_unknown[1] += $isunknown(out_sol);
            pixel_unknown[2] += $isunknown(out_eol);
            pixel_unknown[3] += $isunknown(out_sof);
        end
    end

    always @(negedge cfg_clk) begin
        if (checking) begin
            ack_samples++;
            ack_unknown += $isunknown(reg_ack);
        end
    end

    initial begin
        #100us;
        $display("RESET XCHECK TIMEOUT");
        $finish;
    end

endmodule
