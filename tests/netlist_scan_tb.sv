`timescale 1ns/1ps

module netlist_scan_tb;

    `include "netlist_dut.svh"

    localparam real PERIOD_NS = 10.0;  // shift clock, 100 MHz
    localparam int  CHAINS = 8;
    localparam int  WINDOW = 512;
    localparam int  SETTLE = 8;

    int       length [CHAINS];
    bit       switched [CHAINS];
    int       longest = 0;
    int       total;
    bit [7:0] shifted_in [];
    logic [7:0] shifted_out [];
    int       failures = 0;
    string    failed = "";

    always #(PERIOD_NS / 2) clk = ~clk;

    // The kit's scan flop has QN only, so each flop inverts once along the chain. A chain of the
    // switched domain leaves through a NOR gate with the clamp, which inverts once more.
    function automatic bit expected(int chain, int cycle);
        return shifted_in[cycle - length[chain] + 1][chain] ^ ((length[chain] + switched[chain]) % 2);
    endfunction

    // Looks for the shift length and polarity that the chain really has, to report with a failure.
    task automatic diagnose(int chain);
        for (int delay = 1; delay <= total - WINDOW; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                int mismatches = 0;
                for (int cycle = total - WINDOW; cycle < total && mismatches == 0; cycle++) begin
                    if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay + 1][chain] ^ polarity[0])) begin
                        mismatches++;
                    end
                end
                if (mismatches == 0) begin
                    $display("chain %0d behaves as %0d flops with %0s output", chain, delay,
                             polarity ? "inverted" : "true");
                    return;
                end
            end
        end
        $display("chain %0d matches no shift length up to %0d", chain, total - WINDOW);
    endtask

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "no length for chain %0d (+chain%0d=N)", chain, chain);
            end
            if (!$value$plusargs($sformatf("switched%0d=%%d", chain), switched[chain])) begin
                $fatal(1, "no domain for chain %0d (+switched%0d=0|1)", chain, chain);
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end
        total = longest + SETTLE + WINDOW;
        shifted_in = new[total];
        shifted_out = new[total];

        // SHIFT
        // The chains start unknown and are flushed by the pattern itself. The output sampled in
        // a cycle shows the state after the edge that took that cycle's input.
        test_mode = 1'b1;
        scan_en = 1'b1;
        for (int cycle = 0; cycle < total; cycle++) begin
            @(negedge clk);
            if (cycle > 0) begin
                shifted_out[cycle - 1] = scan_out;
            end
            shifted_in[cycle] = 8'($urandom());
            scan_in = shifted_in[cycle];
        end
        @(negedge clk);
        shifted_out[total - 1] = scan_out;

        // CHECK
        for (int chain = 0; chain < CHAINS; chain++) begin
            int mismatches;
            int unknowns;
            mismatches = 0;
            unknowns = 0;
            for (int cycle = total - WINDOW; cycle < total; cycle++) begin
                if ($isunknown(shifted_out[cycle][chain])) begin
                    unknowns++;
                end else if (shifted_out[cycle][chain] !== expected(chain, cycle)) begin
                    mismatches++;
                end
            end
            $display("chain %0d: %0d flops, %s domain, %0d of %0d bits wrong, %0d unknown", chain, length[chain],
                     switched[chain] ? "switched" : "default", mismatches, WINDOW, unknowns);
            if (mismatches || unknowns) begin
                failures++;
                failed = $sformatf("%s %0d", failed, chain);
                diagnose(chain);
            end
        end

        if (failures) begin
            $error("%0d of %0d chains failed (chains%s) after %0d shift cycles", failures, CHAINS, failed, total);
        end else begin
            $display("NETLIST SCAN PASS: %0d chains of up to %0d flops, %0d shift cycles", CHAINS, longest, total);
        end
        $finish;
    end

endmodule
