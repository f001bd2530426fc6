// ============================================================================
// spr_clock_gate.sv: integrated clock gate with scan override
// ============================================================================

`default_nettype none

module spr_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_gate (
        .GATE (enable),
        .SCE  (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule

`default_nettype wire
