// ============================================================================
// spr_stream.sv: input register, line tracking and flush sequencer
// ============================================================================

`default_nettype none

module spr_stream (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire         in_sol,
    input  wire         in_sof,
    input  wire  [47:0] in_data,

    output logic [47:0] pair_data,
    output logic        pair_real,
    output logic        pair_store,
    output logic        pair_fetch,
    output logic        pair_odd,
    output logic [8:0]  pair_word,
    output logic        pair_valid,
    output logic        pair_first,
    output logic        pair_last,
    output logic        pair_frame_first,
    output logic        row_top,
    output logic        row_odd,
    output logic        half_rate,
    output logic        line_end,

    output logic        frame_start,
    output logic [5:0]  status_set,
    output logic [10:0] measured_width,
    output logic [15:0] measured_period,
    output logic [11:0] measured_height
);

    localparam int MAX_PAIRS = 720;
    localparam int BLANKING  = 8;
    localparam int K         = 12;

    localparam int SOL_MISSING = 0;
    localparam int WIDTH       = 1;
    localparam int CADENCE     = 2;
    localparam int PERIOD      = 3;
    localparam int SOF_EARLY   = 4;
    localparam int FRAME_SHORT = 5;

    typedef enum logic [2:0] {
        IDLE,
        LINE,
        GAP,
        FLUSH,
        TAIL
    } state_t;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    logic input_valid;
    logic input_sol;
    logic input_sof;
    logic input_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_sol   <= 1'b0;
            input_sof   <= 1'b0;
        end else begin
            input_valid <= in_valid;
            input_sol   <= in_sol;
            input_sof   <= in_sof;
        end
    end

    // The gate takes the pin directly, because in_valid arrives late in the cycle.
    spr_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        pair_data <= in_data;
    end

    // ------------------------------------------------------------------------
    // Line and frame state
    // ------------------------------------------------------------------------
    state_t      state;
    logic [9:0]  column;
    logic [1:0]  since_pair;
    logic        line_half;
    logic [9:0]  last_column;
    logic [11:0] row;
    logic [17:0] since_sol;
    logic [17:0] period_before;
    logic        period_due;
    logic        continue_odd;
    logic [11:0] min_period;
    logic [18:0] sof_bound;

    // ------------------------------------------------------------------------
    // Pair classification
    // ------------------------------------------------------------------------
    logic        sof_pair;
    logic        sol_pair;
    logic        plain_pair;
    logic        in_line;
    logic        in_gap;
    logic        in_tail;
    logic        row_zero;
    logic [9:0]  next_column;
    logic        cadence_slot;
    logic        end_slot;
    logic        line_short;
    logic        over_limit;
    logic        flush_slot;
    logic        flush_start;
    logic        flush_pair;
    logic [5:0]  error;
    logic        any_error;
    logic        frame_open;
    logic        sol_accept;
    logic        plain_accept;
    logic        pair_write;
    logic [9:0]  pair_index;
    logic        line_done;

    assign sof_pair   = input_valid & input_sof;
    assign sol_pair   = input_valid & input_sol & ~input_sof;
    assign plain_pair = input_valid & ~input_sol & ~input_sof;

    assign in_line  = state == LINE;
    assign in_gap   = state == GAP;
    assign in_tail  = state == FLUSH || state == TAIL;
    assign row_zero = row == 12'd0;

    assign next_column  = column + 10'd1;
    assign cadence_slot = line_half ? since_pair == 2'd2 : since_pair == 2'd1;
    assign end_slot     = (column == 10'd0) ? since_pair == 2'd2 : cadence_slot;
    assign line_short   = row_zero ? column == 10'd0 : column != last_column;
    assign over_limit   = row_zero ? next_column == 10'(MAX_PAIRS) : column == last_column;

    // Virtual pairs of the last row start exactly one line period after its
    // in_sol. period_due is registered, so that the macro strobes do not
    // wait for an 18-bit compare.
    assign flush_slot  = half_rate ? since_pair == 2'd2 : since_pair == 2'd1;
    assign flush_start = in_gap & ~input_valid & period_due;
    assign flush_pair  = flush_start | (state == FLUSH & ~input_valid & flush_slot);

    // ------------------------------------------------------------------------
    // Contract errors
    // ------------------------------------------------------------------------
    assign frame_open = in_line | in_gap;

    always_comb begin
        error = '0;

        error[SOL_MISSING] = (sof_pair & ~input_sol)
                           | (plain_pair & in_gap & ~period_due)
                           | (plain_pair & in_line & column != 10'd0 & ~cadence_slot);

        error[WIDTH] = (plain_pair & in_line & column != 10'd0 & cadence_slot & over_limit)
                     | (~input_valid & in_line & end_slot & line_short)
                     | (sol_pair & in_line & line_short);

        error[CADENCE] = plain_pair & in_line & column == 10'd0 & ~row_zero
                       & ((since_pair == 2'd2) != half_rate);

        error[PERIOD] = (sol_pair & in_line & ~(row_zero & column == 10'd0))
                      | (sol_pair & in_gap & row_zero & since_sol < 18'(min_period))
                      | (sol_pair & in_gap & ~row_zero & ~period_due)
                      | (plain_pair & in_gap & period_due)
                      | (input_valid & ~input_sof & in_tail);

        error[SOF_EARLY] = sof_pair & input_sol & (frame_open | in_tail) & ~row_zero
                         & 19'(since_sol) < sof_bound;

        error[FRAME_SHORT] = sof_pair & input_sol & frame_open & row_zero;
    end

    assign any_error = |error;

    // ------------------------------------------------------------------------
    // Accepted pairs
    // ------------------------------------------------------------------------
    assign frame_start  = sof_pair;
    assign sol_accept   = sol_pair & in_gap & ~any_error;
    assign plain_accept = plain_pair & in_line & ~any_error;
    assign line_done    = ~input_valid & in_line & end_slot & ~line_short;

    assign pair_write = (sof_pair & input_sol) | sol_accept | plain_accept;
    assign pair_valid = sol_accept | (plain_accept & ~row_zero) | flush_pair;

    // Line-buffer strobes leave out the contract checks, which matter only
    // in a frame that is abandoned anyway, to keep the paths to the macros
    // short. pair_odd selects the half word for all 18 decoders, so it comes
    // from a register of its own that is cleared at the line end.
    assign pair_real  = input_valid;
    assign pair_store = input_valid & (input_sof | frame_open);
    assign pair_fetch = (sol_pair & in_gap) | (plain_pair & in_line & ~row_zero) | flush_pair;
    assign pair_odd   = continue_odd & ~(input_valid & (input_sol | input_sof));
    assign line_end   = ~input_valid & in_line & end_slot;

    always_comb begin
        if (sof_pair | sol_pair | flush_start) begin
            pair_index = 10'd0;
        end else begin
            pair_index = next_column;
        end
    end

    assign pair_word        = pair_index[9:1];
    assign pair_first       = pair_index == 10'd0;
    assign pair_last        = pair_index == last_column;
    assign pair_frame_first = sol_accept & row_zero;

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------
    logic        row_full;
    logic [10:0] line_pairs;

    assign row_full   = row == 12'hFFF;
    assign line_pairs = {1'b0, column} + 11'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            column       <= '0;
            since_pair   <= '0;
            line_half    <= 1'b0;
            row          <= '0;
            since_sol    <= '0;
            period_due   <= 1'b0;
            continue_odd <= 1'b0;
            row_top      <= 1'b0;
            row_odd      <= 1'b0;
        end else begin
            // pair and line-period counters
            if (pair_write | flush_pair) begin
                column     <= pair_index;
                since_pair <= 2'd1;
            end else if (since_pair != 2'd3) begin
                since_pair <= since_pair + 2'd1;
            end

            if (line_end) begin
                continue_odd <= 1'b0;
            end else if (pair_write | flush_pair) begin
                continue_odd <= ~pair_index[0];
            end

            if (pair_write & pair_first) begin
                since_sol <= 18'd1;
            end else if (since_sol != 18'h3FFFF) begin
                since_sol <= since_sol + 18'd1;
            end

            // cadence of the line from its second pair
            if (plain_accept & column == 10'd0) begin
                line_half <= since_pair == 2'd2;
            end

            period_due <= ~row_zero & ~sof_pair & ~(pair_write & pair_first) & since_sol == period_before;

            // rows
            if (sof_pair) begin
                row <= '0;
            end else if ((sol_accept | flush_start) & ~row_full) begin
                row <= row + 12'd1;
            end

            // output row of the next line: the row above row 0 is row 0 itself
            if (sof_pair) begin
                row_top <= 1'b0;
                row_odd <= 1'b0;
            end else if (line_done) begin
                row_top <= row_zero;
                row_odd <= row[0];
            end

            // frame state
            if (sof_pair) begin
                state <= input_sol ? LINE : IDLE;
            end else if (any_error) begin
                state <= IDLE;
            end else begin
                case (state)
                    LINE: begin
                        if (line_done) begin
                            state <= GAP;
                        end
                    end
                    GAP: begin
                        if (sol_accept) begin
                            state <= LINE;
                        end else if (flush_start) begin
                            state <= FLUSH;
                        end
                    end
                    FLUSH: begin
                        if (flush_pair & pair_last) begin
                            state <= TAIL;
                        end
                    end
                    default: begin
                        state <= state;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame records
    // ------------------------------------------------------------------------
    // Records and measurements change a few times a frame, so each bank has
    // its own gate. The gates also open in reset, so that the reset value is
    // loaded at a clock edge from any start state.
    logic        shape_clk;
    logic        period_clk;
    logic [11:0] shortest_period;

    always_comb begin
        if (line_half) begin
            shortest_period = 12'({line_pairs, 1'b0}) + 12'(BLANKING);
        end else begin
            shortest_period = 12'(line_pairs) + 12'(BLANKING);
        end
    end

    spr_clock_gate u_shape_gate (
        .clk         (clk),
        .enable      ((line_done & row_zero) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (shape_clk)
    );

    // first line: cadence, pair count and the shortest period
    always_ff @(posedge shape_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_rate   <= 1'b0;
            last_column <= '0;
            min_period  <= '0;
        end else begin
            half_rate   <= line_half;
            last_column <= column;
            min_period  <= shortest_period;
        end
    end

    spr_clock_gate u_period_gate (
        .clk         (clk),
        .enable      ((sol_accept & row_zero) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (period_clk)
    );

    // second in_sol: the line period
    always_ff @(posedge period_clk or negedge rst_n) begin
        if (!rst_n) begin
            period_before <= '0;
            sof_bound     <= '0;
        end else begin
            period_before <= since_sol - 18'd1;
            sof_bound     <= {since_sol, 1'b0} + 19'(K);
        end
    end

    // ------------------------------------------------------------------------
    // Status and measurements
    // ------------------------------------------------------------------------
    logic line_measured;
    logic period_measured;
    logic height_measured;
    logic width_clk;
    logic measured_period_clk;
    logic height_clk;

    assign line_measured   = in_line & ((~input_valid & end_slot) | sol_pair);
    assign period_measured = sol_pair & frame_open;
    assign height_measured = in_gap & period_due & ~sol_pair & ~sof_pair;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_set <= '0;
        end else begin
            status_set <= error;
        end
    end

    spr_clock_gate u_width_gate (
        .clk         (clk),
        .enable      (line_measured | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (width_clk)
    );

    always_ff @(posedge width_clk or negedge rst_n) begin
        if (!rst_n) begin
            measured_width <= '0;
        end else begin
            measured_width <= {line_pairs[9:0], 1'b0};
        end
    end

    spr_clock_gate u_measured_period_gate (
        .clk         (clk),
        .enable      (period_measured | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (measured_period_clk)
    );

    always_ff @(posedge measured_period_clk or negedge rst_n) begin
        if (!rst_n) begin
            measured_period <= '0;
        end else begin
            measured_period <= (since_sol > 18'hFFFF) ? 16'hFFFF : since_sol[15:0];
        end
    end

    spr_clock_gate u_height_gate (
        .clk         (clk),
        .enable      (height_measured | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (height_clk)
    );

    always_ff @(posedge height_clk or negedge rst_n) begin
        if (!rst_n) begin
            measured_height <= '0;
        end else begin
            measured_height <= row + 12'd1;
        end
    end

endmodule

`default_nettype wire
