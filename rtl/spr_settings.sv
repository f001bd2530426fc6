// ============================================================================
// spr_settings.sv: register file with staged and active settings
// ============================================================================

`default_nettype none

module spr_settings #(
    parameter int SEGMENTS = 16
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,

    input  wire                          access_valid,
    input  wire                          access_write,
    input  wire  [7:0]                   access_address,
    // The widest register holds 13 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [15:0]                  access_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]                  access_read_data,

    input  wire                          frame_start,
    input  wire  [5:0]                   status_set,
    input  wire  [10:0]                  measured_width,
    input  wire  [15:0]                  measured_period,
    input  wire  [11:0]                  measured_height,

    output logic                         phase,
    output logic [11:0]                  detect_threshold,
    output logic [7:0]                   detect_gain,
    output logic [11:0]                  edge_threshold,
    output logic [SEGMENTS:0][12:0]      decode_knot,
    output logic [SEGMENTS:0][10:0]      encode_knot,
    output logic [1:0][8:0][6:0]         area_weight,
    output logic [1:0][8:0][6:0]         sharp_weight
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [7:0] ADDRESS_ID               = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL          = 8'h01;
    localparam logic [7:0] ADDRESS_PHASE            = 8'h02;
    localparam logic [7:0] ADDRESS_STATUS           = 8'h03;
    localparam logic [7:0] ADDRESS_WIDTH            = 8'h04;
    localparam logic [7:0] ADDRESS_PERIOD           = 8'h05;
    localparam logic [7:0] ADDRESS_HEIGHT           = 8'h06;
    localparam logic [7:0] ADDRESS_DETECT_THRESHOLD = 8'h08;
    localparam logic [7:0] ADDRESS_DETECT_GAIN      = 8'h09;
    localparam logic [7:0] ADDRESS_EDGE_THRESHOLD   = 8'h0A;
    localparam logic [7:0] ADDRESS_DECODE_KNOT      = 8'h10;
    localparam logic [7:0] ADDRESS_ENCODE_KNOT      = 8'h30;
    localparam logic [7:0] ADDRESS_AREA             = 8'h50;
    localparam logic [7:0] ADDRESS_SHARP            = 8'h70;

    localparam logic [15:0] BLOCK_ID = 16'h5350;

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------
    localparam logic [12:0] DECODE_RESET_16 [17] = '{
        13'd0,    13'd9,    13'd43,   13'd104,  13'd196,  13'd320,
        13'd477,  13'd670,  13'd899,  13'd1165, 13'd1469, 13'd1811,
        13'd2193, 13'd2616, 13'd3079, 13'd3584, 13'd4130
    };
    localparam logic [12:0] DECODE_RESET_8 [9] = '{
        13'd0,    13'd43,   13'd196,  13'd477,  13'd899,  13'd1469,
        13'd2193, 13'd3079, 13'd4130
    };
    localparam logic [10:0] ENCODE_RESET_16 [17] = '{
        11'd0,    11'd32,   11'd44,   11'd60,   11'd82,   11'd113,
        11'd155,  11'd212,  11'd290,  11'd349,  11'd398,  11'd478,
        11'd545,  11'd655,  11'd747,  11'd898,  11'd1023
    };
    localparam logic [10:0] ENCODE_RESET_8 [9] = '{
        11'd0,    11'd113,  11'd155,  11'd212,  11'd290,  11'd398,
        11'd545,  11'd747,  11'd1023
    };
    localparam logic [6:0] WEIGHT_RESET [4][9] = '{
        '{7'sd1, 7'sd4,  7'sd1, 7'sd4,  7'sd12, 7'sd4,  7'sd1, 7'sd4,  7'sd1},
        '{7'sd0, 7'sd4,  7'sd0, 7'sd6,  7'sd12, 7'sd6,  7'sd0, 7'sd4,  7'sd0},
        '{7'sd0, -7'sd4, 7'sd0, -7'sd4, 7'sd48, -7'sd4, 7'sd0, -7'sd4, 7'sd0},
        '{7'sd0, -7'sd4, 7'sd0, -7'sd4, 7'sd48, -7'sd4, 7'sd0, -7'sd4, 7'sd0}
    };

    function automatic logic [12:0] decode_reset(input logic [4:0] k);
        if (SEGMENTS == 8) begin
            return DECODE_RESET_8[k[3:0]];
        end
        return DECODE_RESET_16[k];
    endfunction

    function automatic logic [10:0] encode_reset(input logic [4:0] k);
        if (SEGMENTS == 8) begin
            return ENCODE_RESET_8[k[3:0]];
        end
        return ENCODE_RESET_16[k];
    endfunction

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------
    logic write_strobe;
    logic resetting;
    logic hold;
    logic copy;
    logic active_clk;

    assign write_strobe = access_valid && access_write;

    // Every gate also opens while rst_n is low. The reset acts
    // asynchronously in silicon, but a two-state simulator that starts at
    // zero sees no falling reset edge and loads reset values only at a clock.
    assign resetting = !rst_n;

    // HOLD counts as it was before a write in the same cycle
    assign copy = frame_start && !hold;

    spr_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (copy || resetting),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------
    logic       hold_write;
    logic       hold_clk;
    logic       status_write;
    logic       status_enable;
    logic       status_clk;
    logic [5:0] status;
    logic [5:0] status_clear;

    assign hold_write    = write_strobe && access_address == ADDRESS_CONTROL;
    assign status_write  = write_strobe && access_address == ADDRESS_STATUS;
    assign status_clear  = status_write ? access_write_data[5:0] : 6'd0;
    assign status_enable = status_write || (status_set != 6'd0);

    spr_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_write || resetting),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b0;
        end else begin
            hold <= access_write_data[0];
        end
    end

    spr_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_enable || resetting),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    // A pulse in the clearing cycle sets the bit again.
    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 6'd0;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    // ------------------------------------------------------------------------
    // Scalar settings
    // ------------------------------------------------------------------------
    logic        phase_write;
    logic        phase_clk;
    logic        phase_staged;
    logic        detect_threshold_write;
    logic        detect_threshold_clk;
    logic [11:0] detect_threshold_staged;
    logic        detect_gain_write;
    logic        detect_gain_clk;
    logic [7:0]  detect_gain_staged;
    logic        edge_threshold_write;
    logic        edge_threshold_clk;
    logic [11:0] edge_threshold_staged;

    assign phase_write            = write_strobe && access_address == ADDRESS_PHASE;
    assign detect_threshold_write = write_strobe && access_address == ADDRESS_DETECT_THRESHOLD;
    assign detect_gain_write      = write_strobe && access_address == ADDRESS_DETECT_GAIN;
    assign edge_threshold_write   = write_strobe && access_address == ADDRESS_EDGE_THRESHOLD;

    spr_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (phase_write || resetting),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    spr_clock_gate u_detect_threshold_gate (
        .clk         (clk),
        .enable      (detect_threshold_write || resetting),
        .test_enable (scan_en),
        .gated_clk   (detect_threshold_clk)
    );

    spr_clock_gate u_detect_gain_gate (
        .clk         (clk),
        .enable      (detect_gain_write || resetting),
        .test_enable (scan_en),
        .gated_clk   (detect_gain_clk)
    );

    spr_clock_gate u_edge_threshold_gate (
        .clk         (clk),
        .enable      (edge_threshold_write || resetting),
        .test_enable (scan_en),
        .gated_clk   (edge_threshold_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_staged <= 1'b0;
        end else begin
            phase_staged <= access_write_data[0];
        end
    end

    always_ff @(posedge detect_threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_threshold_staged <= 12'd64;
        end else begin
            detect_threshold_staged <= access_write_data[11:0];
        end
    end

    always_ff @(posedge detect_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_gain_staged <= 8'd16;
        end else begin
            detect_gain_staged <= access_write_data[7:0];
        end
    end

    always_ff @(posedge edge_threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_threshold_staged <= 12'd1024;
        end else begin
            edge_threshold_staged <= access_write_data[11:0];
        end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase            <= 1'b0;
            detect_threshold <= 12'd64;
            detect_gain      <= 8'd16;
            edge_threshold   <= 12'd1024;
        end else begin
            phase            <= phase_staged;
            detect_threshold <= detect_threshold_staged;
            detect_gain      <= detect_gain_staged;
            edge_threshold   <= edge_threshold_staged;
        end
    end

    // ------------------------------------------------------------------------
    // Decode knots
    // ------------------------------------------------------------------------
    logic [SEGMENTS:0][15:0] decode_read;

    for (genvar k = 0; k <= SEGMENTS; k++) begin : g_decode
        localparam int          WIDTH   = (k == SEGMENTS) ? 13 : 12;
        localparam logic [12:0] RESET   = decode_reset(5'(k));
        localparam logic [7:0]  ADDRESS = ADDRESS_DECODE_KNOT + 8'(k);

        logic             write;
        logic             staged_clk;
        logic [WIDTH-1:0] staged;
        logic [WIDTH-1:0] active;

        assign write = write_strobe && access_address == ADDRESS;

        spr_clock_gate u_gate (
            .clk         (clk),
            .enable      (write || resetting),
            .test_enable (scan_en),
            .gated_clk   (staged_clk)
        );

        always_ff @(posedge staged_clk or negedge rst_n) begin
            if (!rst_n) begin
                staged <= RESET[WIDTH-1:0];
            end else begin
                staged <= access_write_data[WIDTH-1:0];
            end
        end

        always_ff @(posedge active_clk or negedge rst_n) begin
            if (!rst_n) begin
                active <= RESET[WIDTH-1:0];
            end else begin
                active <= staged;
            end
        end

        assign decode_knot[k] = 13'(active);
        assign decode_read[k] = (access_address == ADDRESS) ? 16'(staged) : 16'd0;
    end

    // ------------------------------------------------------------------------
    // Encode knots
    // ------------------------------------------------------------------------
    logic [SEGMENTS:0][15:0] encode_read;

    for (genvar k = 0; k <= SEGMENTS; k++) begin : g_encode
        localparam int          WIDTH   = (k == SEGMENTS) ? 11 : 10;
        localparam logic [10:0] RESET   = encode_reset(5'(k));
        localparam logic [7:0]  ADDRESS = ADDRESS_ENCODE_KNOT + 8'(k);

        logic             write;
        logic             staged_clk;
        logic [WIDTH-1:0] staged;
        logic [WIDTH-1:0] active;

        assign write = write_strobe && access_address == ADDRESS;

        spr_clock_gate u_gate (
            .clk         (clk),
            .enable      (write || resetting),
            .test_enable (scan_en),
            .gated_clk   (staged_clk)
        );

        always_ff @(posedge staged_clk or negedge rst_n) begin
            if (!rst_n) begin
                staged <= RESET[WIDTH-1:0];
            end else begin
                staged <= access_write_data[WIDTH-1:0];
            end
        end

        always_ff @(posedge active_clk or negedge rst_n) begin
            if (!rst_n) begin
                active <= RESET[WIDTH-1:0];
            end else begin
                active <= staged;
            end
        end

        assign encode_knot[k] = 11'(active);
        assign encode_read[k] = (access_address == ADDRESS) ? 16'(staged) : 16'd0;
    end

    // ------------------------------------------------------------------------
    // Filter weights
    // ------------------------------------------------------------------------
    // Set t is AREA0, AREA1, SHARP0, SHARP1 in turn
    logic [3:0][8:0][15:0] weight_read;
    logic [3:0][8:0][6:0]  weight_active;

    for (genvar t = 0; t < 4; t++) begin : g_weight_set
        for (genvar n = 0; n < 9; n++) begin : g_weight
            localparam logic [7:0] BASE    = (t < 2) ? ADDRESS_AREA : ADDRESS_SHARP;
            localparam logic [7:0] ADDRESS = BASE + 8'(16 * (t % 2) + n);

            logic       write;
            logic       staged_clk;
            logic [6:0] staged;
            logic [6:0] active;

            assign write = write_strobe && access_address == ADDRESS;

            spr_clock_gate u_gate (
                .clk         (clk),
                .enable      (write || resetting),
                .test_enable (scan_en),
                .gated_clk   (staged_clk)
            );

            always_ff @(posedge staged_clk or negedge rst_n) begin
                if (!rst_n) begin
                    staged <= WEIGHT_RESET[t][n];
                end else begin
                    staged <= access_write_data[6:0];
                end
            end

            always_ff @(posedge active_clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= WEIGHT_RESET[t][n];
                end else begin
                    active <= staged;
                end
            end

            assign weight_active[t][n] = active;
            assign weight_read[t][n]   = (access_address == ADDRESS) ? {{9{staged[6]}}, staged} : 16'd0;
        end
    end

    assign area_weight[0]  = weight_active[0];
    assign area_weight[1]  = weight_active[1];
    assign sharp_weight[0] = weight_active[2];
    assign sharp_weight[1] = weight_active[3];

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    logic [15:0] fixed_read;
    logic [15:0] table_read;

    always_comb begin
        case (access_address)
            ADDRESS_ID:               fixed_read = BLOCK_ID;
            ADDRESS_CONTROL:          fixed_read = {15'd0, hold};
            ADDRESS_PHASE:            fixed_read = {15'd0, phase_staged};
            ADDRESS_STATUS:           fixed_read = {10'd0, status};
            ADDRESS_WIDTH:            fixed_read = {5'd0, measured_width};
            ADDRESS_PERIOD:           fixed_read = measured_period;
            ADDRESS_HEIGHT:           fixed_read = {4'd0, measured_height};
            ADDRESS_DETECT_THRESHOLD: fixed_read = {4'd0, detect_threshold_staged};
            ADDRESS_DETECT_GAIN:      fixed_read = {8'd0, detect_gain_staged};
            ADDRESS_EDGE_THRESHOLD:   fixed_read = {4'd0, edge_threshold_staged};
            default:                  fixed_read = 16'd0;
        endcase
    end

    // Every table term is zero unless its own address matches.
    always_comb begin
        table_read = 16'd0;
        for (int k = 0; k <= SEGMENTS; k++) begin
            table_read = table_read | decode_read[k] | encode_read[k];
        end
        for (int t = 0; t < 4; t++) begin
            for (int n = 0; n < 9; n++) begin
                table_read = table_read | weight_read[t][n];
            end
        end
    end

    assign access_read_data = fixed_read | table_read;

endmodule

`default_nettype wire
