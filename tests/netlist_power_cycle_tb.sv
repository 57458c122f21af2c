`timescale 1ns/1ps

module netlist_power_cycle_tb;

    `include "netlist_dut.svh"
    `include "power_domain.svh"
    `include "always_on.svh"
    `include "macro_start.svh"

    localparam real PERIOD_NS = 0.943;
    localparam int  RESET_CYCLES = 8;
    localparam int  ON_CYCLES = 600;
    localparam int  OFF_CYCLES = 2000;
    localparam int  HANDSHAKE_LIMIT = 5000;
    localparam int  STALL_LIMIT = 5000;
    localparam int  RUN_LIMIT = 20000;

    localparam int PHASE_RESET = 0;
    localparam int PHASE_ON = 1;
    localparam int PHASE_DOWN = 2;
    localparam int PHASE_OFF = 3;
    localparam int PHASE_UP = 4;
    localparam int PHASE_AGAIN = 5;
    localparam int PHASE_FLUSH = 6;
    localparam int PHASES = 7;

    string phase_names [PHASES] = '{"reset", "on", "power-down", "off", "power-up", "on again", "flush"};

    int  phase = PHASE_RESET;
    int  phase_cycles [PHASES];
    int  phase_quads [PHASES];
    int  phase_beats [PHASES];
    int  cycle = 0;
    bit  checking = 1'b0;
    bit  streaming = 1'b0;
    bit  flushed = 1'b0;

    always #(PERIOD_NS / 2) clk = ~clk;

    // EXPORT PACKETS
    task automatic send(input bit kind, input [2:0] target, input [13:0] quad_x, input [13:0] quad_y,
                        input [511:0] data);
        int waited = 0;
        bit taken;
        exp_valid = 1'b1;
        exp_kind = kind;
        exp_target = target;
        exp_quad_x = quad_x;
        exp_quad_y = quad_y;
        exp_pixel_mask = 4'hf;
        exp_data = data;
        do begin
            #(PERIOD_NS / 4);
            taken = exp_ready === 1'b1;
            @(negedge clk);
            waited++;
            if (waited == STALL_LIMIT) begin
                stop($sformatf("the export port stalled for %0d cycles", STALL_LIMIT));
            end
        end while (!taken);
        if (!kind) begin
            phase_quads[phase]++;
        end
        exp_valid = 1'b0;
    endtask

    function automatic [511:0] target_record(input [1:0] format, input [25:0] base, input [12:0] pitch);
        target_record = 512'd0;
        target_record[5:4] = format;
        target_record[8] = 1'b0;  // compression off
        target_record[57:32] = base;
        target_record[76:64] = pitch;
    endfunction

    function automatic [511:0] random_pixels();
        for (int word = 0; word < 16; word++) begin
            random_pixels[32*word +: 32] = $urandom();
        end
    endfunction

    // WORKLOAD
    // Every target streams whole 8 x 8 pixel regions, one quad of each target in turn, so that
    // each block is fully covered and no byte of a burst comes from an unwritten word.
    initial begin : workload
        wait (streaming);
        for (int target = 0; target < 8; target++) begin
            send(1'b1, target[2:0], 14'd0, 14'd0, target_record(target[1:0], 26'h10000 * (target + 1), 13'd16));
        end
        for (int region = 0; !flushed; region++) begin
            for (int slot = 0; slot < 16 && streaming; slot++) begin
                for (int target = 0; target < 8; target++) begin
                    send(1'b0, target[2:0], 14'(4 * (region % 16) + slot % 4), 14'(4 * (region / 16) + slot / 4),
                         random_pixels());
                end
            end
            if (!streaming) begin
                send(1'b1, 3'd0, 14'd0, 14'd0, 512'd2);  // FLUSH
                flushed = 1'b1;
            end
        end
    end

    // POWER SEQUENCE
    task automatic wait_ack(input bit level);
        int waited = 0;
        while (pwr_dcc_ack !== level) begin
            @(negedge clk);
            waited++;
            if (waited == HANDSHAKE_LIMIT) begin
                stop($sformatf("pwr_dcc_ack did not go to %0d within %0d cycles", level, HANDSHAKE_LIMIT));
            end
        end
    endtask

    initial begin : power_sequence
        randomize_macros();
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        por_n = 1'b1;
        checking = 1'b1;
        wait_ack(1'b1);

        phase = PHASE_ON;
        streaming = 1'b1;
        repeat (ON_CYCLES) @(negedge clk);

        phase = PHASE_DOWN;
        pwr_dcc_req = 1'b0;
        wait_ack(1'b0);

        phase = PHASE_OFF;
        power_off_domain();
        repeat (OFF_CYCLES) @(negedge clk);
        power_on_domain();

        phase = PHASE_UP;
        pwr_dcc_req = 1'b1;
        wait_ack(1'b1);

        phase = PHASE_AGAIN;
        repeat (ON_CYCLES) @(negedge clk);

        phase = PHASE_FLUSH;
        streaming = 1'b0;
        wait (flushed);
        repeat (200) @(negedge clk);
        finish_run();
    end

    // CHECKS
    always @(negedge clk) begin
        #(PERIOD_NS / 4);
        cycle++;
        phase_cycles[phase]++;
        if (l2w_valid === 1'b1 && l2w_ready) begin
            phase_beats[phase]++;
        end
        if (checking) begin
            check_known();
        end
        if (cycle == RUN_LIMIT) begin
            stop($sformatf("the run passed %0d cycles", RUN_LIMIT));
        end
    end

    // Every unknown is reported once, with the cycle and phase in which it first appeared, and the
    // run goes on to show how far it spreads.
    bit unknown_flops [ALWAYS_ON_FLOPS];
    int unknown_flop_count = 0;
    int unknown_output_cycle [string];

    task automatic note_output(input string name, input bit unknown);
        if (unknown && !unknown_output_cycle.exists(name)) begin
            unknown_output_cycle[name] = cycle;
            $display("cycle %0d, phase %s: output %s unknown", cycle, phase_names[phase], name);
        end
    endtask

    task automatic check_known();
        if (!$isunknown(always_on_state) && !$isunknown(all_outputs)) begin
            return;
        end
        for (int index = 0; index < ALWAYS_ON_FLOPS; index++) begin
            if (!unknown_flops[index] && $isunknown(always_on_state[index])) begin
                unknown_flops[index] = 1'b1;
                unknown_flop_count++;
                if (unknown_flop_count <= 12) begin
                    $display("cycle %0d, phase %s: always-on flop %s unknown", cycle, phase_names[phase],
                             always_on_names[index]);
                end
            end
        end
        note_output("exp_ready", $isunknown(exp_ready));
        note_output("l2w_valid", $isunknown(l2w_valid));
        note_output("l2w_addr", $isunknown(l2w_addr));
        note_output("l2w_data", $isunknown(l2w_data));
        note_output("l2w_strobe", $isunknown(l2w_strobe));
        note_output("l2w_last", $isunknown(l2w_last));
        note_output("pwr_dcc_ack", $isunknown(pwr_dcc_ack));
        note_output("err_ecc_single", $isunknown(err_ecc_single));
        note_output("err_ecc_double", $isunknown(err_ecc_double));
        note_output("err_partial_overwrite", $isunknown(err_partial_overwrite));
        note_output("bist_done", $isunknown(bist_done));
        note_output("bist_fail", $isunknown(bist_fail));
        for (int chain = 0; chain < 8; chain++) begin
            note_output($sformatf("scan_out[%0d]", chain), $isunknown(scan_out[chain]));
        end
    endtask

    // RESULT
    task automatic report();
        for (int index = 0; index < PHASES; index++) begin
            $display("phase %s: %0d cycles, %0d quads taken, %0d beats written", phase_names[index],
                     phase_cycles[index], phase_quads[index], phase_beats[index]);
        end
        $display("%0d cells switched off, %0d always-on flops watched", DOMAIN_CELLS, ALWAYS_ON_FLOPS);
    endtask

    task automatic stop(input string reason);
        report();
        $error("%s in phase %s", reason, phase_names[phase]);
        $finish;
    endtask

    task automatic finish_run();
        int quads = 0;
        int beats = 0;
        report();
        for (int index = 0; index < PHASES; index++) begin
            quads += phase_quads[index];
            beats += phase_beats[index];
        end
        if (unknown_flop_count || unknown_output_cycle.num()) begin
            string outputs = "";
            foreach (unknown_output_cycle[name]) begin
                outputs = outputs.len() ? {outputs, ", ", name} : name;
            end
            $error("%0d always-on flops and %0d outputs (%s) were unknown after reset", unknown_flop_count,
                   unknown_output_cycle.num(), outputs);
        end else if (phase_quads[PHASE_OFF] < OFF_CYCLES / 2 || phase_beats[PHASE_OFF] == 0) begin
            $error("the workload did not flow while the domain was off");
        end else begin
            $display("NETLIST POWER CYCLE PASS: %0d cycles, %0d off, %0d quads, %0d beats, no unknown in %0d always-on flops",
                     cycle, phase_cycles[PHASE_OFF], quads, beats, ALWAYS_ON_FLOPS);
        end
        $finish;
    endtask

endmodule
