// ============================================================================
// spr_frame_tb.sv: whole-block stream bench against model vectors
// ============================================================================

`timescale 1ns/1ps
`default_nettype none

module spr_frame_tb;

    parameter int SEGMENTS = 8;

    localparam realtime PCLK_HALF   = 4.3475ns;
    localparam realtime CFG_HALF    = 25ns;
    localparam int      ACK_TIMEOUT = 64;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic        pclk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        pclk_rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic        in_sol = 1'b0;
    logic        in_sof = 1'b0;
    logic [47:0] in_data = '0;
    logic        out_valid;
    logic        out_sol;
    logic        out_eol;
    logic        out_sof;
    logic [39:0] out_data;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic [7:0]  scan_out;

    spr #(
        .SEGMENTS (SEGMENTS)
    ) dut (
        .pclk       (pclk),
        .pclk_rst_n (pclk_rst_n),
        .cfg_clk    (cfg_clk),
        .cfg_rst_n  (cfg_rst_n),
        .in_valid   (in_valid),
        .in_sol     (in_sol),
        .in_sof     (in_sof),
        .in_data    (in_data),
        .out_valid  (out_valid),
        .out_sol    (out_sol),
        .out_eol    (out_eol),
        .out_sof    (out_sof),
        .out_data   (out_data),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    always #(PCLK_HALF) pclk = ~pclk;
    always #(CFG_HALF) cfg_clk = ~cfg_clk;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    typedef struct {
        logic        valid;
        logic        sol;
        logic        sof;
        logic [47:0] data;
        logic        known;
        logic        out_valid;
        logic        out_sol;
        logic        out_eol;
        logic        out_sof;
        logic [39:0] out_data;
        logic        data_known;
    } cycle_t;

    logic [7:0]  write_address [$];
    logic [15:0] write_data [$];
    logic [7:0]  read_address [$];
    logic [15:0] read_data [$];
    cycle_t      cycles [$];
    string       path;

    task automatic read_vectors();
        int          file;
        int          count;
        int          status;
        logic [63:0] field [11];
        cycle_t      cycle;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        if ($fscanf(file, "%h", count) != 1) begin
            $fatal(1, "%s: no write count", path);
        end
        for (int index = 0; index < count; index++) begin
            if ($fscanf(file, "%h %h", field[0], field[1]) != 2) begin
                $fatal(1, "%s: write %0d is cut short", path, index);
            end
            write_address.push_back(8'(field[0]));
            write_data.push_back(16'(field[1]));
        end

        if ($fscanf(file, "%h", count) != 1) begin
            $fatal(1, "%s: no read count", path);
        end
        for (int index = 0; index < count; index++) begin
            if ($fscanf(file, "%h %h", field[0], field[1]) != 2) begin
                $fatal(1, "%s: read %0d is cut short", path, index);
            end
            read_address.push_back(8'(field[0]));
            read_data.push_back(16'(field[1]));
        end

        forever begin
            status = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h",
                             field[0], field[1], field[2], field[3], field[4], field[5],
                             field[6], field[7], field[8], field[9], field[10]);
            if (status <= 0) begin
                break;
            end
            if (status != 11) begin
                $fatal(1, "%s: cycle %0d is cut short", path, cycles.size());
            end
            cycle.valid      = field[0][0];
            cycle.sol        = field[1][0];
            cycle.sof        = field[2][0];
            cycle.data       = field[3][47:0];
            cycle.known      = field[4][0];
            cycle.out_valid  = field[5][0];
            cycle.out_sol    = field[6][0];
            cycle.out_eol    = field[7][0];
            cycle.out_sof    = field[8][0];
            cycle.out_data   = field[9][39:0];
            cycle.data_known = field[10][0];
            cycles.push_back(cycle);
        end
        $fclose(file);
        if (cycles.size() == 0) begin
            $fatal(1, "%s holds no cycles", path);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------
    // Requests change at the falling edge of cfg_clk, away from the edge
    // that samples them.
    task automatic access_register(input logic write, input logic [7:0] address, input logic [15:0] data,
                                   output logic [15:0] read_value);
        int waited;

        @(negedge cfg_clk);
        reg_write <= write;
        reg_addr  <= address;
        reg_wdata <= data;
        reg_req   <= 1'b1;

        waited = 0;
        while (reg_ack !== 1'b1) begin
            @(negedge cfg_clk);
            waited++;
            if (waited > ACK_TIMEOUT) begin
                $fatal(1, "no acknowledge for the access to %02h", address);
            end
        end
        read_value = reg_rdata;
        reg_req <= 1'b0;

        waited = 0;
        while (reg_ack !== 1'b0) begin
            @(negedge cfg_clk);
            waited++;
            if (waited > ACK_TIMEOUT) begin
                $fatal(1, "acknowledge stays high after the access to %02h", address);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream and check
    // ------------------------------------------------------------------------
    int pairs = 0;
    int rows = 0;
    int frames = 0;
    int errors = 0;

    task automatic check_edge(input int edge_index, input cycle_t cycle);
        logic [43:0] seen;
        logic [43:0] wanted;

        if (!cycle.known) begin
            return;
        end
        seen   = {out_valid, out_sol, out_eol, out_sof, out_data};
        wanted = {cycle.out_valid, cycle.out_sol, cycle.out_eol, cycle.out_sof, cycle.out_data};
        if (!cycle.data_known) begin
            seen[39:0]   = '0;
            wanted[39:0] = '0;
        end
        if (seen !== wanted) begin
            errors++;
            if (errors <= 10) begin
                $display("MISMATCH edge %0d: valid %b sol %b eol %b sof %b data %010h, expected %b %b %b %b %010h",
                       edge_index, out_valid, out_sol, out_eol, out_sof, out_data,
                       cycle.out_valid, cycle.out_sol, cycle.out_eol, cycle.out_sof, cycle.out_data);
            end
        end
        pairs  += int'(cycle.out_valid);
        rows   += int'(cycle.out_valid & cycle.out_sol);
        frames += int'(cycle.out_valid & cycle.out_sof);
    endtask

    initial begin
        logic [15:0] value;

        read_vectors();

        // both resets, released apart
        repeat (4) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
        repeat (2) @(posedge cfg_clk);
        @(negedge pclk);
        pclk_rst_n <= 1'b1;
        repeat (4) @(posedge pclk);

        for (int index = 0; index < write_address.size(); index++) begin
            access_register(1'b1, write_address[index], write_data[index], value);
        end
        repeat (4) @(posedge pclk);

        // inputs change at the falling edge, outputs are read at the next one
        for (int index = 0; index < cycles.size(); index++) begin
            @(negedge pclk);
            if (index > 0) begin
                check_edge(index - 1, cycles[index - 1]);
            end
            in_valid <= cycles[index].valid;
            in_sol   <= cycles[index].sol;
            in_sof   <= cycles[index].sof;
            in_data  <= cycles[index].data;
        end
        @(negedge pclk);
        check_edge(cycles.size() - 1, cycles[cycles.size() - 1]);

        // status and measurements after the stream
        for (int index = 0; index < read_address.size(); index++) begin
            access_register(1'b0, read_address[index], 16'd0, value);
            if (value !== read_data[index]) begin
                errors++;
                $display("MISMATCH register %02h reads %04h, expected %04h", read_address[index], value, read_data[index]);
            end
        end

        $display("%s: %0d cycles, %0d frames, %0d rows, %0d pairs and %0d registers checked",
                 path, cycles.size(), frames, rows, pairs, read_address.size());
        if (errors == 0 && pairs > 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL: %0d mismatches", errors);
        end
        $finish;
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule

`default_nettype wire
