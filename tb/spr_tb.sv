// ===========================================================================
// spr_tb.sv: self-checking top-level testbench of spr
// ===========================================================================

`timescale 1ns / 1ps

module spr_tb;
  import spr_ref_pkg::*;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        pclk       = 1'b0;
  logic        pclk_rst_n = 1'b1;
  logic        cfg_clk    = 1'b0;
  logic        cfg_rst_n  = 1'b1;
  logic        in_valid   = 1'b0;
  logic        in_sol     = 1'b0;
  logic        in_sof     = 1'b0;
  logic [47:0] in_data    = '0;
  logic        out_valid;
  logic        out_sol;
  logic        out_eol;
  logic        out_sof;
  logic [39:0] out_data;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [15:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  spr dut (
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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // =========================================================================
  // Run control and reporting
  // =========================================================================

  localparam int    ERROR_LIMIT  = 20;
  localparam real   PIXEL_CLOCK_HZ = 115.0e6;
  localparam string CASE_FOLDER  = "tests/cases";

  string test_name    = "workload";
  int    error_count  = 0;
  bit    run_finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    run_finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Own generator, so that images do not depend on the simulator's seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  real    pclk_period = 8.695;
  real    cfg_period  = 50.0;
  bit     cfg_running = 1'b1;
  longint pclk_edge   = 0;
  longint cfg_edge    = 0;

  initial begin
    real high_time;
    void'($value$plusargs("period_ns=%f", pclk_period));
    high_time = $floor(pclk_period * 500.0) / 1000.0;
    forever begin
      #(pclk_period - high_time) pclk = 1'b1;
      #(high_time) pclk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(cfg_period / 2.0);
      if (cfg_running) cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
    end
  end

  always @(posedge pclk) pclk_edge++;
  always @(posedge cfg_clk) cfg_edge++;

  // =========================================================================
  // Register model
  // =========================================================================

  int          segments = 16;
  spr_settings staged;
  bit          hold_bit = 1'b0;
  int          status_expect = 0;
  spr_settings active[$];

  // Accesses whose effect is not known yet: the one in flight and those cut by a reset
  int open_address[$];
  int open_data[$];

  // Returns HOLD after the write
  function automatic bit model_write(spr_settings settings, bit hold, int address, int data);
    if (address == 'h01) return data[0];
    settings.write(address, data);
    return hold;
  endfunction

  function automatic int model_read(int address);
    if (staged == null) return -1;
    if (address == 'h00) return 'h5350;
    if (address == 'h01) return int'(hold_bit);
    if (address == 'h03) return status_expect;
    if (address inside {'h04, 'h05, 'h06}) return -1;
    return staged.read(address);
  endfunction

  function automatic bit is_open(int address);
    foreach (open_address[i])
      if (open_address[i] == address) return 1;
    return 0;
  endfunction

  function automatic void reset_pixel_domain_model();
    staged.load_reset();
    hold_bit = 1'b0;
    status_expect = 0;
    active.delete();
    active.push_back(staged.copy());
  endfunction

  typedef spr_settings settings_list[$];

  // Every active set the next in_sof can load, given the accesses still open
  function automatic settings_list next_active();
    settings_list result;
    int count = open_address.size();
    for (int mask = 0; mask < (1 << count); mask++) begin
      spr_settings settings = staged.copy();
      bit hold = hold_bit;
      for (int i = 0; i < count; i++)
        if (mask[i]) hold = model_write(settings, hold, open_address[i], open_data[i]);
      if (hold) begin
        foreach (active[a])
          if (!known(result, active[a])) result.push_back(active[a]);
      end else if (!known(result, settings)) begin
        result.push_back(settings);
      end
    end
    return result;
  endfunction

  function automatic bit known(settings_list list, spr_settings settings);
    if (settings.rejected) return 1;
    foreach (list[i])
      if (list[i].same(settings)) return 1;
    return 0;
  endfunction

  // =========================================================================
  // Register master
  // =========================================================================

  realtime master_ready_time = -1.0;
  bit      ack_bound_on = 1'b1;
  bit      access_cut = 1'b0;
  bit      reset_during_access = 1'b0;
  longint  ack_edge = 0;
  longint  ack_latency_min = 1000;

  task automatic perform_access(spr_access access);
    bit     write = access.write;
    int     address = access.address;
    int     data = access.data;
    int     rdata;
    longint first_edge;
    int     expected;
    int     waited;
    bit     bounded;

    if (master_ready_time != $realtime) @(negedge cfg_clk);
    expected = is_open(address) ? -1 : model_read(address);
    reg_write = write;
    reg_addr  = address[7:0];
    reg_wdata = data[15:0];
    reg_req   = 1'b1;
    access_cut = 1'b0;
    first_edge = cfg_edge + 1;
    bounded = ack_bound_on;
    if (write) begin
      open_address.push_back(address);
      open_data.push_back(data);
    end

    // acknowledge
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200 && !access_cut) begin
      @(negedge cfg_clk);
      waited++;
    end
    access.rdata = -1;
    if (access_cut) return;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of 0x%02x", write ? "write" : "read", address));
      reg_req = 1'b0;
      return;
    end
    ack_edge = cfg_edge;
    if (bounded && !reset_during_access && cfg_edge - first_edge < ack_latency_min)
      ack_latency_min = cfg_edge - first_edge;
    if (bounded && cfg_edge > first_edge + 8)
      fail($sformatf("reg_ack rose %0d cycles after reg_req was sampled (limit 8)", cfg_edge - first_edge));
    rdata = reg_rdata;
    access.rdata = rdata;

    // performed: the model follows unless a reset left the outcome open
    if (write) begin
      if (!access_cut && open_address.size() > 0 && !reset_during_access) begin
        void'(open_address.pop_back());
        void'(open_data.pop_back());
        hold_bit = model_write(staged, hold_bit, address, data);
        if (address == 'h03 && status_expect >= 0) status_expect &= ~data;
      end
    end
    if (expected >= 0 && !reset_during_access && rdata != expected)
      fail($sformatf("%s of 0x%02x returned 0x%04x, expected 0x%04x", write ? "write" : "read", address,
                     rdata, expected));

    // release
    reg_req = 1'b0;
    first_edge = cfg_edge + 1;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200 && !access_cut) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0 && !access_cut) fail($sformatf("reg_ack stays high after reg_req fell (0x%02x)", address));
    else if (bounded && !access_cut && cfg_edge > first_edge + 8)
      fail($sformatf("reg_ack fell %0d cycles after reg_req was sampled low (limit 8)", cfg_edge - first_edge));
    master_ready_time = $realtime;
    reset_during_access = 1'b0;
  endtask

  // Accesses are queued to one process, and pixel steps to another, because a
  // timed task is copied into every caller by Verilator, and a bench of direct
  // calls took twenty minutes to build.
  spr_access access_queue[$];
  int        accesses_issued = 0;
  int        accesses_done = 0;

  initial begin : register_master
    spr_access access;
    forever begin
      wait (access_queue.size() > 0);
      access = access_queue.pop_front();
      perform_access(access);
      accesses_done++;
    end
  end

  task automatic reg_access(input bit write, input int address, input int data, output int rdata);
    spr_access access = new(write, address, data);
    int ticket = accesses_issued;
    accesses_issued++;
    access_queue.push_back(access);
    wait (accesses_done > ticket);
    rdata = access.rdata;
  endtask

  task automatic reg_write_value(int address, int data);
    int rdata;
    reg_access(1'b1, address, data, rdata);
  endtask

  task automatic reg_read_value(int address, output int rdata);
    reg_access(1'b0, address, 0, rdata);
  endtask

  task automatic reg_expect(int address, int value, string what);
    int rdata;
    reg_access(1'b0, address, 0, rdata);
    if (rdata != value) fail($sformatf("%s: 0x%02x reads 0x%04x, expected 0x%04x", what, address, rdata, value));
  endtask

  // Reads back an address whose last write a reset may have cut
  task automatic reg_resolve(int address);
    int rdata;
    int index = -1;
    foreach (open_address[i])
      if (open_address[i] == address) index = i;
    reg_access(1'b0, address, 0, rdata);
    if (index < 0) return;
    if (rdata == apply_read(address, open_data[index])) begin
      hold_bit = model_write(staged, hold_bit, address, open_data[index]);
    end else if (rdata != staged.read(address)) begin
      fail($sformatf("0x%02x reads 0x%04x after a cut write of 0x%04x (old 0x%04x)", address, rdata,
                     open_data[index], staged.read(address)));
    end
    open_address.delete(index);
    open_data.delete(index);
  endtask

  function automatic int apply_read(int address, int data);
    spr_settings settings = staged.copy();
    settings.write(address, data);
    return settings.read(address);
  endfunction

  // =========================================================================
  // Register port monitor
  // =========================================================================

  bit          port_monitor_on = 1'b0;
  logic        last_ack = 1'b0;
  logic [15:0] last_rdata = '0;
  bit          cfg_reset_seen = 1'b0;
  logic        request_sampled = 1'b0;

  always @(posedge cfg_clk) request_sampled = reg_req;

  realtime     cfg_reset_time = -1.0;
  longint      cfg_release_edge = 0;

  always @(negedge cfg_rst_n) begin
    cfg_reset_seen = 1'b1;
    cfg_reset_time = $realtime;
  end

  always @(posedge cfg_rst_n) cfg_release_edge = cfg_edge;

  always @(negedge cfg_clk) begin
    if (port_monitor_on) begin
      // a reset that lands on this very edge is judged at the next one
      if (cfg_rst_n === 1'b0) begin
        if (cfg_reset_time != $realtime && (reg_ack !== 1'b0 || reg_rdata !== 16'h0))
          fail($sformatf("reg_ack %b and reg_rdata 0x%04x during cfg_rst_n", reg_ack, reg_rdata));
      end else if (!cfg_reset_seen) begin
        if ($isunknown({reg_ack, reg_rdata})) fail("reg_ack or reg_rdata unknown");
        if (reg_rdata !== last_rdata && !(reg_ack && !last_ack))
          fail($sformatf("reg_rdata changed from 0x%04x to 0x%04x without reg_ack rising", last_rdata, reg_rdata));
        if (reg_ack && !last_ack && !request_sampled) fail("reg_ack rose without a request");
      end
    end
    last_ack = reg_ack;
    last_rdata = reg_rdata;
    cfg_reset_seen = (cfg_rst_n === 1'b0);
  end

  // =========================================================================
  // Pixel driver
  // =========================================================================

  bit     input_noise = 1'b1;

  task automatic drive_cycle(bit valid, bit sol, bit sof, bit [47:0] data, spr_frame start);
    @(negedge pclk);
    if (start != null) start_frame(start, pclk_edge + 1);
    in_valid = valid;
    if (valid) begin
      in_sol  = sol;
      in_sof  = sof;
      in_data = data;
    end else if (input_noise) begin
      in_sol  = next_random() % 2;
      in_sof  = next_random() % 5 == 0;
      in_data = {next_random(), next_random()};
    end
  endtask

  // One line; pairs and cadence may differ from the frame's to break the contract
  task automatic play_line(spr_step step);
    spr_frame frame = step.frame;
    for (int t = 0; t < step.period; t++) begin
      if (t % step.cadence == 0 && t / step.cadence < step.pairs) begin
        int pair = t / step.cadence;
        bit first = (pair == 0);
        drive_cycle(1'b1, first && step.sol, first && step.sof,
                    frame.pair_data(step.row % frame.height, pair % frame.pairs),
                    (first && step.sof && step.expected) ? frame : null);
      end else begin
        drive_cycle(1'b0, 1'b0, 1'b0, '0, null);
      end
    end
  endtask

  spr_step step_queue[$];
  int      steps_issued = 0;
  int      steps_done = 0;

  initial begin : pixel_driver
    spr_step step;
    forever begin
      wait (step_queue.size() > 0);
      step = step_queue.pop_front();
      if (step.frame != null) play_line(step);
      else if (step.valid) drive_cycle(1'b1, step.sol, step.sof, step.data, null);
      else repeat (step.period) drive_cycle(1'b0, 1'b0, 1'b0, '0, null);
      steps_done++;
    end
  end

  // Queues a step and returns once it has been driven
  task automatic play(spr_step step);
    int ticket = steps_issued;
    steps_issued++;
    step_queue.push_back(step);
    wait (steps_done > ticket);
  endtask

  task automatic drive(bit valid, bit sol, bit sof, bit [47:0] data);
    spr_step step = new();
    step.valid = valid;
    step.sol = sol;
    step.sof = sof;
    step.data = data;
    step.period = 1;
    play(step);
  endtask

  task automatic idle(int cycles);
    spr_step step = new();
    step.period = cycles;
    if (cycles > 0) play(step);
  endtask

  task automatic send_line(spr_frame frame, int row, int pairs, int cadence, int period, bit sol, bit sof,
                           bit expected);
    spr_step step = new();
    step.frame = frame;
    step.row = row;
    step.pairs = pairs;
    step.cadence = cadence;
    step.period = period;
    step.sol = sol;
    step.sof = sof;
    step.expected = expected;
    play(step);
  endtask

  // A whole frame, then blanking so that the next in_sof may follow at once
  task automatic send_frame(spr_frame frame, int blanking = -1, bit expected = 1'b1);
    for (int row = 0; row < frame.height; row++)
      send_line(frame, row, frame.pairs, frame.cadence, frame.period, 1'b1, row == 0, expected);
    idle((blanking < 0) ? frame.period + 12 : blanking);
  endtask

  function automatic spr_frame random_frame(string name, int width, int height, int cadence, int period = -1);
    spr_frame frame = new(name, width, height, cadence, period);
    foreach (frame.pixel[i]) frame.pixel[i] = next_random();
    return frame;
  endfunction

  function automatic spr_frame flat_frame(string name, int width, int height, bit [23:0] rgb, int cadence = 1);
    spr_frame frame = new(name, width, height, cadence);
    foreach (frame.pixel[i]) frame.pixel[i] = rgb;
    return frame;
  endfunction

  // =========================================================================
  // Expected output
  // =========================================================================

  spr_frame expect_frame[longint];
  int       expect_row[longint];
  int       expect_pair[longint];

  // Unspecified output after a contract error, up to 12 cycles after the next in_sof
  bit     loose = 1'b0;
  longint loose_from = 0;
  longint loose_to = 0;
  bit     error_at_next_sof = 1'b0;

  longint pclk_release_edge = -1000;

  always @(posedge pclk_rst_n) pclk_release_edge = pclk_edge;

  // A pair sampled in reset or at the first two edges after it is ignored
  function automatic void start_frame(spr_frame frame, longint sof_edge);
    if (pclk_rst_n !== 1'b1 || sof_edge - pclk_release_edge < (scan_mode ? 1 : 3)) begin
      note($sformatf("frame %s starts inside pclk_rst_n or its first two edges, and is ignored", frame.name));
      return;
    end
    if (error_at_next_sof) begin
      contract_error(sof_edge);
      error_at_next_sof = 1'b0;
    end
    frame.sof_edge = sof_edge;
    frame.candidate = next_active();
    frame.prepare();
    active = frame.candidate;
    if (frame.candidate.size() > 1)
      note($sformatf("frame %s starts with %0d possible settings", frame.name, frame.candidate.size()));
    for (int row = 1; row <= frame.height; row++)
      for (int pair = 0; pair < frame.pairs; pair++) begin
        longint cycle = sof_edge + longint'(row) * frame.period + frame.cadence * pair + 12;
        if (expect_frame.exists(cycle)) begin
          note($sformatf("frame %s overlaps frame %s at cycle %0d", frame.name, expect_frame[cycle].name, cycle));
          fail("testbench schedules two output pairs in one cycle");
        end
        expect_frame[cycle] = frame;
        expect_row[cycle]   = row - 1;
        expect_pair[cycle]  = pair;
      end
    if (loose && loose_to == longint'(-1)) loose_to = sof_edge + 12;
  endfunction

  // Outputs from this cycle on are not specified until 12 cycles after the next in_sof
  function automatic void contract_error(longint cycle);
    longint pending[$];
    loose = 1'b1;
    loose_from = cycle;
    loose_to = -1;
    foreach (expect_frame[e])
      if (e >= cycle) pending.push_back(e);
    foreach (pending[i]) begin
      expect_frame[pending[i]].pairs_due--;
      expect_frame.delete(pending[i]);
      expect_row.delete(pending[i]);
      expect_pair.delete(pending[i]);
    end
  endfunction

  function automatic bit is_loose(longint cycle);
    return loose && cycle >= loose_from && (loose_to == longint'(-1) || cycle <= loose_to);
  endfunction

  // =========================================================================
  // Output monitor
  // =========================================================================

  bit          output_monitor_on = 1'b0;
  logic [39:0] held_data = '0;
  int          white_check = 0;
  bit          latency_figures = 1'b0;
  longint      pclk_reset_low_edge = -1;

  // figures
  longint line_first_edge = -1;
  int     line_pairs = 0;
  real    line_rate_sum = 0.0;
  int     line_count = 0;
  longint last_out_sol_edge = -1;
  spr_frame last_out_frame;
  longint period_seen = 0;
  longint frame_gap_seen = 0;

  realtime pclk_reset_time = -1.0;

  always @(negedge pclk_rst_n) begin
    pclk_reset_time = $realtime;
    pclk_reset_low_edge = pclk_edge;
    held_data = '0;
    expect_frame.delete();
    expect_row.delete();
    expect_pair.delete();
    loose = 1'b0;
    if (staged != null) reset_pixel_domain_model();
    if (reg_req) reset_during_access = 1'b1;
  end

  always @(negedge pclk) begin
    if (output_monitor_on) check_output(pclk_edge);
  end

  function automatic void check_output(longint cycle);
    bit due = expect_frame.exists(cycle);
    bit free = is_loose(cycle);

    if (pclk_rst_n === 1'b0 || cycle <= pclk_reset_low_edge) begin
      if (out_valid !== 1'b0 && pclk_reset_time != $realtime) fail("out_valid is high during pclk_rst_n");
      return;
    end
    if ($isunknown({out_valid, out_sol, out_eol, out_sof})) begin
      fail($sformatf("output strobes unknown at cycle %0d", cycle));
      return;
    end

    if (due) begin
      spr_frame frame = expect_frame[cycle];
      int row = expect_row[cycle];
      int pair = expect_pair[cycle];
      expect_frame.delete(cycle);
      expect_row.delete(cycle);
      expect_pair.delete(cycle);
      if (free) frame.pairs_due--;
      else check_pair(frame, row, pair, cycle);
    end else if (!free && out_valid) begin
      fail($sformatf("output pair at cycle %0d where none is due (out_data 0x%010x)", cycle, out_data));
    end

    if (!out_valid && !free) begin
      if (out_sol || out_eol || out_sof) fail($sformatf("strobe high without out_valid at cycle %0d", cycle));
      if (out_data !== held_data)
        fail($sformatf("out_data changed from 0x%010x to 0x%010x while out_valid is low", held_data, out_data));
    end
    if (out_valid) held_data = out_data;
  endfunction

  function automatic void check_pair(spr_frame frame, int row, int pair, longint cycle);
    bit matched = 1'b0;
    bit [39:0] want;

    if (out_valid !== 1'b1) begin
      fail($sformatf("frame %s row %0d pair %0d missing at cycle %0d (latency LP + 12 from cycle %0d)", frame.name,
                     row, pair, cycle, cycle - 12));
      frame.mismatches++;
      return;
    end
    if (out_sol !== (pair == 0) || out_eol !== (pair == frame.pairs - 1) || out_sof !== (row == 0 && pair == 0))
      fail($sformatf("frame %s row %0d pair %0d: strobes sol %b eol %b sof %b", frame.name, row, pair, out_sol,
                     out_eol, out_sof));

    // the frame must match one complete set of settings
    foreach (frame.candidate[c])
      if (frame.alive[c] && out_data === frame.expect_pair(c, row, pair)) matched = 1'b1;
    if (matched) begin
      foreach (frame.candidate[c])
        if (frame.alive[c] && out_data !== frame.expect_pair(c, row, pair)) begin
          frame.alive[c] = 1'b0;
          frame.candidate[c].rejected = 1'b1;
        end
    end else begin
      foreach (frame.candidate[c])
        if (frame.alive[c]) begin
          want = frame.expect_pair(c, row, pair);
          break;
        end
      frame.mismatches++;
      fail($sformatf("frame %s row %0d pair %0d: out_data 0x%010x, expected 0x%010x (site %0d: %0d %0d, site %0d: %0d %0d)",
                     frame.name, row, pair, out_data, want, 2 * pair, want[9:0], want[19:10], 2 * pair + 1,
                     want[29:20], want[39:30]));
    end
    // latency figures: from the edge that sampled the row's first pair to the edge that launches it
    if (latency_figures && matched && pair == 0) begin
      $display("FIGURE latency_cycles %0d", cycle - (frame.sof_edge + longint'(row) * frame.period));
      $display("FIGURE line_period_cycles %0d", frame.period);
    end
    if (white_check > 0 && out_data !== {4{10'd1023}})
      fail($sformatf("frame %s row %0d pair %0d: white gives 0x%010x", frame.name, row, pair, out_data));

    // throughput figures
    if (pair == 0) begin
      line_first_edge = cycle;
      line_pairs = 0;
      if (last_out_sol_edge >= 0) begin
        if (last_out_frame == frame && cycle - last_out_sol_edge > period_seen) period_seen = cycle - last_out_sol_edge;
        if (last_out_frame != frame && row == 0 && cycle - last_out_sol_edge > frame_gap_seen)
          frame_gap_seen = cycle - last_out_sol_edge;
      end
      last_out_sol_edge = cycle;
      last_out_frame = frame;
    end
    line_pairs++;
    if (pair == frame.pairs - 1 && line_first_edge >= 0) begin
      line_rate_sum += 2.0 * line_pairs / real'(cycle - line_first_edge + 1);
      line_count++;
    end

    frame.pairs_seen++;
    if (frame.pairs_seen == frame.pairs_due) frame_done(frame);
  endfunction

  function automatic void frame_done(spr_frame frame);
    if (frame.candidate.size() > 1)
      note($sformatf("frame %s: %0d pairs checked, %0d of %0d settings fit", frame.name, frame.pairs_seen,
                     frame.survivors(), frame.candidate.size()));
    else
      note($sformatf("frame %s: %0d pairs checked", frame.name, frame.pairs_seen));
  endfunction

  // Waits until every due output has left
  task automatic drain();
    int waited = 0;
    while (expect_frame.size() > 0 && waited < 20000) begin
      @(negedge pclk);
      waited++;
    end
    if (expect_frame.size() > 0) fail($sformatf("%0d output pairs never came", expect_frame.size()));
    idle(4);
  endtask

  // =========================================================================
  // Start-up
  // =========================================================================

  task automatic start_up();
    int rdata;
    #1;
    pclk_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (3) @(posedge cfg_clk);
    output_monitor_on = 1'b1;
    @(negedge cfg_clk);
    port_monitor_on = 1'b1;
    @(posedge pclk);
    #1 pclk_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
    master_ready_time = $realtime;

    // the last decode knot tells the built curve size
    reg_access(1'b0, 'h18, 0, rdata);
    if (rdata == 4130) segments = 8;
    else if (rdata == 899) segments = 16;
    else fail($sformatf("decode knot 8 reads %0d after reset, neither 899 nor 4130", rdata));
    staged = new(segments);
    active.delete();
    active.push_back(staged.copy());
    note($sformatf("test %s, SEGMENTS %0d, pclk period %0.3f ns", test_name, segments, pclk_period));
    reg_expect('h00, 'h5350, "ID");
  endtask

  task automatic check_measurements(int width, int period, int height, string what);
    reg_expect('h04, width, {what, " WIDTH"});
    reg_expect('h05, period, {what, " PERIOD"});
    reg_expect('h06, height, {what, " HEIGHT"});
  endtask

  task automatic check_status(int value, string what);
    reg_expect('h03, value, {what, " STATUS"});
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  `include "spr_tb_runs.svh"

  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", random_state) && random_state == 0) random_state = 1;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none
    start_up();
    case (test_name)
      "workload":  run_workload(1);
      "half_rate": run_workload(2);
      "idle":      run_idle();
      "settings":  run_settings();
      "regport":   run_regport();
      "resets":    run_resets();
      "widths":    run_widths();
      "edges":     run_edges();
      "errors":    run_errors();
      "vectors":   run_vectors();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
