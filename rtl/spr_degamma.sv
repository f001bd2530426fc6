// ============================================================================
// spr_degamma.sv: piecewise-linear gamma decoder, 8-bit code to linear
// ============================================================================

`default_nettype none

module spr_degamma #(
    parameter int SEGMENTS = 16
) (
    input  wire                     clk,
    input  wire                     scan_en,
    input  wire  [1:0]              stage_enable,
    input  wire  [7:0]              code,
    // Bit 12 exists only on the last knot, so the others leave it unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [SEGMENTS:0][12:0] knot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [11:0]             linear
);

    localparam int FRACTION_BITS = (SEGMENTS == 8) ? 5 : 4;
    localparam int SEGMENT_BITS  = 8 - FRACTION_BITS;
    localparam int SCALED_BITS   = FRACTION_BITS + 13;

    // ------------------------------------------------------------------------
    // Stage 1: knot select and step
    // ------------------------------------------------------------------------
    // Segment 2j runs from even knot j to odd knot j, and segment 2j+1 from
    // odd knot j to even knot j+1. Three half-size multiplexers on the even
    // and odd knots are smaller than two full ones on the whole table.
    logic [SEGMENT_BITS-1:0]  segment;
    logic [FRACTION_BITS-1:0] fraction;
    logic [SEGMENT_BITS-1:0]  pair;
    logic [SEGMENT_BITS-1:0]  pair_next;
    logic [12:0]              even_table [2**SEGMENT_BITS];
    logic [11:0]              odd_table  [SEGMENTS/2];
    logic [11:0]              even_low;
    logic [12:0]              even_high;
    logic [11:0]              odd;
    logic [11:0]              lower_knot;
    logic [12:0]              upper_knot;
    logic signed [13:0]       step;

    assign segment  = code[7:FRACTION_BITS];
    assign fraction = code[FRACTION_BITS-1:0];

    always_comb begin
        for (int k = 0; k < SEGMENTS/2; k++) begin
            even_table[k] = {1'b0, knot[2*k][11:0]};
            odd_table[k]  = knot[2*k+1][11:0];
        end
        // Entries past the last knot are never selected. They repeat it, so
        // that no index of the select's full range reads an unknown value.
        for (int k = SEGMENTS/2; k < 2**SEGMENT_BITS; k++) begin
            even_table[k] = knot[SEGMENTS];
        end
    end

    assign pair       = {1'b0, segment[SEGMENT_BITS-1:1]};
    assign pair_next  = pair + 1'b1;
    assign even_low   = even_table[pair][11:0];
    assign even_high  = even_table[pair_next];
    assign odd        = odd_table[pair[SEGMENT_BITS-2:0]];
    assign lower_knot = segment[0] ? odd : even_low;
    assign upper_knot = segment[0] ? even_high : {1'b0, odd};
    assign step       = {1'b0, upper_knot} - {2'b00, lower_knot};

    logic                     stage_1_clk;
    logic [11:0]              base_1;
    logic signed [13:0]       step_1;
    logic [FRACTION_BITS-1:0] fraction_1;

    spr_clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (stage_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        base_1     <= lower_knot;
        step_1     <= step;
        fraction_1 <= fraction;
    end

    // ------------------------------------------------------------------------
    // Stage 2: interpolate, round and saturate
    // ------------------------------------------------------------------------
    // The interpolation never leaves the span of its two knots, so the sum
    // is never negative and only the top needs saturating. The product is
    // kept modulo the width of that sum, and the bits below the rounding
    // point are dropped.
    logic signed [FRACTION_BITS:0]   fraction_signed;
    logic signed [SCALED_BITS-1:0]   product;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCALED_BITS-1:0]          scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0]                     linear_next;

    assign fraction_signed = {1'b0, fraction_1};
    assign product         = step_1 * fraction_signed;
    assign scaled          = {1'b0, base_1, 1'b1, {(FRACTION_BITS-1){1'b0}}} + product;
    assign linear_next     = scaled[SCALED_BITS-1] ? 12'hFFF : scaled[SCALED_BITS-2:FRACTION_BITS];

    logic stage_2_clk;

    spr_clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (stage_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        linear <= linear_next;
    end

endmodule

`default_nettype wire
