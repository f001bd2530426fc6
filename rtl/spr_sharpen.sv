// ============================================================================
// spr_sharpen.sv: sharpening, gradient blend and fringe clamp
// ============================================================================

`default_nettype none

module spr_sharpen (
    input  wire              clk,
    input  wire              scan_en,
    input  wire  [3:0]       stage_enable,
    input  wire  [8:0][11:0] window,
    input  wire  [8:0][11:0] green,
    input  wire  [8:0][6:0]  weight,
    input  wire  [11:0]      area,
    input  wire  [11:0]      detect_threshold,
    input  wire  [7:0]       detect_gain,
    input  wire  [11:0]      edge_threshold,
    output logic [11:0]      result
);

    function automatic logic [11:0] smaller(input logic [11:0] a, input logic [11:0] b);
        return (a < b) ? a : b;
    endfunction

    function automatic logic [11:0] larger(input logic [11:0] a, input logic [11:0] b);
        return (a < b) ? b : a;
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: kernel products, gradient and green range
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

    // gradient
    logic [11:0] horizontal;
    logic [11:0] vertical;
    logic [11:0] gradient;

    assign horizontal = (green[5] < green[3]) ? green[3] - green[5] : green[5] - green[3];
    assign vertical   = (green[7] < green[1]) ? green[1] - green[7] : green[7] - green[1];
    assign gradient   = larger(horizontal, vertical);

    // green range as a tree of four levels
    logic [11:0] low_pair   [4];
    logic [11:0] high_pair  [4];
    logic [11:0] low_quad   [2];
    logic [11:0] high_quad  [2];
    logic [11:0] low_eight;
    logic [11:0] high_eight;
    logic [11:0] green_min;
    logic [11:0] green_max;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            if (green[2*i] < green[2*i+1]) begin
                low_pair[i]  = green[2*i];
                high_pair[i] = green[2*i+1];
            end else begin
                low_pair[i]  = green[2*i+1];
                high_pair[i] = green[2*i];
            end
        end
        for (int i = 0; i < 2; i++) begin
            low_quad[i]  = smaller(low_pair[2*i], low_pair[2*i+1]);
            high_quad[i] = larger(high_pair[2*i], high_pair[2*i+1]);
        end
    end

    assign low_eight  = smaller(low_quad[0], low_quad[1]);
    assign high_eight = larger(high_quad[0], high_quad[1]);
    assign green_min  = smaller(low_eight, green[8]);
    assign green_max  = larger(high_eight, green[8]);

    logic               stage_1_clk;
    logic signed [20:0] row_sum_1 [3];
    logic [11:0]        gradient_1;
    logic [11:0]        green_min_1;
    logic [11:0]        green_max_1;

    spr_clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (stage_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        row_sum_1   <= row_sum;
        gradient_1  <= gradient;
        green_min_1 <= green_min;
        green_max_1 <= green_max;
    end

    // ------------------------------------------------------------------------
    // Stage 2: sharpened value, blend factor and edge flag
    // ------------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [22:0] total;
    logic [19:0]        alpha_scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0]        sharp;
    logic [11:0]        excess;
    logic [7:0]         alpha;
    logic               edge_found;

    assign total = 23'(row_sum_1[0]) + 23'(row_sum_1[1]) + 23'(row_sum_1[2]) + 23'sd16;

    always_comb begin
        if (total[22]) begin
            sharp = 12'd0;
        end else if (|total[21:17]) begin
            sharp = 12'hFFF;
        end else begin
            sharp = total[16:5];
        end
    end

    assign excess       = (gradient_1 > detect_threshold) ? gradient_1 - detect_threshold : 12'd0;
    assign alpha_scaled = excess * detect_gain;
    assign alpha        = (|alpha_scaled[19:12]) ? 8'hFF : alpha_scaled[11:4];
    assign edge_found   = gradient_1 > edge_threshold;

    logic        stage_2_clk;
    logic [11:0] sharp_2;
    logic [7:0]  alpha_2;
    logic        edge_2;
    logic [11:0] green_min_2;
    logic [11:0] green_max_2;

    spr_clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (stage_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        sharp_2     <= sharp;
        alpha_2     <= alpha;
        edge_2      <= edge_found;
        green_min_2 <= green_min_1;
        green_max_2 <= green_max_1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: blend product
    // ------------------------------------------------------------------------
    // The blend lies between area and sharp, so the product is kept modulo
    // the 20 bits of area x 256.
    logic signed [12:0] difference;
    logic signed [8:0]  alpha_signed;
    logic signed [19:0] blend_product;

    assign difference    = {1'b0, sharp_2} - {1'b0, area};
    assign alpha_signed  = {1'b0, alpha_2};
    assign blend_product = difference * alpha_signed;

    logic               stage_3_clk;
    logic signed [19:0] blend_product_3;
    logic [11:0]        area_3;
    logic               edge_3;
    logic [11:0]        green_min_3;
    logic [11:0]        green_max_3;

    spr_clock_gate u_gate_3 (
        .clk         (clk),
        .enable      (stage_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (stage_3_clk)
    );

    always_ff @(posedge stage_3_clk) begin
        blend_product_3 <= blend_product;
        area_3          <= area;
        edge_3          <= edge_2;
        green_min_3     <= green_min_2;
        green_max_3     <= green_max_2;
    end

    // ------------------------------------------------------------------------
    // Stage 4: round, blend and fringe clamp
    // ------------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] blend_scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0] blend;
    logic [11:0] result_next;

    assign blend_scaled = {area_3, 8'h80} + blend_product_3;
    assign blend        = blend_scaled[19:8];

    always_comb begin
        if (edge_3 && blend < green_min_3) begin
            result_next = green_min_3;
        end else if (edge_3 && blend > green_max_3) begin
            result_next = green_max_3;
        end else begin
            result_next = blend;
        end
    end

    logic stage_4_clk;

    spr_clock_gate u_gate_4 (
        .clk         (clk),
        .enable      (stage_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (stage_4_clk)
    );

    always_ff @(posedge stage_4_clk) begin
        result <= result_next;
    end

endmodule

`default_nettype wire
