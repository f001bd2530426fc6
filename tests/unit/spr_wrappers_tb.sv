// ============================================================================
// spr_wrappers_tb.sv: synchroniser, reset synchroniser and clock gate
// ============================================================================

`timescale 1ns/1ps
`default_nettype none

module spr_wrappers_tb;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("%0t: %s", $time, what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clock and devices
    // ------------------------------------------------------------------------
    logic clk = 1'b0;

    always #5 clk = !clk;

    logic       sync_rst_n = 1'b0;
    logic [2:0] sync_d     = 3'd0;
    wire  [2:0] sync_q;

    spr_sync #(
        .WIDTH (3)
    ) u_sync (
        .clk   (clk),
        .rst_n (sync_rst_n),
        .d     (sync_d),
        .q     (sync_q)
    );

    logic reset_in  = 1'b0;
    logic scan_mode = 1'b0;
    wire  reset_out;

    spr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (reset_in),
        .scan_mode (scan_mode),
        .rst_n_out (reset_out)
    );

    logic gate_enable = 1'b0;
    logic test_enable = 1'b0;
    wire  gated_clk;

    spr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Gated edge monitor
    // ------------------------------------------------------------------------
    int gated_edges = 0;

    always @(posedge gated_clk) begin
        gated_edges++;
        check(clk === 1'b1, "gated clock rose while the clock was low");
    end

    always @(negedge gated_clk) begin
        check(clk === 1'b0, "gated clock fell while the clock was high");
    end

    // ------------------------------------------------------------------------
    // Level synchroniser
    // ------------------------------------------------------------------------
    task automatic test_sync();
        logic [2:0] history [2];

        sync_rst_n = 1'b0;
        sync_d     = 3'b111;
        repeat (3) @(posedge clk);
        #1;
        check(sync_q == 3'd0, "synchroniser output is not 0 in reset");

        sync_rst_n = 1'b1;
        history[0] = 3'd0;
        history[1] = 3'd0;
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(posedge clk);
            history[1] = history[0];
            history[0] = sync_d;
            #1;
            check(sync_q == history[1], $sformatf("synchroniser gave %0d, expected %0d", sync_q, history[1]));
            sync_d = 3'($urandom);
        end

        #2;
        sync_rst_n = 1'b0;
        #0.1;
        check(sync_q == 3'd0, "synchroniser reset is not asynchronous");
        sync_rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Reset synchroniser
    // ------------------------------------------------------------------------
    // Edges are counted from the first rising edge after the release.
    task automatic test_reset_sync(input real release_offset);
        scan_mode = 1'b0;
        @(posedge clk);
        #1;
        reset_in = 1'b0;
        #0.1;
        check(reset_out == 1'b0, "reset synchroniser does not assert asynchronously");

        repeat (2) @(posedge clk);
        #(release_offset);
        reset_in = 1'b1;
        #0.1;
        check(reset_out == 1'b0, "reset released before edge 1");

        @(posedge clk);
        #0.1;
        check(reset_out == 1'b0, "reset released at edge 1");

        @(posedge clk);
        #0.1;
        check(reset_out == 1'b1, "reset not released at edge 2");

        repeat (3) @(posedge clk);
        #0.1;
        check(reset_out == 1'b1, "reset fell again without an input");
    endtask

    task automatic test_reset_bypass();
        scan_mode = 1'b1;
        reset_in  = 1'b1;
        #0.1;
        check(reset_out == 1'b1, "bypass does not pass a high reset input");

        #3.2;
        reset_in = 1'b0;
        #0.1;
        check(reset_out == 1'b0, "bypass does not pass a low reset input");

        #2.3;
        reset_in = 1'b1;
        #0.1;
        check(reset_out == 1'b1, "bypass does not follow the release");
        scan_mode = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    task automatic count_gated(input bit enable, input bit test, input int cycles, input int expected, input string what);
        int start;

        @(posedge clk);
        #1;
        gate_enable = enable;
        test_enable = test;
        start       = gated_edges;
        repeat (cycles) @(posedge clk);
        #1;
        check(gated_edges - start == expected, $sformatf("%s: %0d gated edges, expected %0d", what, gated_edges - start, expected));
    endtask

    task automatic test_clock_gate();
        int start;
        int expected;
        bit enable;

        count_gated(1'b0, 1'b0, 20, 0, "gate off");
        count_gated(1'b1, 1'b0, 20, 20, "gate on");
        count_gated(1'b0, 1'b1, 20, 20, "test enable");
        count_gated(1'b1, 1'b1, 20, 20, "both");

        // An enable set after an edge gives exactly the next edge.
        @(posedge clk);
        #1;
        test_enable = 1'b0;
        gate_enable = 1'b0;
        start       = gated_edges;
        expected    = 0;
        for (int cycle = 0; cycle < 300; cycle++) begin
            enable      = 1'($urandom);
            expected   += int'(enable);
            gate_enable = enable;
            @(posedge clk);
            #(1 + ($urandom % 7));
        end
        gate_enable = 1'b0;
        check(gated_edges - start == expected, $sformatf("random enable: %0d gated edges, expected %0d", gated_edges - start, expected));

        // The enable may change during the high phase without a glitch.
        @(posedge clk);
        #1;
        start = gated_edges;
        gate_enable = 1'b1;
        @(posedge clk);
        #2;
        gate_enable = 1'b0;
        #1;
        gate_enable = 1'b1;
        #1;
        gate_enable = 1'b0;
        @(posedge clk);
        #1;
        check(gated_edges - start == 1, "enable toggled in the high phase changed the gated clock");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        #100_000;
        $error("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        test_sync();
        test_reset_sync(0.5);
        test_reset_sync(4.9);
        test_reset_sync(5.1);
        test_reset_sync(9.5);
        test_reset_bypass();
        test_clock_gate();

        $display("spr_wrappers_tb: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

`default_nettype wire
