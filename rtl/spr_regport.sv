// ============================================================================
// spr_regport.sv: register port handshake between cfg_clk and pclk
// ============================================================================

`default_nettype none

module spr_regport (
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,
    input  wire         pclk,
    input  wire         pclk_rst_n,
    input  wire         scan_en,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire  [7:0]  reg_addr,
    input  wire  [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [15:0] access_write_data,
    input  wire  [15:0] access_read_data
);

    // ========================================================================
    // cfg_clk domain
    // ========================================================================
    logic request;
    logic acknowledge;
    logic acknowledge_synced;
    logic accept;
    logic acknowledge_rise;
    logic held_clk;
    logic rdata_clk;

    // ------------------------------------------------------------------------
    // Acknowledge synchroniser
    // ------------------------------------------------------------------------
    // Left without reset, so that it keeps sampling while cfg_rst_n is
    // asserted and shows the true acknowledge from release edge 3 on.
    spr_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (cfg_clk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------
    // An access repeated after a pclk reset can raise the acknowledge just
    // after the request falls. It ends within four pclk cycles, before the
    // next cfg_clk edge, so the acknowledge seen low here is not a stale one.
    assign accept = cfg_rst_n && reg_req && !request && !reg_ack && !acknowledge_synced;

    spr_clock_gate u_held_gate (
        .clk         (cfg_clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        access_write      <= reg_write;
        access_address    <= reg_addr;
        access_write_data <= reg_wdata;
    end

    // ------------------------------------------------------------------------
    // Handshake control
    // ------------------------------------------------------------------------
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request <= 1'b0;
        end else if (accept) begin
            request <= 1'b1;
        end else if (reg_ack && !reg_req) begin
            request <= 1'b0;
        end
    end

    assign acknowledge_rise = request && !reg_ack && acknowledge_synced;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            reg_ack <= 1'b0;
        end else if (acknowledge_rise) begin
            reg_ack <= 1'b1;
        end else if (!request && !acknowledge_synced) begin
            reg_ack <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // The gate also opens in reset, as in spr_settings, so that reg_rdata
    // loads its reset value at a clock edge in two-state simulation.
    spr_clock_gate u_rdata_gate (
        .clk         (cfg_clk),
        .enable      (acknowledge_rise || !cfg_rst_n),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    logic [15:0] read_data_held;

    always_ff @(posedge rdata_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            reg_rdata <= 16'd0;
        end else begin
            reg_rdata <= read_data_held;
        end
    end

    // ========================================================================
    // pclk domain
    // ========================================================================
    logic       request_synced;
    logic [3:0] release_count;
    logic       released;
    logic       read_clk;

    spr_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (pclk),
        .rst_n (pclk_rst_n),
        .d     (request),
        .q     (request_synced)
    );

    // ------------------------------------------------------------------------
    // Release delay
    // ------------------------------------------------------------------------
    // After pclk_rst_n an access already performed can be performed again,
    // while the cfg_clk side may still load reg_rdata from the acknowledge
    // that the reset cut short, up to two cfg_clk cycles later. Waiting 15
    // cycles keeps the held read data unchanged for at least 150 ns after
    // the reset is asserted.
    always_ff @(posedge pclk or negedge pclk_rst_n) begin
        if (!pclk_rst_n) begin
            release_count <= 4'd0;
        end else if (!released) begin
            release_count <= release_count + 4'd1;
        end
    end

    assign released = &release_count;

    // ------------------------------------------------------------------------
    // Access and acknowledge
    // ------------------------------------------------------------------------
    assign access_valid = request_synced && !acknowledge && released;

    always_ff @(posedge pclk or negedge pclk_rst_n) begin
        if (!pclk_rst_n) begin
            acknowledge <= 1'b0;
        end else if (access_valid) begin
            acknowledge <= 1'b1;
        end else if (!request_synced) begin
            acknowledge <= 1'b0;
        end
    end

    spr_clock_gate u_read_gate (
        .clk         (pclk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data_held <= access_read_data;
    end

endmodule

`default_nettype wire
