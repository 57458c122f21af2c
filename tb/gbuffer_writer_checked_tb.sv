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

  // CASES REACHED
  final begin
    string test_name;
    void'($value$plusargs("test=%s", test_name));
    $display("a TARGET settled behind a write-back that found the burst queue full in %0d cycles", settled_behind_writeback);
    $display("%0d drains checked to start at once", drains_checked);
    foreach (test_name[i])
      if (test_name.substr(i, i + 7) == "metadata" && settled_behind_writeback == 0)
        $error("no TARGET settled behind a write-back that found the burst queue full, so the case was not reached");
  end

endmodule
