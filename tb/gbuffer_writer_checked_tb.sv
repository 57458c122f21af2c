`timescale 1ns/1ps

module gbuffer_writer_checked_tb;

  gbuffer_writer_tb bench ();

  // SIGNALS INSIDE THE DESIGN
  localparam [2:0] STATE_SETTLE = 3'd3;
  localparam [2:0] STATE_APPLY = 3'd6;
  localparam [2:0] OPERATION_TARGET = 3'd0;

  wire       clk = bench.clk;
  wire       running = bench.rst_n === 1'b1 && bench.por_n === 1'b1;
  wire [2:0] config_state = bench.dut.u_config.state;
  wire [2:0] config_operation = bench.dut.u_config.operation;
  wire       writeback_waiting = bench.dut.u_dcc.u_metadata.wb_valid[0];
  wire       queue_ready = bench.dut.u_dcc.u_metadata.md_ready;
  wire       bank_read = bench.dut.u_tile.u_encoder_reader.read_enable;
  wire       bank_phase = bench.dut.u_tile.u_encoder_reader.phase;
  wire       block_listed = bench.dut.u_tile.u_encoder_reader.list_valid;
  wire       block_in_flight = bench.dut.u_tile.u_encoder_reader.flight_valid;

  // CONFIGURATION PACKETS AND THE WRITE-BACK BUFFER
  // The domain's busy covers the metadata update's write-back buffer, so a packet that settles on
  // it never completes while an evicted line still waits for the burst queue.
  longint settled_behind_writeback = 0;

  always @(posedge clk) begin
    if (running) begin
      if (config_state === STATE_APPLY)
        packet_after_writeback: assert (writeback_waiting !== 1'b1)
          else $error("a configuration packet completed while the metadata write-back buffer held a burst");
      if (config_state === STATE_SETTLE && config_operation === OPERATION_TARGET && writeback_waiting === 1'b1 && queue_ready === 1'b0)
        settled_behind_writeback++;
    end
  end

  // ENCODER READS OF THE TILE BANKS
  always @(posedge clk) begin
    if (running && bank_read === 1'b1)
      bank_read_for_block: assert (bank_phase === 1'b1 && (block_listed === 1'b1 || block_in_flight === 1'b1))
        else $error("the encoder reader read a bank in a cycle with no block listed or in flight, or outside its phase");
  end

  // ECC_INJECT AND THE START OF THE DRAIN
  // The packets between the port and the packet control are followed here, each with whether
  // pwr_dcc_req and pwr_dcc_ack were high when it was accepted. A drain that is due must start at
  // once unless the packet control is busy, the head is a held compressed quad, or an ECC_INJECT
  // accepted with both high is still in the intake.
  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_MERGE = 3'd1;
  localparam [2:0] OPERATION_DRAIN = 3'd4;

  bit  intake_ecc [$];                 // a granted ECC_INJECT, for each packet in the intake
  bit  drain_due = 0;
  bit  granted_ecc_waiting;
  longint drains_checked = 0;

  always @(posedge clk) begin
    if (!running) begin
      intake_ecc.delete();
      drain_due = 0;
    end else begin
      if (drain_due)
        drain_not_delayed: assert (config_state === STATE_MERGE && config_operation === OPERATION_DRAIN)
          else $error("the power-down drain did not start with no granted ECC_INJECT in the intake");
      granted_ecc_waiting = 0;
      foreach (intake_ecc[i])
        granted_ecc_waiting |= intake_ecc[i];
      drain_due = config_state === STATE_IDLE && bench.dut.drain_req === 1'b1 && bench.dut.u_config.drained === 1'b0
                  && bench.dut.u_config.hold === 1'b0 && bench.dut.u_config.head_held === 1'b0 && !granted_ecc_waiting;
      if (drain_due)
        drains_checked++;
      if (bench.dut.in_valid === 1'b1 && bench.dut.in_ready === 1'b1 && intake_ecc.size() > 0)
        void'(intake_ecc.pop_front());
      if (bench.exp_valid === 1'b1 && bench.exp_ready === 1'b1)
        intake_ecc.push_back(bench.exp_kind === 1'b1 && bench.exp_data[3:0] == 4'd3 && bench.pwr_dcc_req === 1'b1 && bench.pwr_dcc_ack === 1'b1);
    end
  end

  // READ DATA FLOPS AND MACRO CLOCKS
  // Checked from the first release of the resets on, through later resets too.
  bit started = 0;

  always @(posedge clk) begin
    if (running)
      started = 1;
  end

  // Each tile bank's read data flop and its two port clocks
  `define BANK_CHECKS(BANK) \
    read_data_check #(.NAME(`"u_tile.BANK`"), .WIDTH(64)) BANK``_read_data ( \
      .clk        (bench.dut.u_tile.BANK.clk), \
      .checking   (started), \
      .load       (bench.dut.u_tile.BANK.read_done | bench.dut.u_tile.BANK.bist_en), \
      .read       (bench.dut.u_tile.BANK.u_macro.ren_in), \
      .compare    (bench.dut.u_tile.BANK.u_collar.check), \
      .bist       (bench.dut.u_tile.BANK.bist_en), \
      .macro_data (bench.dut.u_tile.BANK.u_macro.rdata_out), \
      .flop_data  (bench.dut.u_tile.BANK.rdata) \
    ); \
    gated_clock_check #(.NAME(`"u_tile.BANK write port`")) BANK``_write_clock ( \
      .clk         (bench.dut.u_tile.BANK.clk), \
      .checking    (started), \
      .test_enable (bench.dut.u_tile.BANK.test_enable), \
      .enable      (bench.dut.u_tile.BANK.u_macro.wen_in), \
      .gated_clk   (bench.dut.u_tile.BANK.u_macro.wclk) \
    ); \
    gated_clock_check #(.NAME(`"u_tile.BANK read port`")) BANK``_read_clock ( \
      .clk         (bench.dut.u_tile.BANK.clk), \
      .checking    (started), \
      .test_enable (bench.dut.u_tile.BANK.test_enable), \
      .enable      (bench.dut.u_tile.BANK.u_macro.ren_in), \
      .gated_clk   (bench.dut.u_tile.BANK.u_macro.rclk) \
    );

  `BANK_CHECKS(u_bank0)
  `BANK_CHECKS(u_bank1)
  `BANK_CHECKS(u_bank2)
  `BANK_CHECKS(u_bank3)
  `BANK_CHECKS(u_bank4)
  `BANK_CHECKS(u_bank5)
  `BANK_CHECKS(u_bank6)
  `BANK_CHECKS(u_bank7)

  `undef BANK_CHECKS

  // Each single-port macro's read data flop and its clock
  `define RAM_CHECKS(UNIT, RAM, BITS) \
    read_data_check #(.NAME(`"UNIT.RAM`"), .WIDTH(BITS)) RAM``_read_data ( \
      .clk        (bench.dut.UNIT.RAM.clk), \
      .checking   (started), \
      .load       (bench.dut.UNIT.RAM.read_done | bench.dut.UNIT.RAM.bist_en), \
      .read       (bench.dut.UNIT.RAM.u_macro.ce_in & ~bench.dut.UNIT.RAM.u_macro.we_in), \
      .compare    (bench.dut.UNIT.RAM.u_collar.check), \
      .bist       (bench.dut.UNIT.RAM.bist_en), \
      .macro_data (bench.dut.UNIT.RAM.u_macro.rd_out), \
      .flop_data  (bench.dut.UNIT.RAM.rdata) \
    ); \
    gated_clock_check #(.NAME(`"UNIT.RAM`")) RAM``_clock ( \
      .clk         (bench.dut.UNIT.RAM.clk), \
      .checking    (started), \
      .test_enable (bench.dut.UNIT.RAM.test_enable), \
      .enable      (bench.dut.UNIT.RAM.u_macro.ce_in), \
      .gated_clk   (bench.dut.UNIT.RAM.u_macro.clk) \
    );

  `RAM_CHECKS(u_dcc, u_tag_ram, 32)
  `RAM_CHECKS(u_dcc, u_state_ram, 32)
  `RAM_CHECKS(u_burst, u_data_queue, 256)
  `RAM_CHECKS(u_burst, u_addr_queue, 28)

  `undef RAM_CHECKS

  // INTAKE CAPTURE PAYLOAD
  // A shadow of the free-running capture: whenever capture_valid is high, the payload must be the
  // export fields sampled at the same edge.
  wire [548:0] capture_payload = {bench.dut.u_intake.capture_kind, bench.dut.u_intake.capture_target,
                                  bench.dut.u_intake.capture_quad_x, bench.dut.u_intake.capture_quad_y,
                                  bench.dut.u_intake.capture_mask, bench.dut.u_intake.capture_data};
  wire [548:0] export_fields = {bench.exp_kind, bench.exp_target, bench.exp_quad_x, bench.exp_quad_y,
                                bench.exp_pixel_mask, bench.exp_data};
  logic [548:0] export_sampled;
  longint captures_checked = 0;

  always @(posedge clk) begin
    export_sampled <= export_fields;
  end

  always @(negedge clk) begin
    if (started && bench.dut.u_intake.capture_valid === 1'b1) begin
      captures_checked++;
      capture_payload_current: assert (!$isunknown(export_sampled) && capture_payload === export_sampled)
        else $error("the intake's capture payload %s the export fields sampled with capture_valid (kind %b target %0d quad %0d,%0d mask %h, expected kind %b target %0d quad %0d,%0d mask %h)",
                    $isunknown(export_sampled) ? "is checked against unknown" : "differs from",
                    capture_payload[548], capture_payload[547:545], capture_payload[544:531], capture_payload[530:517], capture_payload[516:513],
                    export_sampled[548], export_sampled[547:545], export_sampled[544:531], export_sampled[530:517], export_sampled[516:513]);
    end
  end

  // HEAD OF THE INTAKE
  // The intake's in_* fields are stale while in_valid is low, so the packet control must not pop,
  // issue a quad, start a packet or keep one in its sequence then. Only a drain runs without a head.
  wire in_valid = bench.dut.in_valid;
  string head_use;
  longint heads_empty = 0;

  always @(posedge clk) begin
    if (started && in_valid !== 1'b1) begin
      heads_empty++;
      head_use = "";
      if (bench.dut.in_ready !== 1'b0)
        head_use = {head_use, " in_ready"};
      if (bench.dut.u_config.quad_issue !== 1'b0)
        head_use = {head_use, " quad issue"};
      if (bench.dut.u_config.packet_start !== 1'b0)
        head_use = {head_use, " packet start"};
      if (config_state !== STATE_IDLE && config_operation !== OPERATION_DRAIN)
        head_use = {head_use, $sformatf(" packet in state %0d with operation %0d", config_state, config_operation)};
      head_used_with_valid: assert (head_use == "")
        else $error("the packet control acted on the intake's head with in_valid %b:%s", in_valid, head_use);
    end
  end

  // RESET UNDER A STALLED SECOND BEAT
  // The bench's reset test asserts rst_n right after L2 takes a burst's first beat and then stalls
  // L2. These count that the second beat waited through rst_n and went out with l2w_last.
  longint beat1_waits_in_reset = 0;
  longint beat1_sent_in_reset = 0;

  always @(posedge clk) begin
    if (bench.rst_n === 1'b0 && bench.por_n === 1'b1 && bench.l2w_valid === 1'b1 && bench.l2w_last === 1'b1) begin
      if (bench.l2w_ready === 1'b1)
        beat1_sent_in_reset++;
      else
        beat1_waits_in_reset++;
    end
  end

  // SLOT FULL FLAGS
  // slot_full is registered beside the coverage it summarises, so for every open slot it must be
  // the AND of that slot's 64 coverage bits.
  wire [31:0]   slot_open = bench.dut.u_tile.slot_open;
  wire [31:0]   slot_full = bench.dut.u_tile.slot_full;
  wire [2047:0] slot_cov = bench.dut.u_tile.slot_cov;
  longint full_flags_checked = 0;

  always @(negedge clk) begin
    if (running)
      for (int slot = 0; slot < 32; slot++)
        if (slot_open[slot] === 1'b1) begin
          full_flags_checked++;
          slot_full_exact: assert (slot_full[slot] === &slot_cov[64*slot +: 64])
            else $error("u_tile: slot %0d has slot_full %b with coverage %h", slot, slot_full[slot], slot_cov[64*slot +: 64]);
        end
  end

  // SLOT ADDRESSES
  // The order check compares each held slot's stored address, which must be its block index plus
  // its target's base.
  wire [831:0] slot_addr = bench.dut.u_tile.slot_addr;
  wire [927:0] slot_key = bench.dut.u_tile.slot_key;
  wire [207:0] record_base = bench.dut.u_tile.record_base;
  wire [31:0]  slot_held = bench.dut.u_tile.slot_held;
  longint slot_addresses_checked = 0;

  always @(negedge clk) begin
    if (running)
      for (int slot = 0; slot < 32; slot++)
        if (slot_held[slot] === 1'b1) begin
          slot_addresses_checked++;
          slot_address_exact: assert (slot_addr[26*slot +: 26] === slot_key[29*slot +: 26] + record_base[26*slot_key[29*slot+26 +: 3] +: 26])
            else $error("u_tile: slot %0d holds address %h for block %h of target %0d", slot, slot_addr[26*slot +: 26],
                        slot_key[29*slot +: 26], slot_key[29*slot+26 +: 3]);
        end
  end

  // SLOW ENCODER
  // With +encoder_slow=N the domain's compressed beats are kept from the burst writer for N cycles
  // after each block is handed to the encoder, and the export port is held for N / 2 cycles after
  // each compressed block closes, so that the next block is listed while the one before it is
  // inside the domain. A raw block listed then at the address of such a block must wait for it,
  // and the count shows that this case was reached. Valid and ready are held together, between
  // edges, so that no beat is half taken.
  int     encoder_slow = 0;
  int     output_hold = 0;
  int     export_hold = 0;
  longint raw_behind_domain = 0;

  initial
    void'($value$plusargs("encoder_slow=%d", encoder_slow));

  always @(negedge clk) begin
    if (encoder_slow > 0) begin
      if (running && bench.dut.u_tile.enc_side_load === 1'b1)
        output_hold = encoder_slow;
      else if (output_hold > 0)
        output_hold--;
      if (running && bench.dut.u_tile.close_any === 1'b1 && bench.dut.u_tile.close_compress === 1'b1)
        export_hold = encoder_slow / 2;
      else if (export_hold > 0)
        export_hold--;
      if (output_hold > 0) begin
        force bench.dut.clamped_dcc_valid = 1'b0;
        force bench.dut.dcc_ready = 1'b0;
      end else begin
        release bench.dut.clamped_dcc_valid;
        release bench.dut.dcc_ready;
      end
      if (export_hold > 0) begin
        force bench.dut.exp_valid = 1'b0;
        force bench.exp_ready = 1'b0;
      end else begin
        release bench.dut.exp_valid;
        release bench.exp_ready;
      end
      if (running && bench.dut.u_tile.close_wait === 1'b1 && bench.dut.u_tile.close_compress === 1'b0
          && bench.dut.u_tile.track_hit === 1'b1)
        raw_behind_domain++;
    end
  end

  // CASES REACHED
  final begin
    string test_name;
    void'($value$plusargs("test=%s", test_name));
    $display("a TARGET settled behind a write-back that found the burst queue full in %0d cycles", settled_behind_writeback);
    $display("%0d drains checked to start at once", drains_checked);
    $display("%0d captures checked against the export fields, %0d cycles checked with the intake's head empty", captures_checked, heads_empty);
    $display("a second beat waited for L2 under rst_n in %0d cycles and went out in %0d", beat1_waits_in_reset, beat1_sent_in_reset);
    $display("%0d open slots checked for slot_full", full_flags_checked);
    $display("%0d held slots checked for their address", slot_addresses_checked);
    if (slot_addresses_checked == 0)
      $error("no held slot was checked for its address");
    if (encoder_slow > 0) begin
      $display("%0d raw blocks listed behind a block of their address inside the domain", raw_behind_domain);
      if (raw_behind_domain == 0)
        $error("no raw block was listed behind a block of its address inside the domain, so the case was not reached");
    end
    if (full_flags_checked == 0)
      $error("no open slot was checked for slot_full");
    if (captures_checked == 0)
      $error("no capture was checked against the export fields");
    foreach (test_name[i])
      if (test_name.substr(i, i + 7) == "metadata" && settled_behind_writeback == 0)
        $error("no TARGET settled behind a write-back that found the burst queue full, so the case was not reached");
    foreach (test_name[i])
      if (test_name.substr(i, i + 4) == "reset" && (beat1_waits_in_reset == 0 || beat1_sent_in_reset == 0))
        $error("no second beat waited for L2 through rst_n and then went out, so the case was not reached");
  end

endmodule

// Read data flop of a macro wrapper. At an edge where the flop holds, the macro's output must
// already equal the flop, because a free-running flop would load that word.
module read_data_check #(
  parameter string NAME = "",
  parameter int    WIDTH = 64
) (
  input             clk,
  input             checking,
  input             load,          // read_done | bist_en
  input             read,          // read enable at the macro's pins
  input             compare,       // the BIST collar compares the flop in this cycle
  input             bist,          // bist_en of the wrapper
  input [WIDTH-1:0] macro_data,
  input [WIDTH-1:0] flop_data
);

  // The flop must load exactly in the cycle after a read, or during BIST: a flop that loads in
  // every cycle holds the same words, so only its enable shows it.
  logic read_before = 1'bx;

  always @(posedge clk) begin
    if (checking && !$isunknown({read_before, bist})) begin
      read_data_load_after_read: assert (load === (read_before | bist))
        else $error("%s: the read data flop had load enable %b in a cycle after read enable %b with bist_en %b",
                    NAME, load, read_before, bist);
    end
    read_before <= read;
  end

  longint reads = 0;
  longint held = 0;
  longint held_known = 0;
  longint compares = 0;

  always @(posedge clk) begin
    if (checking) begin
      // The collar's compare treats an unknown word as a pass, so the word must be known here.
      if (compare === 1'b1) begin
        compares++;
        bist_word_known: assert (!$isunknown(flop_data))
          else $error("%s: the BIST collar compared an unknown read word %h", NAME, flop_data);
      end
      if (read === 1'b1)
        reads++;
      if (load !== 1'b1) begin
        held++;
        if (!$isunknown(macro_data))
          held_known++;
        read_data_held: assert (macro_data === flop_data)
          else $error("%s: the read data flop held %h while the macro's output was %h, so it missed a read",
                      NAME, flop_data, macro_data);
      end
    end
  end

  // The compare is vacuous while both sides are unknown, so a wrapper that was read must also have
  // held a known word at some edge.
  final begin
    $display("%s: %0d reads, read data held at %0d edges, %0d of them with a known word, %0d BIST compares", NAME, reads, held, held_known, compares);
    if (reads > 0 && held_known == 0)
      $error("%s: the read data flop never held a known word, so its check compared nothing", NAME);
  end

endmodule

// Gated clock of a macro pin. It must pulse once in each cycle whose enable was high at the edge,
// or in every cycle with the test enable high, and never otherwise.
module gated_clock_check #(
  parameter string NAME = ""
) (
  input clk,
  input checking,
  input test_enable,
  input enable,                    // the macro's own enable pin
  input gated_clk
);

  int     pulses = 0;
  bit     unknown_clock = 0;
  logic   enable_at_edge;
  logic   test_at_edge;
  bit     edge_seen = 0;
  longint cycles_on = 0;
  longint cycles_off = 0;

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1)
      pulses++;
  end

  always @(gated_clk) begin
    if (gated_clk !== 1'b0 && gated_clk !== 1'b1)
      unknown_clock = 1;
  end

  always @(posedge clk) begin
    enable_at_edge = enable;
    test_at_edge = test_enable;
    edge_seen = checking;
  end

  // Checked half a cycle after the edge, when the gated pulse has come and gone.
  always @(negedge clk) begin
    if (edge_seen) begin
      macro_clock_exact: assert (!unknown_clock && !$isunknown({enable_at_edge, test_at_edge})
                                 && pulses == ((test_at_edge | enable_at_edge) ? 1 : 0))
        else $error("%s: the macro clock pulsed %0d times%s in a cycle with enable %b and test enable %b",
                    NAME, pulses, unknown_clock ? " and went unknown" : "", enable_at_edge, test_at_edge);
      if (test_at_edge === 1'b0 && enable_at_edge === 1'b1)
        cycles_on++;
      if (test_at_edge === 1'b0 && enable_at_edge === 1'b0)
        cycles_off++;
    end
    pulses = 0;
    unknown_clock = 0;
    edge_seen = 0;
  end

  final begin
    $display("%s: macro clock checked in %0d enabled and %0d idle cycles", NAME, cycles_on, cycles_off);
  end

endmodule
