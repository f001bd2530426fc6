// ============================================================================
// spr_regport_tb.sv: register port and settings across both clocks
// ============================================================================

`timescale 1ns/1ps
`default_nettype none

module spr_regport_tb;

    parameter int SEGMENTS = 16;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("%0t: %s", $time, what);
        end
    endtask

    // ========================================================================
    // Clocks, resets and device
    // ========================================================================
    logic cfg_clk = 1'b0;
    logic pclk    = 1'b0;

    initial begin
        #3.1;
        forever #25.0 cfg_clk = !cfg_clk;
    end

    bit pclk_running = 1'b1;

    initial begin
        #1.7;
        forever begin
            #4.3475;
            if (pclk_running || pclk) begin
                pclk = !pclk;
            end
        end
    end

    logic cfg_reset_n  = 1'b1;
    logic pclk_reset_n = 1'b1;
    wire  cfg_rst_n;
    wire  pclk_rst_n;

    spr_reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_reset_n),
        .scan_mode (1'b0),
        .rst_n_out (cfg_rst_n)
    );

    spr_reset_sync u_pclk_reset (
        .clk       (pclk),
        .rst_n_in  (pclk_reset_n),
        .scan_mode (1'b0),
        .rst_n_out (pclk_rst_n)
    );

    logic        reg_req   = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr  = 8'd0;
    logic [15:0] reg_wdata = 16'd0;
    wire         reg_ack;
    wire  [15:0] reg_rdata;

    wire         access_valid;
    wire         access_write;
    wire  [7:0]  access_address;
    wire  [15:0] access_write_data;
    wire  [15:0] access_read_data;

    logic        frame_start     = 1'b0;
    logic [5:0]  status_set      = 6'd0;
    logic [10:0] measured_width  = 11'd1440;
    logic [15:0] measured_period = 16'd728;
    logic [11:0] measured_height = 12'd2560;

    wire                     phase;
    wire [11:0]              detect_threshold;
    wire [7:0]               detect_gain;
    wire [11:0]              edge_threshold;
    wire [SEGMENTS:0][12:0]  decode_knot;
    wire [SEGMENTS:0][10:0]  encode_knot;
    wire [1:0][8:0][6:0]     area_weight;
    wire [1:0][8:0][6:0]     sharp_weight;

    spr_regport u_regport (
        .cfg_clk           (cfg_clk),
        .cfg_rst_n         (cfg_rst_n),
        .pclk              (pclk),
        .pclk_rst_n        (pclk_rst_n),
        .scan_en           (1'b0),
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
        .rst_n             (pclk_rst_n),
        .scan_en           (1'b0),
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

    // ========================================================================
    // Register map of the specification
    // ========================================================================
    localparam logic [12:0] DECODE_16 [17] = '{
        0, 9, 43, 104, 196, 320, 477, 670, 899, 1165, 1469, 1811, 2193, 2616, 3079, 3584, 4130};
    localparam logic [12:0] DECODE_8 [9] = '{
        0, 43, 196, 477, 899, 1469, 2193, 3079, 4130};
    localparam logic [10:0] ENCODE_16 [17] = '{
        0, 32, 44, 60, 82, 113, 155, 212, 290, 349, 398, 478, 545, 655, 747, 898, 1023};
    localparam logic [10:0] ENCODE_8 [9] = '{
        0, 113, 155, 212, 290, 398, 545, 747, 1023};
    localparam int WEIGHTS [4][9] = '{
        '{1, 4, 1, 4, 12, 4, 1, 4, 1},
        '{0, 4, 0, 6, 12, 6, 0, 4, 0},
        '{0, -4, 0, -4, 48, -4, 0, -4, 0},
        '{0, -4, 0, -4, 48, -4, 0, -4, 0}
    };

    function automatic bit is_decode(input logic [7:0] address);
        return address >= 8'h10 && int'(address) <= 16 + SEGMENTS;
    endfunction

    function automatic bit is_encode(input logic [7:0] address);
        return address >= 8'h30 && int'(address) <= 48 + SEGMENTS;
    endfunction

    function automatic bit is_weight(input logic [7:0] address);
        return address >= 8'h50 && address <= 8'h88 && address[3:0] <= 4'd8;
    endfunction

    function automatic bit is_staged(input logic [7:0] address);
        return address == 8'h02 || (address >= 8'h08 && address <= 8'h0A) || is_decode(address) || is_encode(address) || is_weight(address);
    endfunction

    function automatic logic [15:0] sign_extend(input logic [6:0] weight);
        return {{9{weight[6]}}, weight};
    endfunction

    function automatic logic [15:0] reset_value(input logic [7:0] address);
        int index;

        if (is_decode(address)) begin
            index = int'(address) - 16;
            return (SEGMENTS == 8) ? 16'(DECODE_8[index]) : 16'(DECODE_16[index]);
        end
        if (is_encode(address)) begin
            index = int'(address) - 48;
            return (SEGMENTS == 8) ? 16'(ENCODE_8[index]) : 16'(ENCODE_16[index]);
        end
        if (is_weight(address)) begin
            return 16'(WEIGHTS[int'(address[7:4]) - 5][address[3:0]]);
        end
        case (address)
            8'h08:   return 16'd64;
            8'h09:   return 16'd16;
            8'h0A:   return 16'd1024;
            default: return 16'd0;
        endcase
    endfunction

    // Value that a write leaves in a staged register, as read back
    function automatic logic [15:0] written_value(input logic [7:0] address, input logic [15:0] data);
        if (is_decode(address)) begin
            return (int'(address) == 16 + SEGMENTS) ? (data & 16'h1FFF) : (data & 16'h0FFF);
        end
        if (is_encode(address)) begin
            return (int'(address) == 48 + SEGMENTS) ? (data & 16'h07FF) : (data & 16'h03FF);
        end
        if (is_weight(address)) begin
            return sign_extend(data[6:0]);
        end
        case (address)
            8'h02:   return data & 16'h0001;
            8'h08:   return data & 16'h0FFF;
            8'h09:   return data & 16'h00FF;
            8'h0A:   return data & 16'h0FFF;
            default: return 16'd0;
        endcase
    endfunction

    // Active value as seen on the settings outputs
    function automatic logic [15:0] active_output(input logic [7:0] address);
        int set;

        if (is_decode(address)) begin
            return 16'(decode_knot[int'(address) - 16]);
        end
        if (is_encode(address)) begin
            return 16'(encode_knot[int'(address) - 48]);
        end
        if (is_weight(address)) begin
            set = (int'(address[7:4]) - 5) % 2;
            if (address < 8'h70) begin
                return sign_extend(area_weight[set][address[3:0]]);
            end
            return sign_extend(sharp_weight[set][address[3:0]]);
        end
        case (address)
            8'h02:   return 16'(phase);
            8'h08:   return 16'(detect_threshold);
            8'h09:   return 16'(detect_gain);
            8'h0A:   return 16'(edge_threshold);
            default: return 16'd0;
        endcase
    endfunction

    // ========================================================================
    // Settings model
    // ========================================================================
    logic [15:0] staged_model [256];
    logic [15:0] active_model [256];
    logic        hold_model;
    logic [5:0]  status_model;

    function automatic void model_reset();
        for (int address = 0; address < 256; address++) begin
            staged_model[address] = reset_value(8'(address));
            active_model[address] = reset_value(8'(address));
        end
        hold_model   = 1'b0;
        status_model = 6'd0;
    endfunction

    function automatic logic [15:0] model_read(input logic [7:0] address);
        if (is_staged(address)) begin
            return staged_model[address];
        end
        case (address)
            8'h00:   return 16'h5350;
            8'h01:   return 16'(hold_model);
            8'h03:   return 16'(status_model);
            8'h04:   return 16'(measured_width);
            8'h05:   return measured_period;
            8'h06:   return 16'(measured_height);
            default: return 16'd0;
        endcase
    endfunction

    // ========================================================================
    // Request record
    // ========================================================================
    // The master numbers its requests. An access in the pclk domain must
    // carry the fields of the current or the previous request.
    localparam int REQUESTS = 16384;

    int          request_id = 0;
    logic        request_write   [REQUESTS];
    logic [7:0]  request_address [REQUESTS];
    logic [15:0] request_data    [REQUESTS];
    int          performs        [REQUESTS];
    logic [15:0] first_read      [REQUESTS];
    logic [15:0] last_read       [REQUESTS];
    bit          pclk_reset_seen [REQUESTS];
    realtime     last_perform = 0.0;

    bit check_active    = 1'b0;
    int copies          = 0;
    int frames_on_write = 0;
    int repeated        = 0;

    function automatic bit request_matches(input int id);
        if (id < 1) begin
            return 1'b0;
        end
        return access_write == request_write[id] && access_address == request_address[id] && access_write_data == request_data[id];
    endfunction

    // ------------------------------------------------------------------------
    // pclk monitor
    // ------------------------------------------------------------------------
    always @(negedge pclk_rst_n) begin
        model_reset();
        check_active = 1'b1;
        pclk_reset_seen[request_id] = 1'b1;
        if (request_id > 0) begin
            pclk_reset_seen[request_id - 1] = 1'b1;
        end
    end

    always @(posedge pclk) begin
        int          id;
        logic [15:0] expected;
        logic [5:0]  clear;

        if (pclk_rst_n !== 1'b1) begin
            check(access_valid !== 1'b1, "access performed while pclk_rst_n is asserted");
        end else begin
            check(!$isunknown(access_valid), "access_valid unknown after reset");
            clear = 6'd0;

            if (frame_start && !hold_model) begin
                copies++;
                for (int address = 0; address < 256; address++) begin
                    active_model[address] = staged_model[address];
                end
            end

            if (access_valid) begin
                id = -1;
                if (request_matches(request_id)) begin
                    id = request_id;
                end else if (request_matches(request_id - 1)) begin
                    id = request_id - 1;
                end
                check(id > 0, $sformatf("access %0d to 0x%02x with 0x%04x belongs to no request", access_write, access_address, access_write_data));

                expected = model_read(access_address);
                check(access_read_data == expected, $sformatf("read of 0x%02x gave 0x%04x, expected 0x%04x", access_address, access_read_data, expected));

                if (id > 0) begin
                    if (performs[id] > 0) begin
                        repeated++;
                        check(pclk_reset_seen[id], $sformatf("request %0d performed twice without a pclk reset", id));
                    end
                    if (performs[id] == 0) begin
                        first_read[id] = access_read_data;
                    end
                    last_read[id] = access_read_data;
                    performs[id]++;
                    last_perform = $realtime;
                end

                if (access_write) begin
                    if (is_staged(access_address)) begin
                        staged_model[access_address] = written_value(access_address, access_write_data);
                    end
                    if (access_address == 8'h01) begin
                        hold_model = access_write_data[0];
                    end
                    if (access_address == 8'h03) begin
                        clear = access_write_data[5:0];
                    end
                end
            end

            status_model = (status_model & ~clear) | status_set;
        end
    end

    // ------------------------------------------------------------------------
    // Active settings
    // ------------------------------------------------------------------------

    always @(negedge pclk) begin
        if (check_active && pclk_rst_n) begin
            for (int address = 0; address < 256; address++) begin
                if (is_staged(8'(address))) begin
                    check(active_output(8'(address)) == active_model[address],
                          $sformatf("active 0x%02x is 0x%04x, expected 0x%04x", address, active_output(8'(address)), active_model[address]));
                end
            end
            check_active = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel-path stimulus
    // ------------------------------------------------------------------------
    // Pulses are driven at the falling edge. The on-access forms land in the
    // same pclk cycle as the next performed write.
    bit         frame_request    = 1'b0;
    bit         frame_on_write   = 1'b0;
    logic [5:0] status_request   = 6'd0;
    logic [5:0] status_on_write  = 6'd0;

    always @(negedge pclk) begin
        if (frame_start || status_set != 6'd0) begin
            check_active = 1'b1;
        end
        frame_start = 1'b0;
        status_set  = 6'd0;

        if (frame_request) begin
            frame_start   = 1'b1;
            frame_request = 1'b0;
        end
        if (status_request != 6'd0) begin
            status_set     = status_request;
            status_request = 6'd0;
        end
        if (access_valid && access_write) begin
            if (frame_on_write) begin
                frame_start    = 1'b1;
                frame_on_write = 1'b0;
                frames_on_write++;
            end
            if (status_on_write != 6'd0) begin
                status_set      = status_on_write;
                status_on_write = 6'd0;
            end
        end
    end

    task automatic pulse_frame();
        frame_request = 1'b1;
        repeat (3) @(posedge pclk);
    endtask

    task automatic pulse_status(input logic [5:0] bits);
        status_request = bits;
        repeat (3) @(posedge pclk);
    endtask

    // ------------------------------------------------------------------------
    // cfg_clk monitor
    // ------------------------------------------------------------------------
    logic        previous_ack   = 1'b0;
    logic [15:0] previous_rdata = 16'd0;
    bit          cfg_started    = 1'b0;

    always @(posedge cfg_clk) begin
        #1;
        if (!cfg_rst_n) begin
            cfg_started = 1'b1;
            check(reg_ack === 1'b0 && reg_rdata === 16'd0, "reg_ack or reg_rdata not 0 in cfg reset");
        end else if (cfg_started) begin
            check(!$isunknown({reg_ack, reg_rdata}), "reg_ack or reg_rdata unknown after reset");
            if (reg_ack && !previous_ack) begin
                check(performs[request_id] > 0, $sformatf("request %0d acknowledged without an access", request_id));
                check(last_perform < $realtime - 1.0 - 100.0,
                      $sformatf("held read data changed %0.1f ns before reg_rdata loaded it", $realtime - 1.0 - last_perform));
                check(reg_rdata == first_read[request_id] || reg_rdata == last_read[request_id],
                      $sformatf("request %0d acknowledged with 0x%04x, the access read 0x%04x", request_id, reg_rdata, last_read[request_id]));
            end else begin
                check(reg_rdata == previous_rdata, "reg_rdata changed without a rising reg_ack");
            end
        end
        previous_ack   = reg_ack;
        previous_rdata = reg_rdata;
    end

    // ========================================================================
    // Master
    // ========================================================================
    int rise_latency_max = 0;
    int fall_latency_max = 0;
    int after_reset_max  = 0;
    bit cfg_reset_event  = 1'b0;

    // Drives one access. With immediate set, the request is raised at once
    // (right after a reset release), otherwise after the next cfg_clk edge.
    // Returns 0 when a cfg reset cut the access short.
    task automatic register_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                                   output logic [15:0] read_data, input bit immediate = 1'b0, input int rise_limit = 8);
        int cycles;
        bit aborted;

        if (!immediate) begin
            @(posedge cfg_clk);
            #2;
        end
        check(reg_ack == 1'b0, "reg_ack high before a request");

        request_id++;
        request_write[request_id]   = write;
        request_address[request_id] = address;
        request_data[request_id]    = data;
        performs[request_id]        = 0;
        pclk_reset_seen[request_id] = !pclk_rst_n;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;

        // Rise, counted from the edge that first samples reg_req
        cycles  = -1;
        aborted = 1'b0;
        while (!aborted) begin
            @(posedge cfg_clk);
            cycles++;
            #1;
            if (cfg_reset_event) begin
                aborted = 1'b1;
            end else if (reg_ack) begin
                break;
            end else if (cycles > 60) begin
                check(1'b0, $sformatf("request %0d to 0x%02x not acknowledged", request_id, address));
                aborted = 1'b1;
            end
        end
        read_data = reg_rdata;
        if (!aborted) begin
            check(cycles <= rise_limit, $sformatf("reg_ack rose %0d cycles after the request", cycles));
            if (!pclk_reset_seen[request_id] && !immediate) begin
                rise_latency_max = (cycles > rise_latency_max) ? cycles : rise_latency_max;
            end
            if (immediate) begin
                after_reset_max = (cycles > after_reset_max) ? cycles : after_reset_max;
            end
        end

        // Fall. The held words must not depend on the inputs from here on.
        #1;
        if (!cfg_reset_event) begin
            reg_req   = 1'b0;
            reg_write = 1'($urandom);
            reg_addr  = 8'($urandom);
            reg_wdata = 16'($urandom);
        end
        cycles = -1;
        while (!aborted) begin
            @(posedge cfg_clk);
            cycles++;
            #1;
            if (cfg_reset_event) begin
                aborted = 1'b1;
            end else if (!reg_ack) begin
                break;
            end else if (cycles > 60) begin
                check(1'b0, "reg_ack did not fall");
                aborted = 1'b1;
            end
        end
        if (!aborted) begin
            check(cycles <= 8, $sformatf("reg_ack fell %0d cycles after the request", cycles));
            if (!pclk_reset_seen[request_id]) begin
                fall_latency_max = (cycles > fall_latency_max) ? cycles : fall_latency_max;
            end
            check(performs[request_id] == 1 || pclk_reset_seen[request_id],
                  $sformatf("request %0d performed %0d times", request_id, performs[request_id]));
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] ignored;

        register_access(1'b1, address, data, ignored);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [15:0] data);
        register_access(1'b0, address, 16'($urandom), data);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
        logic [15:0] data;

        read_register(address, data);
        check(data == expected, $sformatf("%s: 0x%02x reads 0x%04x, expected 0x%04x", what, address, data, expected));
    endtask

    task automatic read_all(input bit mapped_only);
        logic [15:0] data;

        for (int address = 0; address < 256; address++) begin
            if (!mapped_only || is_staged(8'(address)) || address <= 6) begin
                read_register(8'(address), data);
            end
        end
    endtask

    // ========================================================================
    // Tests
    // ========================================================================
    task automatic test_reset_values();
        logic [15:0] data;

        expect_register(8'h00, 16'h5350, "ID");
        for (int address = 0; address < 256; address++) begin
            read_register(8'(address), data);
            if (address >= 8'h01 && (address < 8'h04 || address > 8'h06)) begin
                check(data == reset_value(8'(address)), $sformatf("reset value of 0x%02x is 0x%04x", address, data));
            end
        end
        expect_register(8'h04, 16'd1440, "WIDTH");
        expect_register(8'h05, 16'd728, "PERIOD");
        expect_register(8'h06, 16'd2560, "HEIGHT");
        check_active = 1'b1;
        @(posedge pclk);
    endtask

    task automatic test_every_register();
        logic [7:0]  order [256];
        logic [7:0]  swap;
        int          other;
        logic [15:0] data;

        for (int index = 0; index < 256; index++) begin
            order[index] = 8'(index);
        end
        for (int index = 255; index > 0; index--) begin
            other        = $urandom % (index + 1);
            swap         = order[index];
            order[index] = order[other];
            order[other] = swap;
        end

        // Every address once, read back at once and again after the rest
        for (int index = 0; index < 256; index++) begin
            if (order[index] == 8'h01) begin
                write_register(order[index], 16'hFFFE);
            end else begin
                write_register(order[index], 16'($urandom));
            end
            read_register(order[index], data);
        end
        read_all(1'b0);

        measured_width  = 11'd4;
        measured_period = 16'hFFFF;
        measured_height = 12'd4095;
        expect_register(8'h04, 16'd4, "WIDTH follows its input");
        expect_register(8'h05, 16'hFFFF, "PERIOD follows its input");
        expect_register(8'h06, 16'd4095, "HEIGHT follows its input");
    endtask

    task automatic test_copy_and_hold();
        logic [7:0] last_decode;

        last_decode = 8'(16 + SEGMENTS);

        // Plain copy at the frame start
        write_register(8'h01, 16'h0000);
        write_register(8'h09, 16'h0055);
        write_register(last_decode, 16'h1ABC);
        check(detect_gain != 8'h55, "DETECT_GAIN active before the frame start");
        pulse_frame();
        check(detect_gain == 8'h55, "DETECT_GAIN not copied at the frame start");
        check(decode_knot[SEGMENTS] == 13'h1ABC, "last decode knot not copied with 13 bits");

        // HOLD keeps the active copy
        write_register(8'h01, 16'h0001);
        write_register(8'h09, 16'h00AA);
        pulse_frame();
        check(detect_gain == 8'h55, "DETECT_GAIN copied while HOLD is set");
        write_register(8'h01, 16'h0000);
        pulse_frame();
        check(detect_gain == 8'hAA, "DETECT_GAIN not copied after HOLD is cleared");

        // A write in the frame-start cycle reaches only the staged copy
        frame_on_write = 1'b1;
        write_register(8'h09, 16'h0066);
        check(frames_on_write > 0, "frame start did not meet the write");
        check(detect_gain == 8'hAA, "write in the frame-start cycle reached the active copy");
        expect_register(8'h09, 16'h0066, "staged DETECT_GAIN");
        pulse_frame();
        check(detect_gain == 8'h66, "DETECT_GAIN not copied at the next frame start");

        // HOLD acts on the value before a write in the same cycle
        write_register(8'h09, 16'h0011);
        frame_on_write = 1'b1;
        write_register(8'h01, 16'h0001);
        check(detect_gain == 8'h11, "HOLD written in the frame-start cycle blocked the copy");
        write_register(8'h09, 16'h0022);
        frame_on_write = 1'b1;
        write_register(8'h01, 16'h0000);
        check(detect_gain == 8'h11, "HOLD cleared in the frame-start cycle let the copy through");
        pulse_frame();
        check(detect_gain == 8'h22, "DETECT_GAIN not copied after HOLD");
    endtask

    task automatic test_status();
        logic [15:0] data;

        write_register(8'h03, 16'h003F);
        expect_register(8'h03, 16'h0000, "STATUS cleared");

        pulse_status(6'b001001);
        expect_register(8'h03, 16'h0009, "STATUS sticky bits");
        pulse_status(6'b100000);
        expect_register(8'h03, 16'h0029, "STATUS keeps earlier bits");

        write_register(8'h03, 16'hFFC1);
        expect_register(8'h03, 16'h0028, "STATUS write-one-to-clear");

        // The write returns the value before it
        register_access(1'b1, 8'h03, 16'h0008, data);
        check(data == 16'h0028, "STATUS write did not return the value before it");
        expect_register(8'h03, 16'h0020, "STATUS after a partial clear");

        // A set in the clearing cycle wins
        status_on_write = 6'b100010;
        write_register(8'h03, 16'h0022);
        expect_register(8'h03, 16'h0022, "STATUS set in the clearing cycle");
        write_register(8'h03, 16'h003F);
        expect_register(8'h03, 16'h0000, "STATUS cleared again");
    endtask

    // ------------------------------------------------------------------------
    // Resets across an access
    // ------------------------------------------------------------------------
    // A master in reset drives anything, reg_req included.
    task automatic drive_noise(input real duration, input bit request_high = 1'b0);
        realtime finish_time;

        finish_time = $realtime + duration;
        do begin
            reg_req   = request_high || 1'($urandom);
            reg_write = 1'($urandom);
            reg_addr  = 8'($urandom);
            reg_wdata = 16'($urandom);
            #1.9;
        end while ($realtime < finish_time);
    endtask

    // The reset input is asserted at an offset from the rise of reg_req.
    // After a cfg reset the master, reset with it, abandons the access and
    // raises a new request right after the release.
    task automatic reset_across_access(input bit cfg_domain, input real offset, input real width, input bit write);
        logic [7:0]  address;
        logic [15:0] data;
        logic [15:0] read_data;
        logic [15:0] value_before;
        logic [15:0] expected;
        int          first;
        int          edges;

        do begin
            address = 8'($urandom);
        end while (!is_staged(address) && address != 8'h03);
        data   = 16'($urandom);
        value_before = model_read(address);
        first  = request_id + 1;

        if (address == 8'h03) begin
            pulse_status(6'($urandom));
        end

        fork
            register_access(write, address, data, read_data, 1'b0, cfg_domain ? 8 : 60);
            begin
                @(posedge reg_req);
                #(offset);
                if (cfg_domain) begin
                    cfg_reset_n     = 1'b0;
                    cfg_reset_event = 1'b1;
                    drive_noise(width);
                    @(negedge cfg_clk);
                    #(offset - 25.0 * $floor(offset / 25.0));
                    reg_req         = 1'b0;
                    cfg_reset_n     = 1'b1;
                end else begin
                    pclk_reset_n = 1'b0;
                    #(width);
                    pclk_reset_n = 1'b1;
                end
            end
        join

        if (cfg_domain) begin
            cfg_reset_event = 1'b0;
            check(performs[first] <= 1, "interrupted access performed more than once");

            // A request raised before edge 1 must not be taken before edge 3
            fork
                register_access(1'b0, address, 16'($urandom), read_data, 1'b1, 10);
                begin
                    edges = 0;
                    while (!reg_ack && edges < 20) begin
                        @(posedge cfg_clk);
                        edges++;
                        #1;
                    end
                    check(edges >= 5, $sformatf("reg_ack rose %0d edges after a cfg reset", edges));
                end
            join
            expected = model_read(address);
            check(read_data == expected, "read after a cfg reset does not match");
            if (address != 8'h03) begin
                check(read_data == value_before || read_data == written_value(address, data) || !write,
                      "cfg reset left a value that was never written");
            end
        end else begin
            wait (pclk_rst_n);
            read_register(address, read_data);
            if (write && is_staged(address)) begin
                check(read_data == written_value(address, data) || read_data == reset_value(address),
                      "pclk reset left a value that was never written");
            end
        end
    endtask

    task automatic test_resets();
        int  count;
        real offset;

        count = 0;
        for (int step = 0; step < 64; step++) begin
            offset = 0.3 + 7.13 * step;
            for (int domain = 0; domain < 2; domain++) begin
                reset_across_access(domain == 0, offset, (step % 2 == 0) ? 2.5 : 133.0, step % 3 != 2);
                count++;
                if (count % 8 == 0) begin
                    read_all(1'b1);
                end
            end
        end
        read_all(1'b1);
    endtask

    // A cfg reset while pclk is stopped with the acknowledge high. The next
    // request must wait until pclk runs again and the acknowledge falls.
    task automatic stop_pclk_in_cfg_reset();
        @(posedge access_valid);
        @(posedge pclk);
        #1;
        pclk_running = 1'b0;
        repeat (2) @(posedge cfg_clk);
        #3;
        cfg_reset_n     = 1'b0;
        cfg_reset_event = 1'b1;
        drive_noise(60.0);
        @(negedge cfg_clk);
        reg_req     = 1'b0;
        cfg_reset_n = 1'b1;
    endtask

    task automatic resume_pclk_later();
        repeat (15) begin
            @(posedge cfg_clk);
            #1;
            check(!reg_ack, "request acknowledged while pclk is stopped");
        end
        pclk_running = 1'b1;
    endtask

    // pclk stops with the request caught by the first synchroniser stage
    // and resumes while cfg_rst_n is still asserted, so the access is
    // performed during the reset with the words held before it.
    task automatic stop_pclk_before_access();
        @(posedge reg_req);
        @(posedge cfg_clk);
        @(posedge pclk);
        #1;
        pclk_running    = 1'b0;
        cfg_reset_n     = 1'b0;
        cfg_reset_event = 1'b1;
        drive_noise(130.0, 1'b1);
        pclk_running = 1'b1;
        drive_noise(70.0);
        @(negedge cfg_clk);
        reg_req     = 1'b0;
        cfg_reset_n = 1'b1;
    endtask

    task automatic test_stopped_pclk();
        logic [15:0] read_data;

        fork
            register_access(1'b1, 8'h09, 16'h0077, read_data);
            stop_pclk_in_cfg_reset();
        join
        cfg_reset_event = 1'b0;

        fork
            register_access(1'b0, 8'h0A, 16'h1234, read_data, 1'b1, 30);
            resume_pclk_later();
        join
        check(read_data == model_read(8'h0A), "read after a stopped pclk does not match");
        expect_register(8'h09, 16'h0077, "write before a stopped pclk");

        fork
            register_access(1'b1, 8'h0A, 16'h0ABC, read_data);
            stop_pclk_before_access();
        join
        cfg_reset_event = 1'b0;
        check(performs[request_id] == 1, "access caught before a pclk stop was not performed once");
        expect_register(8'h0A, 16'h0ABC, "write performed during a cfg reset");
        after_reset_max = 0;
    endtask

    task automatic test_random_traffic();
        logic [7:0]  address;
        logic [15:0] data;

        for (int access = 0; access < 400; access++) begin
            address = 8'($urandom);
            if ($urandom % 4 == 0) begin
                address = 8'h01;
            end
            case ($urandom % 8)
                0: frame_on_write = 1'b1;
                1: status_on_write = 6'($urandom);
                2: frame_request = 1'b1;
                3: status_request = 6'($urandom);
                default: ;
            endcase
            if ($urandom % 2 == 0) begin
                write_register(address, 16'($urandom));
            end else begin
                read_register(address, data);
            end
            if (access % 50 == 0) begin
                measured_width  = 11'($urandom);
                measured_period = 16'($urandom);
                measured_height = 12'($urandom);
            end
        end
        pulse_frame();
        read_all(1'b1);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        #40_000_000;
        $error("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        model_reset();
        #0.5;
        cfg_reset_n  = 1'b0;
        pclk_reset_n = 1'b0;
        #120;
        pclk_reset_n = 1'b1;
        #37;
        cfg_reset_n = 1'b1;
        wait (cfg_rst_n && pclk_rst_n);
        repeat (2) @(posedge cfg_clk);

        test_reset_values();
        test_every_register();
        test_copy_and_hold();
        test_status();
        test_stopped_pclk();
        test_resets();
        test_random_traffic();

        check(copies > 4, "too few settings copies");
        check(repeated > 0, "no access was performed again after a pclk reset");
        $display("FIGURE ack_rise_cycles %0d", rise_latency_max);
        $display("FIGURE ack_fall_cycles %0d", fall_latency_max);
        $display("FIGURE ack_after_cfg_reset_cycles %0d", after_reset_max);
        $display("FIGURE requests %0d", request_id);
        $display("FIGURE repeated_after_pclk_reset %0d", repeated);
        $display("spr_regport_tb: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

`default_nettype wire
