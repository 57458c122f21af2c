`timescale 1ns/1ps

module netlist_bist_tb;

    `include "netlist_dut.svh"

    localparam real PERIOD_NS = 0.943;
    localparam int  RESET_CYCLES = 8;
    localparam int  IDLE_CYCLES = 64;
    localparam int  RUN_CYCLES = 10246;  // March C- over four backgrounds, from the interface specification
    localparam int  RUN_LIMIT = 12000;
    localparam int  MACROS = 12;

    string macro_names [MACROS] = '{"tile bank 0", "tile bank 1", "tile bank 2", "tile bank 3", "tile bank 4",
                                    "tile bank 5", "tile bank 6", "tile bank 7", "metadata tags",
                                    "metadata state", "burst data queue", "burst address queue"};

    int  cycles = 0;
    int  accepted = 0;
    int  write_cycles = 0;
    bit  running = 0;

    always #(PERIOD_NS / 2) clk = ~clk;

    // A stuck cell from the command line, so that a fault case plants it in any macro by name
    initial begin
        string macro_path;
        if ($value$plusargs("stuck=%s", macro_path)) begin
            sram_faults_pkg::stuck_instance = macro_path;
            void'($value$plusargs("stuck_word=%d", sram_faults_pkg::stuck_word));
            void'($value$plusargs("stuck_bit=%d", sram_faults_pkg::stuck_bit));
            void'($value$plusargs("stuck_value=%d", sram_faults_pkg::stuck_value));
            $display("stuck cell: bit %0d of word %0d at %0d in %s", sram_faults_pkg::stuck_bit,
                     sram_faults_pkg::stuck_word, sram_faults_pkg::stuck_value, macro_path);
        end
    end

    always @(negedge clk) begin
        if (exp_valid === 1'b1 && exp_ready === 1'b1) begin
            accepted++;
        end
        if (running && l2w_valid !== 1'b0) begin
            write_cycles++;
        end
    end

    // The run starts from unknown flops and arrays, with the DCC domain requested on, since its
    // two macros read as failed while it is off. With the request high, pwr_dcc_ack stays high
    // through a block reset while the domain takes its own reset behind closed clamps, so the
    // testbench waits a fixed time rather than for the acknowledge. The block is idle when the run
    // starts, and from then on the export port offers a quad. The intake takes it in the three
    // cycles before its hold begins and then holds it, so that nothing but the run opens a clock gate.
    initial begin
        pwr_dcc_req = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        por_n = 1'b1;
        repeat (IDLE_CYCLES) @(negedge clk);

        if (pwr_dcc_ack !== 1'b1) begin
            $fatal(1, "pwr_dcc_ack is %b %0d cycles after reset", pwr_dcc_ack, IDLE_CYCLES);
        end
        if (bist_done !== 1'b0) begin
            $error("bist_done is %b after reset, not 0", bist_done);
        end

        // RUN
        bist_start = 1'b1;
        exp_valid = 1'b1;
        exp_kind = 1'b0;
        exp_target = 3'd2;
        exp_quad_x = 14'd5;
        exp_quad_y = 14'd9;
        exp_pixel_mask = 4'hf;
        exp_data = {16{32'h3f00_0000}};
        cycles = 0;
        running = 1;
        do begin
            @(negedge clk);
            cycles++;
            if (cycles == 4) begin
                bist_start = 1'b0;
            end
            if (cycles == RUN_LIMIT) begin
                $fatal(1, "bist_done did not rise within %0d cycles", RUN_LIMIT);
            end
        end while (bist_done !== 1'b1);

        // RESULT
        $display("run of %0d cycles from bist_start to bist_done, %0d quads accepted with the intake held", cycles, accepted);
        running = 0;
        if (write_cycles > 0) begin
            $error("l2w_valid was high or unknown in %0d cycles of the run", write_cycles);
        end
        if (cycles != RUN_CYCLES) begin
            $error("the run took %0d cycles, not %0d", cycles, RUN_CYCLES);
        end
        for (int macro = 0; macro < MACROS; macro++) begin
            $display("  bist_fail[%0d] %b  %s", macro, bist_fail[macro], macro_names[macro]);
        end
        if ($isunknown(bist_fail)) begin
            $error("bist_fail has unknown bits after the run: bist_fail %b", bist_fail);
        end else if (bist_fail !== 12'd0) begin
            $error("BIST failed: bist_fail %b", bist_fail);
        end else if (cycles == RUN_CYCLES) begin
            $display("NETLIST BIST PASS: %0d macros, run of %0d cycles", MACROS, cycles);
        end
        $finish;
    end

endmodule
