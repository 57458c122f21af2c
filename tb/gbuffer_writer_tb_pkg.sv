package gbuffer_writer_tb_pkg;
  import gbuffer_model_pkg::*;

  // RANDOM NUMBERS
  // An own generator, so that a run is the same in every simulator and from every start state
  class random_source;
    longint unsigned state;

    function new(int seed);
      state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int below(int limit);
      return int'(word() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // BLOCK STYLES
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_CORNER = 1;
  localparam int STYLE_SPAN = 2;
  localparam int STYLE_PEAK = 3;

  class block_style;
    int kind;
    int fmt;
    int widths [4];
    int unsigned low [4];
    int high_pixel [4];    // STYLE_PEAK: the one pixel at the top of the span
    int low_pixel [4];     // STYLE_PEAK: the one pixel at the bottom
    bit [31:0] alpha;
    int offset;
  endclass

  // PIXEL AND PACKET STIMULUS
  class stimulus;
    random_source random;

    bit [31:0] corner_values [] = '{
      32'h0000_0000, 32'h8000_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h7F80_0000, 32'hFF80_0000,
      32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'h0000_0001, 32'h007F_FFFF, 32'h8000_0001,
      32'h3F00_0000, 32'h3F7F_FFFF, 32'h3F80_0001, 32'h3B80_8081, 32'h3A80_2008, 32'h477F_E000,
      32'h477F_EFFF, 32'h477F_F000, 32'h477E_0000, 32'h477F_0000, 32'h477E_FFFF, 32'h4780_0000,
      32'h3380_0000, 32'h3300_0000, 32'h3300_0001, 32'h387F_E000, 32'h3880_0000, 32'h3F80_1000,
      32'h3F80_3000, 32'h3F80_2000, 32'hC77F_F000, 32'h3580_0000, 32'h3700_0000, 32'h3EAA_AAAB,
      32'h3F2A_AAAB, 32'h3E80_0000, 32'h3F40_0000, 32'h4B00_0000, 32'h7F7F_FFFF, 32'h3F81_0000,
      32'h3F83_0000, 32'h3F82_0000, 32'h3F86_0000, 32'h3800_0000, 32'h37FF_FFFF, 32'h3780_0000,
      32'h3F7F_8000, 32'h3F7F_C000, 32'h3C00_0000, 32'h3BFF_FFFF, 32'h3D00_0000, 32'hB800_0000};

    function new(random_source random);
      this.random = random;
    endfunction

    static function real power_of_two(int exponent);
      real value;
      value = 1.0;
      if (exponent >= 0)
        repeat (exponent) value = value * 2.0;
      else
        repeat (-exponent) value = value / 2.0;
      return value;
    endfunction

    // FP32 pattern of a value in [0, 1], truncated
    static function bit [31:0] fraction_bits(real value);
      int exponent;
      longint unsigned mantissa;
      if (value <= 0.0)
        return 0;
      if (value >= 1.0)
        return 32'h3F80_0000;
      exponent = 0;
      while (value < 1.0) begin
        value = value * 2.0;
        exponent--;
      end
      mantissa = longint'($floor(value * power_of_two(23)));
      return {1'b0, 8'(exponent + 127), mantissa[22:0]};
    endfunction

    // FP32 of a float code with 5 exponent bits, exact
    static function bit [31:0] float_code_bits(int unsigned code, int mantissa_bits, bit sign);
      int exponent;
      int unsigned fraction;
      exponent = int'(code >> mantissa_bits);
      fraction = code & ((1 << mantissa_bits) - 1);
      if (exponent == 0 && fraction == 0)
        return {sign, 31'd0};
      if (exponent == 0) begin
        exponent = 1;
        while (!fraction[mantissa_bits]) begin
          fraction = fraction << 1;
          exponent--;
        end
        fraction = fraction & ((1 << mantissa_bits) - 1);
      end
      return {sign, 8'(exponent - 15 + 127), 23'(fraction << (23 - mantissa_bits))};
    endfunction

    // FP32 input that a channel converts to exactly this stored value
    static function bit [31:0] channel_input(int fmt, int channel, int unsigned value);
      int width;
      width = channel_width(fmt, channel);
      case (fmt)
        FORMAT_RGBA8, FORMAT_RGB10A2:
          return fraction_bits(real'(value) / (power_of_two(width) - 1.0));
        FORMAT_R11G11B10:
          return float_code_bits(value, width - 5, 0);
        default:
          return float_code_bits(value & 16'h7FFF, 10, value[15]);
      endcase
    endfunction

    function bit [31:0] random_input();
      int pick;
      bit [31:0] bits;
      pick = random.below(100);
      bits = random.word();
      if (pick < 10)
        return corner_values[random.below(corner_values.size())];
      if (pick < 30)
        return fraction_bits(real'(random.word()) / power_of_two(32));
      if (pick < 50) begin
        bits[30:23] = 8'(103 + random.below(40));
        return bits;
      end
      if (pick < 60) begin
        bits[30:23] = 8'(random.below(3));
        return bits;
      end
      return bits;
    endfunction

    // Limits that keep float codes below infinity and half codes on one sign
    static function int span_limit(int fmt, int channel);
      case (fmt)
        FORMAT_R11G11B10:
          return (channel == 2) ? 9 : 10;
        FORMAT_RGBA16F:
          return 14;
        default:
          return channel_width(fmt, channel);
      endcase
    endfunction

    // Channel widths that add up to total, so that the block's P is exactly total
    function block_style span_style(int fmt, int total);
      block_style style;
      int left;
      int channel;
      style = new();
      style.kind = STYLE_SPAN;
      style.fmt = fmt;
      style.alpha = random_input();
      style.offset = 0;
      for (int c = 0; c < 4; c++) begin
        style.widths[c] = 0;
        style.low[c] = 0;
      end
      left = total;
      channel = random.below(channel_count(fmt));
      while (left > 0) begin
        if (style.widths[channel] < span_limit(fmt, channel)) begin
          style.widths[channel]++;
          left--;
        end
        channel = (channel + 1) % channel_count(fmt);
      end
      for (int c = 0; c < channel_count(fmt); c++)
        style.low[c] = random_low(fmt, c, style.widths[c]);
      return style;
    endfunction

    // Bottom of a span of width bits that stays below infinity and on one sign
    function int unsigned random_low(int fmt, int channel, int width);
      int unsigned top;
      int unsigned low;
      case (fmt)
        FORMAT_R11G11B10:
          top = (31 << (channel_width(fmt, channel) - 5)) - (1 << width);
        FORMAT_RGBA16F:
          top = 16'h7C00 - (1 << width);
        default:
          top = (1 << channel_width(fmt, channel)) - (1 << width);
      endcase
      low = random.word() % (top + 1);
      if (fmt == FORMAT_RGBA16F && random.chance(25))
        low |= 16'h8000;
      return low;
    endfunction

    // Every channel at the middle of its span, but for one pixel at the top and one at the bottom,
    // so that the channel's minimum and maximum come from those two pixels alone. The spans keep
    // the block within class 3.
    function block_style peak_style(int fmt, int position);
      block_style style;
      int pixels;
      int widest;
      style = new();
      style.kind = STYLE_PEAK;
      style.fmt = fmt;
      style.alpha = random_input();
      style.offset = 0;
      pixels = pixels_per_block(fmt);
      widest = ((1536 - 128) / pixels) / channel_count(fmt);
      for (int c = 0; c < 4; c++) begin
        style.widths[c] = 0;
        style.low[c] = 0;
        style.high_pixel[c] = (position + 13 * c) % pixels;
        style.low_pixel[c] = (position + 13 * c + pixels / 2 + 5) % pixels;
      end
      for (int c = 0; c < channel_count(fmt); c++) begin
        style.widths[c] = 2 + random.below((widest < span_limit(fmt, c) ? widest : span_limit(fmt, c)) - 1);
        style.low[c] = random_low(fmt, c, style.widths[c]);
      end
      return style;
    endfunction

    function block_style plain_style(int fmt, int kind);
      block_style style;
      style = new();
      style.kind = kind;
      style.fmt = fmt;
      style.offset = random.below(64);
      return style;
    endfunction

    // Class 0 asks for a block one bit of P over class 3
    function block_style style_for_class(int fmt, int class_number);
      int pixels;
      int limit;
      pixels = pixels_per_block(fmt);
      case (class_number)
        1: limit = (512 - 128) / pixels;
        2: limit = (1024 - 128) / pixels;
        3: limit = (1536 - 128) / pixels;
        default: limit = (1536 - 128) / pixels + 1;
      endcase
      return span_style(fmt, limit);
    endfunction

    function block_style random_style(int fmt);
      int pick;
      pick = random.below(10);
      if (pick < 6)
        return style_for_class(fmt, 1 + random.below(3));
      if (pick < 8)
        return style_for_class(fmt, 0);
      return plain_style(fmt, STYLE_RANDOM);
    endfunction

    // RGBA FP32 of pixel i of a block
    function bit [127:0] pixel_input(block_style style, int index);
      bit [127:0] rgba;
      int unsigned value;
      for (int c = 0; c < 4; c++) begin
        case (style.kind)
          STYLE_RANDOM:
            rgba[32 * c +: 32] = random_input();
          STYLE_CORNER:
            rgba[32 * c +: 32] = corner_values[(style.offset + 7 * index + 13 * c) % corner_values.size()];
          STYLE_PEAK: begin
            if (c >= channel_count(style.fmt))
              rgba[32 * c +: 32] = style.alpha;
            else begin
              if (index == style.high_pixel[c])
                value = style.low[c] + (1 << style.widths[c]) - 1;
              else if (index == style.low_pixel[c])
                value = style.low[c];
              else
                value = style.low[c] + (1 << (style.widths[c] - 1)) - 1;
              rgba[32 * c +: 32] = channel_input(style.fmt, c, value);
            end
          end
          default: begin
            if (c >= channel_count(style.fmt))
              rgba[32 * c +: 32] = style.alpha;
            else begin
              if (style.widths[c] == 0 || index == 0)
                value = style.low[c];
              else if (index == 1)
                value = style.low[c] + (1 << style.widths[c]) - 1;
              else
                value = style.low[c] + random.word() % (1 << style.widths[c]);
              rgba[32 * c +: 32] = channel_input(style.fmt, c, value);
            end
          end
        endcase
      end
      return rgba;
    endfunction

    static function int quads_per_block(int fmt);
      return 2 * block_height(fmt);
    endfunction

    static function export_packet_t make_quad(int target, int quad_x, int quad_y, bit [3:0] mask, bit [511:0] data);
      export_packet_t item;
      item.kind = 0;
      item.target = 3'(target);
      item.quad_x = 14'(quad_x);
      item.quad_y = 14'(quad_y);
      item.mask = mask;
      item.data = data;
      return item;
    endfunction

    // Configuration packets carry random values in the fields that are ignored
    function export_packet_t make_control(int opcode, int target, bit [511:0] fields);
      export_packet_t item;
      item.kind = 1;
      item.target = 3'(target);
      item.quad_x = 14'(random.word());
      item.quad_y = 14'(random.word());
      item.mask = 4'(random.word());
      item.data = fields;
      item.data[3:0] = 4'(opcode);
      return item;
    endfunction

    // Quad q of block (bx, by) of a target, in raster order within the block
    function export_packet_t block_quad(int target, int fmt, int bx, int by, int quad, bit [3:0] mask, block_style style);
      int height;
      bit [511:0] data;
      int index;
      height = block_height(fmt);
      for (int p = 0; p < 4; p++) begin
        index = (2 * (quad / 4) + p / 2) * 8 + 2 * (quad % 4) + p % 2;
        data[128 * p +: 128] = pixel_input(style, index);
      end
      return make_quad(target, 4 * bx + quad % 4, (height / 2) * by + quad / 4, mask, data);
    endfunction
  endclass

  // MODEL INPUT HISTORY
  typedef enum int {EVENT_PACKET, EVENT_POWER_DOWN, EVENT_POWER_UP, EVENT_RESET, EVENT_CLEAR, EVENT_PRELOAD} event_kind_t;

  typedef struct {
    event_kind_t kind;
    export_packet_t item;
    bit request;                 // pwr_dcc_req at a reset, the domain state at a packet
    longint address;
    byte unsigned value;
  } model_event_t;

  // Keeps every input of the model, so that another order of them can be replayed
  class model_history;
    gbuffer_model model;
    model_event_t events [$];

    function new(gbuffer_model model);
      this.model = model;
    endfunction

    static function void apply(gbuffer_model target, model_event_t entry);
      case (entry.kind)
        EVENT_PACKET:
          target.packet(entry.item, entry.request);
        EVENT_POWER_DOWN:
          target.power_down();
        EVENT_POWER_UP:
          target.power_up();
        EVENT_RESET:
          target.reset(entry.request);
        EVENT_CLEAR:
          target.clear_image();
        default:
          target.preload(entry.address, entry.value);
      endcase
    endfunction

    function void record(event_kind_t kind, export_packet_t item, bit request, longint address = 0, byte unsigned value = 0);
      model_event_t entry;
      entry.kind = kind;
      entry.item = item;
      entry.request = (kind == EVENT_PACKET) ? model.domain_on : request;
      entry.address = address;
      entry.value = value;
      events.push_back(entry);
      apply(model, entry);
    endfunction

    // Orders that the specification leaves open: an event moved ahead of an earlier one, or left out
    int moved [$];
    int ahead_of [$];

    function void allow(int moved_event, int ahead_of_event);
      moved.push_back(moved_event);
      ahead_of.push_back(ahead_of_event);
    endfunction

    // The same inputs under the alternatives whose bits are set in reading
    function gbuffer_model replay(int reading);
      gbuffer_model copy;
      bit skip;
      copy = new();
      for (int i = 0; i < events.size(); i++) begin
        skip = 0;
        foreach (moved[a]) begin
          if (reading[a] && ahead_of[a] == i)
            apply(copy, events[moved[a]]);
          if (reading[a] && moved[a] == i)
            skip = 1;
        end
        if (!skip)
          apply(copy, events[i]);
      end
      return copy;
    endfunction

    function string describe(int reading);
      string text;
      text = "";
      foreach (moved[a])
        if (reading[a])
          text = {text, (ahead_of[a] < 0) ? $sformatf(" event %0d has no effect;", moved[a])
                                           : $sformatf(" event %0d comes before event %0d;", moved[a], ahead_of[a])};
      return text;
    endfunction
  endclass

  // WHAT L2 RECEIVED
  typedef struct {
    burst_t burst;
    int epoch;
  } expected_burst_t;

  class write_log;
    byte unsigned image [longint];
    expected_burst_t outstanding [longint][$];
    expected_burst_t unpredicted [$];
    int indexed;

    function new();
      indexed = 0;
    endfunction

    // The model's new predictions, filed by burst address
    function void index_predictions(gbuffer_model model, int epoch);
      expected_burst_t entry;
      while (indexed < model.predicted.size()) begin
        entry.burst = model.predicted[indexed];
        entry.epoch = epoch;
        outstanding[longint'(entry.burst.address)].push_back(entry);
        indexed++;
      end
    endfunction

    static function bit same_burst(burst_t a, burst_t b);
      if (a.address != b.address || a.strobe != b.strobe)
        return 0;
      for (int i = 0; i < 64; i++)
        if (a.strobe[i] && a.data[8 * i +: 8] != b.data[8 * i +: 8])
          return 0;
      return 1;
    endfunction

    function bit take_prediction(burst_t got, int burst_epoch);
      longint key;
      key = longint'(got.address);
      if (!outstanding.exists(key))
        return 0;
      for (int i = 0; i < outstanding[key].size(); i++)
        if (outstanding[key][i].epoch == burst_epoch && same_burst(outstanding[key][i].burst, got)) begin
          outstanding[key].delete(i);
          return 1;
        end
      return 0;
    endfunction

    // A burst of the current epoch: matched against a prediction, then written into the image
    function void store(gbuffer_model model, burst_t got, int epoch);
      expected_burst_t kept;
      longint first;
      index_predictions(model, epoch);
      if (!take_prediction(got, epoch)) begin
        kept.burst = got;
        kept.epoch = epoch;
        unpredicted.push_back(kept);
      end
      first = longint'(got.address) * 64;
      for (int i = 0; i < 64; i++)
        if (got.strobe[i])
          image[first + i] = got.data[8 * i +: 8];
    endfunction

    function int mismatches(gbuffer_model reference, bit show);
      int count;
      count = 0;
      foreach (reference.image[address]) begin
        if (!image.exists(address)) begin
          count++;
          if (show && count <= 12)
            $display("ERROR: byte %09h never written, expected %02h (%s)", address, reference.image[address], reference.describe(address));
        end else if (image[address] != reference.image[address]) begin
          count++;
          if (show && count <= 12)
            $display("ERROR: byte %09h is %02h, expected %02h (%s)", address, image[address], reference.image[address], reference.describe(address));
        end
      end
      foreach (image[address]) begin
        if (!reference.image.exists(address)) begin
          count++;
          if (show && count <= 12)
            $display("ERROR: byte %09h written with %02h, where no write was predicted", address, image[address]);
        end
      end
      return count;
    endfunction

    // Whether every unpredicted burst is one that this other reading of the stream predicts
    function bit explained_by(gbuffer_model reference);
      burst_t candidates [$];
      bit found;
      candidates = reference.predicted;
      foreach (unpredicted[i]) begin
        found = 0;
        for (int j = 0; j < candidates.size() && !found; j++)
          if (same_burst(candidates[j], unpredicted[i].burst)) begin
            candidates.delete(j);
            found = 1;
          end
        if (!found)
          return 0;
      end
      return 1;
    endfunction

    function void show_unpredicted(gbuffer_model reference);
      foreach (unpredicted[i])
        if (i < 6)
          $display("ERROR: unpredicted burst at %07h, strobes %016h (%s)", unpredicted[i].burst.address, unpredicted[i].burst.strobe,
                   reference.describe(longint'(unpredicted[i].burst.address) * 64));
    endfunction

    // At a reset: the image starts again, the model's prediction list too
    function void restart();
      image.delete();
      unpredicted.delete();
      indexed = 0;
    endfunction
  endclass

endpackage
