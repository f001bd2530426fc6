// ===========================================================================
// spr_tb_runs.svh: runs of the spr testbench
// ===========================================================================

// ---------------------------------------------------------------------------
// workload and half_rate
// ---------------------------------------------------------------------------

task automatic run_workload(int cadence);
  spr_frame frame[2];
  realtime  from_ns;
  real      frame_cycles;

  input_noise = 1'b0;
  random_state = 32'h0bad_cafe;
  foreach (frame[i]) frame[i] = random_frame($sformatf("image%0d", i), 1440, 4, cadence);

  from_ns = $realtime;
  latency_figures = (cadence == 1);
  foreach (frame[i]) send_frame(frame[i]);
  drain();
  latency_figures = 1'b0;
  $display("FIGURE power_from_ns %0.1f", from_ns);
  $display("FIGURE power_to_ns %0.1f", $realtime);

  if (cadence == 1) begin
    frame_cycles = 2559.0 * period_seen + frame_gap_seen;
    note($sformatf("output line period %0d cycles, frame-to-frame gap %0d cycles", period_seen, frame_gap_seen));
    $display("FIGURE pixels_per_cycle %0.4f", line_rate_sum / line_count);
    $display("FIGURE frame_hz %0.2f", PIXEL_CLOCK_HZ / frame_cycles);
  end
  check_status(0, "after two frames");
  check_measurements(1440, frame[1].period, 4, "after two frames");
endtask

// ---------------------------------------------------------------------------
// idle
// ---------------------------------------------------------------------------

task automatic run_idle();
  spr_frame frame;
  realtime  from_ns;

  input_noise = 1'b0;
  random_state = 32'h0bad_cafe;
  frame = random_frame("image0", 1440, 4, 1);
  send_frame(frame);
  drain();

  // pclk runs, no valid pair
  idle(20);
  from_ns = $realtime;
  idle(6000);
  $display("FIGURE power_from_ns %0.1f", from_ns);
  $display("FIGURE power_to_ns %0.1f", $realtime);
  check_status(0, "after the idle window");
endtask

// ---------------------------------------------------------------------------
// settings
// ---------------------------------------------------------------------------

int writes_done = 0;

task automatic write_set(int address[$], int data[$]);
  foreach (address[i]) begin
    reg_write_value(address[i], data[i]);
    writes_done++;
  end
endtask

// The frame starts once 'after' writes of the set have been acknowledged
task automatic frame_across_writes(int address[$], int data[$], int after, string name);
  spr_frame frame = random_frame(name, 4, 3, 1);
  writes_done = 0;
  fork
    write_set(address, data);
    begin
      wait (writes_done == after);
      send_frame(frame);
    end
  join
endtask

function automatic void knot_set(int base, int count, int bits, ref int address[$], ref int data[$]);
  address.delete();
  data.delete();
  for (int k = 0; k < count; k++) begin
    int old = staged.read(base + k);
    int value = old + ((k % 2) ? random_range(9, 60) : -random_range(9, 60));
    address.push_back(base + k);
    data.push_back(clamp(value, 0, (1 << bits) - 1));
  end
endfunction

