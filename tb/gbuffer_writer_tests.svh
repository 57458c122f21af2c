  // SHARED STIMULUS

  function automatic int pick(int values [8], int index);
    return values[index];
  endfunction

  task automatic send_tile(int target, int tile, block_style style, int sender_epoch = -1);
    send_block(target, tile % target_pitch[target], tile / target_pitch[target], style, sender_epoch);
  endtask

  // Full blocks of random targets at random places in the first rows
  task automatic send_random_blocks(int count, int sender_epoch = -1, int first_target = 0, int last_target = 7);
    int target;
    for (int i = 0; i < count; i++) begin
      target = first_target + random_below(last_target - first_target + 1);
      send_block(target, random_below(target_pitch[target]), random_below(4), random_style(target_format[target]), sender_epoch);
    end
  endtask

  // Single quads with random masks over a few blocks of each target
  task automatic send_scattered(int count, int columns, int rows, int sender_epoch = -1, int first_target = 0, int last_target = 7);
    int target;
    int quad;
    bit [3:0] mask;
    for (int i = 0; i < count; i++) begin
      target = first_target + random_below(last_target - first_target + 1);
      quad = random_below(quads_per_block(target_format[target]));
      case (random_below(10))
        0: mask = 4'h0;
        1, 2, 3: mask = 4'hF;
        default: mask = 4'(random_word());
      endcase
      send(block_quad(target, random_below(columns), random_below(rows), quad, mask, plain_style(target_format[target], STYLE_RANDOM)), sender_epoch);
    end
  endtask

  // The bench's own copy of the target records, back at their reset values
  function automatic void forget_targets();
    for (int t = 0; t < 8; t++) begin
      target_format[t] = FORMAT_RGBA8;
      target_compress[t] = 0;
      target_base[t] = 0;
      target_pitch[t] = 0;
    end
  endfunction

  task automatic pulse_reset();
    rst_n = 0;
    tick(5);
    rst_n = 1;
    tick(6);
  endtask

  task automatic expect_flag(bit value, bit expected, string what);
    if (value != expected)
      fail($sformatf("%s is %0d, expected %0d", what, value, expected));
  endtask

  // WORKLOAD

  // Eight RGBA16F targets, quad by quad across the targets, blocks that compress to classes 1 to 3
  task automatic run_workload();
    int tiles;
    int tile;
    longint first;
    real percent;
    block_style styles [8];

    tiles = 192;
    void'($value$plusargs("tiles=%d", tiles));
    for (int t = 0; t < 8; t++)
      configure(t, FORMAT_RGBA16F, 1, (t + 1) << 16, 128);
    set_metadata_base('h40_0000);
    wait_sent();

    // rows of 64 tiles at a pitch of 128, so the third row evicts the first from the cache
    first = accepted;
    rate_from = first + tiles * 8;
    rate_to = first + tiles * 56;
    for (int i = 0; i < tiles; i++) begin
      tile = (i / 64) * 128 + i % 64;
      for (int t = 0; t < 8; t++)
        styles[t] = style_for_class(FORMAT_RGBA16F, 1 + (i + t) % 3);
      for (int q = 0; q < 8; q++)
        for (int t = 0; t < 8; t++)
          send(block_quad(t, tile % 128, tile / 128, q, 4'hF, styles[t]));
    end
    measure_rate(rate_from, rate_to, percent);
    $display("FIGURE export_rate_pct %0.2f", percent);
    $display("FIGURE workload_from_ns %0.1f", rate_from_time);
    $display("FIGURE workload_to_ns %0.1f", rate_to_time);
    flush_and_check("workload");
    if (model.class_count[0] != 0 || model.line_evictions == 0)
      fail("the workload did not compress every block or did not evict cache lines");
  endtask

  // RAW FILL

  task automatic run_raw();
    int tiles;
    int tile;
    longint first;
    real percent;
    block_style style;

    // eight RGBA16F targets: one beat a cycle, the whole port
    tiles = 128;
    void'($value$plusargs("tiles=%d", tiles));
    for (int t = 0; t < 8; t++)
      configure(t, FORMAT_RGBA16F, 0, (t + 1) << 16, 128);
    wait_sent();
    first = accepted;
    rate_from = first + tiles * 8;
    rate_to = first + tiles * 56;
    for (int i = 0; i < tiles; i++) begin
      tile = (i / 64) * 128 + i % 64;
      for (int q = 0; q < 8; q++)
        for (int t = 0; t < 8; t++) begin
          style = plain_style(FORMAT_RGBA16F, STYLE_RANDOM);
          send(block_quad(t, tile % 128, tile / 128, q, 4'hF, style));
        end
    end
    measure_rate(rate_from, rate_to, percent);
    $display("FIGURE raw_rate_pct %0.2f", percent);

    // the 4-byte formats, two targets of each
    for (int t = 0; t < 8; t++)
      configure(t, t % 3, 0, ((t + 1) << 16) + 'h8000, 64);
    wait_sent();
    first = accepted;
    rate_from = first + 512;
    rate_to = first + 32 * 128 - 512;
    for (int i = 0; i < 32; i++)
      for (int q = 0; q < 16; q++)
        for (int t = 0; t < 8; t++) begin
          style = plain_style(target_format[t], STYLE_RANDOM);
          send(block_quad(t, i % 64, i / 64, q, 4'hF, style));
        end
    measure_rate(rate_from, rate_to, percent);
    $display("FIGURE raw_mixed_rate_pct %0.2f", percent);
    if (percent < 99.0)
      fail($sformatf("raw fill of the 4-byte formats ran at %0.2f%% of the export rate", percent));
    flush_and_check("raw");
  endtask

  // FORMATS AND ROUNDING

  // Per target: corner values, random values, and P at each side of every class limit
  task automatic run_formats();
    block_style styles [8][$];
    block_style peaks [4];
    int limits [6];
    int blocks;
    int fmt;

    for (int t = 0; t < 8; t++)
      configure(t, t % 4, t < 4, (t + 1) << 12, 32);
    set_metadata_base('h10_0000);

    for (int t = 0; t < 8; t++) begin
      fmt = t % 4;
      if (fmt == FORMAT_RGBA16F)
        limits = '{12, 13, 28, 29, 44, 45};
      else
        limits = '{6, 7, 14, 15, 22, 23};
      for (int i = 0; i < 3; i++)
        styles[t].push_back(plain_style(fmt, STYLE_CORNER));
      for (int i = 0; i < 2; i++)
        styles[t].push_back(plain_style(fmt, STYLE_RANDOM));
      styles[t].push_back(span_style(fmt, 0));
      foreach (limits[i])
        styles[t].push_back(span_style(fmt, limits[i]));
    end

    // blocks of all eight targets open side by side
    blocks = styles[0].size();
    for (int b = 0; b < blocks; b++)
      for (int q = 0; q < 16; q++)
        for (int t = 0; t < 8; t++)
          if (q < quads_per_block(t % 4))
            send(block_quad(t, b, 1, q, 4'hF, styles[t][b]));
    flush_and_check("formats");
    for (int c = 0; c < 4; c++)
      if (model.class_count[c] == 0)
        fail($sformatf("no block of class %0d was made", c));

    // each channel's maximum and minimum placed at every pixel position, in every format
    for (int position = 0; position < 64; position++) begin
      for (int t = 0; t < 4; t++)
        peaks[t] = source.peak_style(target_format[t], position);
      for (int q = 0; q < 16; q++)
        for (int t = 0; t < 4; t++)
          if (position < pixels_per_block(target_format[t]) && q < quads_per_block(target_format[t]))
            send(block_quad(t, position % 32, 2 + position / 32, q, 4'hF, peaks[t]));
    end
    flush_and_check("channel extremes at every pixel position");

    // block, burst and metadata addresses wrap at the top of the address space
    configure(3, FORMAT_RGBA16F, 1, 'h3FF_FFFE, 8);
    configure(4, FORMAT_RGBA8, 0, 'h3FF_FFFF, 8);
    set_metadata_base('hFFF_FFF0);
    for (int b = 0; b < 4; b++)
      send_block(3, b, 0, style_for_class(FORMAT_RGBA16F, 1 + b % 3));
    for (int b = 5; b < 7; b++)
      send_block(4, b, 0, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
    send_tile(3, 96, style_for_class(FORMAT_RGBA16F, 2));
    flush_and_check("addresses at the top of the address space");
  endtask

  // PARTIAL BLOCKS

  task automatic run_partial();
    int target;
    int bx;
    int by;
    int quad;

    for (int t = 0; t < 8; t++)
      configure(t, pick('{0, 1, 2, 3, 3, 0, 1, 2}, t), pick('{0, 1, 0, 1, 0, 1, 0, 1}, t), (t + 1) << 14, 16);
    set_metadata_base('h20_0000);
    preload_tiles('h20_0000, 0, 64, 6);

    // a partial block on a held uncompressed field, and on a field that a FLUSH wrote out, are not flagged
    send_block(5, 1, 0, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
    send(block_quad(5, 1, 0, 0, 4'h3, plain_style(FORMAT_RGBA8, STYLE_RANDOM)));
    flush();
    send_block(3, 2, 0, style_for_class(FORMAT_RGBA16F, 1));
    flush();
    send(block_quad(3, 2, 0, 5, 4'h9, plain_style(FORMAT_RGBA16F, STYLE_RANDOM)));
    flush_and_check("partial blocks on fields that are not compressed and held");

    // a partial block on a held compressed field is flagged; the config packet closes it
    send_block(1, 3, 0, style_for_class(FORMAT_RGB10A2, 2));
    send(block_quad(1, 3, 0, 6, 4'h5, plain_style(FORMAT_RGB10A2, STYLE_RANDOM)));
    configure(1, FORMAT_RGB10A2, 1, 2 << 14, 16);
    flush_and_check("partial block on a held compressed field");
    if (!model.partial_flag)
      fail("the contract case did not reach the model's flag");

    pulse_reset();

    // scattered quads over 24 blocks a target, so the 24-open rule evicts, with stalls that fill all 32 slots
    for (int t = 0; t < 8; t++)
      configure(t, pick('{3, 0, 1, 2, 0, 3, 2, 1}, t), pick('{1, 0, 1, 0, 1, 0, 1, 1}, t), ((t + 1) << 14) + 'h2000, 16);
    set_metadata_base('h21_0000);
    ready_percent = 80;
    stall_chance = 1;
    stall_longest = 150;
    for (int round = 0; round < 40; round++) begin
      send_scattered(30, 6, 4);

      // two quads of one new block in consecutive cycles
      target = random_below(8);
      bx = 6 + random_below(2);
      by = random_below(4);
      send(block_quad(target, bx, by, 0, 4'hF, plain_style(target_format[target], STYLE_RANDOM)));
      send(block_quad(target, bx, by, 3, 4'hF, plain_style(target_format[target], STYLE_RANDOM)));

      // a quad written twice, the second one wins
      quad = random_below(quads_per_block(target_format[target]));
      send(block_quad(target, bx, by, quad, 4'hF, plain_style(target_format[target], STYLE_RANDOM)));
      send(block_quad(target, bx, by, quad, 4'(random_word()), plain_style(target_format[target], STYLE_CORNER)));

      // only the top quad row of a block, so the lower parts are not sent
      target = random_below(8);
      for (int q = 0; q < 4; q++)
        send(block_quad(target, 8 + random_below(4), random_below(4), q, 4'hF, plain_style(target_format[target], STYLE_RANDOM)));

      // a whole block, compressed where the target asks for it
      target = random_below(8);
      send_block(target, random_below(6), random_below(4), random_style(target_format[target]));
    end
    flush_and_check("partial blocks at random");
    if (model.blocks_evicted == 0 || model.bursts_skipped == 0 || model.partial_blocks == 0)
      fail("the random partial traffic made no eviction, skipped part or partial block");
  endtask

  // ORDERING

  task automatic run_ordering();
    bit sender_done;

    for (int t = 0; t < 8; t++)
      configure(t, pick('{3, 0, 1, 2, 0, 3, 1, 3}, t), pick('{1, 1, 0, 1, 0, 0, 1, 1}, t), (t + 1) << 14, 16);
    set_metadata_base('h30_0000);

    // a config packet right behind a half-covered block of its target
    for (int q = 0; q < 8; q++)
      send(block_quad(2, 0, 0, q, 4'hF, plain_style(FORMAT_RGB10A2, STYLE_RANDOM)));
    configure(2, FORMAT_RGBA16F, 1, (3 << 14) + 'h1000, 16);
    send_block(2, 1, 0, style_for_class(FORMAT_RGBA16F, 2));
    for (int q = 0; q < 4; q++)
      send(block_quad(0, 0, 0, q, 4'hF, plain_style(FORMAT_RGBA16F, STYLE_RANDOM)));
    configure(0, FORMAT_RGBA8, 0, (1 << 14) + 'h1000, 16);
    send_block(0, 1, 0, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
    flush_and_check("config behind a half-covered block");

    // config packets while closed blocks of their targets wait in their slots, behind a full queue
    ready_low = 1;
    sender_done = 0;
    fork
      begin
        for (int b = 0; b < 12; b++)
          send_block(1, b, 1, style_for_class(FORMAT_RGBA8, b % 4));
        for (int b = 0; b < 4; b++)
          send_block(4, b, 1, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
        configure(1, FORMAT_RGBA16F, 0, (2 << 14) + 'h2000, 16);
        configure(4, FORMAT_R11G11B10, 1, (5 << 14) + 'h2000, 16);
        send_block(1, 0, 1, plain_style(FORMAT_RGBA16F, STYLE_RANDOM));
        send_block(4, 0, 1, style_for_class(FORMAT_R11G11B10, 3));
        sender_done = 1;
      end
    join_none
    tick(400);
    ready_low = 0;
    while (!sender_done)
      tick();
    flush_and_check("config with blocks waiting for L2");

    // config and FLUSH directly behind a quad of their target, still in the format pipeline;
    // reserved opcodes in between change nothing
    for (int t = 0; t < 8; t++) begin
      for (int q = 0; q < quads_per_block(target_format[t]); q++) begin
        send(block_quad(t, 2, 2, q, 4'hF, plain_style(target_format[t], STYLE_RANDOM)));
        if (q == 2)
          send(make_control(4 + random_below(12), t, {16{random_word()}}));
      end
      configure(t, (target_format[t] + 1) % 4, !target_compress[t], target_base[t] + 'h800, 16);
      send(block_quad(t, 3, 2, 1, 4'hF, plain_style(target_format[t], STYLE_RANDOM)));
      flush();
      send(block_quad(t, 4, 2, 2, 4'h6, plain_style(target_format[t], STYLE_RANDOM)));
      configure(t, target_format[t], target_compress[t], target_base[t] + 'h800, 16);
    end
    flush_and_check("config and FLUSH behind a quad");

    // a base change with compressed blocks still open, and one closing right before it
    for (int t = 0; t < 8; t++)
      configure(t, pick('{3, 0, 1, 2, 3, 0, 1, 2}, t), 1, ((t + 1) << 14) + 'h3000, 16);
    for (int t = 0; t < 4; t++)
      for (int q = 0; q < 3; q++)
        send(block_quad(t, 8 + t, 2, q, 4'hF, plain_style(target_format[t], STYLE_RANDOM)));
    send_block(5, 12, 2, style_for_class(FORMAT_RGBA8, 1));
    set_metadata_base('h31_0000);
    for (int t = 0; t < 4; t++)
      send_block(t, 8 + t, 2, style_for_class(target_format[t], 1 + t % 3));
    flush_and_check("metadata base change with open blocks");

    // one tile on both sides of a base change, over older states in the new surface
    preload_tiles('h32_0000, 60, 2, 2);
    send_tile(0, 60, style_for_class(FORMAT_RGBA16F, 1));
    set_metadata_base('h32_0000);
    send_tile(3, 60, style_for_class(FORMAT_R11G11B10, 3));
    send_tile(1, 61, style_for_class(FORMAT_RGBA8, 1));
    set_metadata_base('h30_0000);
    send_tile(2, 61, style_for_class(FORMAT_RGB10A2, 2));
    flush_and_check("one tile on both sides of a base change");
  endtask

  // BACK-PRESSURE

  bit background_on = 0;

  // Long L2 stalls now and then, so that all 32 slots fill
  task automatic stall_now_and_then();
    while (background_on) begin
      tick(300 + random_below(600));
      if (!background_on)
        break;
      ready_low = 1;
      tick(100 + random_below(200));
      ready_low = 0;
      ready_percent = 30 + random_below(70);
    end
  endtask

  task automatic run_backpressure();
    bit sender_done;
    real port_use;
    int target;

    for (int t = 0; t < 8; t++)
      configure(t, random_below(4), random_below(2), ((t + 1) << 16) + 'h1000 * seed, 16);
    set_metadata_base('h50_0000 + 'h1000 * seed);
    valid_percent = 85;
    stall_chance = 2;
    stall_longest = 40;
    background_on = 1;
    fork
      stall_now_and_then();
    join_none
    for (int round = 0; round < 24; round++) begin
      send_random_blocks(6);
      send_scattered(40, 16, 4);
      if (random_below(3) == 0) begin
        target = random_below(8);
        configure(target, random_below(4), random_below(2), target_base[target] + 'h100, 16);
      end
      if (random_below(4) == 0)
        flush();
      if (random_below(3) == 0)
        send(make_control(4 + random_below(12), random_below(8), {16{random_word()}}));
    end
    background_on = 0;
    valid_percent = 100;
    stall_chance = 0;
    flush_and_check("random back-pressure");

    // a raw fill against a random L2: after the first long stall the queue stays full, so the port
    // must carry a beat in every cycle that L2 is ready
    for (int t = 0; t < 8; t++)
      configure(t, FORMAT_RGBA16F, 0, ((t + 1) << 16) + 'h8000, 32);
    wait_sent();
    ready_low = 1;
    sender_done = 0;
    fork
      begin
        for (int i = 0; i < 48; i++)
          for (int q = 0; q < 8; q++)
            for (int t = 0; t < 8; t++)
              send(block_quad(t, i % 32, i / 32, q, 4'hF, plain_style(FORMAT_RGBA16F, STYLE_RANDOM)));
        wait_sent();
        sender_done = 1;
      end
    join_none
    tick(250);
    ready_low = 0;
    ready_percent = 80;
    void'($value$plusargs("ready_percent=%d", ready_percent));
    ready_cycles = 0;
    idle_ready_cycles = 0;
    port_beats = 0;
    count_port = 1;
    while (!sender_done)
      tick();
    count_port = 0;
    port_use = 100.0 * real'(port_beats) / real'(ready_cycles);
    $display("FIGURE backpressure_port_use_pct %0.2f", port_use);
    if (idle_ready_cycles != 0)
      fail($sformatf("the write port was idle in %0d of %0d cycles with L2 ready and the queue full", idle_ready_cycles, ready_cycles));
    ready_percent = 100;
    flush_and_check("saturated raw fill against random L2");
  endtask

  // METADATA

  // Blocks of several targets on one tile whose last quads arrive back to back
  task automatic close_together(int tile, int first_target, int last_target, int class_offset);
    block_style styles [8];
    for (int t = first_target; t <= last_target; t++)
      styles[t] = style_for_class(target_format[t], (t + class_offset) % 4);
    for (int q = 0; q < 15; q++)
      for (int t = first_target; t <= last_target; t++)
        if (q < quads_per_block(target_format[t]) - 1)
          send(block_quad(t, tile % 32, tile / 32, q, 4'hF, styles[t]));
    for (int t = first_target; t <= last_target; t++)
      send(block_quad(t, tile % 32, tile / 32, quads_per_block(target_format[t]) - 1, 4'hF, styles[t]));
  endtask

  task automatic configure_metadata_targets(int offset);
    for (int t = 0; t < 8; t++)
      configure(t, (t < 4) ? FORMAT_RGBA16F : FORMAT_RGBA8, 1, ((t + 1) << 15) + offset, 32);
  endtask

  task automatic run_metadata();
    bit sender_done;
    block_style style;

    configure_metadata_targets(0);
    set_metadata_base('h50_0000);
    preload_tiles('h50_0000, 0, 64, 6);
    preload_tiles('h50_0000, 256, 16, 6);

    // eight updates of one tile at the encoder's rate, twice
    close_together(5, 0, 7, 1);
    close_together(5, 0, 7, 2);

    // misses: tiles 5 and 261 share a line and push each other out
    for (int i = 0; i < 3; i++) begin
      close_together(261, 0, 2, i);
      close_together(5, 1, 3, i + 1);
    end

    // tiles 6 and 7 share a metadata burst
    close_together(6, 4, 5, 0);
    close_together(7, 4, 6, 1);
    close_together(6, 6, 7, 2);

    // one field updated again and again
    for (int c = 0; c < 4; c++)
      send_tile(0, 9, style_for_class(FORMAT_RGBA16F, (c + 1) % 4));
    for (int c = 0; c < 4; c++)
      send_tile(4, 9, style_for_class(FORMAT_RGBA8, c));
    flush_and_check("metadata updates");

    // FLUSH and METADATA_BASE right behind blocks whose misses write back, while L2 stalls
    ready_low = 1;
    sender_done = 0;
    fork
      begin
        close_together(5, 0, 3, 1);
        close_together(261, 0, 3, 2);
        flush();
        close_together(6, 4, 7, 3);
        close_together(262, 4, 6, 1);
        set_metadata_base('h52_0000);
        close_together(6, 0, 1, 2);
        close_together(262, 2, 3, 3);
        set_metadata_base('h50_0000);
        sender_done = 1;
      end
    join_none
    tick(300);
    ready_low = 0;
    while (!sender_done)
      tick();
    flush_and_check("FLUSH and METADATA_BASE behind pending write-backs");

    // a single-bit error found by the FLUSH walk
    inject(30'h10);
    send_tile(0, 20, style_for_class(FORMAT_RGBA16F, 1));
    send_tile(1, 21, style_for_class(FORMAT_RGBA16F, 2));
    flush_and_check("single-bit error found by the walk");

    // a single-bit error in a check bit, found by a later update of the tile
    inject(30'h0800_0000);
    send_tile(2, 30, style_for_class(FORMAT_RGBA16F, 3));
    send_tile(3, 31, style_for_class(FORMAT_RGBA16F, 1));
    send_tile(4, 30, style_for_class(FORMAT_RGBA8, 2));
    flush_and_check("single-bit error found by an update");

    // a double-bit error found by a later update: the tile's held fields are lost
    inject(30'h2000_0001);
    send_tile(0, 40, style_for_class(FORMAT_RGBA16F, 2));
    send_tile(1, 41, style_for_class(FORMAT_RGBA16F, 3));
    send_tile(5, 40, style_for_class(FORMAT_RGBA8, 1));
    flush_and_check("double-bit error found by an update");

    // ECC_INJECT with a block of another target still open, which it neither closes nor waits for
    style = style_for_class(FORMAT_RGBA8, 2);
    for (int q = 0; q < 6; q++)
      send(block_quad(4, 12, 0, q, 4'hF, style));
    inject(30'h0000_0200);
    send_tile(1, 13, style_for_class(FORMAT_RGBA16F, 1));
    for (int q = 6; q < 16; q++)
      send(block_quad(4, 12, 0, q, 4'hF, style));
    flush_and_check("ECC_INJECT with a block open");

    // a double-bit error found when another tile evicts the line
    pulse_reset();
    configure_metadata_targets('h4000);
    set_metadata_base('h51_0000);
    preload_tiles('h51_0000, 50, 2, 6);
    preload_tiles('h51_0000, 306, 1, 6);
    inject(30'h0000_0C00);
    send_tile(0, 50, style_for_class(FORMAT_RGBA16F, 1));
    send_tile(2, 51, style_for_class(FORMAT_RGBA16F, 2));
    send_tile(3, 306, style_for_class(FORMAT_RGBA16F, 3));
    flush_and_check("double-bit error found by an eviction");

    // A TARGET right behind an eviction whose write-back finds the burst queue full, with L2 held.
    // The queue is filled with one-burst raw blocks, and one of the fill levels leaves room for the
    // compressed block's own burst but not for the write-back.
    for (int fill = 27; fill <= 33; fill++) begin
      pulse_reset();
      forget_targets();
      configure(0, FORMAT_RGBA8, 1, 'h1_0000, 32);
      configure(4, FORMAT_RGBA8, 0, 'h2_0000, 32);
      set_metadata_base('h53_0000);
      wait_sent();
      tick(300);
      ready_low = 1;
      send_tile(0, 5, style_for_class(FORMAT_RGBA8, 1));
      for (int i = 0; i < fill; i++)
        send(block_quad(4, i % 32, 4 + i / 32, 0, 4'hF, plain_style(FORMAT_RGBA8, STYLE_RANDOM)));
      configure(4, FORMAT_RGBA8, 0, 'h2_0000, 32);
      send_tile(0, 261, style_for_class(FORMAT_RGBA8, 1));
      configure(2, FORMAT_RGBA16F, 0, 'h3_0000, 32);
      tick(200);
      ready_low = 0;
      flush_and_check($sformatf("TARGET behind a write-back that waits for a full burst queue, %0d raw bursts", fill));
    end
  endtask

  // RESETS

  task automatic run_reset();
    int epoch_now;
    int waited;

    // rst_n with req high, in the middle of a burst that L2 stalls, after the partial-overwrite flag is set
    for (int t = 0; t < 8; t++)
      configure(t, pick('{3, 0, 1, 2, 3, 0, 1, 2}, t), t < 3, 'h10_0000 + (t << 12), 16);
    set_metadata_base('h60_0000);
    send_block(1, 0, 0, style_for_class(FORMAT_RGBA8, 1));
    send(block_quad(1, 0, 0, 3, 4'h3, plain_style(FORMAT_RGBA8, STYLE_RANDOM)));
    configure(1, FORMAT_RGBA8, 1, 'h10_0000 + (1 << 12), 16);
    waited = 0;
    while (!err_partial_overwrite && waited < 400) begin
      tick();
      waited++;
    end
    expect_flag(err_partial_overwrite, 1, "err_partial_overwrite before the reset");

    epoch_now = stimulus_epoch;
    fork
      send_random_blocks(60, epoch_now);
    join_none
    tick(150);
    wait_first_beat();
    ready_low = 1;
    l2w_ready = 0;
    rst_n = 0;
    start_epoch();

    // the first packets after the reset find format 0, no compression, base 0 and pitch 0
    forget_targets();
    send_block(6, 40, 0, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
    tick(5);
    ready_low = 0;
    tick(3);
    rst_n = 1;
    for (int t = 0; t < 8; t++)
      configure(t, pick('{0, 3, 2, 1, 3, 2, 1, 0}, t), t > 4, 'h20_0000 + (t << 12), 16);
    tick(12);
    if (half_open && first_epoch != epoch)
      fail("the burst started before the reset was not finished");

    // metadata base 0 until the packet that sets it
    send_tile(7, 1, style_for_class(FORMAT_RGBA8, 2));
    set_metadata_base('h61_0000);
    send_random_blocks(20);
    send_scattered(60, 8, 4);
    flush_and_check("after rst_n with req high");

    // rst_n with req low, with a compressed quad held and raw traffic flowing
    power_down();
    epoch_now = stimulus_epoch;
    fork
      begin
        send_random_blocks(10, epoch_now, 0, 4);
        send(block_quad(5, 3, 3, 0, 4'hF, plain_style(FORMAT_RGBA16F, STYLE_RANDOM)), epoch_now);
        send_random_blocks(10, epoch_now, 0, 4);
      end
    join_none
    tick(40 + random_below(60));
    rst_n = 0;
    start_epoch();
    for (int t = 0; t < 8; t++)
      configure(t, pick('{1, 2, 3, 0, 3, 0, 1, 2}, t), t == 7 || t == 4, 'h30_0000 + (t << 12), 16);
    tick(6);
    rst_n = 1;
    set_metadata_base('h62_0000);
    send_random_blocks(6, -1, 0, 3);

    // the compressed block waits for the domain, and the raw blocks behind it wait too
    fork
      begin
        send_block(7, 1, 1, style_for_class(FORMAT_R11G11B10, 2));
        send_random_blocks(4, -1, 0, 3);
      end
    join_none
    tick(200);
    expect_flag(pwr_dcc_ack, 0, "pwr_dcc_ack after a reset with req low");
    power_up();
    wait_sent();
    send_random_blocks(10);
    flush_and_check("after rst_n with req low");

    // por_n alone, in the middle of a stalled burst; L2 becomes ready while por_n is still low
    for (int t = 0; t < 8; t++)
      configure(t, pick('{3, 3, 0, 1, 2, 3, 0, 3}, t), t % 2, 'h40_0000 + (t << 12), 16);
    set_metadata_base('h63_0000);
    wait_sent();
    epoch_now = stimulus_epoch;
    fork
      send_random_blocks(40, epoch_now);
    join_none
    tick(100);
    wait_first_beat();
    ready_low = 1;
    l2w_ready = 0;
    por_n = 0;
    start_epoch();
    for (int t = 0; t < 8; t++)
      configure(t, pick('{2, 3, 3, 0, 1, 3, 0, 3}, t), t % 3 == 0, 'h50_0000 + (t << 12), 16);
    tick(3);
    ready_low = 0;
    tick(7);
    por_n = 1;
    tick(4);
    set_metadata_base('h64_0000);
    send_random_blocks(20);
    flush_and_check("after por_n");
    if (dropped_halves == 0)
      fail("por_n did not cut a started burst, so the case was not reached");
  endtask

  // POWER

  task automatic run_power();
    int epoch_now;
    bit sender_done;
    longint first;
    real percent;
    int quad_event;
    longint ack_cycle;
    longint accept_cycle;
    bit last_off_reached;
    bit first_on_reached;

    for (int t = 0; t < 8; t++)
      configure(t, pick('{3, 0, 1, 2, 3, 0, 1, 2}, t), t < 4, (t + 1) << 16, 32);
    set_metadata_base('h70_0000);
    preload_tiles('h70_0000, 0, 96, 6);

    // traffic, then open compressed blocks at the power-down
    send_random_blocks(30);
    for (int t = 0; t < 4; t++)
      for (int q = 0; q < 3; q++)
        send(block_quad(t, 20 + t, 1, q, 4'hF, plain_style(target_format[t], STYLE_RANDOM)));
    send_random_blocks(4, -1, 4, 7);
    wait_sent();
    sender_done = 0;
    fork
      begin
        send_random_blocks(30, -1, 4, 7);
        sender_done = 1;
      end
    join_none
    tick(5);
    power_down();
    while (!sender_done)
      tick();

    // raw fill with the domain off
    wait_sent();
    first = accepted;
    rate_from = first + 64;
    rate_to = first + 448;
    for (int i = 0; i < 64; i++)
      send_block(4, i % 32, 2 + i / 32, plain_style(FORMAT_RGBA16F, STYLE_RANDOM));
    measure_rate(rate_from, rate_to, percent);
    $display("FIGURE raw_off_rate_pct %0.2f", percent);
    if (percent < 99.0)
      fail($sformatf("raw fill with the domain off ran at %0.2f%% of the export rate", percent));

    // FLUSH and METADATA_BASE while off complete
    send_scattered(20, 8, 4, -1, 4, 7);
    flush_and_check("FLUSH while the domain is off");
    set_metadata_base('h71_0000);
    send_random_blocks(4, -1, 4, 7);
    flush_and_check("METADATA_BASE while the domain is off");

    // ECC_INJECT while off has no effect
    inject(30'h0000_0100);
    wait_sent();

    // a compressed quad waits at the head, and the packets behind it wait too
    forbid_first = longint'(target_base[5]) * 4;
    forbid_last = forbid_first + 4 * 'h1_0000 - 1;
    forbid_active = 1;
    fork
      begin
        send(block_quad(0, 0, 3, 0, 4'hF, plain_style(FORMAT_RGBA16F, STYLE_RANDOM)));
        send_block(5, 5, 3, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
        send_block(5, 6, 3, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
      end
    join_none
    tick(200);
    power_up();
    forbid_active = 0;
    wait_sent();
    send_block(0, 1, 3, style_for_class(FORMAT_RGBA16F, 2));
    send_tile(1, 70, style_for_class(FORMAT_RGBA8, 1));
    send_random_blocks(20);
    flush_and_check("after power-up");

    // a double-bit error found by the power-down walk stays flagged through the power cycle
    inject(30'h0000_0006);
    send_tile(0, 3, style_for_class(FORMAT_RGBA16F, 1));
    send_tile(1, 4, style_for_class(FORMAT_RGBA8, 2));
    send_random_blocks(2, -1, 4, 7);
    wait_sent();
    tick(40);
    power_down();
    tick(4);
    expect_flag(err_ecc_double, 1, "err_ecc_double after a double-bit error in the power-down walk");
    tick(50);
    power_up();
    tick(30);
    expect_flag(err_ecc_double, 1, "err_ecc_double after the power cycle");
    send_random_blocks(10);
    flush_and_check("double-bit error before a power-down");

    // a power-down right behind the quad that completes a compressed block
    for (int q = 0; q < 7; q++)
      send(block_quad(2, 9, 2, q, 4'hF, plain_style(FORMAT_RGB10A2, STYLE_RANDOM)));
    wait_sent();
    tick(20);
    send(block_quad(2, 9, 2, 7, 4'hF, plain_style(FORMAT_RGB10A2, STYLE_RANDOM)));
    wait_sent();
    quad_event = history.events.size() - 1;
    pwr_dcc_req = 0;
    allow_alternative(history.events.size(), quad_event);
    send_random_blocks(6, -1, 4, 7);
    power_down();
    tick(20);
    power_up();
    send_random_blocks(10);
    flush_and_check("power-down right behind a compressed quad");

    // a mask that no state word took before a power-down is dropped
    inject(30'h0000_0200);
    wait_sent();
    tick(20);
    power_down();
    tick(4);
    power_up();
    send_tile(0, 190, style_for_class(FORMAT_RGBA16F, 1));
    send_tile(1, 191, style_for_class(FORMAT_RGBA8, 1));
    flush_and_check("ECC_INJECT left armed at a power-down");

    // ECC_INJECT accepted in each cycle around the rise of pwr_dcc_ack
    // Each power-up is followed by two compressed tiles. A mask that was wrongly kept flips a bit of
    // the first one, and the next walk reads it as a single-bit error.
    last_off_reached = 0;
    first_on_reached = 0;
    for (int offset = 0; offset < 16; offset++) begin
      power_down();
      tick(4);
      pwr_dcc_req = 1;
      fork
        begin
          wait (pwr_dcc_ack);
          ack_cycle = cycle;
        end
      join_none
      tick(6 + offset);
      inject(30'd1 << offset);
      wait_sent();
      accept_cycle = cycle;
      power_up();
      $display("ECC_INJECT accepted %0d cycles after the rise of pwr_dcc_ack", accept_cycle - ack_cycle);
      if (accept_cycle == ack_cycle)
        last_off_reached = 1;
      if (accept_cycle == ack_cycle + 1)
        first_on_reached = 1;
      send_tile(0, 200 + 2 * offset, style_for_class(FORMAT_RGBA16F, 1));
      send_tile(1, 201 + 2 * offset, style_for_class(FORMAT_RGBA8, 1));
      wait_sent();
      tick(40);
    end
    flush_and_check("ECC_INJECT around the power-up");
    if (!last_off_reached || !first_on_reached)
      fail("no ECC_INJECT was accepted in the last cycle before or the first cycle after the rise of pwr_dcc_ack, so the case was not reached");
  endtask

  // ECC_INJECT AGAINST RESET AND POWER-DOWN

  // Target 0 compressed, target 4 raw, both RGBA8 at a pitch of 32 blocks
  task automatic inject_targets();
    configure(0, FORMAT_RGBA8, 1, 'h1_0000, 32);
    configure(4, FORMAT_RGBA8, 0, 'h2_0000, 32);
    set_metadata_base('h7C_0000);
  endtask

  task automatic inject_start();
    pwr_dcc_req = 1;
    pulse_reset();
    forget_targets();
    inject_targets();
    wait_sent();

    // the walk of the empty cache behind METADATA_BASE takes a cycle a line
    tick(300);
  endtask

  // Three quads of a compressed block, which stays open until the power-down closes it
  task automatic open_compressed_block(int bx, int by);
    for (int q = 0; q < 3; q++)
      send(block_quad(0, bx, by, q, 4'hF, plain_style(FORMAT_RGBA8, STYLE_RANDOM)));
    wait_sent();
    tick(40);
  endtask

  task automatic power_cycle();
    power_down();
    tick(4);
    power_up();
  endtask

  task automatic run_inject();
    longint accept;
    longint first_accept;
    longint last_accept;
    bit seen [int];
    bit stalled;
    longint stall_start;
    int waited;
    int steps;
    int quad_event;
    int held_bit;

    // accepted in each cycle of the domain reset after rst_n with req high, and a few after
    first_accept = 1000;
    last_accept = 0;
    for (int offset = 0; offset < 24; offset++) begin
      rst_n = 0;
      forget_targets();
      tick(4);
      rst_n = 1;
      tick(offset);
      inject(30'd1 << offset);
      wait_sent();
      accept = accept_cycle - release_edge;
      if (accept < first_accept)
        first_accept = accept;
      if (accept > last_accept)
        last_accept = accept;
      inject_targets();
      send_tile(0, 40 + offset, style_for_class(FORMAT_RGBA8, 1));
      flush_and_check($sformatf("ECC_INJECT accepted %0d cycles after rst_n rose with req high", accept));
    end
    if (first_accept > 4 || last_accept < 20)
      fail($sformatf("ECC_INJECT accepted %0d to %0d cycles after rst_n rose, which misses the domain reset or the cycles after it",
                     first_accept, last_accept));

    // accepted from eight cycles before to three after the first edge that samples req low, with
    // one compressed block open, which the power-down's first update closes
    for (int offset = -8; offset <= 3; offset++) begin
      inject_start();
      open_compressed_block(8, 1 + offset + 8);
      fork
        begin
          tick(8);
          inject(30'd1 << (offset + 8));
        end
        begin
          tick(9 - offset);
          pwr_dcc_req = 0;
        end
      join
      wait_sent();
      tick(2);
      accept = accept_cycle - request_fall;
      seen[int'(accept)] = 1;
      power_cycle();
      flush_and_check($sformatf("ECC_INJECT accepted %0d cycles from the fall of pwr_dcc_req", accept));
    end
    if (!seen.exists(-1) || !seen.exists(0) || !seen.exists(1))
      fail("no ECC_INJECT was accepted in the cycle before, at or after the fall of pwr_dcc_req, so the case was not reached");

    // in the skid buffer behind a TARGET that waits for L2 when the request falls
    for (int variant = 0; variant < 3; variant++) begin
      inject_start();
      open_compressed_block(9, 0);
      ready_low = 1;
      for (int b = 0; b < 12; b++)
        send_block(4, b, 3, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
      configure(4, FORMAT_RGBA8, 0, 'h2_0000, 32);
      inject(30'h0000_0040 << variant);
      wait_sent();
      tick(10 * variant);
      pwr_dcc_req = 0;
      tick(20 + 30 * variant);
      ready_low = 0;
      power_cycle();
      flush_and_check($sformatf("ECC_INJECT behind a TARGET that waits for L2, request falling %0d cycles after it", 10 * variant));
    end

    // accepted while off behind a held compressed quad: no effect after the power-up
    inject_start();
    power_down();
    tick(4);
    send(block_quad(0, 12, 2, 0, 4'hF, plain_style(FORMAT_RGBA8, STYLE_RANDOM)));
    inject(30'h0000_2000);
    wait_sent();
    tick(20);
    power_up();
    send_tile(0, 77, style_for_class(FORMAT_RGBA8, 1));
    flush_and_check("ECC_INJECT accepted while off behind a held compressed quad");

    // behind a compressed quad that the power-down holds. The pipeline is stalled by one-quad raw
    // blocks against a held L2, then moved on one burst at a time until both packets are in.
    // Tiles 74 and 75 hold older states, so the double-bit mask shows which update took it.
    inject_start();
    preload_tiles('h7C_0000, 74, 2, 6);
    ready_low = 1;
    stalled = 0;
    stall_start = accepted;
    for (int i = 0; i < 200 && !stalled; i++) begin
      send(block_quad(4, i % 32, 4 + i / 32, 0, 4'hF, plain_style(FORMAT_RGBA8, STYLE_RANDOM)));
      waited = 0;
      while ((send_queue.size() > 0 || driving) && waited < 40) begin
        tick();
        waited++;
      end
      stalled = waited >= 40;
    end
    if (!stalled)
      fail("the export port did not stall against a held L2");
    $display("cycle %0d: export port stalled after %0d one-quad blocks", cycle, accepted - stall_start);
    send(block_quad(0, 10, 2, 0, 4'hF, plain_style(FORMAT_RGBA8, STYLE_RANDOM)));
    inject(30'h0000_0005);
    steps = 0;
    while ((send_queue.size() > 0 || driving) && steps < 40) begin
      ready_grant = 2;
      tick(16);
      steps++;
    end
    quad_event = history.events.size() - 2;
    if (history.events[quad_event].kind != EVENT_PACKET || history.events[quad_event].item.kind != 0
        || history.events[quad_event].item.target != 0)
      fail("the compressed quad was not accepted right before the ECC_INJECT");
    pwr_dcc_req = 0;
    allow_alternative(history.events.size(), quad_event);
    held_bit = history.moved.size() - 1;
    tick(30);
    ready_low = 0;
    power_cycle();
    send_tile(0, 75, style_for_class(FORMAT_RGBA8, 1));
    flush_and_check("ECC_INJECT behind a compressed quad that the power-down holds");
    foreach (readings[i])
      if (!readings[i][held_bit])
        fail("the power-down did not hold the compressed quad, so the case was not reached");
  endtask

  // MEMORY SELF-TEST

  task automatic start_self_test(string label);
    int waited;
    bist_start = 1;
    waited = 0;
    while (bist_done && waited < 16) begin
      tick();
      waited++;
    end
    if (bist_done)
      fail($sformatf("%s: bist_done did not fall when the run started", label));
    tick(2);
    bist_start = 0;
  endtask

  task automatic finish_self_test(bit [11:0] expected, string label);
    int waited;
    waited = 0;
    while (!bist_done && waited < 200000) begin
      tick();
      waited++;
      if (l2w_valid)
        fail($sformatf("%s: l2w_valid is high during the self-test", label));
    end
    if (!bist_done)
      fail($sformatf("%s: bist_done did not rise", label));
    $display("%s: self-test took %0d cycles, bist_fail %03h", label, waited, bist_fail);
    if (bist_fail != expected)
      fail($sformatf("%s: bist_fail is %03h, expected %03h", label, bist_fail, expected));
  endtask

  task automatic run_self_test(bit [11:0] expected, string label);
    start_self_test(label);
    finish_self_test(expected, label);
  endtask

  // A stuck cell in one macro must set that macro's bit of bist_fail and no other
  task automatic run_self_test_stuck(string macro, int word, int bit_index, bit value, int fail_bit);
    sram_faults_pkg::stuck_instance = macro;
    sram_faults_pkg::stuck_word = word;
    sram_faults_pkg::stuck_bit = bit_index;
    sram_faults_pkg::stuck_value = value;
    run_self_test(12'd1 << fail_bit, $sformatf("self-test with bit %0d of word %0d stuck at %0d in %s", bit_index, word, value, macro));
    sram_faults_pkg::stuck_instance = "";
  endtask

  task automatic run_bist();
    tick(10);
    run_self_test(12'h000, "self-test with both domains on");

    // the last result stays valid, and the DCC macros read as failing once their domain is off
    power_down();
    tick(4);
    if (!bist_done || bist_fail != 12'h300)
      fail($sformatf("with the domain off after a passing run, bist_done is %0d and bist_fail %03h, expected 1 and 300", bist_done, bist_fail));
    run_self_test(12'h300, "self-test with the domain off");

    // Test mode clocks the DCC collars with the domain off. The first run drops test mode part way
    // through and leaves those collars in the middle of a run, so the second run passes only if it
    // clocks them from its start.
    test_mode = 1;
    tick(4);
    start_self_test("self-test that leaves test mode");
    tick(1500);
    test_mode = 0;
    finish_self_test(12'h300, "self-test that leaves test mode");
    test_mode = 1;
    tick(4);
    run_self_test(12'h000, "self-test in test mode with the domain off");
    test_mode = 0;
    tick(4);
    if (bist_fail != 12'h300)
      fail($sformatf("after test mode with the domain off, bist_fail is %03h, expected 300", bist_fail));
    power_up();

    // a stuck cell in one macro of each kind, with the domain on
    run_self_test_stuck("u_bank5.u_macro", 101, 37, 0, 5);
    run_self_test_stuck("u_tag_ram.u_macro", 200, 30, 1, 8);
    run_self_test_stuck("u_data_queue.u_macro", 45, 211, 0, 10);
    run_self_test_stuck("u_addr_queue.u_macro", 19, 6, 1, 11);

    pulse_reset();
    for (int t = 0; t < 8; t++)
      configure(t, t % 4, t % 2, (t + 1) << 16, 16);
    set_metadata_base('h78_0000);
    send_random_blocks(12);
    flush_and_check("after the self-tests");
  endtask

  // ORDER OF EFFECTS

  task automatic run_order();
    int tile;
    int total;
    block_style style;
    longint first;
    real percent;
    bit sender_done;

    // A raw fill of eight RGBA16F targets in quad rows across surfaces three blocks wide, so that
    // 24 blocks are open and the bursts of each block row leave while the next row opens its blocks.
    // A quad that merges into an open block does not wait for a free slot.
    for (int t = 0; t < 8; t++)
      configure(t, FORMAT_RGBA16F, 0, (t + 8) << 16, 3);
    wait_sent();
    total = 16 * 2 * 12 * 8;
    first = accepted;
    rate_from = first + 384;
    rate_to = first + total - 192;
    for (int qy = 0; qy < 32; qy++)
      for (int qx = 0; qx < 12; qx++)
        for (int t = 0; t < 8; t++)
          send(block_quad(t, qx / 4, qy / 2, 4 * (qy % 2) + qx % 4, 4'hF, plain_style(FORMAT_RGBA16F, STYLE_RANDOM)));
    measure_rate(rate_from, rate_to, percent);
    $display("FIGURE raw_raster_rate_pct %0.2f", percent);
    if (percent < 99.0)
      fail($sformatf("raw fill of eight RGBA16F targets in quad rows ran at %0.2f%% of the export rate", percent));
    flush_and_check("raw fill in quad rows");

    // ECC_INJECT right behind the quad that completes a compressed block, or up to three cycles
    // later, with that quad at each of four phases. The block's update comes first, so the two-bit
    // mask lands on the next update, of another target in the same tile, and the walk drops the
    // tile's fields.
    for (int fmt = 0; fmt < 4; fmt++) begin
      configure(0, fmt, 1, 'h1_0000, 32);
      configure(1, fmt, 1, 'h2_0000, 32);
      set_metadata_base('h60_0000 + 'h1000 * fmt);
      for (int step = 0; step < 16; step++) begin
        style = style_for_class(fmt, 1 + step % 3);
        tile = step;
        for (int q = 0; q < quads_per_block(fmt) - 1; q++)
          send(block_quad(0, tile % 32, tile / 32, q, 4'hF, style));
        wait_sent();
        tick(step % 4);
        send(block_quad(0, tile % 32, tile / 32, quads_per_block(fmt) - 1, 4'hF, style));
        if (step >= 4) begin
          wait_sent();
          tick(step / 4 - 1);
        end
        inject(30'h0000_0003 << step);
        send_block(1, tile % 32, tile / 32, style_for_class(fmt, 2));
        flush_and_check($sformatf("ECC_INJECT behind the quad that completes a block of format %0d, case %0d", fmt, step));
      end
    end

    // Writes of the same bytes from the raw path and from the encoder: target 2 with compression and
    // target 3 without, on one surface. L2 keeps the block closed last. The encoder's blocks do not
    // fit, so they are written as four full bursts.
    configure(2, FORMAT_RGBA8, 1, 'h3_0000, 32);
    configure(3, FORMAT_RGBA8, 0, 'h3_0000, 32);
    configure(4, FORMAT_RGBA8, 0, 'h4_0000, 32);
    for (int b = 0; b < 4; b++) begin
      send_block(2, b, 0, style_for_class(FORMAT_RGBA8, 0));
      send_block(3, b, 0, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
    end
    flush_and_check("a raw block right behind the encoder's block at the same address");

    // the raw block first, behind raw blocks of another target that a held L2 keeps waiting
    ready_low = 1;
    sender_done = 0;
    fork
      begin
        for (int b = 0; b < 12; b++)
          send_block(4, b, 2, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
        for (int b = 8; b < 10; b++) begin
          send_block(3, b, 0, plain_style(FORMAT_RGBA8, STYLE_RANDOM));
          send_block(2, b, 0, style_for_class(FORMAT_RGBA8, 0));
        end
        sender_done = 1;
      end
    join_none
    tick(400);
    ready_low = 0;
    while (!sender_done)
      tick();
    flush_and_check("the encoder's block behind a raw block at the same address and a raw backlog");
  endtask
