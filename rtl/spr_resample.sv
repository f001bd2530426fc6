// ============================================================================
// spr_resample.sv: 3x3 area filter of one output site
// ============================================================================

`default_nettype none

module spr_resample (
    input  wire              clk,
    input  wire              scan_en,
    input  wire  [1:0]       stage_enable,
    input  wire  [8:0][11:0] window,
    input  wire  [8:0][6:0]  weight,
    output logic [11:0]      area
);

    // ------------------------------------------------------------------------
    // Stage 1: products and row sums
    // ------------------------------------------------------------------------
    logic signed [6:0]  weight_signed [9];
    logic signed [12:0] value_signed  [9];
    logic signed [18:0] product       [9];
    logic signed [20:0] row_sum       [3];

    always_comb begin
        for (int n = 0; n < 9; n++) begin
            weight_signed[n] = weight[n];
            value_signed[n]  = {1'b0, window[n]};
            product[n]       = weight_signed[n] * value_signed[n];
        end
        for (int row = 0; row < 3; row++) begin
            row_sum[row] = 21'(product[3*row]) + 21'(product[3*row+1]) + 21'(product[3*row+2]);
        end
    end

    logic               stage_1_clk;
    logic signed [20:0] row_sum_1 [3];

    spr_clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (stage_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        row_sum_1 <= row_sum;
    end

    // ------------------------------------------------------------------------
    // Stage 2: total, round and saturate
    // ------------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [22:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0]        area_next;

    assign total = 23'(row_sum_1[0]) + 23'(row_sum_1[1]) + 23'(row_sum_1[2]) + 23'sd16;

    always_comb begin
        if (total[22]) begin
            area_next = 12'd0;
        end else if (|total[21:17]) begin
            area_next = 12'hFFF;
        end else begin
            area_next = total[16:5];
        end
    end

    logic stage_2_clk;

    spr_clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (stage_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        area <= area_next;
    end

endmodule

`default_nettype wire
