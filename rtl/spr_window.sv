// ============================================================================
// spr_window.sv: 3x4 linear window, edges and colour select
// ============================================================================

`default_nettype none

module spr_window (
    input  wire                          clk,
    input  wire                          scan_en,
    input  wire  [5:0]                   stage_enable,

    input  wire  [2:0][1:0][2:0][11:0]   decoded,
    input  wire                          pair_first,
    input  wire                          pair_last,
    input  wire                          row_odd,
    input  wire                          row_start,
    input  wire                          row_start_odd,
    input  wire                          half_rate,
    input  wire                          phase,
    input  wire  [1:0][8:0][6:0]         area_weight,
    input  wire  [1:0][8:0][6:0]         sharp_weight,

    output logic [1:0][8:0][11:0]        value,
    output logic [1:0][8:0][11:0]        green,
    output logic [8:0][6:0]              area_weight_row,
    output logic [8:0][6:0]              sharp_weight_row,
    output logic [1:0][11:0]             site_green
);

    localparam int BLUE  = 0;
    localparam int GREEN = 1;
    localparam int RED   = 2;

    // ------------------------------------------------------------------------
    // Decoded pair history
    // ------------------------------------------------------------------------
    // Shifts only with valid pairs, so a pair's place in the history
    // depends on the cadence and on whether the line goes on after it.
    logic                        history_clk;
    logic [2:0][1:0][2:0][11:0]  history_1;
    logic [2:0][1:0][2:0][11:0]  history_2;

    spr_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (stage_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
        history_1 <= decoded;
        history_2 <= history_1;
    end

    // ------------------------------------------------------------------------
    // Window sources
    // ------------------------------------------------------------------------
    // At full rate pair p+1 was decoded one cycle after pair p, and pair p+2
    // may already sit in the decoder output. At half rate pair p+1 has only
    // just left the decoders.
    logic [2:0][1:0][2:0][11:0]  pair_now;
    logic [2:0][1:0][2:0][11:0]  pair_next;
    logic                        red_first;
    logic [1:0]                  colour;

    assign pair_now  = (~half_rate & ~pair_last) ? history_2 : history_1;
    assign pair_next = half_rate ? decoded : history_1;

    // The site in the even column is red when row + PHASE is even.
    assign red_first = ~(row_odd ^ phase);
    assign colour[0] = red_first;
    assign colour[1] = ~red_first;

    // ------------------------------------------------------------------------
    // Window register
    // ------------------------------------------------------------------------
    // Columns 2p-1 to 2p+2 of green, and three columns of the own colour for
    // each site. Column 2p-1 comes from the previous window of the line.
    logic                        window_clk;
    logic [2:0][3:0][11:0]       green_window;
    logic [1:0][2:0][2:0][11:0]  value_window;
    logic [2:0][3:0][11:0]       green_next;
    logic [1:0][2:0][2:0][11:0]  value_next;

    function automatic logic [11:0] own_colour(input logic [2:0][11:0] pixel, input logic red);
        own_colour = red ? pixel[RED] : pixel[BLUE];
    endfunction

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            green_next[row][0] = pair_first ? pair_now[row][0][GREEN] : green_window[row][2];
            green_next[row][1] = pair_now[row][0][GREEN];
            green_next[row][2] = pair_now[row][1][GREEN];
            green_next[row][3] = pair_last ? pair_now[row][1][GREEN] : pair_next[row][0][GREEN];

            value_next[0][row][0] = pair_first ? own_colour(pair_now[row][0], colour[0]) : value_window[0][row][2];
            value_next[0][row][1] = own_colour(pair_now[row][0], colour[0]);
            value_next[0][row][2] = own_colour(pair_now[row][1], colour[0]);

            value_next[1][row][0] = own_colour(pair_now[row][0], colour[1]);
            value_next[1][row][1] = own_colour(pair_now[row][1], colour[1]);
            value_next[1][row][2] = pair_last ? own_colour(pair_now[row][1], colour[1]) : own_colour(pair_next[row][0], colour[1]);
        end
    end

    spr_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (stage_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        green_window <= green_next;
        value_window <= value_next;
    end

    // ------------------------------------------------------------------------
    // Weight sets of the row
    // ------------------------------------------------------------------------
    // Loaded when the first pair of a row is sampled, four cycles before
    // its window, and held for the whole row. The previous row has left the
    // filters by then, because the horizontal blanking is at least 8 cycles.
    logic weight_clk;

    spr_clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (row_start),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
        area_weight_row  <= area_weight[row_start_odd];
        sharp_weight_row <= sharp_weight[row_start_odd];
    end

    // Window order n = 3 x row + column, row 0 above, column 0 left.
    always_comb begin
        for (int row = 0; row < 3; row++) begin
            for (int column = 0; column < 3; column++) begin
                green[0][3*row + column] = green_window[row][column];
                green[1][3*row + column] = green_window[row][column + 1];
                value[0][3*row + column] = value_window[0][row][column];
                value[1][3*row + column] = value_window[1][row][column];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Own green to the encoders
    // ------------------------------------------------------------------------
    logic [3:0]       delay_clk;
    logic [1:0][11:0] green_delay_1;
    logic [1:0][11:0] green_delay_2;
    logic [1:0][11:0] green_delay_3;
    logic [1:0][11:0] green_delay_4;

    for (genvar stage = 0; stage < 4; stage++) begin : g_delay
        spr_clock_gate u_delay_gate (
            .clk         (clk),
            .enable      (stage_enable[2 + stage]),
            .test_enable (scan_en),
            .gated_clk   (delay_clk[stage])
        );
    end

    always_ff @(posedge delay_clk[0]) begin
        green_delay_1[0] <= green_window[1][1];
        green_delay_1[1] <= green_window[1][2];
    end

    always_ff @(posedge delay_clk[1]) begin
        green_delay_2 <= green_delay_1;
    end

    always_ff @(posedge delay_clk[2]) begin
        green_delay_3 <= green_delay_2;
    end

    always_ff @(posedge delay_clk[3]) begin
        green_delay_4 <= green_delay_3;
    end

    assign site_green = green_delay_4;

endmodule

`default_nettype wire
