package gbuffer_model_pkg;

  // FORMATS AND OPCODES
  localparam int FORMAT_RGBA8 = 0;
  localparam int FORMAT_RGB10A2 = 1;
  localparam int FORMAT_R11G11B10 = 2;
  localparam int FORMAT_RGBA16F = 3;

  localparam int OPCODE_TARGET = 0;
  localparam int OPCODE_METADATA_BASE = 1;
  localparam int OPCODE_FLUSH = 2;
  localparam int OPCODE_ECC_INJECT = 3;

  localparam int OPEN_BLOCKS = 24;
  localparam int CACHE_LINES = 256;
  localparam int NOT_HELD = 7;

  typedef struct {
    bit kind;
    bit [2:0] target;
    bit [13:0] quad_x;
    bit [13:0] quad_y;
    bit [3:0] mask;
    bit [511:0] data;
  } export_packet_t;

  typedef struct {
    bit [27:0] address;
    bit [511:0] data;
    bit [63:0] strobe;
  } burst_t;

  // ROUNDING

  // value / 2^shift, rounded to nearest with ties to even
  function automatic longint unsigned round_shift(longint unsigned value, int shift);
    longint unsigned kept;
    longint unsigned rest;
    longint unsigned half;
    if (shift <= 0)
      return value << (-shift);
    if (shift > 64)
      return 0;
    if (shift == 64)
      return (value > 64'h8000_0000_0000_0000) ? 1 : 0;
    kept = value >> shift;
    rest = value & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0]))
      kept++;
    return kept;
  endfunction

  // FP32 as mantissa x 2^exponent, subnormals at their value
  function automatic void split_fp32(bit [31:0] value, output bit [23:0] mantissa, output int exponent);
    if (value[30:23] == 0) begin
      mantissa = {1'b0, value[22:0]};
      exponent = -149;
    end else begin
      mantissa = {1'b1, value[22:0]};
      exponent = int'(value[30:23]) - 150;
    end
  endfunction

  function automatic bit is_nan(bit [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic bit is_infinity(bit [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  // FORMAT CONVERSION

  // Magnitude of a positive, finite, nonzero mantissa x 2^exponent in a float with 5 exponent bits
  // (bias 15) and the given mantissa width. Overflow gives the infinity code.
  function automatic int unsigned small_float(bit [23:0] mantissa, int exponent, int mantissa_bits);
    int lead;
    int unbiased;
    longint unsigned quotient;
    lead = 23;
    while (!mantissa[lead])
      lead--;
    unbiased = lead + exponent;

    // subnormal range, where a carry lands on the smallest normal code by itself
    if (unbiased < -14) begin
      quotient = round_shift(longint'(mantissa), -(exponent + 14 + mantissa_bits));
      return int'(quotient);
    end

    quotient = round_shift(longint'(mantissa), lead - mantissa_bits);
    if (quotient == (64'd1 << (mantissa_bits + 1))) begin
      unbiased++;
      quotient = quotient >> 1;
    end
    if (unbiased > 15)
      return 31 << mantissa_bits;
    return ((unbiased + 15) << mantissa_bits) | int'(quotient - (64'd1 << mantissa_bits));
  endfunction

  function automatic bit [15:0] to_half(bit [31:0] value);
    bit [23:0] mantissa;
    int exponent;
    if (is_nan(value))
      return {value[31], 15'h7E00};
    if (is_infinity(value))
      return {value[31], 15'h7C00};
    if (value[30:0] == 0)
      return {value[31], 15'd0};
    split_fp32(value, mantissa, exponent);
    return {value[31], 15'(small_float(mantissa, exponent, 10))};
  endfunction

  // R11 and B10 floats of R11G11B10: no sign bit
  function automatic bit [10:0] to_unsigned_float(bit [31:0] value, int mantissa_bits);
    bit [23:0] mantissa;
    int exponent;
    if (is_nan(value))
      return 11'((31 << mantissa_bits) | (1 << (mantissa_bits - 1)));
    if (value[31] || value[30:0] == 0)
      return 0;
    if (is_infinity(value))
      return 11'(31 << mantissa_bits);
    split_fp32(value, mantissa, exponent);
    return 11'(small_float(mantissa, exponent, mantissa_bits));
  endfunction

  function automatic int unsigned to_unorm(bit [31:0] value, int bits);
    longint unsigned top;
    bit [23:0] mantissa;
    int exponent;
    top = (64'd1 << bits) - 1;
    if (is_nan(value) || value[31] || value[30:0] == 0)
      return 0;
    if (value[30:0] >= 31'h3F80_0000)
      return int'(top);
    split_fp32(value, mantissa, exponent);
    return int'(round_shift(longint'(mantissa) * top, -exponent));
  endfunction

  // One pixel (R, G, B, A in FP32 from the low end) as the stored word of its format
  function automatic bit [63:0] pack_pixel(int format, bit [127:0] rgba);
    bit [31:0] red;
    bit [31:0] green;
    bit [31:0] blue;
    bit [31:0] alpha;
    red = rgba[31:0];
    green = rgba[63:32];
    blue = rgba[95:64];
    alpha = rgba[127:96];
    case (format)
      FORMAT_RGBA8:
        return {32'd0, 8'(to_unorm(alpha, 8)), 8'(to_unorm(blue, 8)), 8'(to_unorm(green, 8)), 8'(to_unorm(red, 8))};
      FORMAT_RGB10A2:
        return {32'd0, 2'(to_unorm(alpha, 2)), 10'(to_unorm(blue, 10)), 10'(to_unorm(green, 10)), 10'(to_unorm(red, 10))};
      FORMAT_R11G11B10:
        return {32'd0, 10'(to_unsigned_float(blue, 5)), to_unsigned_float(green, 6), to_unsigned_float(red, 6)};
      default:
        return {to_half(alpha), to_half(blue), to_half(green), to_half(red)};
    endcase
  endfunction

  // BLOCK GEOMETRY

  function automatic int bytes_per_pixel(int format);
    return (format == FORMAT_RGBA16F) ? 8 : 4;
  endfunction

  function automatic int block_height(int format);
    return (format == FORMAT_RGBA16F) ? 4 : 8;
  endfunction

  function automatic int pixels_per_block(int format);
    return 8 * block_height(format);
  endfunction

  function automatic int channel_count(int format);
    return (format == FORMAT_R11G11B10) ? 3 : 4;
  endfunction

  function automatic int channel_width(int format, int channel);
    case (format)
      FORMAT_RGBA8:
        return 8;
      FORMAT_RGB10A2:
        return (channel == 3) ? 2 : 10;
      FORMAT_R11G11B10:
        return (channel == 2) ? 10 : 11;
      default:
        return 16;
    endcase
  endfunction

  function automatic int unsigned channel_of(int format, bit [63:0] word, int channel);
    int offset;
    offset = 0;
    for (int c = 0; c < channel; c++)
      offset += channel_width(format, c);
    return int'((word >> offset) & ((64'd1 << channel_width(format, channel)) - 1));
  endfunction

  function automatic int bit_length(int unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  // COMPRESSED FORMAT

  // Returns the class (1 to 3), or 0 when the block does not fit in 192 bytes
  function automatic int compress_block(int format, byte unsigned block[256], output bit [1535:0] stream);
    int pixels;
    int size;
    int channels;
    int width;
    int total;
    int position;
    int unsigned low [4];
    int unsigned high [4];
    int delta_bits [4];
    bit [63:0] word;
    int bits;
    int unsigned delta;
    int class_number;

    pixels = pixels_per_block(format);
    size = bytes_per_pixel(format);
    channels = channel_count(format);
    stream = '0;

    for (int c = 0; c < 4; c++) begin
      low[c] = 0;
      high[c] = 0;
      delta_bits[c] = 0;
    end

    // channel ranges
    for (int i = 0; i < pixels; i++) begin
      word = '0;
      for (int b = 0; b < size; b++)
        word[8 * b +: 8] = block[i * size + b];
      for (int c = 0; c < channels; c++) begin
        if (i == 0 || channel_of(format, word, c) < low[c])
          low[c] = channel_of(format, word, c);
        if (i == 0 || channel_of(format, word, c) > high[c])
          high[c] = channel_of(format, word, c);
      end
    end

    total = 0;
    for (int c = 0; c < channels; c++) begin
      delta_bits[c] = bit_length(high[c] - low[c]);
      total += delta_bits[c];
    end

    bits = 128 + pixels * total;
    if (bits <= 512)
      class_number = 1;
    else if (bits <= 1024)
      class_number = 2;
    else if (bits <= 1536)
      class_number = 3;
    else
      return 0;

    // header
    for (int c = 0; c < 4; c++) begin
      stream[16 * c +: 16] = 16'(low[c]);
      stream[64 + 8 * c +: 5] = 5'(delta_bits[c]);
    end

    // pixels, least significant bit first
    position = 128;
    for (int i = 0; i < pixels; i++) begin
      word = '0;
      for (int b = 0; b < size; b++)
        word[8 * b +: 8] = block[i * size + b];
      for (int c = 0; c < channels; c++) begin
        delta = channel_of(format, word, c) - low[c];
        width = delta_bits[c];
        for (int b = 0; b < width; b++) begin
          stream[position] = delta[b];
          position++;
        end
      end
    end
    return class_number;
  endfunction

  // BLOCK SLOT

  class open_block;
    int target;
    int format;
    bit [25:0] index;
    bit [63:0] covered;
    byte unsigned bytes [256];
    int serial;

    function new(int target, int format, bit [25:0] index, int serial);
      this.target = target;
      this.format = format;
      this.index = index;
      this.serial = serial;
      covered = '0;
      foreach (bytes[i])
        bytes[i] = 0;
    endfunction

    function bit full();
      return $countones(covered) == pixels_per_block(format);
    endfunction
  endclass

  // REFERENCE MODEL

  class gbuffer_model;

    // target records
    int format [8];
    bit compress [8];
    bit [25:0] base [8];
    bit [12:0] pitch [8];
    bit [27:0] metadata_base;
    bit domain_on;

    // open blocks, oldest first
    open_block blocks [$];
    int serial;

    // metadata cache
    bit line_valid [CACHE_LINES];
    bit [25:0] line_tile [CACHE_LINES];
    int line_state [CACHE_LINES][8];
    int line_fault [CACHE_LINES];      // 0 none, 1 single, 2 double
    int last_written_line;
    bit [29:0] inject_mask;
    bit inject_armed;

    // packets held behind a compressed quad while the domain is off
    export_packet_t waiting [$];
    bit waiting_granted [$];           // pwr_dcc_req and pwr_dcc_ack high when it was accepted

    // L2 image and what produced it
    byte unsigned image [longint];
    string burst_note [longint];
    burst_t predicted [$];

    // error outputs
    bit partial_flag;
    bit double_flag;
    int single_count;

    // statistics for the bench's stimulus checks
    int packets;
    int quads_merged;
    int blocks_closed;
    int blocks_evicted;
    int raw_blocks;
    int partial_blocks;
    int class_count [4];
    int metadata_updates;
    int metadata_writebacks;
    int line_evictions;
    int bursts_skipped;

    string notes [$];

    function new();
      reset(1'b1);
      packets = 0;
    endfunction

    // RESET

    function void reset(bit request);
      for (int t = 0; t < 8; t++) begin
        format[t] = FORMAT_RGBA8;
        compress[t] = 0;
        base[t] = '0;
        pitch[t] = '0;
      end
      metadata_base = '0;
      domain_on = request;
      blocks.delete();
      serial = 0;
      invalidate_cache();
      inject_mask = '0;
      inject_armed = 0;
      waiting.delete();
      waiting_granted.delete();
      partial_flag = 0;
      double_flag = 0;
      single_count = 0;
      quads_merged = 0;
      blocks_closed = 0;
      blocks_evicted = 0;
      raw_blocks = 0;
      partial_blocks = 0;
      foreach (class_count[i])
        class_count[i] = 0;
      metadata_updates = 0;
      metadata_writebacks = 0;
      line_evictions = 0;
      bursts_skipped = 0;
    endfunction

    function void invalidate_cache();
      for (int i = 0; i < CACHE_LINES; i++) begin
        line_valid[i] = 0;
        line_tile[i] = '0;
        line_fault[i] = 0;
        for (int t = 0; t < 8; t++)
          line_state[i][t] = NOT_HELD;
      end
      last_written_line = -1;
    endfunction

    // Forget the image and the predictions, after the bench has compared them or at a reset
    function void clear_image();
      image.delete();
      burst_note.delete();
      predicted.delete();
    endfunction

    function void preload(longint address, byte unsigned value);
      image[address] = value;
    endfunction

    // PACKETS

    // An ECC_INJECT takes effect only if the domain was on when the port accepted it. A replay that
    // moves a power-down passes the grant of the order in which the packets were accepted.
    function void packet(export_packet_t item, int granted = -1);
      bit on;
      packets++;
      on = (granted < 0) ? domain_on : granted[0];
      if (waiting.size() > 0 || (!domain_on && item.kind == 0 && compress[item.target])) begin
        waiting.push_back(item);
        waiting_granted.push_back(on);
        return;
      end
      process(item, on);
    endfunction

    function void process(export_packet_t item, bit granted);
      int opcode;
      if (item.kind == 0) begin
        merge_quad(item);
        return;
      end
      opcode = int'(item.data[3:0]);
      case (opcode)
        OPCODE_TARGET: begin
          close_target(item.target);
          format[item.target] = int'(item.data[5:4]);
          compress[item.target] = item.data[8];
          base[item.target] = item.data[57:32];
          pitch[item.target] = item.data[76:64];
        end
        OPCODE_METADATA_BASE: begin
          flush();
          metadata_base = item.data[59:32];
        end
        OPCODE_FLUSH:
          flush();
        OPCODE_ECC_INJECT: begin
          if (granted) begin
            inject_mask = item.data[61:32];
            inject_armed = item.data[61:32] != 0;
          end
        end
        default: ;
      endcase
    endfunction

    // POWER

    function void power_down();
      open_block kept [$];
      open_block closing [$];
      foreach (blocks[i]) begin
        if (compress[blocks[i].target])
          closing.push_back(blocks[i]);
        else
          kept.push_back(blocks[i]);
      end
      blocks = kept;
      foreach (closing[i])
        write_block(closing[i], "power-down");
      walk();
      domain_on = 0;
    endfunction

    function void power_up();
      export_packet_t item;
      domain_on = 1;
      invalidate_cache();
      inject_armed = 0;
      while (waiting.size() > 0) begin
        item = waiting.pop_front();
        process(item, waiting_granted.pop_front());
      end
    endfunction

    // QUADS

    function void merge_quad(export_packet_t item);
      int target;
      int fmt;
      int height;
      int size;
      int x;
      int y;
      bit [25:0] index;
      open_block slot;
      int pixel;
      bit [63:0] word;

      if (item.mask == 0)
        return;
      target = item.target;
      fmt = format[target];
      height = block_height(fmt);
      size = bytes_per_pixel(fmt);
      x = 2 * int'(item.quad_x);
      y = 2 * int'(item.quad_y);
      index = 26'((longint'(y / height) * longint'(pitch[target]) + longint'(x / 8)) & 64'h3FF_FFFF);

      slot = null;
      foreach (blocks[i])
        if (blocks[i].target == target && blocks[i].index == index)
          slot = blocks[i];

      if (slot == null) begin
        if (blocks.size() == OPEN_BLOCKS) begin
          blocks_evicted++;
          close_block(blocks[0], "evicted");
        end
        slot = new(target, fmt, index, serial);
        serial++;
        blocks.push_back(slot);
      end

      for (int p = 0; p < 4; p++) begin
        if (item.mask[p]) begin
          pixel = ((y + p / 2) % height) * 8 + (x + p % 2) % 8;
          word = pack_pixel(fmt, item.data[128 * p +: 128]);
          for (int b = 0; b < size; b++)
            slot.bytes[pixel * size + b] = word[8 * b +: 8];
          slot.covered[pixel] = 1;
        end
      end
      quads_merged++;

      if (slot.full())
        close_block(slot, "covered");
    endfunction

    // CLOSING BLOCKS

    function void close_block(open_block slot, string reason);
      foreach (blocks[i])
        if (blocks[i] == slot) begin
          blocks.delete(i);
          break;
        end
      write_block(slot, reason);
    endfunction

    function void close_target(int target);
      open_block kept [$];
      open_block closing [$];
      foreach (blocks[i]) begin
        if (blocks[i].target == target)
          closing.push_back(blocks[i]);
        else
          kept.push_back(blocks[i]);
      end
      blocks = kept;
      foreach (closing[i])
        write_block(closing[i], "config");
    endfunction

    function void flush();
      open_block closing [$];
      closing = blocks;
      blocks.delete();
      foreach (closing[i])
        write_block(closing[i], "flush");
      walk();
    endfunction

    function void write_block(open_block slot, string reason);
      bit [25:0] block_address;
      bit [1535:0] stream;
      int class_number;
      bit partial;
      byte unsigned packed_bytes [256];
      string label;

      blocks_closed++;
      block_address = base[slot.target] + slot.index;
      partial = !slot.full();
      if (partial)
        partial_blocks++;
      label = $sformatf("target %0d block %0d (%s)", slot.target, slot.index, reason);

      if (!compress[slot.target] || !domain_on) begin
        raw_blocks++;
        write_raw(slot, block_address, label);
        return;
      end

      if (partial) begin
        write_raw(slot, block_address, {label, " partial"});
        update_metadata(slot.target, slot.index, 0, 1);
        return;
      end

      class_number = compress_block(slot.format, slot.bytes, stream);
      class_count[class_number]++;
      if (class_number == 0) begin
        write_raw(slot, block_address, {label, " uncompressed"});
        update_metadata(slot.target, slot.index, 0, 0);
        return;
      end
      for (int b = 0; b < 64 * class_number; b++)
        packed_bytes[b] = stream[8 * b +: 8];
      for (int part = 0; part < class_number; part++)
        write_part(block_address, part, packed_bytes, '1, $sformatf("%s class %0d", label, class_number));
      update_metadata(slot.target, slot.index, class_number, 0);
    endfunction

    // Each 64-byte part with a covered pixel is one burst, strobed on the covered bytes
    function void write_raw(open_block slot, bit [25:0] block_address, string label);
      int size;
      bit [63:0] strobe;
      size = bytes_per_pixel(slot.format);
      for (int part = 0; part < 4; part++) begin
        strobe = '0;
        for (int b = 0; b < 64; b++)
          strobe[b] = slot.covered[(64 * part + b) / size];
        if (strobe == 0)
          bursts_skipped++;
        else
          write_part(block_address, part, slot.bytes, strobe, label);
      end
    endfunction

    function void write_part(bit [25:0] block_address, int part, byte unsigned bytes [256], bit [63:0] strobe, string label);
      burst_t burst;
      burst.address = 28'({block_address, 2'b00} + part);
      burst.data = '0;
      for (int b = 0; b < 64; b++)
        burst.data[8 * b +: 8] = bytes[64 * part + b];
      burst.strobe = strobe;
      add_burst(burst, $sformatf("%s part %0d", label, part));
    endfunction

    function void add_burst(burst_t burst, string label);
      longint first;
      first = longint'(burst.address) * 64;
      for (int b = 0; b < 64; b++)
        if (burst.strobe[b])
          image[first + b] = burst.data[8 * b +: 8];
      burst_note[longint'(burst.address)] = label;
      predicted.push_back(burst);
    endfunction

    // METADATA CACHE

    function void update_metadata(int target, bit [25:0] tile, int state, bit partial);
      int line;
      line = int'(tile % CACHE_LINES);
      metadata_updates++;
      if (line_valid[line]) begin
        check_line(line, "update");
        if (line_tile[line] != tile) begin
          line_evictions++;
          write_back(line);
          allocate(line, tile);
        end
      end else
        allocate(line, tile);

      if (partial && line_state[line][target] >= 1 && line_state[line][target] <= 3)
        partial_flag = 1;
      line_state[line][target] = state;

      // the merged word goes to the state macro
      if (inject_armed) begin
        case ($countones(inject_mask))
          1: line_fault[line] = 1;
          2: line_fault[line] = 2;
          default: notes.push_back($sformatf("an ECC_INJECT mask of weight %0d has no defined outcome", $countones(inject_mask)));
        endcase
        inject_armed = 0;
      end
      last_written_line = line;
    endfunction

    // A fault on the word that was written last may be hidden by forwarding, so tests keep away from it
    function void check_line(int line, string by);
      if (line_fault[line] == 0)
        return;
      if (line == last_written_line)
        notes.push_back($sformatf("the faulty word of line %0d is read by %s right after its own write", line, by));
      if (line_fault[line] == 1)
        single_count++;
      else begin
        double_flag = 1;
        for (int t = 0; t < 8; t++)
          line_state[line][t] = NOT_HELD;
      end
      line_fault[line] = 0;
    endfunction

    function void allocate(int line, bit [25:0] tile);
      line_valid[line] = 1;
      line_tile[line] = tile;
      line_fault[line] = 0;
      for (int t = 0; t < 8; t++)
        line_state[line][t] = NOT_HELD;
    endfunction

    // Only held fields are sent, by dword strobes, on beat tile mod 2
    function void write_back(int line);
      burst_t burst;
      bit [25:0] tile;
      int offset;
      tile = line_tile[line];
      burst.address = metadata_base + 28'(tile >> 1);
      burst.data = '0;
      burst.strobe = '0;
      offset = tile[0] ? 256 : 0;
      for (int t = 0; t < 8; t++) begin
        if (line_state[line][t] != NOT_HELD) begin
          burst.data[offset + 32 * t +: 32] = 32'(line_state[line][t]);
          burst.strobe[(offset / 8) + 4 * t +: 4] = 4'hF;
        end
      end
      if (burst.strobe == 0)
        return;
      metadata_writebacks++;
      add_burst(burst, $sformatf("metadata tile %0d", tile));
    endfunction

    function void walk();
      for (int line = 0; line < CACHE_LINES; line++) begin
        if (line_valid[line]) begin
          check_line(line, "walk");
          write_back(line);
          line_valid[line] = 0;
        end
      end
      last_written_line = -1;
    endfunction

    // REPORTING

    function string describe(longint address);
      longint burst_address;
      burst_address = address / 64;
      if (burst_note.exists(burst_address))
        return burst_note[burst_address];
      return "no predicted write";
    endfunction

    function int open_count();
      return blocks.size();
    endfunction

  endclass

endpackage
