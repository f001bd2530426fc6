// ===========================================================================
// spr_ref_pkg.sv: reference model and settings for the testbench
// ===========================================================================

package spr_ref_pkg;

  // =========================================================================
  // Arithmetic helpers
  // =========================================================================

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sign7(int value);
    int field = value & 'h7f;
    return (field >= 64) ? field - 128 : field;
  endfunction

  // Encoder segments follow octaves of the linear value
  function automatic int encode_start(int segments, int segment);
    int start16[17] = '{0, 2, 4, 8, 16, 32, 64, 128, 256, 384, 512, 768, 1024, 1536, 2048, 3072, 4096};
    int start8[9]   = '{0, 32, 64, 128, 256, 512, 1024, 2048, 4096};
    return (segments == 16) ? start16[segment] : start8[segment];
  endfunction

  function automatic int encode_shift(int segments, int segment);
    int shift16[16] = '{1, 1, 2, 3, 4, 5, 6, 7, 7, 7, 8, 8, 9, 9, 10, 10};
    int shift8[8]   = '{5, 5, 6, 7, 8, 9, 10, 11};
    return (segments == 16) ? shift16[segment] : shift8[segment];
  endfunction

  // =========================================================================
  // Settings
  // =========================================================================

  class spr_settings;
    int segments;
    int decode_knot[17];
    int encode_knot[17];
    int area[2][9];
    int sharp[2][9];
    int detect_threshold;
    int detect_gain;
    int edge_threshold;
    int phase;
    bit rejected;

    function new(int segments_in = 16);
      segments = segments_in;
      rejected = 1'b0;
      load_reset();
    endfunction

    function void load_reset();
      int decode16[17] = '{0, 9, 43, 104, 196, 320, 477, 670, 899, 1165, 1469, 1811, 2193, 2616, 3079, 3584, 4130};
      int decode8[9]   = '{0, 43, 196, 477, 899, 1469, 2193, 3079, 4130};
      int encode16[17] = '{0, 32, 44, 60, 82, 113, 155, 212, 290, 349, 398, 478, 545, 655, 747, 898, 1023};
      int encode8[9]   = '{0, 113, 155, 212, 290, 398, 545, 747, 1023};
      int area0[9]     = '{1, 4, 1, 4, 12, 4, 1, 4, 1};
      int area1[9]     = '{0, 4, 0, 6, 12, 6, 0, 4, 0};
      int sharpen[9]   = '{0, -4, 0, -4, 48, -4, 0, -4, 0};
      for (int k = 0; k <= 16; k++) begin
        decode_knot[k] = 0;
        encode_knot[k] = 0;
      end
      for (int k = 0; k <= segments; k++) begin
        decode_knot[k] = (segments == 16) ? decode16[k] : decode8[k];
        encode_knot[k] = (segments == 16) ? encode16[k] : encode8[k];
      end
      for (int n = 0; n < 9; n++) begin
        area[0][n]  = area0[n];
        area[1][n]  = area1[n];
        sharp[0][n] = sharpen[n];
        sharp[1][n] = sharpen[n];
      end
      detect_threshold = 64;
      detect_gain      = 16;
      edge_threshold   = 1024;
      phase            = 0;
    endfunction

    function spr_settings copy();
      spr_settings other = new(segments);
      other.decode_knot      = decode_knot;
      other.encode_knot      = encode_knot;
      other.area             = area;
      other.sharp            = sharp;
      other.detect_threshold = detect_threshold;
      other.detect_gain      = detect_gain;
      other.edge_threshold   = edge_threshold;
      other.phase            = phase;
      return other;
    endfunction

    function bit same(spr_settings other);
      if (other.decode_knot != decode_knot) return 0;
      if (other.encode_knot != encode_knot) return 0;
      if (other.area != area) return 0;
      if (other.sharp != sharp) return 0;
      return other.detect_threshold == detect_threshold && other.detect_gain == detect_gain &&
             other.edge_threshold == edge_threshold && other.phase == phase;
    endfunction

    // Staged registers of the map; returns 0 for any other address
    function bit maps(int address);
      if (address == 'h02 || address == 'h08 || address == 'h09 || address == 'h0a) return 1;
      if (address >= 'h10 && address <= 'h10 + segments) return 1;
      if (address >= 'h30 && address <= 'h30 + segments) return 1;
      if ((address & 'hf0) inside {'h50, 'h60, 'h70, 'h80} && (address & 'h0f) <= 8) return 1;
      return 0;
    endfunction

    function void write(int address, int data);
      int index = address & 'h0f;
      if (!maps(address)) return;
      case (address & 'hf0)
        'h00: begin
          if (address == 'h02) phase = data & 1;
          if (address == 'h08) detect_threshold = data & 'hfff;
          if (address == 'h09) detect_gain = data & 'hff;
          if (address == 'h0a) edge_threshold = data & 'hfff;
        end
        'h10, 'h20: begin
          index = address - 'h10;
          decode_knot[index] = data & ((index == segments) ? 'h1fff : 'hfff);
        end
        'h30, 'h40: begin
          index = address - 'h30;
          encode_knot[index] = data & ((index == segments) ? 'h7ff : 'h3ff);
        end
        'h50: area[0][index] = sign7(data);
        'h60: area[1][index] = sign7(data);
        'h70: sharp[0][index] = sign7(data);
        'h80: sharp[1][index] = sign7(data);
        default: ;
      endcase
    endfunction

    function int read(int address);
      int index = address & 'h0f;
      if (!maps(address)) return 0;
      case (address & 'hf0)
        'h00: begin
          if (address == 'h02) return phase;
          if (address == 'h08) return detect_threshold;
          if (address == 'h09) return detect_gain;
          return edge_threshold;
        end
        'h10, 'h20: return decode_knot[address - 'h10];
        'h30, 'h40: return encode_knot[address - 'h30];
        'h50: return area[0][index] & 'hffff;
        'h60: return area[1][index] & 'hffff;
        'h70: return sharp[0][index] & 'hffff;
        'h80: return sharp[1][index] & 'hffff;
        default: return 0;
      endcase
    endfunction

    // Curves
    function int decode(int code);
      int fraction_bits = (segments == 16) ? 4 : 5;
      int segment = code >> fraction_bits;
      int fraction = code & ((1 << fraction_bits) - 1);
      int step = decode_knot[segment + 1] - decode_knot[segment];
      int value = decode_knot[segment] + ((step * fraction + (1 << (fraction_bits - 1))) >>> fraction_bits);
      return clamp(value, 0, 4095);
    endfunction

    function int encode(int value);
      int segment = 0;
      int fraction;
      int shift;
      int step;
      for (int s = 0; s < segments; s++)
        if (value >= encode_start(segments, s)) segment = s;
      fraction = value - encode_start(segments, segment);
      shift = encode_shift(segments, segment);
      step = encode_knot[segment + 1] - encode_knot[segment];
      return clamp(encode_knot[segment] + ((step * fraction + (1 << (shift - 1))) >>> shift), 0, 1023);
    endfunction
  endclass

  // =========================================================================
  // Frame and its expected output
  // =========================================================================

  class spr_frame;
    string name;
    int width;
    int height;
    int pairs;
    int cadence;
    int period;
    bit [23:0] pixel[];
    longint sof_edge;
    spr_settings candidate[$];
    bit alive[$];
    bit [39:0] expected[];
    int linear_blue[];
    int linear_green[];
    int linear_red[];
    int pairs_seen;
    int pairs_due;
    int mismatches;

    // A negative period gives the shortest line period, 8 cycles of blanking
    function new(string name_in, int width_in, int height_in, int cadence_in, int period_in = -1);
      name     = name_in;
      width    = width_in;
      height   = height_in;
      pairs    = width_in / 2;
      cadence  = cadence_in;
      period   = (period_in < 0) ? cadence_in * pairs + 8 : period_in;
      pixel    = new[width_in * height_in];
      sof_edge = -1;
      pairs_seen = 0;
      pairs_due  = height_in * pairs;
      mismatches = 0;
      foreach (pixel[i]) pixel[i] = '0;
    endfunction

    function void set(int x, int y, bit [23:0] rgb);
      pixel[y * width + x] = rgb;
    endfunction

    function bit [23:0] get(int x, int y);
      return pixel[clamp(y, 0, height - 1) * width + clamp(x, 0, width - 1)];
    endfunction

    function bit [47:0] pair_data(int row, int pair);
      return {pixel[row * width + 2 * pair + 1], pixel[row * width + 2 * pair]};
    endfunction

    // One output site, {red or blue code, green code}
    function bit [19:0] site(spr_settings s, int x, int y);
      bit red = ((x + y + s.phase) % 2) == 0;
      int value[9];
      int green[9];
      int weight_set = y % 2;
      int area_sum = 0;
      int sharp_sum = 0;
      int area;
      int sharp;
      int gradient;
      int alpha;
      int blend;
      int low;
      int high;
      int result;
      int code_colour;
      int code_green;
      for (int dy = -1; dy <= 1; dy++)
        for (int dx = -1; dx <= 1; dx++) begin
          int n = 3 * (dy + 1) + (dx + 1);
          int index = clamp(y + dy, 0, height - 1) * width + clamp(x + dx, 0, width - 1);
          value[n] = red ? linear_red[index] : linear_blue[index];
          green[n] = linear_green[index];
        end

      // area filter and sharpening kernel
      for (int n = 0; n < 9; n++) begin
        area_sum  += s.area[weight_set][n] * value[n];
        sharp_sum += s.sharp[weight_set][n] * value[n];
      end
      area  = clamp((area_sum + 16) >>> 5, 0, 4095);
      sharp = clamp((sharp_sum + 16) >>> 5, 0, 4095);

      // gradient and blend
      gradient = abs_int(green[5] - green[3]);
      if (abs_int(green[7] - green[1]) > gradient) gradient = abs_int(green[7] - green[1]);
      alpha = ((gradient > s.detect_threshold ? gradient - s.detect_threshold : 0) * s.detect_gain) >>> 4;
      if (alpha > 255) alpha = 255;
      blend = area + (((sharp - area) * alpha + 128) >>> 8);

      // fringe clamp
      result = blend;
      if (gradient > s.edge_threshold) begin
        low = green[0];
        high = green[0];
        for (int n = 1; n < 9; n++) begin
          if (green[n] < low) low = green[n];
          if (green[n] > high) high = green[n];
        end
        result = clamp(blend, low, high);
      end
      code_colour = s.encode(result);
      code_green = s.encode(green[4]);
      return {code_colour[9:0], code_green[9:0]};
    endfunction

    // Expected pairs for every candidate, candidate-major
    function void prepare();
      expected = new[candidate.size() * height * pairs];
      alive.delete();
      foreach (candidate[c]) begin
        spr_settings s = candidate[c];
        alive.push_back(1);
        linear_blue  = new[width * height];
        linear_green = new[width * height];
        linear_red   = new[width * height];
        foreach (pixel[i]) begin
          linear_blue[i]  = s.decode(pixel[i][7:0]);
          linear_green[i] = s.decode(pixel[i][15:8]);
          linear_red[i]   = s.decode(pixel[i][23:16]);
        end
        for (int y = 0; y < height; y++)
          for (int p = 0; p < pairs; p++)
            expected[(c * height + y) * pairs + p] = {site(s, 2 * p + 1, y), site(s, 2 * p, y)};
      end
    endfunction

    function bit [39:0] expect_pair(int c, int row, int pair);
      return expected[(c * height + row) * pairs + pair];
    endfunction

    function int survivors();
      int count = 0;
      foreach (alive[c]) count += alive[c];
      return count;
    endfunction
  endclass

  // =========================================================================
  // Register access and stream step
  // =========================================================================

  class spr_access;
    bit write;
    int address;
    int data;
    int rdata;

    function new(bit write_in, int address_in, int data_in);
      write   = write_in;
      address = address_in;
      data    = data_in;
      rdata   = -1;
    endfunction
  endclass

  // A line of a frame, one pair, or idle cycles
  class spr_step;
    spr_frame  frame;
    int        row;
    int        pairs;
    int        cadence;
    int        period;
    bit        sol;
    bit        sof;
    bit        expected;
    bit        valid;
    bit [47:0] data;

    function new();
      frame    = null;
      row      = 0;
      pairs    = 0;
      cadence  = 1;
      period   = 0;
      sol      = 1'b0;
      sof      = 1'b0;
      expected = 1'b0;
      valid    = 1'b0;
      data     = '0;
    endfunction
  endclass

endpackage
