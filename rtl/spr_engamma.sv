// ============================================================================
// spr_engamma.sv: piecewise-linear gamma encoder, linear to panel code
// ============================================================================

`default_nettype none

module spr_engamma #(
    parameter int SEGMENTS = 16
) (
    input  wire                     clk,
    input  wire                     scan_en,
    input  wire  [1:0]              stage_enable,
    input  wire  [11:0]             linear,
    // Bit 10 exists only on the last knot, so the others leave it unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [SEGMENTS:0][10:0] knot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]              code
);

    localparam int SEGMENT_BITS  = (SEGMENTS == 8) ? 3 : 4;
    localparam int FRACTION_BITS = (SEGMENTS == 8) ? 11 : 10;
    localparam int FIRST_OCTAVE  = (SEGMENTS == 8) ? 5 : 1;
    localparam int SCALED_BITS   = FRACTION_BITS + 11;

    // ------------------------------------------------------------------------
    // Stage 1: leading one, segment and knot select
    // ------------------------------------------------------------------------
    // The value is shifted until its leading one leaves the top, so the bits
    // below it form the fraction, aligned to FRACTION_BITS for every segment.
    // Segment 0 holds every value below 2^FIRST_OCTAVE with the fraction
    // width of the octave above it, so the shift stops at that octave.
    logic [3:0]                octave;
    logic [3:0]                octave_floor;
    logic [10:0]               normalized;
    logic [SEGMENT_BITS-1:0]   segment;
    logic [FRACTION_BITS-1:0]  fraction;

    always_comb begin
        octave = 4'd0;
        for (int i = 1; i < 12; i++) begin
            if (linear[i]) begin
                octave = 4'(i);
            end
        end
    end

    assign octave_floor = (octave < 4'(FIRST_OCTAVE)) ? 4'(FIRST_OCTAVE) : octave;
    assign normalized   = linear[10:0] << (4'd11 - octave_floor);

    if (SEGMENTS == 8) begin : g_octaves
        // one segment per octave from 32 up
        assign segment  = (octave < 4'd5) ? 3'd0 : 3'(octave - 4'd4);
        assign fraction = normalized[10:0];
    end else begin : g_half_octaves
        // octaves from 256 up are split in two by the bit below the leading one
        assign segment  = octave[3] ? {1'b1, octave[1:0], normalized[10]} : octave;
        assign fraction = octave[3] ? normalized[9:0] : normalized[10:1];
    end

    logic [9:0]         lower_table [SEGMENTS];
    logic [10:0]        upper_table [SEGMENTS];
    logic [9:0]         lower_knot;
    logic [10:0]        upper_knot;
    logic signed [11:0] step;

    always_comb begin
        for (int k = 0; k < SEGMENTS; k++) begin
            lower_table[k] = knot[k][9:0];
            upper_table[k] = {1'b0, knot[k+1][9:0]};
        end
        upper_table[SEGMENTS-1] = knot[SEGMENTS];
    end

    assign lower_knot = lower_table[segment];
    assign upper_knot = upper_table[segment];
    assign step       = {1'b0, upper_knot} - {2'b00, lower_knot};

    logic                     stage_1_clk;
    logic [9:0]               base_1;
    logic signed [11:0]       step_1;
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
    // As in the decoder, the sum stays between its two knots, and the product
    // is kept modulo the width of that sum.
    logic signed [FRACTION_BITS:0] fraction_signed;
    logic signed [SCALED_BITS-1:0] product;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCALED_BITS-1:0]        scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [9:0]                    code_next;

    assign fraction_signed = {1'b0, fraction_1};
    assign product         = step_1 * fraction_signed;
    assign scaled          = {1'b0, base_1, 1'b1, {(FRACTION_BITS-1){1'b0}}} + product;
    assign code_next       = scaled[SCALED_BITS-1] ? 10'h3FF : scaled[SCALED_BITS-2:FRACTION_BITS];

    logic stage_2_clk;

    spr_clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (stage_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        code <= code_next;
    end

endmodule

`default_nettype wire