function automatic void weight_set(int base, ref int address[$], ref int data[$]);
  address.delete();
  data.delete();
  for (int n = 0; n < 9; n++) begin
    address.push_back(base + n);
    data.push_back(random_range(-12, 30) & 'hffff);
  end
endfunction

task automatic run_settings();
  int address[$];
  int data[$];
  spr_frame frame;

  // decode knots without HOLD, in_sof after the eighth write
  knot_set('h10, segments + 1, 12, address, data);
  frame_across_writes(address, data, 8, "decode_split");
  send_frame(random_frame("decode_new", 4, 3, 1));

  // encode knots under HOLD
  reg_write_value('h01, 1);
  knot_set('h30, segments + 1, 10, address, data);
  frame_across_writes(address, data, 8, "encode_held");
  send_frame(random_frame("encode_still_held", 4, 3, 1));
  reg_write_value('h01, 0);
  send_frame(random_frame("encode_new", 4, 3, 1));

  // a weight set without and with HOLD, in_sof inside the set
  weight_set('h50, address, data);
  frame_across_writes(address, data, 4, "area0_split");
  reg_write_value('h01, 1);
  weight_set('h80, address, data);
  frame_across_writes(address, data, 4, "sharp1_held");
  reg_write_value('h01, 0);
  send_frame(random_frame("sharp1_new", 4, 3, 1));

  // frames back to back at minimum blanking while a whole set is written
  address.delete();
  data.delete();
  address = '{'h02, 'h08, 'h09, 'h0a};
  data = '{1, random_range(0, 300), random_range(8, 60), random_range(100, 900)};
  for (int n = 0; n < 9; n++) begin
    address.push_back('h60 + n);
    data.push_back(random_range(-10, 20) & 'hffff);
    address.push_back('h70 + n);
    data.push_back(random_range(-20, 40) & 'hffff);
  end
  stream_while_writing(address, data, 0);
  weight_set('h50, address, data);
  address.push_back('h02);
  data.push_back(0);
  stream_while_writing(address, data, 1);
  drain();

  // cfg_clk stopped across in_sof, after a write and in the middle of one
  reg_write_value('h09, random_range(8, 60));
  stop_cfg_clock();
  send_frame(random_frame("stopped_after_write", 4, 3, 1));
  start_cfg_clock();
  fork
    reg_write_value('h0a, random_range(100, 900));
    begin
      wait (reg_req === 1'b1);
      @(posedge cfg_clk);
      #2;
      stop_cfg_clock();
      idle(10);
      send_frame(random_frame("stopped_in_write", 4, 3, 1));
      start_cfg_clock();
    end
  join
  send_frame(random_frame("after_restart", 4, 3, 1));
  drain();
  check_status(0, "after the settings frames");
endtask

task automatic stream_while_writing(int address[$], int data[$], bit held);
  string prefix = held ? "held" : "open";
  bit    done = 1'b0;
  int    count = 0;
  int    after = 0;
  fork
    begin
      if (held) reg_write_value('h01, 1);
      write_set(address, data);
      if (held) reg_write_value('h01, 0);
      done = 1'b1;
    end
    while (!done || after < 2) begin
      send_frame(random_frame($sformatf("%s%0d", prefix, count), 4, 2, 1));
      count++;
      if (done) after++;
    end
  join
endtask

task automatic stop_cfg_clock();
  @(negedge cfg_clk);
  cfg_running = 1'b0;
endtask

task automatic start_cfg_clock();
  cfg_running = 1'b1;
endtask

// ---------------------------------------------------------------------------
// regport
// ---------------------------------------------------------------------------

task automatic run_regport();
  int rdata;
  int value;
  int written[256];
  spr_frame frame;

  // reset values, read-only and unmapped addresses, back to back
  for (int address = 0; address < 256; address++) begin
    value = model_read(address);
    reg_expect(address, (value < 0) ? 0 : value, "reset value");
  end

  // every address written, then read back
  for (int address = 0; address < 256; address++) begin
    written[address] = next_random() & 'hffff;
    reg_write_value(address, written[address]);
  end
  for (int address = 0; address < 256; address++) begin
    value = model_read(address);
    reg_expect(address, (value < 0) ? 0 : value, $sformatf("after writing 0x%04x", written[address]));
  end

  // a frame under arbitrary curves and weights
  note($sformatf("HOLD is %0d for the frame under written settings", hold_bit));
  send_frame(random_frame("written_settings", 64, 3, 1));
  reg_write_value('h01, 0);
  send_frame(random_frame("written_settings_active", 64, 3, 1));
  drain();

  // STATUS bits are write-one-to-clear
  send_line(random_frame("one_line", 8, 1, 1), 0, 4, 1, 12, 1'b1, 1'b1, 1'b0);
  idle(30);
  error_at_next_sof = 1'b1;
  status_expect |= 'h20;
  frame = random_frame("after_short", 8, 3, 1);
  send_frame(frame);
  drive(1'b1, 1'b0, 1'b1, '1);
  contract_error(pclk_edge + 1);
  status_expect |= 'h01;
  idle(40);
  check_status('h21, "after FRAME_SHORT and SOL_MISSING");
  reg_write_value('h03, 'hffc0);
  check_status('h21, "after writing zeros to its bits");
  reg_write_value('h03, 'h01);
  check_status('h20, "after clearing SOL_MISSING");
  reg_write_value('h03, 'h20);
  check_status('h00, "after clearing FRAME_SHORT");
  send_frame(random_frame("resynchronised", 8, 3, 1));
  drain();

  // measurements polled while the stream moves from full to half rate
  poll_across_rate_change();
endtask

task automatic poll_across_rate_change();
  spr_frame full_frame[2];
  spr_frame half_frame[2];
  bit done = 1'b0;
  int polls = 0;
  int rdata;

  foreach (full_frame[i]) full_frame[i] = random_frame($sformatf("full%0d", i), 48, 3, 1);
  foreach (half_frame[i]) half_frame[i] = random_frame($sformatf("half%0d", i), 32, 4, 2);
  send_frame(full_frame[0]);
  fork
    begin
      send_frame(full_frame[1]);
      foreach (half_frame[i]) send_frame(half_frame[i]);
      drain();
      done = 1'b1;
    end
    while (!done) begin
      int address = 'h04 + polls % 3;
      reg_read_value(address, rdata);
      polls++;
      case (address)
        'h04: if (rdata != 48 && rdata != 32) fail($sformatf("WIDTH polled as %0d, neither 48 nor 32", rdata));
        'h05: if (rdata != full_frame[0].period && rdata != half_frame[0].period)
                fail($sformatf("PERIOD polled as %0d, neither %0d nor %0d", rdata, full_frame[0].period,
                               half_frame[0].period));
        default: if (rdata != 3 && rdata != 4) fail($sformatf("HEIGHT polled as %0d, neither 3 nor 4", rdata));
      endcase
    end
  join
  note($sformatf("%0d measurement reads across the rate change", polls));
  check_measurements(32, half_frame[1].period, 4, "after the half-rate frames");
endtask

// ---------------------------------------------------------------------------
// resets
// ---------------------------------------------------------------------------

task automatic pclk_reset_pulse();
  pclk_rst_n = 1'b0;
  repeat (3) @(posedge pclk);
  #1 pclk_rst_n = 1'b1;
endtask

// The assertion lands 1 ns after the caller's edge, because the port monitor
// samples at the falling edge of cfg_clk and must see the reset take effect.
task automatic cfg_reset_pulse();
  #1;
  if (reg_req) begin
    access_cut = 1'b1;
    reg_req = 1'b0;
  end
  cfg_rst_n = 1'b0;
  repeat (2) @(posedge cfg_clk);
  #1 cfg_rst_n = 1'b1;
endtask

realtime pclk_release_time = 0.0;
realtime ack_rise_time = 0.0;

always @(posedge pclk_rst_n) pclk_release_time = $realtime;
always @(posedge reg_ack) ack_rise_time = $realtime;

// The master keeps reg_req high after the acknowledge while pclk_rst_n makes
// the read happen again. reg_rdata must keep the first result.
task automatic held_read_across_pclk_reset();
  int waited = 0;

  reg_write_value('h09, 77);
  @(negedge cfg_clk);
  reg_write = 1'b0;
  reg_addr  = 8'h09;
  reg_req   = 1'b1;
  while (reg_ack !== 1'b1 && waited < 20) begin
    @(negedge cfg_clk);
    waited++;
  end
  if (reg_ack !== 1'b1 || reg_rdata !== 16'd77)
    fail($sformatf("held read of 0x09: reg_ack %b, reg_rdata 0x%04x, expected 1 and 0x004d", reg_ack, reg_rdata));

  pclk_rst_n = 1'b0;
  repeat (3) @(posedge pclk);
  #1 pclk_rst_n = 1'b1;
  repeat (12) @(negedge cfg_clk);
  if (reg_ack !== 1'b1 || reg_rdata !== 16'd77)
    fail($sformatf("held read of 0x09 repeated after pclk_rst_n: reg_ack %b, reg_rdata 0x%04x, expected 1 and 0x004d",
                   reg_ack, reg_rdata));

  reg_req = 1'b0;
  waited = 0;
  while (reg_ack !== 1'b0 && waited < 20) begin
    @(negedge cfg_clk);
    waited++;
  end
  if (reg_ack !== 1'b0) fail("reg_ack stays high after the held read");
  reset_during_access = 1'b0;
  master_ready_time = $realtime;
endtask

// cfg_rst_n pulses shorter than a cfg_clk cycle, at a spread of offsets
// across a write, also catch the acknowledge of a write that pclk performed
task automatic short_cfg_resets();
  for (int offset = 0; offset < 10; offset++) begin
    int value = staged.read('h08) ^ 'h155;
    ack_bound_on = 1'b0;
    fork
      reg_write_value('h08, value);
      begin
        wait (reg_req === 1'b1);
        #(4.0 + offset * 11.0);
        if (reg_req) begin
          access_cut = 1'b1;
          reg_req = 1'b0;
        end
        cfg_rst_n = 1'b0;
        #4 cfg_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge cfg_clk);
    reg_resolve('h08);
    ack_bound_on = 1'b1;
  end
endtask

task automatic run_resets();
  spr_frame frame;
  int value;

  // pclk_rst_n alone in mid-traffic, then in_sof at edges 1 to 4 after a release
  for (int k = 1; k <= 4; k++) begin
    reg_write_value('h02, 1);
    reg_write_value('h09, 40);
    frame = random_frame($sformatf("cut%0d", k), 64, 4, 1);
    fork
      send_frame(frame);
      begin
        repeat (frame.period + 20 * k + 13) @(posedge pclk);
        #(1.7 * k);
        pclk_reset_pulse();
      end
    join
    check_status(0, "after pairs that no frame took");
    reg_expect('h09, 16, "DETECT_GAIN after pclk_rst_n");
    pclk_rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    #1 pclk_rst_n = 1'b1;
    idle(k - 1);
    send_frame(random_frame($sformatf("sof_at_edge%0d", k), 16, 3, 1), -1, k >= 3);
    if (k < 3) send_frame(random_frame($sformatf("after_edge%0d", k), 16, 3, 1));
    drain();
  end

  // cfg_rst_n alone in mid-traffic
  reg_write_value('h09, 33);
  frame = random_frame("cfg_reset_traffic", 64, 4, 1);
  fork
    send_frame(frame);
    begin
      repeat (frame.period + 17) @(posedge pclk);
      cfg_reset_pulse();
    end
  join
  drain();
  reg_expect('h09, 33, "DETECT_GAIN after cfg_rst_n");

  // a request first sampled at edges 1 to 4 after a cfg_rst_n release
  for (int k = 1; k <= 4; k++) begin
    cfg_reset_pulse();
    repeat (k - 1) @(negedge cfg_clk);
    ack_bound_on = 1'b0;
    reg_write_value('h08, 100 + k);
    ack_bound_on = 1'b1;
    // accepted at edge 3 at the earliest, so never sooner than the fastest access after it
    if (ack_edge - cfg_release_edge > ((k < 3) ? 3 : k) + 8)
      fail($sformatf("request from edge %0d after cfg_rst_n acknowledged at edge %0d", k,
                     ack_edge - cfg_release_edge));
    if (ack_edge - cfg_release_edge < ((k < 3) ? 3 : k) + ack_latency_min)
      fail($sformatf("request from edge %0d after cfg_rst_n acknowledged at edge %0d, before edge 3 + %0d",
                     k, ack_edge - cfg_release_edge, ack_latency_min));
    reg_expect('h08, 100 + k, $sformatf("DETECT_THRESHOLD written from edge %0d", k));
  end

  // cfg_rst_n in the middle of an access, with frames passing
  cut_accesses(1'b0);

  // pclk_rst_n in the middle of an access
  cut_accesses(1'b1);

  // a waiting request meets the first pclk cycles after a release
  for (int offset = 0; offset < 5; offset++) begin
    value = 200 + offset;
    pclk_rst_n = 1'b0;
    ack_bound_on = 1'b0;
    fork
      reg_write_value('h0a, value);
      begin
        wait (reg_req === 1'b1);
        @(posedge cfg_clk);
        #(2.0 + offset * pclk_period);
        pclk_rst_n = 1'b1;
      end
    join
    ack_bound_on = 1'b1;

    // performed at edge 18 at the earliest, and seen after two more cfg_clk edges
    if (ack_rise_time < pclk_release_time + 17.0 * pclk_period + 2.0 * cfg_period - 1.0)
      fail($sformatf("reg_ack rose %0.1f ns after the pclk_rst_n release, before an access 16 cycles after it",
                     ack_rise_time - pclk_release_time));
    reg_expect('h0a, value, $sformatf("EDGE_THRESHOLD written across a pclk_rst_n release, offset %0d", offset));
  end

  // a read held across pclk_rst_n, and short cfg_rst_n pulses
  held_read_across_pclk_reset();
  short_cfg_resets();

  // a request waits out a long pclk_rst_n without an acknowledge
  pclk_rst_n = 1'b0;
  ack_bound_on = 1'b0;
  fork
    reg_write_value('h0a, 321);
    begin
      wait (reg_req === 1'b1);
      repeat (10) begin
        @(negedge cfg_clk);
        if (reg_ack !== 1'b0) fail("reg_ack rose while pclk_rst_n was asserted");
      end
      pclk_rst_n = 1'b1;
    end
  join
  ack_bound_on = 1'b1;
  reg_expect('h0a, 321, "EDGE_THRESHOLD written while pclk_rst_n was asserted");

  // scan_mode bypasses both synchronisers, so edge 1 after a release accepts
  scan_mode = 1'b1;
  pclk_rst_n = 1'b0;
  repeat (3) @(posedge pclk);
  #1 pclk_rst_n = 1'b1;
  send_frame(random_frame("bypass_sof_at_edge1", 16, 3, 1));
  cfg_reset_pulse();
  reg_write_value('h08, 77);
  if (ack_edge - cfg_release_edge > 1 + 8)
    fail($sformatf("with scan_mode, a request from edge 1 acknowledged at edge %0d", ack_edge - cfg_release_edge));
  reg_expect('h08, 77, "DETECT_THRESHOLD written with scan_mode");
  drain();
  scan_mode = 1'b0;
  send_frame(random_frame("last", 16, 3, 1));
  drain();
  check_status(0, "after the reset runs");
endtask

// Resets land at a spread of offsets across one register write. PHASE changes
// every site and a decode knot shows a torn write, so both are written in turn.
task automatic cut_accesses(bit pixel_side);
  string prefix = pixel_side ? "pclk_cut" : "cfg_cut";
  bit    done = 1'b0;
  fork
    begin
      for (int offset = 0; offset < 12; offset++) begin
        int address = (offset % 2) ? 'h12 : 'h02;
        int value = (offset % 2) ? staged.read('h12) ^ 'h5a5 : staged.read('h02) ^ 1;
        ack_bound_on = 1'b0;
        fork
          reg_write_value(address, value);
          begin
            wait (reg_req === 1'b1);
            #(3.7 + offset * 23.0);
            if (pixel_side) begin
              pclk_rst_n = 1'b0;
              repeat (4) @(posedge pclk);
              #1 pclk_rst_n = 1'b1;
            end else begin
              cfg_reset_pulse();
            end
          end
        join
        repeat (3) @(negedge cfg_clk);
        reg_resolve(address);
        ack_bound_on = 1'b1;
      end
      done = 1'b1;
    end
    begin
      int count = 0;
      while (!done) begin
        send_frame(random_frame($sformatf("%s%0d", prefix, count), 8, 2, 1));
        count++;
      end
    end
  join
  drain();
endtask

// ---------------------------------------------------------------------------
// widths
// ---------------------------------------------------------------------------

task automatic run_widths();
  int width[14]   = '{4, 4, 6, 6, 10, 10, 14, 14, 1440, 1440, 1438, 6, 12, 4};
  int cadence[14] = '{1, 2, 1, 2, 1, 2, 2, 1, 1, 2, 1, 2, 1, 2};
  spr_frame frame;

  foreach (width[i]) begin
    frame = random_frame($sformatf("w%0d_c%0d", width[i], cadence[i]), width[i], 2, cadence[i]);
    send_frame(frame);
  end
  drain();
  check_measurements(4, frame.period, 2, "after the last frame");

  // a frame taller than 2,048 lines
  frame = random_frame("tall", 4, 2050, 1);
  send_frame(frame);
  drain();
  check_measurements(4, frame.period, 2050, "after the tall frame");
  check_status(0, "after cadence and width changes");
endtask

// ---------------------------------------------------------------------------
// edges
// ---------------------------------------------------------------------------

task automatic run_edges();
  spr_frame frame;
  string    name;

  // corners and edges with distinct values
  frame = new("distinct", 8, 4, 1);
  for (int y = 0; y < 4; y++)
    for (int x = 0; x < 8; x++)
      frame.set(x, y, {8'(40 + 25 * x + 3 * y), 8'(200 - 20 * y - 7 * x), 8'(13 * x * y + 5)});
  send_frame(frame);

  // every grey level, two columns each
  frame = new("grey_ramp", 512, 3, 1);
  for (int y = 0; y < 3; y++)
    for (int x = 0; x < 512; x++)
      frame.set(x, y, {3{8'(x / 2)}});
  send_frame(frame);

  // every code in every channel, once per line at half rate
  frame = new("code_ramp", 256, 2, 2);
  for (int y = 0; y < 2; y++)
    for (int x = 0; x < 256; x++)
      frame.set(x, y, {8'(x), 8'(255 - x), 8'(x + 85 * (y + 1))});
  send_frame(frame);

  // full white
  drain();
  white_check = 1;
  send_frame(flat_frame("white", 16, 3, 24'hffffff));
  drain();
  white_check = 0;

  // single-pixel checkerboard and random images in both phases
  for (int phase = 0; phase < 2; phase++) begin
    reg_write_value('h02, phase);
    name = $sformatf("checker_phase%0d", phase);
    frame = new(name, 16, 4, 1);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 16; x++)
        frame.set(x, y, ((x + y) % 2) ? 24'hffffff : 24'h000000);
    send_frame(frame);
    send_frame(random_frame($sformatf("random_phase%0d", phase), 32, 5, 1));
    send_frame(random_frame($sformatf("random_half_phase%0d", phase), 20, 3, 2));
  end
  drain();
  check_status(0, "after the cycle frames");
endtask

// ---------------------------------------------------------------------------
// errors
// ---------------------------------------------------------------------------

task automatic clear_status();
  reg_write_value('h03, 'h3f);
  status_expect = 0;
endtask

task automatic error_result(int bits, string what);
  spr_frame frame = random_frame({what, "_next"}, 8, 3, 1);
  idle(40);
  status_expect = bits;
  check_status(bits, what);
  send_frame(frame);
  drain();
  check_status(bits, {what, " after a good frame"});
  reg_write_value('h03, ~bits & 'h3f);
  check_status(bits, {what, " after clearing the other bits"});
  reg_write_value('h03, bits);
  check_status(0, {what, " after clearing its bit"});
endtask

task automatic run_errors();
  spr_frame frame;
  int pairs = 4;
  int period = 12;

  // pairs with no frame open are ignored
  frame = random_frame("no_frame", 8, 3, 1);
  for (int row = 0; row < 3; row++) send_line(frame, row, pairs, 1, period, 1'b1, 1'b0, 1'b0);
  idle(40);
  check_status(0, "pairs before any in_sof");
  send_frame(random_frame("first", 8, 3, 1));

  // SOL_MISSING: a stray pair in the blanking
  frame = random_frame("stray", 8, 3, 1);
  send_line(frame, 0, pairs, 1, period, 1'b1, 1'b1, 1'b1);
  for (int t = 0; t < pairs; t++) drive(1'b1, t == 0, 1'b0, frame.pair_data(1, t));
  idle(2);
  drive(1'b1, 1'b0, 1'b0, frame.pair_data(1, 0));
  contract_error(pclk_edge + 1);
  idle(period - pairs - 3);
  send_line(frame, 2, pairs, 1, period, 1'b1, 1'b0, 1'b0);
  error_result('h01, "SOL_MISSING stray pair");

  // SOL_MISSING: in_sof without in_sol after a complete frame
  send_frame(random_frame("before_bad_sof", 8, 3, 1));
  drive(1'b1, 1'b0, 1'b1, frame.pair_data(0, 0));
  contract_error(pclk_edge + 1);
  idle(period - 1);
  send_line(frame, 1, pairs, 1, period, 1'b1, 1'b0, 1'b0);
  idle(period + 12);
  error_result('h01, "SOL_MISSING in_sof alone");

  // WIDTH: a short second line
  frame = random_frame("short_line", 8, 3, 1);
  send_line(frame, 0, pairs, 1, period, 1'b1, 1'b1, 1'b1);
  contract_error(pclk_edge + 1 + pairs);
  send_line(frame, 1, pairs - 1, 1, period, 1'b1, 1'b0, 1'b0);
  send_line(frame, 2, pairs, 1, period, 1'b1, 1'b0, 1'b0);
  idle(period + 12);
  error_result('h02, "WIDTH");

  // CADENCE: the second line at half rate
  frame = random_frame("cadence", 8, 3, 1, 2 * pairs + 8);
  send_line(frame, 0, pairs, 1, frame.period, 1'b1, 1'b1, 1'b1);
  contract_error(pclk_edge + 3);
  send_line(frame, 1, pairs, 2, frame.period, 1'b1, 1'b0, 1'b0);
  send_line(frame, 2, pairs, 2, frame.period, 1'b1, 1'b0, 1'b0);
  idle(frame.period + 12);
  error_result('h04, "CADENCE");

  // PERIOD: a line one cycle late
  frame = random_frame("late_sol", 8, 3, 1);
  send_line(frame, 0, pairs, 1, period, 1'b1, 1'b1, 1'b1);
  send_line(frame, 1, pairs, 1, period + 1, 1'b1, 1'b0, 1'b0);
  contract_error(pclk_edge + 1);
  send_line(frame, 2, pairs, 1, period, 1'b1, 1'b0, 1'b0);
  idle(period + 12);
  error_result('h08, "PERIOD late line");

  // PERIOD: seven cycles of horizontal blanking
  frame = random_frame("short_blanking", 8, 3, 1, pairs + 7);
  send_line(frame, 0, pairs, 1, frame.period, 1'b1, 1'b1, 1'b1);
  contract_error(pclk_edge + 2);
  send_line(frame, 1, pairs, 1, frame.period, 1'b1, 1'b0, 1'b0);
  send_line(frame, 2, pairs, 1, frame.period, 1'b1, 1'b0, 1'b0);
  idle(frame.period + 12);
  error_result('h08, "PERIOD short blanking");

  // PERIOD: a line after the flush of the last row has started
  frame = random_frame("after_flush", 8, 3, 1);
  send_frame(frame, 3);
  drive(1'b1, 1'b1, 1'b0, frame.pair_data(0, 0));
  contract_error(pclk_edge + 1);
  idle(3 * period);
  error_result('h08, "PERIOD line after flush");

  // SOF_EARLY: one cycle short of the minimum vertical blanking
  send_frame(random_frame("before_early", 8, 3, 1), period + 11);
  error_at_next_sof = 1'b1;
  send_frame(random_frame("early", 8, 3, 1));
  error_result('h10, "SOF_EARLY after a frame");

  // SOF_EARLY: in_sof while the last row is flushed, which is then not output
  send_frame(random_frame("flushing", 8, 3, 1), 2);
  error_at_next_sof = 1'b1;
  send_frame(random_frame("during_flush", 8, 3, 1));
  error_result('h10, "SOF_EARLY during the flush");

  // SOF_EARLY: in_sof in place of the third line
  frame = random_frame("cut_by_sof", 8, 3, 1);
  send_line(frame, 0, pairs, 1, period, 1'b1, 1'b1, 1'b1);
  send_line(frame, 1, pairs, 1, period, 1'b1, 1'b0, 1'b1);
  error_at_next_sof = 1'b1;
  send_frame(random_frame("inside", 8, 3, 1));
  error_result('h10, "SOF_EARLY inside a frame");

  // WIDTH: a first line of one pair, and one of 721 pairs
  frame = random_frame("one_pair", 8, 3, 1);
  send_line(frame, 0, 1, 1, period, 1'b1, 1'b1, 1'b1);
  contract_error(pclk_edge - period + 2);
  send_line(frame, 1, 1, 1, period, 1'b1, 1'b0, 1'b0);
  send_line(frame, 2, 1, 1, period, 1'b1, 1'b0, 1'b0);
  idle(period + 12);
  error_result('h02, "WIDTH of one pair");
  frame = random_frame("too_wide", 1442, 2, 1);
  send_line(frame, 0, 721, 1, frame.period, 1'b1, 1'b1, 1'b1);
  contract_error(pclk_edge - frame.period + 1 + 720);
  send_line(frame, 1, 721, 1, frame.period, 1'b1, 1'b0, 1'b0);
  idle(frame.period + 12);
  error_result('h02, "WIDTH of 721 pairs");

  // FRAME_SHORT: a frame of one line
  frame = random_frame("one_line", 8, 1, 1);
  send_line(frame, 0, pairs, 1, period, 1'b1, 1'b1, 1'b0);
  idle(period + 12);
  error_at_next_sof = 1'b1;
  send_frame(random_frame("after_one_line", 8, 3, 1));
  error_result('h20, "FRAME_SHORT");
endtask

// ---------------------------------------------------------------------------
// vectors
// ---------------------------------------------------------------------------

// Words are read one bit wider than the file's, so that bit 100 (bit 24 of a
// write) stays set past the last word and marks the end in two-state simulation.
localparam int STREAM_WORDS = 4096;
localparam int WRITE_WORDS  = 256;

logic [100:0] stream_word[STREAM_WORDS];
logic [24:0]  write_word[WRITE_WORDS];
spr_frame     case_frame[$];
int           case_start[$];

task automatic run_vectors();
  string case_name[4] = '{"random_8x4", "random_6x3_half", "grey_ramp", "white_8x4"};

  input_noise = 1'b0;
  foreach (case_name[i]) play_case(case_name[i]);
  check_status(0, "after the vector cases");
endtask

task automatic play_case(string name);
  string suffix[2] = '{".stream.hex", ".reg.hex"};
  int edges = 0;
  int writes = 0;
  int pairs = 0;
  int misses = 0;

  // files
  foreach (suffix[i]) begin
    int handle = $fopen({CASE_FOLDER, "/", name, suffix[i]}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s: cannot open %s%s", name, name, suffix[i]));
      return;
    end
    $fclose(handle);
  end
  foreach (stream_word[i]) stream_word[i] = '1;
  foreach (write_word[i]) write_word[i] = '1;
  $readmemh({CASE_FOLDER, "/", name, ".stream.hex"}, stream_word);
  $readmemh({CASE_FOLDER, "/", name, ".reg.hex"}, write_word);
  while (edges < STREAM_WORDS && stream_word[edges][100] === 1'b0) edges++;
  while (writes < WRITE_WORDS && write_word[writes][24] === 1'b0) writes++;
  if (edges == 0) begin
    fail($sformatf("case %s: no stream words", name));
    return;
  end

  // reset values, then the case's writes
  pclk_reset_pulse();
  idle(4);
  for (int i = 0; i < writes; i++) reg_write_value(write_word[i][23:16], write_word[i][15:0]);

  // stream, one word per edge, with the reference model predicting the same pairs
  case_frames(name, edges);
  for (int k = 0, next = 0; k <= edges; k++) begin
    @(negedge pclk);
    if (next < case_start.size() && case_start[next] == k) begin
      start_frame(case_frame[next], pclk_edge + 1);
      next++;
    end
    if (k > 0) begin
      if (!vector_matches(name, k - 1, stream_word[k - 1])) misses++;
      if (stream_word[k - 1][45] && stream_word[k - 1][43]) pairs++;
    end
    if (k < edges) begin
      {in_valid, in_sol, in_sof} = stream_word[k][98:96];
      in_data = stream_word[k][95:48];
    end else begin
      {in_valid, in_sol, in_sof} = 3'b000;
      in_data = '0;
    end
  end
  drain();
  note($sformatf("case %s: %0d writes, %0d edges, %0d output pairs, %0d edges differ", name, writes, edges,
                 pairs, misses));
endtask

// Frames of a stream file, each from its in_sof to the next
function automatic void case_frames(string name, int edges);
  int first = 0;
  case_frame.delete();
  case_start.delete();
  while (first < edges) begin
    int last = first + 1;
    int rows = 0;
    int pairs = 0;
    int cadence;
    int period;
    int row_start[$];
    int pair_edge[$];
    bit [47:0] pair_data[$];
    spr_frame frame;
    string frame_name;

    if (stream_word[first][98:96] != 3'b111) begin
      first++;
      continue;
    end
    while (last < edges && stream_word[last][98:96] != 3'b111) last++;
    for (int k = first; k < last; k++)
      if (stream_word[k][98]) begin
        if (stream_word[k][97]) row_start.push_back(k);
        if (row_start.size() == 1) pair_edge.push_back(k);
        pair_data.push_back(stream_word[k][95:48]);
      end
    rows = row_start.size();
    pairs = pair_edge.size();
    cadence = (pairs > 1) ? pair_edge[1] - pair_edge[0] : 1;
    period = (rows > 1) ? row_start[1] - row_start[0] : -1;
    frame_name = $sformatf("%s_%0d", name, case_frame.size());
    frame = new(frame_name, 2 * pairs, rows, cadence, period);
    if (pair_data.size() != rows * pairs) begin
      fail($sformatf("case %s: frame at edge %0d has %0d pairs in %0d lines", name, first, pair_data.size(), rows));
      return;
    end
    foreach (pair_data[i]) begin
      frame.pixel[2 * i]     = pair_data[i][23:0];
      frame.pixel[2 * i + 1] = pair_data[i][47:24];
    end
    case_frame.push_back(frame);
    case_start.push_back(first);
    first = last;
  end
  if (case_frame.size() == 0) fail($sformatf("case %s: no frame in the stream", name));
endfunction

function automatic bit vector_matches(string name, int k, logic [100:0] word);
  logic [1:0]  mask = word[45:44];
  logic [3:0]  strobes = word[43:40];
  logic [39:0] data = word[39:0];
  bit          same = 1'b1;

  if (mask[1] && {out_valid, out_sol, out_eol, out_sof} !== strobes) begin
    fail($sformatf("case %s edge %0d: valid, sol, eol, sof %b%b%b%b, expected %b", name, k, out_valid, out_sol,
                   out_eol, out_sof, strobes));
    same = 1'b0;
  end
  if (mask[0] && out_data !== data) begin
    fail($sformatf("case %s edge %0d: out_data 0x%010x, expected 0x%010x", name, k, out_data, data));
    same = 1'b0;
  end
  return same;
endfunction
