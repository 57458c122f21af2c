`timescale 1ns/1ps

module gbuffer_model_check;
  import gbuffer_model_pkg::*;

  int failures = 0;
  int checks = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void expect_equal(string what, longint unsigned got, longint unsigned expected);
    checks++;
    if (got != expected) begin
      failures++;
      if (failures <= 40)
        $display("ERROR: %s: got %0h, expected %0h", what, got, expected);
    end
  endfunction

  // INDEPENDENT REFERENCES

  function automatic real power_of_two(int exponent);
    real value;
    value = 1.0;
    if (exponent >= 0)
      repeat (exponent) value = value * 2.0;
    else
      repeat (-exponent) value = value / 2.0;
    return value;
  endfunction

  // Magnitude of a finite FP32 pattern
  function automatic real magnitude(bit [31:0] bits);
    if (bits[30:23] == 0)
      return real'(bits[22:0]) * power_of_two(-149);
    return real'({1'b1, bits[22:0]}) * power_of_two(int'(bits[30:23]) - 150);
  endfunction

  // Pattern of a positive value that FP32 holds exactly, or the next one below it
  function automatic bit [31:0] pattern_below(real value);
    int exponent;
    real scaled;
    longint unsigned mantissa;
    if (value < power_of_two(-126))
      return {9'd0, 23'($floor(value / power_of_two(-149)))};
    exponent = 0;
    scaled = value;
    while (scaled >= 2.0) begin
      scaled = scaled / 2.0;
      exponent++;
    end
    while (scaled < 1.0) begin
      scaled = scaled * 2.0;
      exponent--;
    end
    mantissa = longint'($floor(scaled * power_of_two(23)));
    return {1'b0, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  function automatic real code_value(int code, int mantissa_bits);
    int exponent;
    int fraction;
    exponent = code >> mantissa_bits;
    fraction = code & ((1 << mantissa_bits) - 1);
    if (exponent == 0)
      return real'(fraction) * power_of_two(-14 - mantissa_bits);
    return (1.0 + real'(fraction) / power_of_two(mantissa_bits)) * power_of_two(exponent - 15);
  endfunction

  // Nearest code by search over the code table; the infinity code stands for 2^16 in ties
  function automatic int reference_small(real value, int mantissa_bits);
    int low;
    int high;
    int middle;
    int infinity;
    real below;
    real above;
    infinity = 31 << mantissa_bits;
    if (value >= code_value(infinity, mantissa_bits))
      return infinity;
    low = 0;
    high = infinity;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (code_value(middle, mantissa_bits) <= value)
        low = middle;
      else
        high = middle;
    end
    below = value - code_value(low, mantissa_bits);
    above = code_value(high, mantissa_bits) - value;
    if (below < above)
      return low;
    if (above < below)
      return high;
    return (low % 2 == 0) ? low : high;
  endfunction

  function automatic bit [15:0] reference_half(bit [31:0] bits);
    if (bits[30:23] == 8'hFF)
      return (bits[22:0] != 0) ? {bits[31], 15'h7E00} : {bits[31], 15'h7C00};
    return {bits[31], 15'(reference_small(magnitude(bits), 10))};
  endfunction

  function automatic int reference_unsigned_float(bit [31:0] bits, int mantissa_bits);
    if (bits[30:23] == 8'hFF && bits[22:0] != 0)
      return (31 << mantissa_bits) | (1 << (mantissa_bits - 1));
    if (bits[31])
      return 0;
    if (bits[30:23] == 8'hFF)
      return 31 << mantissa_bits;
    return reference_small(magnitude(bits), mantissa_bits);
  endfunction

  function automatic int reference_unorm(bit [31:0] bits, int width);
    real top;
    real scaled;
    real whole;
    if (bits[30:23] == 8'hFF && bits[22:0] != 0)
      return 0;
    if (bits[31])
      return 0;
    top = power_of_two(width) - 1.0;
    if (bits[30:23] == 8'hFF || magnitude(bits) >= 1.0)
      return int'(top);
    scaled = magnitude(bits) * top;
    whole = $floor(scaled);
    if (scaled - whole > 0.5 || (scaled - whole == 0.5 && int'(whole) % 2 == 1))
      whole = whole + 1.0;
    return int'(whole);
  endfunction

  // ONE INPUT THROUGH EVERY CONVERSION

  function automatic void check_value(bit [31:0] bits);
    expect_equal($sformatf("half of %08h", bits), to_half(bits), reference_half(bits));
    expect_equal($sformatf("float11 of %08h", bits), to_unsigned_float(bits, 6), reference_unsigned_float(bits, 6));
    expect_equal($sformatf("float10 of %08h", bits), to_unsigned_float(bits, 5), reference_unsigned_float(bits, 5));
    expect_equal($sformatf("unorm8 of %08h", bits), to_unorm(bits, 8), reference_unorm(bits, 8));
    expect_equal($sformatf("unorm10 of %08h", bits), to_unorm(bits, 10), reference_unorm(bits, 10));
    expect_equal($sformatf("unorm2 of %08h", bits), to_unorm(bits, 2), reference_unorm(bits, 2));
  endfunction

  task automatic check_conversions();
    bit [31:0] bits;
    real middle;
    int widths [3] = '{10, 6, 5};
    int unorm_widths [3] = '{8, 10, 2};
    real top;

    // known values
    expect_equal("half 1.0", to_half(32'h3F80_0000), 16'h3C00);
    expect_equal("half 65504", to_half(32'h477F_E000), 16'h7BFF);
    expect_equal("half 65519.99", to_half(32'h477F_EFFF), 16'h7BFF);
    expect_equal("half 65520", to_half(32'h477F_F000), 16'h7C00);
    expect_equal("half -65520", to_half(32'hC77F_F000), 16'hFC00);
    expect_equal("half 2^-24", to_half(32'h3380_0000), 16'h0001);
    expect_equal("half 2^-25", to_half(32'h3300_0000), 16'h0000);
    expect_equal("half 2^-25 up", to_half(32'h3300_0001), 16'h0001);
    expect_equal("half -2^-25", to_half(32'hB300_0000), 16'h8000);
    expect_equal("half 1+2^-11", to_half(32'h3F80_1000), 16'h3C00);
    expect_equal("half 1+3*2^-11", to_half(32'h3F80_3000), 16'h3C02);
    expect_equal("half below 2^-14", to_half(32'h387F_E000), 16'h0400);
    expect_equal("half qNaN", to_half(32'h7FC0_0000), 16'h7E00);
    expect_equal("half -NaN", to_half(32'hFFC0_0001), 16'hFE00);
    expect_equal("half sNaN", to_half(32'h7F80_0001), 16'h7E00);
    expect_equal("half -0", to_half(32'h8000_0000), 16'h8000);
    expect_equal("half -inf", to_half(32'hFF80_0000), 16'hFC00);
    expect_equal("half fp32 subnormal", to_half(32'h0000_0001), 16'h0000);
    expect_equal("float11 1.0", to_unsigned_float(32'h3F80_0000, 6), 11'h3C0);
    expect_equal("float10 1.0", to_unsigned_float(32'h3F80_0000, 5), 11'h1E0);
    expect_equal("float11 65024", to_unsigned_float(32'h477E_0000, 6), 11'h7BF);
    expect_equal("float11 65280", to_unsigned_float(32'h477F_0000, 6), 11'h7C0);
    expect_equal("float11 -1", to_unsigned_float(32'hBF80_0000, 6), 11'h000);
    expect_equal("float11 NaN", to_unsigned_float(32'h7FC0_0000, 6), 11'h7E0);
    expect_equal("float10 NaN", to_unsigned_float(32'h7FC0_0000, 5), 11'h3F0);
    expect_equal("float11 -NaN", to_unsigned_float(32'hFFC0_0000, 6), 11'h7E0);
    expect_equal("float10 inf", to_unsigned_float(32'h7F80_0000, 5), 11'h3E0);
    expect_equal("float10 -inf", to_unsigned_float(32'hFF80_0000, 5), 11'h000);
    expect_equal("unorm8 0.5", to_unorm(32'h3F00_0000, 8), 128);
    expect_equal("unorm10 0.5", to_unorm(32'h3F00_0000, 10), 512);
    expect_equal("unorm2 0.5", to_unorm(32'h3F00_0000, 2), 2);
    expect_equal("unorm8 below 1", to_unorm(32'h3F7F_FFFF, 8), 255);
    expect_equal("unorm8 1/255", to_unorm(32'h3B80_8081, 8), 1);
    expect_equal("unorm8 inf", to_unorm(32'h7F80_0000, 8), 255);
    expect_equal("unorm8 NaN", to_unorm(32'h7FC0_0000, 8), 0);
    expect_equal("unorm8 -0.5", to_unorm(32'hBF00_0000, 8), 0);
    expect_equal("unorm2 2.0", to_unorm(32'h4000_0000, 2), 3);

    // every midpoint between neighbouring codes, and the patterns on either side, both signs
    foreach (widths[w]) begin
      for (int code = 0; code < (31 << widths[w]); code++) begin
        middle = (code_value(code, widths[w]) + code_value(code + 1, widths[w])) / 2.0;
        bits = pattern_below(middle);
        check_value(bits);
        check_value(bits + 1);
        check_value(bits - 1);
        check_value(bits | 32'h8000_0000);
      end
    end

    foreach (unorm_widths[w]) begin
      top = power_of_two(unorm_widths[w]) - 1.0;
      for (int level = 0; level < (1 << unorm_widths[w]) - 1; level++) begin
        bits = pattern_below((real'(level) + 0.5) / top);
        for (int step = -1; step <= 2; step++)
          check_value(bits + step);
      end
    end

    // random patterns, all exponents, then the exponents that matter most
    for (int i = 0; i < 200000; i++)
      check_value(next_random());
    for (int i = 0; i < 200000; i++) begin
      bits = next_random();
      bits[30:23] = 8'(96 + next_random() % 48);
      check_value(bits);
    end
  endtask

  // COMPRESSED FORMAT

  function automatic int unsigned stream_bits(bit [1535:0] stream, int position, int width);
    int unsigned value;
    value = 0;
    for (int b = 0; b < width; b++)
      value[b] = stream[position + b];
    return value;
  endfunction

  // Rebuild the block from the stream, check the header's zero bits and the padding
  task automatic check_decode(int fmt, byte unsigned block [256], bit [1535:0] stream, int class_number, string what);
    int pixels;
    int size;
    int channels;
    int position;
    int total;
    int unsigned low [4];
    int widths [4];
    bit [63:0] word;
    bit [63:0] expected_word;
    int offset;

    pixels = pixels_per_block(fmt);
    size = bytes_per_pixel(fmt);
    channels = channel_count(fmt);
    total = 0;
    for (int c = 0; c < 4; c++) begin
      low[c] = stream_bits(stream, 16 * c, 16);
      widths[c] = stream_bits(stream, 64 + 8 * c, 8);
      if (c >= channels) begin
        expect_equal({what, " absent channel minimum"}, low[c], 0);
        expect_equal({what, " absent channel width"}, widths[c], 0);
      end
      expect_equal({what, " width byte high bits"}, widths[c] >> 5, 0);
      total += widths[c];
    end
    expect_equal({what, " header bits 127:96"}, stream_bits(stream, 96, 32), 0);

    position = 128;
    for (int i = 0; i < pixels; i++) begin
      word = '0;
      offset = 0;
      for (int c = 0; c < channels; c++) begin
        word |= 64'(low[c] + stream_bits(stream, position, widths[c])) << offset;
        position += widths[c];
        offset += channel_width(fmt, c);
      end
      expected_word = '0;
      for (int b = 0; b < size; b++)
        expected_word[8 * b +: 8] = block[i * size + b];
      // alpha of R11G11B10 is dropped, so only its low 32 bits are stored
      expect_equal($sformatf("%s pixel %0d", what, i), word, expected_word);
    end
    expect_equal({what, " size"}, position, 128 + pixels * total);
    for (int b = position; b < 512 * class_number; b++)
      expect_equal({what, " padding"}, stream[b], 0);
    if (class_number > 1)
      expect_equal({what, " smallest class"}, position > 512 * (class_number - 1), 1);
  endtask

  // A block whose channels span exactly the given widths, so P is known
  function automatic void spanning_block(int fmt, int widths [4], output byte unsigned block [256]);
    int pixels;
    int size;
    bit [63:0] word;
    int offset;
    int unsigned low [4];
    int unsigned value;
    pixels = pixels_per_block(fmt);
    size = bytes_per_pixel(fmt);
    foreach (block[i])
      block[i] = 0;
    for (int c = 0; c < channel_count(fmt); c++)
      low[c] = next_random() % (1 << (channel_width(fmt, c) - widths[c]));
    for (int i = 0; i < pixels; i++) begin
      word = '0;
      offset = 0;
      for (int c = 0; c < channel_count(fmt); c++) begin
        if (widths[c] == 0 || i == 0)
          value = low[c];
        else if (i == 1)
          value = low[c] + (1 << widths[c]) - 1;
        else
          value = low[c] + next_random() % (1 << widths[c]);
        word |= 64'(value) << offset;
        offset += channel_width(fmt, c);
      end
      for (int b = 0; b < size; b++)
        block[i * size + b] = word[8 * b +: 8];
    end
  endfunction

  task automatic check_compression();
    byte unsigned block [256];
    bit [1535:0] stream;
    int class_number;
    int widths [4];
    int total;
    int pixels;
    int expected;
    int limit;

    for (int fmt = 0; fmt < 4; fmt++) begin
      pixels = pixels_per_block(fmt);
      for (int trial = 0; trial < 400; trial++) begin
        total = 0;
        for (int c = 0; c < 4; c++) begin
          limit = (c < channel_count(fmt)) ? channel_width(fmt, c) : 0;
          widths[c] = (limit == 0) ? 0 : int'(next_random() % (limit + 1));
          if (trial < 40 && limit > 0)
            widths[c] = (trial % 4 == c) ? limit : 0;
          total += widths[c];
        end
        spanning_block(fmt, widths, block);

        class_number = compress_block(fmt, block, stream);
        if (128 + pixels * total <= 512)
          expected = 1;
        else if (128 + pixels * total <= 1024)
          expected = 2;
        else if (128 + pixels * total <= 1536)
          expected = 3;
        else
          expected = 0;
        expect_equal($sformatf("format %0d class for P = %0d", fmt, total), class_number, expected);
        if (class_number > 0)
          check_decode(fmt, block, stream, class_number, $sformatf("format %0d trial %0d", fmt, trial));
      end
    end
  endtask

  // MODEL BEHAVIOUR

  function automatic export_packet_t config_packet(int target, int opcode, bit [511:0] fields);
    export_packet_t item;
    item.kind = 1;
    item.target = 3'(target);
    item.quad_x = 0;
    item.quad_y = 0;
    item.mask = 0;
    item.data = fields | 512'(opcode);
    return item;
  endfunction

  function automatic export_packet_t target_packet(int target, int fmt, bit compress, int base, int pitch);
    bit [511:0] fields;
    fields = '0;
    fields[5:4] = 2'(fmt);
    fields[8] = compress;
    fields[57:32] = 26'(base);
    fields[76:64] = 13'(pitch);
    return config_packet(target, OPCODE_TARGET, fields);
  endfunction

  function automatic export_packet_t quad_packet(int target, int x, int y, bit [3:0] mask, bit [127:0] pixel);
    export_packet_t item;
    item.kind = 0;
    item.target = 3'(target);
    item.quad_x = 14'(x);
    item.quad_y = 14'(y);
    item.mask = mask;
    item.data = {4{pixel}};
    return item;
  endfunction

  // Eight quads of a constant RGBA16F colour fill one block at (bx, by)
  task automatic fill_half_block(gbuffer_model model, int target, int bx, int by);
    for (int q = 0; q < 8; q++)
      model.packet(quad_packet(target, 4 * bx + q % 4, 2 * by + q / 4, 4'hF, {4{32'h3F80_0000}}));
  endtask

  task automatic check_model();
    gbuffer_model model;
    bit [511:0] fields;
    longint tile_byte;

    // the 25th block evicts the first, which has one covered pixel in part 0
    model = new();
    model.packet(target_packet(0, FORMAT_RGBA8, 0, 'h100, 64));
    for (int b = 0; b < 25; b++)
      model.packet(quad_packet(0, 4 * b, 0, 4'h1, {4{32'h3F00_0000}}));
    expect_equal("eviction bursts", model.predicted.size(), 1);
    expect_equal("eviction address", model.predicted[0].address, 'h100 * 4);
    expect_equal("eviction strobe", model.predicted[0].strobe, 64'hF);
    expect_equal("eviction byte", model.image[longint'('h100) * 256], 128);

    // a compressed constant block is class 1, and FLUSH writes one dword of tile 3
    model = new();
    model.packet(target_packet(5, FORMAT_RGBA16F, 1, 'h200, 16));
    fields = '0;
    fields[59:32] = 28'h1000;
    model.packet(config_packet(0, OPCODE_METADATA_BASE, fields));
    fill_half_block(model, 5, 3, 0);
    expect_equal("class 1 bursts", model.predicted.size(), 1);
    model.packet(config_packet(0, OPCODE_FLUSH, '0));
    expect_equal("write-back bursts", model.predicted.size(), 2);
    expect_equal("write-back address", model.predicted[1].address, 28'h1000 + 1);
    expect_equal("write-back strobe", model.predicted[1].strobe, 64'hF << (32 + 20));
    tile_byte = longint'(28'h1000) * 64 + 32 * 3 + 4 * 5;
    expect_equal("state in memory", model.image[tile_byte], 1);

    // a double error drops the tile, a single error is corrected
    for (int weight = 1; weight <= 2; weight++) begin
      model = new();
      model.packet(target_packet(1, FORMAT_RGBA16F, 1, 'h300, 16));
      fields = '0;
      fields[61:32] = (weight == 1) ? 30'h8 : 30'h2000_0001;
      model.packet(config_packet(0, OPCODE_ECC_INJECT, fields));
      fill_half_block(model, 1, 0, 0);
      fill_half_block(model, 1, 1, 0);
      model.packet(config_packet(0, OPCODE_FLUSH, '0));
      expect_equal($sformatf("weight %0d tile 0 written", weight), model.image.exists(4), weight == 1);
      expect_equal($sformatf("weight %0d tile 1 written", weight), model.image[36], 1);
      expect_equal($sformatf("weight %0d double flag", weight), model.double_flag, weight == 2);
      expect_equal($sformatf("weight %0d single count", weight), model.single_count, weight == 1);
    end

    // a compressed quad waits while the domain is off, and what follows waits behind it
    model = new();
    model.packet(target_packet(2, FORMAT_RGBA16F, 1, 'h400, 16));
    model.power_down();
    model.packet(quad_packet(2, 0, 0, 4'hF, {4{32'h3F80_0000}}));
    model.packet(config_packet(0, OPCODE_FLUSH, '0));
    expect_equal("held while off", model.predicted.size(), 0);
    model.power_up();
    expect_equal("written after power-up", model.predicted.size(), 3);
    expect_equal("partial state written", model.image.exists(8), 1);
    expect_equal("partial state", model.image[8], 0);

    // an ECC_INJECT behind a held quad applies after the power-up only if it was accepted with the domain on
    for (int granted = 0; granted <= 1; granted++) begin
      model = new();
      model.packet(target_packet(2, FORMAT_RGBA16F, 1, 'h400, 16));
      model.power_down();
      model.packet(quad_packet(2, 0, 0, 4'hF, {4{32'h3F80_0000}}));
      fields = '0;
      fields[61:32] = 30'h8;
      model.packet(config_packet(0, OPCODE_ECC_INJECT, fields), granted);
      model.power_up();
      model.packet(config_packet(0, OPCODE_FLUSH, '0));
      expect_equal($sformatf("held ECC_INJECT, granted %0d", granted), model.single_count, granted);
    end
  endtask

  initial begin
    check_conversions();
    check_compression();
    check_model();
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0)
      $display("MODEL CHECK PASS");
    else
      $display("MODEL CHECK FAIL");
    $finish;
  end

endmodule
