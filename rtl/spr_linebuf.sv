// ============================================================================
// spr_linebuf.sv: two ping-pong line buffers and read registers
// ============================================================================

`default_nettype none

module spr_linebuf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire  [47:0] pair_data,
    input  wire         pair_real,
    input  wire         pair_store,
    input  wire         pair_fetch,
    input  wire         pair_odd,
    input  wire  [8:0]  pair_word,
    input  wire         row_top,
    input  wire         line_end,

    output logic [47:0] row_above,
    output logic [47:0] row_middle,
    output logic [47:0] row_below
);

    localparam int BLUE  = 0;
    localparam int GREEN = 1;
    localparam int RED   = 2;

    // ------------------------------------------------------------------------
    // Write-word assembly
    // ------------------------------------------------------------------------
    logic        save;
    logic        save_clk;
    logic [47:0] saved_pair;
    logic [8:0]  saved_word;
    logic        pending;

    assign save = pair_store & ~pair_odd;

    spr_clock_gate u_save_gate (
        .clk         (clk),
        .enable      (save),
        .test_enable (scan_en),
        .gated_clk   (save_clk)
    );

    always_ff @(posedge save_clk) begin
        saved_pair <= pair_data;
        saved_word <= pair_word;
    end

    // An odd pair completes its word. A line that ends on an even pair
    // writes its last word half filled when the line end is seen.
    logic full_write;
    logic partial_write;
    logic write;

    assign full_write    = pair_store & pair_odd;
    assign partial_write = line_end & pending;
    assign write         = full_write | partial_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (save) begin
            pending <= 1'b1;
        end else if (write) begin
            pending <= 1'b0;
        end
    end

    logic [2:0][31:0] write_word;

    always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
            write_word[channel] = {pair_data[24 + 8*channel +: 8],
                                   pair_data[8*channel +: 8],
                                   saved_pair[24 + 8*channel +: 8],
                                   saved_pair[8*channel +: 8]};
        end
    end

    // ------------------------------------------------------------------------
    // Read schedule
    // ------------------------------------------------------------------------
    // An even pair reads the next word of both buffers. The first word of a
    // line is fetched in the blanking, the cycle after the line end.
    logic       prefetch;
    logic       prefetched;
    logic       read;
    logic [8:0] read_ahead;
    logic [8:0] read_address;
    logic       capture;
    logic       old_line;

    assign read         = (pair_fetch & ~pair_odd) | prefetch;
    assign read_address = prefetch ? 9'd0 : read_ahead;
    assign capture      = (pair_fetch & pair_odd) | prefetched;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch   <= 1'b0;
            prefetched <= 1'b0;
            read_ahead <= 9'd1;
            old_line   <= 1'b0;
        end else begin
            prefetch   <= line_end;
            prefetched <= prefetch;

            if (line_end) begin
                read_ahead <= 9'd1;
            end else if (pair_fetch & ~pair_odd) begin
                read_ahead <= read_ahead + 9'd1;
            end

            if (line_end) begin
                old_line <= ~old_line;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    // The buffer that holds the row before last takes the writes. Its read of
    // a word always comes at least one cycle before the write of that word.
    logic [1:0]       line_enable;
    logic [1:0]       line_write;
    logic [1:0][8:0]  line_address;
    logic [1:0][2:0][31:0] macro_data;

    always_comb begin
        for (int line = 0; line < 2; line++) begin
            line_write[line]   = write & (old_line == (line == 1));
            line_enable[line]  = read | line_write[line];
            line_address[line] = line_write[line] ? saved_word : read_address;
        end
    end

    spr_sram u_line0_blue (
        .clk        (clk),
        .enable     (line_enable[0]),
        .write      (line_write[0]),
        .address    (line_address[0]),
        .write_data (write_word[BLUE]),
        .read_data  (macro_data[0][BLUE])
    );

    spr_sram u_line0_green (
        .clk        (clk),
        .enable     (line_enable[0]),
        .write      (line_write[0]),
        .address    (line_address[0]),
        .write_data (write_word[GREEN]),
        .read_data  (macro_data[0][GREEN])
    );

    spr_sram u_line0_red (
        .clk        (clk),
        .enable     (line_enable[0]),
        .write      (line_write[0]),
        .address    (line_address[0]),
        .write_data (write_word[RED]),
        .read_data  (macro_data[0][RED])
    );

    spr_sram u_line1_blue (
        .clk        (clk),
        .enable     (line_enable[1]),
        .write      (line_write[1]),
        .address    (line_address[1]),
        .write_data (write_word[BLUE]),
        .read_data  (macro_data[1][BLUE])
    );

    spr_sram u_line1_green (
        .clk        (clk),
        .enable     (line_enable[1]),
        .write      (line_write[1]),
        .address    (line_address[1]),
        .write_data (write_word[GREEN]),
        .read_data  (macro_data[1][GREEN])
    );

    spr_sram u_line1_red (
        .clk        (clk),
        .enable     (line_enable[1]),
        .write      (line_write[1]),
        .address    (line_address[1]),
        .write_data (write_word[RED]),
        .read_data  (macro_data[1][RED])
    );

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------
    // One gate per macro, so that each bank sits at its own pin edge. The
    // capture of word k coincides with the write of word k into the old
    // buffer, and takes the data of the read one or two cycles before.
    logic [1:0][2:0]       read_clk;
    logic [1:0][2:0][31:0] read_word;

    for (genvar line = 0; line < 2; line++) begin : g_line
        for (genvar channel = 0; channel < 3; channel++) begin : g_channel
            spr_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (capture),
                .test_enable (scan_en),
                .gated_clk   (read_clk[line][channel])
            );

            logic [31:0] word;

            always_ff @(posedge read_clk[line][channel]) begin
                word <= macro_data[line][channel];
            end

            assign read_word[line][channel] = word;
        end
    end

    // ------------------------------------------------------------------------
    // Rows of the pair
    // ------------------------------------------------------------------------
    logic [2:0][31:0] old_word;
    logic [2:0][31:0] current_word;
    logic [47:0]      old_pair;
    logic [47:0]      current_pair;
    logic             half;

    assign half         = pair_odd;
    assign old_word     = old_line ? read_word[1] : read_word[0];
    assign current_word = old_line ? read_word[0] : read_word[1];

    always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
            old_pair[8*channel +: 8]          = old_word[channel][16*half +: 8];
            old_pair[24 + 8*channel +: 8]     = old_word[channel][16*half + 8 +: 8];
            current_pair[8*channel +: 8]      = current_word[channel][16*half +: 8];
            current_pair[24 + 8*channel +: 8] = current_word[channel][16*half + 8 +: 8];
        end
    end

    // The last row's flush has no input, so its row below is the current row.
    assign row_middle = current_pair;
    assign row_above  = row_top ? current_pair : old_pair;
    assign row_below  = pair_real ? pair_data : current_pair;

endmodule

`default_nettype wire
