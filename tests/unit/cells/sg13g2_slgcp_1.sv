// ============================================================================
// sg13g2_slgcp_1.sv: behavioural scan clock gate for unit benches
// ============================================================================

`default_nettype none

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

`default_nettype wire
