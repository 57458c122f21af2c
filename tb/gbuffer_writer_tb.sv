`timescale 1ns/1ps

module gbuffer_writer_tb;
  import gbuffer_model_pkg::*;
  import gbuffer_writer_tb_pkg::*;

  // CLOCK
  real period_ns = 0.943;
  bit clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  reg rst_n = 0;
  reg por_n = 0;
  reg exp_valid = 0;
  wire exp_ready;
  reg exp_kind = 0;
  reg [2:0] exp_target = 0;
  reg [13:0] exp_quad_x = 0;
  reg [13:0] exp_quad_y = 0;
  reg [3:0] exp_pixel_mask = 0;
  reg [511:0] exp_data = 0;
  wire l2w_valid;
  reg l2w_ready = 1;
  wire [27:0] l2w_addr;
  wire [255:0] l2w_data;
  wire [31:0] l2w_strobe;
  wire l2w_last;
  reg pwr_dcc_req = 1;
  wire pwr_dcc_ack;
  wire err_ecc_single;
  wire err_ecc_double;
  wire err_partial_overwrite;
  reg test_mode = 0;
  reg scan_en = 0;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;
  reg bist_start = 0;
  wire bist_done;
  wire [11:0] bist_fail;

  gbuffer_writer dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_kind(exp_kind),
    .exp_target(exp_target),
    .exp_quad_x(exp_quad_x),
    .exp_quad_y(exp_quad_y),
    .exp_pixel_mask(exp_pixel_mask),
    .exp_data(exp_data),
    .l2w_valid(l2w_valid),
    .l2w_ready(l2w_ready),
    .l2w_addr(l2w_addr),
    .l2w_data(l2w_data),
    .l2w_strobe(l2w_strobe),
    .l2w_last(l2w_last),
    .pwr_dcc_req(pwr_dcc_req),
    .pwr_dcc_ack(pwr_dcc_ack),
    .err_ecc_single(err_ecc_single),
    .err_ecc_double(err_ecc_double),
    .err_partial_overwrite(err_partial_overwrite),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint max_cycles = 400000;
  int errors = 0;
  random_source random = new(1);
  stimulus source = new(random);
  write_log written = new();

  function automatic int unsigned random_word();
    return random.word();
  endfunction

  function automatic int random_below(int limit);
    return random.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return random.chance(percent);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void stop_run(string reason);
    if (reason != "")
      $display("ERROR: cycle %0d: %s", cycle, reason);
    $display("test %s seed %0d: %0d cycles, %0d errors", test_name, seed, cycle, errors);
    if (errors == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors + (reason != ""));
    $finish;
  endfunction

  // MODEL AND ITS INPUT HISTORY
  gbuffer_model model = new();
  model_history history = new(model);

  // Readings of the stream that still match what L2 saw, as sets of allowed alternatives
  int readings [$] = '{0};

  function automatic void record_event(event_kind_t kind, export_packet_t item, bit request);
    history.record(kind, item, request);
  endfunction

  // EXPORT DRIVER
  typedef struct {
    export_packet_t item;
    int epoch;
  } queued_t;

  queued_t send_queue [$];
  queued_t current;
  bit driving = 0;
  int stimulus_epoch = 0;
  int valid_percent = 100;
  longint accepted = 0;
  longint accept_cycle = 0;          // edge that took the last packet
  int export_wait = 0;
  int export_wait_limit = 12000;
  longint rate_from = -1;
  longint rate_to = -1;
  longint rate_from_cycle = 0;
  longint rate_to_cycle = 0;
  realtime rate_from_time = 0;
  realtime rate_to_time = 0;

  // L2 SLAVE
  bit half_open = 0;
  bit [27:0] first_address = 0;
  bit [255:0] first_data = 0;
  bit [31:0] first_strobe = 0;
  int first_epoch = 0;
  longint first_cycle = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  bit [316:0] previous_beat = 0;
  longint beats = 0;
  longint bursts = 0;
  longint empty_bursts = 0;
  longint dropped_halves = 0;
  int ready_percent = 100;
  bit ready_low = 0;
  int stall_chance = 0;
  int stall_longest = 0;
  int stall_left = 0;
  int ready_grant = 0;             // cycles of L2 ready given while ready_low holds it off
  bit count_port = 0;
  bit [7:0] ready_history = 0;
  longint ready_cycles = 0;
  longint idle_ready_cycles = 0;
  longint port_beats = 0;
  bit forbid_active = 0;
  longint forbid_first = 0;
  longint forbid_last = 0;

  // RESET, POWER AND FLAG TRACKING
  bit checks_on = 0;
  bit in_reset = 1;
  longint reset_edge = 0;
  longint release_edge = 0;
  longint por_edge = 0;
  bit ready_pending = 0;
  int epoch = 0;
  bit previous_request = 1;
  bit previous_ack = 0;
  bit request_rose = 0;
  longint request_rise = 0;
  longint request_fall = 0;
  bit previous_double = 0;
  bit previous_partial = 0;
  int single_pulses = 0;

  // MONITORS, ONE PROCESS IN A FIXED ORDER
  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles)
      stop_run("watchdog: the run did not end in time");
    if (errors >= 200)
      stop_run("too many errors");
    watch_resets();
    watch_power();
    watch_flags();
    watch_export();
    watch_write_port();
  end

  function automatic void watch_resets();
    export_packet_t none;
    bit now;
    none = '{default: 0};
    now = !rst_n || !por_n;

    if (now && !in_reset) begin
      reset_edge = cycle;
      if (!por_n)
        por_edge = cycle;
      if (checks_on) begin
        written.index_predictions(model, epoch);
        if (written.unpredicted.size() > 0)
          fail($sformatf("%0d bursts before the reset match no block, the first at %07h", written.unpredicted.size(),
                         written.unpredicted[0].burst.address));
        written.restart();
        epoch++;
        record_event(EVENT_RESET, none, pwr_dcc_req);
        record_event(EVENT_CLEAR, none, 0);
        single_pulses = 0;
      end
    end

    if (!now && in_reset) begin
      release_edge = cycle;
      ready_pending = 1;
      if (!checks_on) begin
        checks_on = 1;
        record_event(EVENT_RESET, none, pwr_dcc_req);
      end
    end

    // exp_ready is a flop fed by the raw reset, so it is low from the second edge of a reset
    if (checks_on && now && cycle > reset_edge && exp_ready)
      fail("exp_ready is high during reset");
    if (checks_on && !now && ready_pending && cycle > release_edge) begin
      if (exp_ready)
        ready_pending = 0;
      else if (cycle > release_edge + 4) begin
        fail("exp_ready did not rise within 4 cycles of the reset's end");
        ready_pending = 0;
      end
    end
    in_reset = now;
  endfunction

  function automatic void watch_power();
    export_packet_t none;
    none = '{default: 0};
    if (checks_on) begin
      if (pwr_dcc_ack && !previous_ack && !pwr_dcc_req)
        fail("pwr_dcc_ack rose while pwr_dcc_req is low");
      if (!pwr_dcc_ack && previous_ack && pwr_dcc_req)
        fail("pwr_dcc_ack fell while pwr_dcc_req is high");
      if (previous_request && !pwr_dcc_req)
        request_fall = cycle;
      if (!in_reset && previous_request && !pwr_dcc_req && model.domain_on)
        record_event(EVENT_POWER_DOWN, none, 0);
      if (!in_reset && pwr_dcc_ack && !previous_ack && !model.domain_on)
        record_event(EVENT_POWER_UP, none, 1);

      // the domain spends 16 cycles in reset before its clamps open and ack rises
      if (request_rose && pwr_dcc_ack && !previous_ack) begin
        $display("cycle %0d: pwr_dcc_ack rose %0d cycles after pwr_dcc_req", cycle, cycle - request_rise);
        if (cycle - request_rise < 16)
          fail($sformatf("pwr_dcc_ack rose %0d cycles after pwr_dcc_req, before the 16 cycles of domain reset", cycle - request_rise));
        request_rose = 0;
      end
      if (in_reset)
        request_rose = 0;
      else if (pwr_dcc_req && !previous_request) begin
        request_rose = 1;
        request_rise = cycle;
      end
    end
    previous_request = pwr_dcc_req;
    previous_ack = pwr_dcc_ack;
  endfunction

  function automatic void watch_flags();
    if (checks_on && !in_reset && cycle == release_edge + 4) begin
      if (err_ecc_double || err_partial_overwrite)
        fail("a sticky error flag is still set after reset");
    end
    if (checks_on && !in_reset && cycle > release_edge + 4) begin
      if (err_ecc_single)
        single_pulses++;
      if (err_ecc_double && !previous_double && !model.double_flag)
        fail("err_ecc_double set with no double-bit error behind it");
      if (err_partial_overwrite && !previous_partial && !model.partial_flag)
        fail("err_partial_overwrite set with no partial block on a compressed field");
      if (previous_double && !err_ecc_double)
        fail("err_ecc_double cleared without a reset");
      if (previous_partial && !err_partial_overwrite)
        fail("err_partial_overwrite cleared without a reset");
    end
    previous_double = err_ecc_double;
    previous_partial = err_partial_overwrite;
  endfunction

  function automatic void watch_export();
    if (exp_valid && exp_ready) begin
      if (!checks_on || in_reset) begin
        // taken in the first edge of a reset and discarded, so the packet is offered again
        if (checks_on && cycle > reset_edge)
          fail("export packet accepted during reset");
      end else begin
        record_event(EVENT_PACKET, current.item, 0);
        accepted++;
        accept_cycle = cycle;
        driving = 0;
        if (accepted == rate_from) begin
          rate_from_cycle = cycle;
          rate_from_time = $realtime;
        end
        if (accepted == rate_to) begin
          rate_to_cycle = cycle;
          rate_to_time = $realtime;
        end
      end
    end

    if (in_reset && driving && current.epoch < stimulus_epoch)
      driving = 0;

    if (driving && !exp_ready && !in_reset)
      export_wait++;
    else
      export_wait = 0;
    if (export_wait > export_wait_limit)
      stop_run($sformatf("watchdog: export port held off for %0d cycles", export_wait));

    if (!driving && send_queue.size() > 0 && chance(valid_percent)) begin
      current = send_queue.pop_front();
      driving = 1;
    end
    exp_valid <= driving;
    if (driving) begin
      exp_kind <= current.item.kind;
      exp_target <= current.item.target;
      exp_quad_x <= current.item.quad_x;
      exp_quad_y <= current.item.quad_y;
      exp_pixel_mask <= current.item.mask;
      exp_data <= current.item.data;
    end
  endfunction

  function automatic void watch_write_port();
    bit [316:0] beat;
    beat = {l2w_addr, l2w_data, l2w_strobe, l2w_last};

    if (checks_on) begin
      if (previous_valid && !previous_ready && por_n) begin
        if (!l2w_valid)
          fail("l2w_valid fell before L2 took the beat");
        else if (beat != previous_beat)
          fail("write beat changed while L2 was not ready");
      end
      if (!por_n && cycle >= por_edge + 2 && l2w_valid)
        fail("l2w_valid is high while por_n is low");
      if (in_reset && por_n && cycle >= reset_edge + 2 && l2w_valid && !(half_open && l2w_last))
        fail("write beat offered during reset with no burst started before it");
      if (half_open && first_cycle == cycle - 1 && !l2w_valid && por_n)
        fail("the second beat was not offered right after the first");
      if (l2w_valid && l2w_ready)
        take_beat();
      if (!por_n && half_open && cycle > por_edge) begin
        half_open = 0;
        dropped_halves++;
      end
      if (count_port) begin
        if (l2w_ready)
          ready_cycles++;
        if (l2w_ready && !l2w_valid) begin
          idle_ready_cycles++;
          if (idle_ready_cycles <= 5)
            $display("cycle %0d: write port idle with L2 ready; L2 ready in the 8 cycles before: %08b, beats so far %0d",
                     cycle, ready_history, beats);
        end
        if (l2w_ready && l2w_valid)
          port_beats++;
      end
      ready_history = {ready_history[6:0], l2w_ready};
    end
    previous_valid = l2w_valid;
    previous_ready = l2w_ready;
    previous_beat = beat;
    l2w_ready <= next_ready();
  endfunction

  function automatic bit next_ready();
    if (ready_grant > 0) begin
      ready_grant--;
      return 1;
    end
    if (ready_low)
      return 0;
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    if (stall_chance > 0 && chance(stall_chance)) begin
      stall_left = 1 + random_below(stall_longest);
      return 0;
    end
    return chance(ready_percent);
  endfunction

  function automatic void take_beat();
    beats++;
    if (!por_n)
      fail("write beat taken while por_n is low");
    if (!half_open) begin
      if (l2w_last)
        fail($sformatf("burst at %07h starts with l2w_last high", l2w_addr));
      if (in_reset && por_n && cycle >= reset_edge + 2)
        fail("a burst started during reset");
      half_open = 1;
      first_address = l2w_addr;
      first_data = l2w_data;
      first_strobe = l2w_strobe;
      first_cycle = cycle;

      // a beat in the first two edges of a reset was offered before the design saw the reset
      first_epoch = (in_reset && cycle <= reset_edge + 1 && epoch > 0) ? epoch - 1 : epoch;
      return;
    end
    if (!l2w_last)
      fail($sformatf("second beat of the burst at %07h has l2w_last low", first_address));
    if (l2w_addr != first_address)
      fail($sformatf("burst beats at %07h and %07h", first_address, l2w_addr));
    half_open = 0;
    complete_burst();
  endfunction

  function automatic void complete_burst();
    burst_t got;
    got.address = first_address;
    got.data = {l2w_data, first_data};
    got.strobe = {l2w_strobe, first_strobe};
    bursts++;
    if (got.strobe == 0) begin
      empty_bursts++;
      return;
    end
    if (forbid_active && longint'(got.address) >= forbid_first && longint'(got.address) <= forbid_last)
      fail($sformatf("burst at %07h belongs to a packet that waits behind a held compressed quad", got.address));
    if (first_epoch != epoch) begin
      if (!written.take_prediction(got, first_epoch))
        fail($sformatf("burst at %07h, started before the reset, matches no block closed before it", got.address));
      return;
    end
    written.store(model, got, epoch);
  endfunction

  // COMPARISON

  // Differences between what L2 and the flags show and one reading of the packet stream
  function automatic int differences(gbuffer_model reference);
    return written.mismatches(reference, 0) + !written.explained_by(reference) + (err_partial_overwrite != reference.partial_flag)
           + (err_ecc_double != reference.double_flag) + (single_pulses != reference.single_count);
  endfunction

  // Each new alternative splits every reading that is still alive
  function automatic void allow_alternative(int moved_event, int ahead_of_event);
    int count;
    history.allow(moved_event, ahead_of_event);
    count = readings.size();
    for (int i = 0; i < count; i++)
      readings.push_back(readings[i] | (1 << (history.moved.size() - 1)));
  endfunction

  task automatic compare(string label);
    gbuffer_model chosen;
    gbuffer_model other;
    int mismatches;
    int unexplained;
    int alive [$];

    written.index_predictions(model, epoch);
    chosen = null;
    foreach (readings[i]) begin
      other = (readings[i] == 0) ? model : history.replay(readings[i]);
      if (differences(other) == 0) begin
        alive.push_back(readings[i]);
        if (chosen == null)
          chosen = other;
      end
    end
    if (chosen == null)
      chosen = model;
    else begin
      readings = alive;
      if (alive[0] != 0)
        $display("%s: L2 and the flags match the reading in which%s", label, history.describe(alive[0]));
    end

    // Bursts are matched against the model's own reading as they arrive, so another reading
    // accounts for the ones that only it predicts.
    mismatches = written.mismatches(chosen, 0);
    unexplained = (chosen != model && written.explained_by(chosen)) ? 0 : written.unpredicted.size();
    if (mismatches != 0 || unexplained != 0) begin
      fail($sformatf("%s: %0d bytes of the L2 image differ from the model, %0d bursts were not predicted", label, mismatches,
                     unexplained));
      void'(written.mismatches(chosen, 1));
      written.show_unpredicted(chosen);
    end
    if (err_partial_overwrite != chosen.partial_flag)
      fail($sformatf("%s: err_partial_overwrite is %0d, expected %0d", label, err_partial_overwrite, chosen.partial_flag));
    if (err_ecc_double != chosen.double_flag)
      fail($sformatf("%s: err_ecc_double is %0d, expected %0d", label, err_ecc_double, chosen.double_flag));
    if (single_pulses != chosen.single_count)
      fail($sformatf("%s: %0d err_ecc_single pulses, expected %0d", label, single_pulses, chosen.single_count));
    while (chosen.notes.size() > 0)
      $display("model note: %s", chosen.notes.pop_front());
    if (half_open)
      fail($sformatf("%s: a burst at %07h has only its first beat", label, first_address));

    $display("%s: %0d packets, %0d bursts, %0d bytes compared, %0d blocks closed (%0d evicted, %0d partial, classes %0d/%0d/%0d/%0d), %0d metadata write-backs",
             label, accepted, bursts, chosen.image.size(), chosen.blocks_closed, chosen.blocks_evicted, chosen.partial_blocks,
             chosen.class_count[0], chosen.class_count[1], chosen.class_count[2], chosen.class_count[3], chosen.metadata_writebacks);
  endtask

  // STIMULUS PRIMITIVES

  int target_format [8];
  bit target_compress [8];
  int target_base [8];
  int target_pitch [8];

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // A sender that started before a reset passes its own epoch, so that its late packets are dropped
  task automatic send(export_packet_t item, int sender_epoch = -1);
    queued_t entry;
    while (send_queue.size() >= 16)
      @(negedge clk);
    if (sender_epoch >= 0 && sender_epoch != stimulus_epoch)
      return;
    entry.item = item;
    entry.epoch = stimulus_epoch;
    send_queue.push_back(entry);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || driving)
      @(negedge clk);
  endtask

  function automatic export_packet_t make_control(int opcode, int target, bit [511:0] fields);
    return source.make_control(opcode, target, fields);
  endfunction

  task automatic configure(int target, int fmt, bit compress, int base, int pitch);
    bit [511:0] fields;
    fields = '0;
    fields[5:4] = 2'(fmt);
    fields[8] = compress;
    fields[57:32] = 26'(base);
    fields[76:64] = 13'(pitch);
    target_format[target] = fmt;
    target_compress[target] = compress;
    target_base[target] = base;
    target_pitch[target] = pitch;
    send(make_control(OPCODE_TARGET, target, fields));
  endtask

  task automatic set_metadata_base(int base);
    bit [511:0] fields;
    fields = '0;
    fields[59:32] = 28'(base);
    send(make_control(OPCODE_METADATA_BASE, random_below(8), fields));
  endtask

  task automatic flush();
    send(make_control(OPCODE_FLUSH, random_below(8), '0));
  endtask

  task automatic inject(bit [29:0] mask);
    bit [511:0] fields;
    fields = '0;
    fields[61:32] = mask;
    send(make_control(OPCODE_ECC_INJECT, random_below(8), fields));
  endtask

  task automatic preload(longint address, byte unsigned value);
    export_packet_t none;
    none = '{default: 0};
    history.record(EVENT_PRELOAD, none, 0, address, value);
    written.image[address] = value;
  endtask

  // Older states in a metadata surface, so that strobes and dropped fields show
  task automatic preload_tiles(int metadata_base, int first_tile, int count, int state);
    longint address;
    for (int tile = first_tile; tile < first_tile + count; tile++)
      for (int t = 0; t < 8; t++) begin
        address = longint'(metadata_base) * 64 + 32 * tile + 4 * t;
        preload(address, byte'(state));
        for (int b = 1; b < 4; b++)
          preload(address + b, 0);
      end
  endtask

  // Wait until every packet is taken and the write port has been quiet for a while
  task automatic drain(int quiet_cycles = 1200);
    int saved_percent;
    int saved_chance;
    int quiet;
    saved_percent = ready_percent;
    saved_chance = stall_chance;
    ready_percent = 100;
    stall_chance = 0;
    ready_low = 0;
    wait_sent();
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(negedge clk);
      quiet = l2w_valid ? 0 : quiet + 1;
    end
    ready_percent = saved_percent;
    stall_chance = saved_chance;
  endtask

  // Draining and comparing run in one process of their own, which keeps the test processes small
  string check_label = "";
  bit check_busy = 0;
  event check_request;

  task automatic flush_and_check(string label);
    flush();
    check_label = label;
    check_busy = 1;
    -> check_request;
    while (check_busy)
      @(negedge clk);
  endtask

  initial forever begin
    @(check_request);
    drain();
    compare(check_label);
    check_busy = 0;
  end

  // STIMULUS SHORTHANDS

  function automatic int quads_per_block(int fmt);
    return stimulus::quads_per_block(fmt);
  endfunction

  function automatic block_style plain_style(int fmt, int kind);
    return source.plain_style(fmt, kind);
  endfunction

  function automatic block_style span_style(int fmt, int total);
    return source.span_style(fmt, total);
  endfunction

  function automatic block_style style_for_class(int fmt, int class_number);
    return source.style_for_class(fmt, class_number);
  endfunction

  function automatic block_style random_style(int fmt);
    return source.random_style(fmt);
  endfunction

  function automatic export_packet_t block_quad(int target, int bx, int by, int quad, bit [3:0] mask, block_style style);
    return source.block_quad(target, target_format[target], bx, by, quad, mask, style);
  endfunction

  task automatic send_block(int target, int bx, int by, block_style style, int sender_epoch = -1);
    for (int q = 0; q < quads_per_block(target_format[target]); q++)
      send(block_quad(target, bx, by, q, 4'hF, style), sender_epoch);
  endtask

  // RATES

  task automatic measure_rate(longint first, longint last, output real percent);
    rate_from = first;
    rate_to = last;
    while (accepted < last)
      @(negedge clk);
    percent = 100.0 * real'(last - first) / real'(rate_to_cycle - rate_from_cycle);
  endtask

  // POWER HANDSHAKE

  task automatic power_down(int limit = 4000);
    int waited;
    pwr_dcc_req = 0;
    waited = 0;
    while (pwr_dcc_ack) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("pwr_dcc_ack did not fall after the power-down request");
        return;
      end
    end
  endtask

  task automatic power_up(int limit = 64);
    int waited;
    pwr_dcc_req = 1;
    waited = 0;
    while (!pwr_dcc_ack) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pwr_dcc_ack did not rise within %0d cycles of the request", limit));
        return;
      end
    end
  endtask

  // RESETS

  // Holds the reset in the middle of a burst: L2 has just taken a first beat and now stalls
  task automatic wait_first_beat();
    forever begin
      @(negedge clk);
      if (half_open && first_cycle == cycle && checks_on)
        return;
    end
  endtask

  task automatic start_epoch();
    send_queue.delete();
    stimulus_epoch++;
  endtask

  `include "gbuffer_writer_tests.svh"

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "raw": run_raw();
      "formats": run_formats();
      "partial": run_partial();
      "ordering": run_ordering();
      "backpressure": run_backpressure();
      "metadata": run_metadata();
      "reset": run_reset();
      "power": run_power();
      "inject": run_inject();
      "bist": run_bist();
      "order": run_order();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // RUN
  // +test takes one name or several separated by commas, run in turn with a block reset between them.
  initial begin
    string names [$];
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    source = new(random);
    for (int i = 0; i < 8; i++) begin
      target_format[i] = 0;
      target_compress[i] = 0;
      target_base[i] = 0;
      target_pitch[i] = 0;
    end

    tick(6);
    por_n = 1;
    tick(4);
    rst_n = 1;
    tick(6);

    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0) begin
        power_up();
        pulse_reset();
        forget_targets();
      end
      run_test(names[i]);
    end
    stop_run("");
  end

endmodule
