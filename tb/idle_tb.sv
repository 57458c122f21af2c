// Idle run of the netlist for power: clock running, both rails on, no traffic after a FLUSH.
`timescale 1ns/1ps

module idle_tb;

    `include "netlist_dut.svh"

    localparam real PERIOD_NS = 0.943;
    localparam int  RESET_CYCLES = 8;
    localparam int  START_LIMIT = 64;      // exp_ready and pwr_dcc_ack after reset
    localparam int  FLUSH_LIMIT = 4096;    // FLUSH accepted
    localparam int  DRAIN_CYCLES = 2048;   // FLUSH walk of 256 lines and the queues, with margin
    localparam int  WINDOW_CYCLES = 4096;

    int    cycle = 0;
    int    busy_cycles = 0;
    string dump_file;
    real   window_start_ns;

    always #(PERIOD_NS / 2) clk = ~clk;

    always @(negedge clk) begin
        cycle++;
    end

    // Outputs change after the rising edge, so they are read at the falling one.
    task automatic wait_for(input string what, input int limit);
        int waited = 0;
        while ((what == "pwr_dcc_ack" ? pwr_dcc_ack : exp_ready) !== 1'b1) begin
            if (waited == limit) begin
                $fatal(1, "%s not high within %0d cycles (cycle %0d)", what, limit, cycle);
            end
            @(negedge clk);
            waited++;
        end
    endtask

    initial begin
        if (!$value$plusargs("vcd=%s", dump_file)) begin
            $fatal(1, "no dump file (+vcd=FILE)");
        end

        // RESET
        // Both rails on: the power request is high from the start, so the sequencer comes up on.
        pwr_dcc_req = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        por_n = 1'b1;
        wait_for("exp_ready", START_LIMIT);
        wait_for("pwr_dcc_ack", START_LIMIT);

        // FLUSH
        // Driven after the falling edge and held until a rising edge sees exp_ready.
        exp_valid = 1'b1;
        exp_kind = 1'b1;
        exp_data = 512'd2;
        wait_for("exp_ready", FLUSH_LIMIT);
        @(negedge clk);
        exp_valid = 1'b0;
        exp_kind = 1'b0;
        exp_data = 512'd0;
        $display("FLUSH accepted at cycle %0d", cycle);

        // DRAIN
        repeat (DRAIN_CYCLES) @(negedge clk);

        // WINDOW
        window_start_ns = $realtime;
        $dumpfile(dump_file);
        $dumpvars(1, dut);
        repeat (WINDOW_CYCLES) begin
            @(negedge clk);
            if (l2w_valid !== 1'b0 || exp_ready !== 1'b1 || pwr_dcc_ack !== 1'b1 || $isunknown(control_outputs)) begin
                busy_cycles++;
            end
        end
        $dumpflush;

        $display("FIGURE idle_from_ps %0d", longint'(window_start_ns * 1000.0));
        $display("FIGURE idle_to_ps %0d", longint'($realtime * 1000.0));
        if (busy_cycles != 0) begin
            $error("the block was not idle in %0d of %0d window cycles", busy_cycles, WINDOW_CYCLES);
        end else begin
            $display("NETLIST IDLE PASS: %0d idle cycles at %.3f ns after a FLUSH, dumped to %s",
                     WINDOW_CYCLES, PERIOD_NS, dump_file);
        end
        $finish;
    end

endmodule
