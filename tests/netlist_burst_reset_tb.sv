`timescale 1ns/1ps

module netlist_burst_reset_tb;

    `include "netlist_dut.svh"

    localparam real PERIOD_NS = 0.943;
    localparam int  RESET_CYCLES = 8;
    localparam int  READY_LIMIT = 64;
    localparam int  BURST_LIMIT = 400;
    localparam int  STALL_CYCLES = 5;
    localparam int  RESET_AFTER_BEAT = 3;
    localparam int  QUIET_CYCLES = 40;
    localparam int  PARTS = 4;

    int  cycle = 0;
    int  failures = 0;

    always #(PERIOD_NS / 2) clk = ~clk;

    task automatic tick(int count = 1);
        repeat (count) begin
            @(negedge clk);
            cycle++;
        end
    endtask

    task automatic fail(string message);
        failures++;
        $error("cycle %0d: %s", cycle, message);
    endtask

    // PIXELS
    // Target 0 keeps its reset record (RGBA8 UNORM, no compression, base 0, pitch 0). A channel of
    // byte value v is sent as v / 255 in FP32, which converts back to v exactly.
    function automatic bit [7:0] channel_byte(int part, int pixel, int channel);
        return 8'((part * 16 + pixel * 4 + channel) * 11 + 7);
    endfunction

    function automatic bit [511:0] quad_data(int part);
        bit [511:0] data = '0;
        for (int pixel = 0; pixel < 4; pixel++) begin
            for (int channel = 0; channel < 4; channel++) begin
                shortreal value = shortreal'(channel_byte(part, pixel, channel)) / shortreal'(255.0);
                data[128 * pixel + 32 * channel +: 32] = $shortrealtobits(value);
            end
        end
        return data;
    endfunction

    // Quad (0, part) lands in the 64-byte part of block 0 with that index, which is also its burst
    // address. Pixels 0 and 1 fill bytes 0 to 7 of the first beat, pixels 2 and 3 those of the second.
    function automatic bit [63:0] beat_pixels(int part, int beat);
        bit [63:0] word;
        for (int pixel = 0; pixel < 2; pixel++) begin
            for (int channel = 0; channel < 4; channel++) begin
                word[32 * pixel + 8 * channel +: 8] = channel_byte(part, 2 * beat + pixel, channel);
            end
        end
        return word;
    endfunction

    // The netlist's flops change at the edge itself, so the port is sampled at the falling edge.
    task automatic send(bit kind, bit [13:0] quad_y, bit [3:0] mask, bit [511:0] data);
        int waited = 0;
        exp_valid = 1'b1;
        exp_kind = kind;
        exp_target = 3'd0;
        exp_quad_x = 14'd0;
        exp_quad_y = quad_y;
        exp_pixel_mask = mask;
        exp_data = data;
        while (exp_ready !== 1'b1) begin
            if (waited == READY_LIMIT) begin
                $fatal(1, "exp_ready stayed low for %0d cycles", READY_LIMIT);
            end
            tick();
            waited++;
        end
        tick();
        exp_valid = 1'b0;
    endtask

    // BEAT CHECK
    task automatic check_beat(string which, int part, int beat, bit last);
        bit [63:0] expected_data = beat_pixels(part, beat);
        bit [31:0] expected_strobe = 32'h0000_00ff;   // bytes 0 to 7
        // Bytes without a strobe were never written into the bank, so they may read unknown.
        if ($isunknown({l2w_valid, l2w_last, l2w_addr, l2w_data[63:0], l2w_strobe})) begin
            fail($sformatf("%s: unknown write port, l2w_valid %b l2w_last %b l2w_addr %h", which, l2w_valid, l2w_last, l2w_addr));
        end else if (l2w_valid !== 1'b1 || l2w_last !== last) begin
            fail($sformatf("%s: l2w_valid %b and l2w_last %b, expected 1 and %b", which, l2w_valid, l2w_last, last));
        end else if (l2w_addr !== 28'(part) || l2w_strobe !== expected_strobe || l2w_data[63:0] !== expected_data[63:0]) begin
            fail($sformatf("%s: beat at %h with strobe %h and data %h, expected %h, %h and %h", which, l2w_addr,
                           l2w_strobe, l2w_data[63:0], part, expected_strobe, expected_data[63:0]));
        end
    endtask

    int part;

    initial begin
        pwr_dcc_req = 1'b1;
        l2w_ready = 1'b1;
        tick(RESET_CYCLES);
        rst_n = 1'b1;
        por_n = 1'b1;

        // Four quads, one in each part of block 0, and a FLUSH, so that four bursts queue
        for (int index = 0; index < PARTS; index++) begin
            send(1'b0, 14'(index), 4'hf, quad_data(index));
        end
        send(1'b1, 14'd0, 4'h0, 512'd2);

        // FIRST BEAT
        // L2 takes the first beat at the coming edge, then stalls, and rst_n falls with it.
        while (!(l2w_valid === 1'b1 && l2w_last === 1'b0) && cycle < BURST_LIMIT) begin
            tick();
        end
        if (cycle >= BURST_LIMIT) begin
            $fatal(1, "no burst started within %0d cycles", BURST_LIMIT);
        end
        part = int'(l2w_addr);
        if (part >= PARTS) begin
            $fatal(1, "the first burst is at %h, outside block 0", l2w_addr);
        end
        check_beat("first beat", part, 0, 1'b0);
        tick();
        l2w_ready = 1'b0;
        rst_n = 1'b0;

        // SECOND BEAT UNDER RESET
        for (int index = 0; index < STALL_CYCLES; index++) begin
            tick();
            check_beat($sformatf("second beat, %0d cycles into rst_n with L2 stalled", index + 1), part, 1, 1'b1);
        end
        l2w_ready = 1'b1;
        check_beat("second beat as L2 takes it under rst_n", part, 1, 1'b1);
        tick();

        // Nothing follows the finished burst while rst_n is low or after it, since the queue was
        // discarded.
        for (int index = 0; index < RESET_AFTER_BEAT + QUIET_CYCLES; index++) begin
            if (index == RESET_AFTER_BEAT) begin
                rst_n = 1'b1;
            end
            if (l2w_valid !== 1'b0) begin
                fail($sformatf("l2w_valid is %b %0d cycles after the second beat, with the queue discarded by rst_n",
                               l2w_valid, index + 1));
            end
            tick();
        end

        if (failures == 0) begin
            $display("NETLIST BURST RESET PASS: burst at %0d held its second beat through %0d cycles of rst_n with L2 stalled, and sent it with l2w_last",
                     part, STALL_CYCLES);
        end
        $finish;
    end

endmodule
