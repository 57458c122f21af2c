`timescale 1ns/1ps

module netlist_reset_tb;

    `include "netlist_dut.svh"

    localparam real PERIOD_NS = 0.943;
    localparam int  RESET_CYCLES = 4;
    localparam int  IDLE_CYCLES = 64;

    int  cycle = 0;
    int  failures = 0;
    bit  request;

    always #(PERIOD_NS / 2) clk = ~clk;

    task automatic check(input string when);
        if (!$isunknown(control_outputs)) begin
            return;
        end
        failures++;
        if (failures <= 8) begin
            $display("%s, cycle %0d: exp_ready %b l2w_valid %b l2w_last %b pwr_dcc_ack %b err_ecc_single %b err_ecc_double %b",
                     when, cycle, exp_ready, l2w_valid, l2w_last, pwr_dcc_ack, err_ecc_single, err_ecc_double);
            $display("  err_partial_overwrite %b bist_done %b bist_fail %b", err_partial_overwrite, bist_done,
                     bist_fail);
        end
    endtask

    // Every flop and macro word starts unknown. Only the inputs are known.
    initial begin
        if (!$value$plusargs("dcc_request=%d", request)) begin
            $fatal(1, "no power request level (+dcc_request=0|1)");
        end
        pwr_dcc_req = request;

        repeat (RESET_CYCLES) begin
            @(negedge clk);
            cycle++;
        end
        #(PERIOD_NS / 4);
        check("end of reset");

        rst_n = 1'b1;
        por_n = 1'b1;
        repeat (IDLE_CYCLES) begin
            @(negedge clk);
            cycle++;
            #(PERIOD_NS / 4);
            check("after reset");
        end

        if (failures) begin
            $error("a control output was unknown in %0d cycles", failures);
        end else begin
            $display("NETLIST RESET PASS: control outputs known from X after %0d reset cycles with pwr_dcc_req %0d, and for %0d cycles after",
                     RESET_CYCLES, request, IDLE_CYCLES);
        end
        $finish;
    end

endmodule
