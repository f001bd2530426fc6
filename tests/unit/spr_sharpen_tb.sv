// ============================================================================
// spr_sharpen_tb.sv: unit bench of sharpening, blend and fringe clamp
// ============================================================================

`timescale 1ns/1ps
`default_nettype none

module spr_sharpen_tb;

    localparam int LATENCY = 4;
    localparam int FIELDS  = 32;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic             clk;
    logic             scan_en = 1'b0;
    logic [3:0]       stage_enable = '0;
    logic [8:0][11:0] window = '0;
    logic [8:0][11:0] green = '0;
    logic [8:0][6:0]  weight = '0;
    logic [11:0]      area = '0;
    logic [11:0]      detect_threshold = '0;
    logic [7:0]       detect_gain = '0;
    logic [11:0]      edge_threshold = '0;
    logic [11:0]      result;

    spr_sharpen dut (
        .clk              (clk),
        .scan_en          (scan_en),
        .stage_enable     (stage_enable),
        .window           (window),
        .green            (green),
        .weight           (weight),
        .area             (area),
        .detect_threshold (detect_threshold),
        .detect_gain      (detect_gain),
        .edge_threshold   (edge_threshold),
        .result           (result)
    );

    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    typedef struct {
        logic [11:0]      detect_threshold;
        logic [7:0]       detect_gain;
        logic [11:0]      edge_threshold;
        logic [8:0][6:0]  weight;
        logic [8:0][11:0] window;
        logic [8:0][11:0] green;
        logic [11:0]      area;
        logic [11:0]      expected;
    } vector_t;

    vector_t vectors [$];

    task automatic read_vectors();
        string   path;
        int      file;
        int      status;
        int      value [FIELDS];
        vector_t vector;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        forever begin
            for (int i = 0; i < FIELDS; i++) begin
                status = $fscanf(file, "%h", value[i]);
                if (status != 1 && i == 0) begin
                    break;
                end
                if (status != 1) begin
                    $fatal(1, "%s: vector %0d is cut short", path, vectors.size());
                end
            end
            if (status != 1) begin
                break;
            end
            vector.detect_threshold = 12'(value[0]);
            vector.detect_gain      = 8'(value[1]);
            vector.edge_threshold   = 12'(value[2]);
            for (int n = 0; n < 9; n++) begin
                vector.weight[n] = 7'(value[3+n]);
                vector.window[n] = 12'(value[12+n]);
                vector.green[n]  = 12'(value[21+n]);
            end
            vector.area     = 12'(value[30]);
            vector.expected = 12'(value[31]);
            vectors.push_back(vector);
        end
        $fclose(file);
        if (vectors.size() == 0) begin
            $fatal(1, "%s holds no vectors", path);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus and check
    // ------------------------------------------------------------------------
    // slot[k] is the vector held by stage k, and slot[0] the one at the
    // inputs, or -1 for a bubble, during which the inputs carry noise. The
    // area follows its window by two stages, and the thresholds change only
    // on an empty pipeline.
    int          slot [LATENCY+1];
    int          next_vector = 0;
    int          checked = 0;
    int          errors = 0;
    logic [31:0] random_state = 32'h1234_5678;
    logic [11:0] held;
    logic        held_valid = 1'b0;

    function automatic logic [31:0] shuffle(input logic [31:0] state);
        logic [31:0] mixed;
        mixed = state ^ (state << 13);
        mixed = mixed ^ (mixed >> 17);
        return mixed ^ (mixed << 5);
    endfunction

    function automatic logic pipeline_empty();
        for (int k = 1; k < LATENCY; k++) begin
            if (slot[k] >= 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic logic same_settings(input int index);
        return vectors[index].detect_threshold == detect_threshold
            && vectors[index].detect_gain == detect_gain
            && vectors[index].edge_threshold == edge_threshold;
    endfunction

    task automatic check_output();
        if (slot[LATENCY] >= 0) begin
            if (result !== vectors[slot[LATENCY]].expected) begin
                errors++;
                if (errors <= 10) begin
                    $display("MISMATCH vector %0d: gives %03x, expected %03x", slot[LATENCY], result,
                             vectors[slot[LATENCY]].expected);
                end
            end
            checked++;
            held       = result;
            held_valid = 1'b1;
        end else if (held_valid && result !== held) begin
            errors++;
            $display("MISMATCH: output changed to %03x without a valid stage", result);
        end
    endtask

    task automatic present_next();
        logic burst;
        logic valid;

        random_state = shuffle(random_state);
        burst        = (next_vector / 1000) % 2 == 0;
        valid        = burst || random_state[1:0] != 2'b00;
        slot[0]      = -1;

        if (valid && next_vector < vectors.size()) begin
            if (same_settings(next_vector)) begin
                slot[0] = next_vector;
            end else if (pipeline_empty()) begin
                detect_threshold = vectors[next_vector].detect_threshold;
                detect_gain      = vectors[next_vector].detect_gain;
                edge_threshold   = vectors[next_vector].edge_threshold;
                slot[0]          = next_vector;
            end
        end
        if (slot[0] >= 0) begin
            weight = vectors[slot[0]].weight;
            window = vectors[slot[0]].window;
            green  = vectors[slot[0]].green;
            next_vector++;
        end else begin
            weight = vectors[random_state[31:8] % vectors.size()].weight;
            window = vectors[random_state[23:0] % vectors.size()].window;
            green  = vectors[random_state[27:4] % vectors.size()].green;
        end
        if (slot[2] >= 0) begin
            area = vectors[slot[2]].area;
        end else begin
            area = random_state[11:0];
        end

        for (int k = 0; k < LATENCY; k++) begin
            stage_enable[k] = slot[k] >= 0;
        end
    endtask

    initial begin
        read_vectors();
        for (int k = 0; k <= LATENCY; k++) begin
            slot[k] = -1;
        end

        while (checked < vectors.size()) begin
            @(negedge clk);
            check_output();
            present_next();
            for (int k = LATENCY; k > 0; k--) begin
                slot[k] = slot[k-1];
            end
        end

        $display("spr_sharpen: %0d vectors checked, %0d mismatches", checked, errors);
        if (errors != 0) begin
            $display("BENCH FAIL");
            $error("spr_sharpen differs from the model");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "watchdog: bench did not finish");
    end

endmodule

`default_nettype wire
