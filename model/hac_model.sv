// Reference model of the hit accumulator as seen at its ports and registers
package hac_model_pkg;

  import hac_pkg::*;

  // Error kinds, in counter order
  localparam int ERR_LIGHT      = 0;
  localparam int ERR_TILE       = 1;
  localparam int ERR_UNDECLARED = 2;
  localparam int ERR_UNEXPECTED = 3;
  localparam int ERR_DUPLICATE  = 4;
  localparam int ERR_RASTER     = 5;
  localparam int ERR_KINDS      = 6;

  // Register addresses
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_COUNTER = 12'h010;

  localparam logic [31:0] ID_VALUE = {16'h4843, 8'(LIGHTS), 8'h01};
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Fixed-point distance, four fraction bits, clamped
  function automatic int unsigned distance_fixed(logic [15:0] code);
    int unsigned exponent = code[14:10];
    int unsigned fraction = code[9:0];
    int unsigned mantissa;
    int shift;
    longint unsigned value;

    if (exponent == 31) return FIXED_CEILING;
    if (exponent == 0) begin
      mantissa = fraction;
      shift = -20;
    end else begin
      mantissa = fraction + 1024;
      shift = int'(exponent) - 21;
    end
    if (shift >= 0) begin
      value = longint'(mantissa) << shift;
    end else begin
      value = (longint'(mantissa) + (64'd1 << (-shift - 1))) >> (-shift);
    end
    return (value > FIXED_CEILING) ? FIXED_CEILING : int'(value);
  endfunction

  // Sum over sixteen hits, rounded to FP16 with ties to even
  function automatic logic [15:0] mean_fp16(int unsigned sum, int unsigned hits);
    longint unsigned numerator;
    longint unsigned denominator;
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned mantissa;
    longint unsigned dropped;
    longint unsigned half;
    int msb;
    int exponent;
    int shift;

    if (sum == 0) return 16'h0000;
    numerator = longint'(sum) << 24;
    denominator = 16 * hits;
    quotient = numerator / denominator;
    remainder = numerator % denominator;
    msb = 0;
    for (int i = 0; i < 64; i++) if (quotient[i]) msb = i;
    exponent = msb - 24;
    shift = msb - 10;
    mantissa = quotient >> shift;
    dropped = quotient & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (dropped > half || (dropped == half && (remainder != 0 || mantissa[0]))) begin
      mantissa++;
    end
    if (mantissa == 2048) begin
      mantissa = 1024;
      exponent++;
    end
    return {1'b0, 5'(exponent + 15), 10'(mantissa - 1024)};
  endfunction

  function automatic logic [7:0] visibility(int unsigned expected, int unsigned hits);
    if (expected == 0) return 8'd255;
    return 8'((2 * 255 * (expected - hits) + expected) / (2 * expected));
  endfunction

  class hac_model;

    // Records and declared bits, by buffer, pixel (32y + x) and light
    logic [7:0]  expected [2][1024][LIGHTS];
    logic [7:0]  received [2][1024][LIGHTS];
    logic [7:0]  hit_mask [2][1024][LIGHTS];
    logic [14:0] minimum  [2][1024][LIGHTS];
    int unsigned sum      [2][1024][LIGHTS];
    bit          declared [2][1024];

    // Tile buffers
    bit         open [2];
    bit         ended [2];
    logic [5:0] tag [2];
    int         last_quad [2];
    int         tile_number [2];
    bit         declaring;
    int         declaring_buffer;
    bit         holding;
    logic [143:0] held_beat;
    int         next_buffer;
    int         tiles_started;

    // Flush order: buffers of tiles in declaration order, beat of the head
    int flush_order [$];
    int flush_beat;
    int tiles_completed;
    int beats_flushed;

    // Results accepted ahead of their quad
    logic [39:0] waiting [2][$];

    // Configuration block
    bit          count_enable;
    bit   [5:0]  sticky;
    int unsigned counter [ERR_KINDS];
    int unsigned errors_total [ERR_KINDS];
    int unsigned merged_total;

    // First mismatch found, for the bench to print
    string message;

    function new();
      reset_core();
      reset_config();
      foreach (errors_total[i]) errors_total[i] = 0;
      merged_total = 0;
      tiles_started = 0;
      tiles_completed = 0;
      beats_flushed = 0;
    endfunction

    // Resets
    function void reset_core();
      for (int b = 0; b < 2; b++) begin
        open[b] = 0;
        ended[b] = 0;
        tag[b] = '0;
        last_quad[b] = -1;
        tile_number[b] = -1;
        waiting[b].delete();
        foreach (declared[b][p]) declared[b][p] = 0;
      end
      declaring = 0;
      declaring_buffer = 0;
      holding = 0;
      held_beat = '0;
      next_buffer = 0;
      flush_order.delete();
      flush_beat = 0;
    endfunction

    function void reset_config();
      count_enable = 1;
      sticky = '0;
      foreach (counter[i]) counter[i] = 0;
    endfunction

    // Errors
    function void error(int kind);
      errors_total[kind]++;
      sticky[kind] = 1;
      if (count_enable && counter[kind] < 16'hFFFF) counter[kind]++;
    endfunction

    // Raster beats
    function void declare_quad(int buffer, logic [143:0] first, logic [143:0] second);
      int qx = first[RAST_QX +: 4];
      int qy = first[RAST_QY +: 4];
      for (int p = 0; p < 4; p++) begin
        int x = 2 * qx + p % 2;
        int y = 2 * qy + p / 2;
        int pixel = 32 * y + x;
        declared[buffer][pixel] = 1;
        for (int light = 0; light < LIGHTS; light++) begin
          logic [143:0] beat = (light < 4) ? first : second;
          expected[buffer][pixel][light] = beat[RAST_MASK + 8 * (4 * p + light % 4) +: 8];
          received[buffer][pixel][light] = '0;
          hit_mask[buffer][pixel][light] = '0;
          minimum[buffer][pixel][light] = FP16_INFINITY[14:0];
          sum[buffer][pixel][light] = 0;
        end
      end
      last_quad[buffer] = 16 * qy + qx;
    endfunction

    function void end_tile(int buffer);
      ended[buffer] = 1;
      declaring = 0;
      next_buffer = 1 - buffer;
    endfunction

    // A beat dropped on its own still ends the open tile with its last bit, except that
    // group 0 carries no last at five lights
    function void drop_single(logic [143:0] beat);
      int buffer = declaring_buffer;
      error(ERR_RASTER);
      if (!declaring || !beat[RAST_LAST]) return;
      if (LIGHTS > 4 && !beat[RAST_GROUP]) return;
      end_tile(buffer);
      release_waiting(buffer);
    endfunction

    // A tile opens at its first accepted beat, with that beat's tag
    function void open_tile(logic [5:0] beat_tag);
      int buffer = beat_tag[0];
      open[buffer] = 1;
      ended[buffer] = 0;
      tag[buffer] = beat_tag;
      last_quad[buffer] = -1;
      tile_number[buffer] = tiles_started++;
      foreach (declared[buffer][p]) declared[buffer][p] = 0;
      declaring = 1;
      declaring_buffer = buffer;
      flush_order.push_back(buffer);
    endfunction

    // A quad from its group 0 beat and, at five lights, its group 1 beat
    function void take_quad(logic [143:0] first, logic [143:0] second, int beats);
      logic [5:0] beat_tag = first[RAST_TAG +: 6];
      bit last = second[RAST_LAST];
      int index = first[RAST_QX +: 8];
      int buffer;

      if (!declaring) begin
        buffer = beat_tag[0];
        if (buffer != next_buffer) begin
          repeat (beats) error(ERR_RASTER);
          return;
        end
        open_tile(beat_tag);
        declare_quad(buffer, first, second);
      end else begin
        buffer = declaring_buffer;
        if (index <= last_quad[buffer]) repeat (beats) error(ERR_RASTER);
        else declare_quad(buffer, first, second);
      end
      if (last) end_tile(buffer);
      release_waiting(buffer);
    endfunction

    // Returns 0 when a group 0 beat was taken with no tile being declared while the buffer
    // that the next tile must use was still open
    function bit raster(logic [143:0] beat);
      bit group = beat[RAST_GROUP];

      if (!group && !declaring && open[next_buffer]) begin
        message = $sformatf("raster beat taken with no tile being declared while buffer %0d is open",
                            next_buffer);
        return 0;
      end

      if (LIGHTS <= 4) begin
        if (group) drop_single(beat);
        else take_quad(beat, beat, 1);
        return 1;
      end

      // Pairs of accepted beats in order
      if (holding) begin
        holding = 0;
        if (group && beat[RAST_QX +: 8] == held_beat[RAST_QX +: 8]) begin
          take_quad(held_beat, beat, 2);
          return 1;
        end
        drop_single(held_beat);
      end
      if (group) begin
        drop_single(beat);
      end else begin
        // The tile opens now, even if this beat is later dropped alone
        if (!declaring && beat[RAST_TAG] == next_buffer[0]) begin
          open_tile(beat[RAST_TAG +: 6]);
        end
        holding = 1;
        held_beat = beat;
      end
      return 1;
    endfunction

    // Results
    function bit quad_declared(int buffer, logic [39:0] result);
      int x = result[RES_X +: 5];
      int y = result[RES_Y +: 5];
      int quad = 16 * (y / 2) + x / 2;
      return ended[buffer] || quad <= last_quad[buffer];
    endfunction

    function void result(logic [39:0] data);
      int light = data[RES_LIGHT +: 3];
      logic [5:0] result_tag = data[RES_TAG +: 6];
      int buffer = result_tag[0];

      if (light >= LIGHTS) begin
        error(ERR_LIGHT);
        return;
      end
      if (!open[buffer] || tag[buffer] != result_tag) begin
        error(ERR_TILE);
        return;
      end
      if (!quad_declared(buffer, data)) begin
        waiting[buffer].push_back(data);
        return;
      end
      merge(buffer, data);
    endfunction

    function void release_waiting(int buffer);
      logic [39:0] still [$];
      foreach (waiting[buffer][i]) begin
        if (quad_declared(buffer, waiting[buffer][i])) merge(buffer, waiting[buffer][i]);
        else still.push_back(waiting[buffer][i]);
      end
      waiting[buffer] = still;
    endfunction

    function void merge(int buffer, logic [39:0] data);
      int x = data[RES_X +: 5];
      int y = data[RES_Y +: 5];
      int light = data[RES_LIGHT +: 3];
      int sample = data[RES_SAMPLE +: 3];
      logic [15:0] distance = data[RES_DIST +: 16];
      int pixel = 32 * y + x;

      if (!declared[buffer][pixel]) begin
        error(ERR_UNDECLARED);
        return;
      end
      if (!expected[buffer][pixel][light][sample]) begin
        error(ERR_UNEXPECTED);
        return;
      end
      if (received[buffer][pixel][light][sample]) begin
        error(ERR_DUPLICATE);
        return;
      end
      merged_total++;
      received[buffer][pixel][light][sample] = 1;
      if (data[RES_HIT]) begin
        hit_mask[buffer][pixel][light][sample] = 1;
        if (distance[14:0] < minimum[buffer][pixel][light]) begin
          minimum[buffer][pixel][light] = distance[14:0];
        end
        sum[buffer][pixel][light] += distance_fixed(distance);
      end
    endfunction

    // Pixel state
    function bit pixel_complete(int buffer, int pixel);
      if (!declared[buffer][pixel]) return ended[buffer];
      for (int light = 0; light < LIGHTS; light++) begin
        if ((received[buffer][pixel][light] & expected[buffer][pixel][light])
            != expected[buffer][pixel][light]) return 0;
      end
      return 1;
    endfunction

    function logic [127:0] pixel_value(int buffer, int pixel);
      logic [127:0] value = '0;
      for (int light = 0; light < LIGHTS; light++) begin
        int unsigned e = 0;
        int unsigned h = 0;
        logic [15:0] mean = 16'h0000;
        if (declared[buffer][pixel]) begin
          e = $countones(expected[buffer][pixel][light]);
          h = $countones(hit_mask[buffer][pixel][light]);
        end
        if (h != 0) begin
          mean = mean_fp16(sum[buffer][pixel][light], h);
          if (mean[14:0] < minimum[buffer][pixel][light]) mean = {1'b0, minimum[buffer][pixel][light]};
        end
        value[24 * light +: 24] = {mean, visibility(e, h)};
      end
      return value;
    endfunction

    // Flush beats, in raster order of the tile at the head
    function bit flush(logic [255:0] data, logic [14:0] address, bit last);
      int buffer;
      int y;
      int k;
      logic [255:0] want;
      logic [14:0] want_address;

      if (flush_order.size() == 0) begin
        message = "flush beat with no tile declared";
        return 0;
      end
      buffer = flush_order[0];
      y = flush_beat / 16;
      k = flush_beat % 16;
      for (int i = 0; i < 2; i++) begin
        int pixel = 32 * y + 2 * k + i;
        if (!pixel_complete(buffer, pixel)) begin
          message = $sformatf("pixel (%0d, %0d) of tile %0d flushed before it was complete",
                              2 * k + i, y, tile_number[buffer]);
          return 0;
        end
        want[128 * i +: 128] = pixel_value(buffer, pixel);
      end
      want_address = {tag[buffer], 5'(y), 4'(k)};
      if (data !== want || address !== want_address || last !== (flush_beat == 511)) begin
        message = $sformatf("tile %0d beat %0d: got addr %h last %0d data %h, expected addr %h last %0d data %h",
                            tile_number[buffer], flush_beat, address, last, data,
                            want_address, flush_beat == 511, want);
        return 0;
      end
      beats_flushed++;
      if (flush_beat == 511) begin
        flush_beat = 0;
        open[buffer] = 0;
        ended[buffer] = 0;
        flush_order.pop_front();
        tiles_completed++;
      end else begin
        flush_beat++;
      end
      return 1;
    endfunction

    function bit idle();
      return flush_order.size() == 0 && !declaring && !holding;
    endfunction

    // Registers
    function logic [1:0] read(logic [11:0] address, output logic [31:0] data);
      int index = address[11:2];
      data = '0;
      case (index)
        0: data = ID_VALUE;
        1: data = {31'b0, count_enable};
        2: data = {22'b0, open[1], open[0], 2'b0, sticky};
        4, 5, 6, 7, 8, 9: data = {16'b0, 16'(counter[index - 4])};
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    function logic [1:0] write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int index = address[11:2];
      case (index)
        0: ;
        1: if (strobe[0]) count_enable = data[0];
        2: if (strobe[0]) sticky &= ~data[5:0];
        4, 5, 6, 7, 8, 9: if (strobe[0]) counter[index - 4] = 0;
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

  endclass

endpackage
