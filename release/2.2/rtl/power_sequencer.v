// Power handshake, clamps, clock and reset of the DCC domain, and the sticky error flags.
module power_sequencer (
    input      clk,
    input      rst_n,
    input      test_mode,

    input      pwr_dcc_req,
    output reg pwr_dcc_ack,

    output reg drain_req,
    input      drain_done,
    output reg dcc_available,
    output     clamp_open,
    output reg dcc_clock_enable,
    output reg dcc_rst_n,

    input      err_single,
    input      err_double,
    input      err_partial,
    output reg err_ecc_single,
    output reg err_ecc_double,
    output reg err_partial_overwrite
);

    localparam [2:0] STATE_OFF = 3'd0;
    localparam [2:0] STATE_RESET = 3'd1;
    localparam [2:0] STATE_RELEASE = 3'd2;
    localparam [2:0] STATE_ON = 3'd3;
    localparam [2:0] STATE_DRAIN = 3'd4;
    localparam [2:0] STATE_CLAMP = 3'd5;
    localparam [2:0] STATE_STOP = 3'd6;

    reg       request;
    reg [2:0] state;
    reg [3:0] reset_count;
    reg       clamp_open_q;

    always @(posedge clk) begin
        request <= pwr_dcc_req;
    end

    // HANDSHAKE
    // A block reset restarts in the state that the request implies. With the request high the domain
    // stays powered and acknowledged and only takes its own reset behind closed clamps.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= request ? STATE_RESET : STATE_OFF;
            pwr_dcc_ack <= request;
            dcc_clock_enable <= request;
            dcc_rst_n <= 1'b0;
            clamp_open_q <= 1'b0;
            dcc_available <= 1'b0;
            drain_req <= 1'b0;
            reset_count <= 4'd0;
        end else begin
            case (state)
                STATE_OFF: begin
                    if (request) begin
                        dcc_clock_enable <= 1'b1;
                        drain_req <= 1'b0;
                        reset_count <= 4'd0;
                        state <= STATE_RESET;
                    end
                end

                // 16 gated clock edges with the domain reset low
                STATE_RESET: begin
                    reset_count <= reset_count + 4'd1;
                    if (reset_count == 4'd15) begin
                        dcc_rst_n <= 1'b1;
                        state <= STATE_RELEASE;
                    end
                end

                STATE_RELEASE: begin
                    clamp_open_q <= 1'b1;
                    dcc_available <= 1'b1;
                    pwr_dcc_ack <= 1'b1;
                    state <= STATE_ON;
                end

                STATE_ON: begin
                    if (~request) begin
                        drain_req <= 1'b1;
                        state <= STATE_DRAIN;
                    end
                end

                STATE_DRAIN: begin
                    if (drain_done) begin
                        clamp_open_q <= 1'b0;
                        dcc_available <= 1'b0;
                        state <= STATE_CLAMP;
                    end
                end

                STATE_CLAMP: begin
                    dcc_clock_enable <= 1'b0;
                    dcc_rst_n <= 1'b0;
                    state <= STATE_STOP;
                end

                STATE_STOP: begin
                    pwr_dcc_ack <= 1'b0;
                    state <= STATE_OFF;
                end

                default: begin
                    state <= STATE_OFF;
                end
            endcase
        end
    end

    // Forced open in test mode so that the domain scan chains shift and its outputs stay observable.
    assign clamp_open = clamp_open_q | test_mode;

    // ERROR FLAGS
    always @(posedge clk) begin
        if (!rst_n) begin
            err_ecc_single <= 1'b0;
            err_ecc_double <= 1'b0;
            err_partial_overwrite <= 1'b0;
        end else begin
            err_ecc_single <= err_single;
            err_ecc_double <= err_ecc_double | err_double;
            err_partial_overwrite <= err_partial_overwrite | err_partial;
        end
    end

endmodule
