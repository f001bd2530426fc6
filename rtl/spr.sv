// ============================================================================
// spr.sv: subpixel rendering engine top level
// ============================================================================

`default_nettype none

module spr #(
    parameter int SEGMENTS = 8
) (
    input  wire         pclk,
    input  wire         pclk_rst_n,
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,

    input  wire         in_valid,
    input  wire         in_sol,
    input  wire         in_sof,
    input  wire  [47:0] in_data,

    output logic        out_valid,
    output logic        out_sol,
    output logic        out_eol,
    output logic        out_sof,
    output logic [39:0] out_data,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire  [7:0]  reg_addr,
    input  wire  [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    input  wire         scan_en,
    input  wire         scan_mode,
    // The layout flow stitches the chains between these ports.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic pclk_reset_n;
    logic cfg_reset_n;

    spr_reset_sync u_pclk_reset (
        .clk       (pclk),
        .rst_n_in  (pclk_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (pclk_reset_n)
    );

    spr_reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (cfg_reset_n)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    logic                     access_valid;
    logic                     access_write;
    logic [7:0]               access_address;
    logic [15:0]              access_write_data;
    logic [15:0]              access_read_data;

    logic                     frame_start;
    logic [5:0]               status_set;
    logic [10:0]              measured_width;
    logic [15:0]              measured_period;
    logic [11:0]              measured_height;

    logic                     phase;
    logic [11:0]              detect_threshold;
    logic [7:0]               detect_gain;
    logic [11:0]              edge_threshold;
    logic [SEGMENTS:0][12:0]  decode_knot;
    logic [SEGMENTS:0][10:0]  encode_knot;
    logic [1:0][8:0][6:0]     area_weight;
    logic [1:0][8:0][6:0]     sharp_weight;

    spr_regport u_regport (
        .cfg_clk           (cfg_clk),
        .cfg_rst_n         (cfg_reset_n),
        .pclk              (pclk),
        .pclk_rst_n        (pclk_reset_n),
        .scan_en           (scan_en),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    spr_settings #(
        .SEGMENTS (SEGMENTS)
    ) u_settings (
        .clk               (pclk),
        .rst_n             (pclk_reset_n),
        .scan_en           (scan_en),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .frame_start       (frame_start),
        .status_set        (status_set),
        .measured_width    (measured_width),
        .measured_period   (measured_period),
        .measured_height   (measured_height),
        .phase             (phase),
        .detect_threshold  (detect_threshold),
        .detect_gain       (detect_gain),
        .edge_threshold    (edge_threshold),
        .decode_knot       (decode_knot),
        .encode_knot       (encode_knot),
        .area_weight       (area_weight),
        .sharp_weight      (sharp_weight)
    );

    // ------------------------------------------------------------------------
    // Stream front end
    // ------------------------------------------------------------------------
    logic [47:0] pair_data;
    logic        pair_real;
    logic        pair_store;
    logic        pair_fetch;
    logic        pair_odd;
    logic [8:0]  pair_word;
    logic        pair_valid;
    logic        pair_first;
    logic        pair_last;
    logic        pair_frame_first;
    logic        row_top;
    logic        row_odd;
    logic        half_rate;
    logic        line_end;

    spr_stream u_stream (
        .clk              (pclk),
        .rst_n            (pclk_reset_n),
        .scan_en          (scan_en),
        .in_valid         (in_valid),
        .in_sol           (in_sol),
        .in_sof           (in_sof),
        .in_data          (in_data),
        .pair_data        (pair_data),
        .pair_real        (pair_real),
        .pair_store       (pair_store),
        .pair_fetch       (pair_fetch),
        .pair_odd         (pair_odd),
        .pair_word        (pair_word),
        .pair_valid       (pair_valid),
        .pair_first       (pair_first),
        .pair_last        (pair_last),
        .pair_frame_first (pair_frame_first),
        .row_top          (row_top),
        .row_odd          (row_odd),
        .half_rate        (half_rate),
        .line_end         (line_end),
        .frame_start      (frame_start),
        .status_set       (status_set),
        .measured_width   (measured_width),
        .measured_period  (measured_period),
        .measured_height  (measured_height)
    );

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------
    // Stage k is valid in cycle k after the edge that sampled its pair, and
    // enables the registers loaded at the end of that cycle.
    logic [11:0] valid;
    logic [11:0] first_tag;
    logic [11:0] last_tag;
    logic [11:0] frame_tag;
    logic [4:0]  odd_tag;

    assign valid[0]     = pair_valid;
    assign first_tag[0] = pair_first;
    assign last_tag[0]  = pair_last;
    assign frame_tag[0] = pair_frame_first;
    assign odd_tag[0]   = row_odd;

    always_ff @(posedge pclk or negedge pclk_reset_n) begin
        if (!pclk_reset_n) begin
            valid[11:1]     <= '0;
            first_tag[11:1] <= '0;
            last_tag[11:1]  <= '0;
            frame_tag[11:1] <= '0;
            odd_tag[4:1]    <= '0;
        end else begin
            valid[11:1]     <= valid[10:0];
            first_tag[11:1] <= first_tag[10:0];
            last_tag[11:1]  <= last_tag[10:0];
            frame_tag[11:1] <= frame_tag[10:0];
            odd_tag[4:1]    <= odd_tag[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------------
    logic [2:0][47:0] row_pair;

    spr_linebuf u_linebuf (
        .clk        (pclk),
        .rst_n      (pclk_reset_n),
        .scan_en    (scan_en),
        .pair_data  (pair_data),
        .pair_real  (pair_real),
        .pair_store (pair_store),
        .pair_fetch (pair_fetch),
        .pair_odd   (pair_odd),
        .pair_word  (pair_word),
        .row_top    (row_top),
        .line_end   (line_end),
        .row_above  (row_pair[0]),
        .row_middle (row_pair[1]),
        .row_below  (row_pair[2])
    );

    // ------------------------------------------------------------------------
    // Gamma decode: 3 rows x 2 columns x 3 channels
    // ------------------------------------------------------------------------
    logic [2:0][1:0][2:0][11:0] decoded;

    for (genvar row = 0; row < 3; row++) begin : g_row
        for (genvar column = 0; column < 2; column++) begin : g_column
            for (genvar channel = 0; channel < 3; channel++) begin : g_channel
                spr_degamma #(
                    .SEGMENTS (SEGMENTS)
                ) u_degamma (
                    .clk          (pclk),
                    .scan_en      (scan_en),
                    .stage_enable (valid[1:0]),
                    .code         (row_pair[row][24*column + 8*channel +: 8]),
                    .knot         (decode_knot),
                    .linear       (decoded[row][column][channel])
                );
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------
    logic [1:0][8:0][11:0] value;
    logic [1:0][8:0][11:0] green;
    logic [8:0][6:0]       area_weight_row;
    logic [8:0][6:0]       sharp_weight_row;
    logic [1:0][11:0]      site_green;

    spr_window u_window (
        .clk              (pclk),
        .scan_en          (scan_en),
        .stage_enable     ({valid[8:4], valid[2]}),
        .decoded          (decoded),
        .pair_first       (first_tag[4]),
        .pair_last        (last_tag[4]),
        .row_odd          (odd_tag[4]),
        .row_start        (valid[0] & first_tag[0]),
        .row_start_odd    (odd_tag[0]),
        .half_rate        (half_rate),
        .phase            (phase),
        .area_weight      (area_weight),
        .sharp_weight     (sharp_weight),
        .value            (value),
        .green            (green),
        .area_weight_row  (area_weight_row),
        .sharp_weight_row (sharp_weight_row),
        .site_green       (site_green)
    );

    // ------------------------------------------------------------------------
    // Filters, blend and encode per site
    // ------------------------------------------------------------------------
    logic [1:0][9:0] green_code;
    logic [1:0][9:0] colour_code;

    for (genvar site = 0; site < 2; site++) begin : g_site
        logic [11:0] area;
        logic [11:0] result;

        spr_resample u_resample (
            .clk          (pclk),
            .scan_en      (scan_en),
            .stage_enable (valid[6:5]),
            .window       (value[site]),
            .weight       (area_weight_row),
            .area         (area)
        );

        spr_sharpen u_sharpen (
            .clk              (pclk),
            .scan_en          (scan_en),
            .stage_enable     (valid[8:5]),
            .window           (value[site]),
            .green            (green[site]),
            .weight           (sharp_weight_row),
            .area             (area),
            .detect_threshold (detect_threshold),
            .detect_gain      (detect_gain),
            .edge_threshold   (edge_threshold),
            .result           (result)
        );

        spr_engamma #(
            .SEGMENTS (SEGMENTS)
        ) u_green_encode (
            .clk          (pclk),
            .scan_en      (scan_en),
            .stage_enable (valid[10:9]),
            .linear       (site_green[site]),
            .knot         (encode_knot),
            .code         (green_code[site])
        );

        spr_engamma #(
            .SEGMENTS (SEGMENTS)
        ) u_colour_encode (
            .clk          (pclk),
            .scan_en      (scan_en),
            .stage_enable (valid[10:9]),
            .linear       (result),
            .knot         (encode_knot),
            .code         (colour_code[site])
        );
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    spr_output u_output (
        .clk              (pclk),
        .rst_n            (pclk_reset_n),
        .scan_en          (scan_en),
        .enable           (valid[11]),
        .pair_first       (first_tag[11]),
        .pair_last        (last_tag[11]),
        .pair_frame_first (frame_tag[11]),
        .green_code       (green_code),
        .colour_code      (colour_code),
        .out_valid        (out_valid),
        .out_sol          (out_sol),
        .out_eol          (out_eol),
        .out_sof          (out_sof),
        .out_data         (out_data)
    );

endmodule

`default_nettype wire
