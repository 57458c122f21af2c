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

  // CASES REACHED
  final begin
    string test_name;
    void'($value$plusargs("test=%s", test_name));
    $display("a TARGET settled behind a write-back that found the burst queue full in %0d cycles", settled_behind_writeback);
    foreach (test_name[i])
      if (test_name.substr(i, i + 7) == "metadata" && settled_behind_writeback == 0)
        $error("no TARGET settled behind a write-back that found the burst queue full, so the case was not reached");
  end

endmodule
