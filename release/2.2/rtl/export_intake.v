// Export port capture and skid buffer in front of the packet control.
module export_intake (
    input              clk,
    input              rst_n,
    input              rst_n_raw,
    input              hold,
    input              test_enable,

    input              exp_valid,
    output reg         exp_ready,
    input              exp_kind,
    input      [2:0]   exp_target,
    input      [13:0]  exp_quad_x,
    input      [13:0]  exp_quad_y,
    input      [3:0]   exp_pixel_mask,
    input      [511:0] exp_data,
    input              dcc_granted,      // pwr_dcc_req and pwr_dcc_ack both high

    output             in_valid,
    input              in_ready,
    output             in_kind,
    output     [2:0]   in_target,
    output     [13:0]  in_quad_x,
    output     [13:0]  in_quad_y,
    output     [3:0]   in_mask,
    output     [511:0] in_data,
    output             in_dcc_available,   // pwr_dcc_req and pwr_dcc_ack high when the packet was accepted
    output             ecc_waiting         // such an ECC_INJECT is in the capture stage or the skid buffer
);

    localparam PAYLOAD = 549;

    // CAPTURE FLOPS
    reg          capture_valid;
    reg          capture_kind;
    reg  [2:0]   capture_target;
    reg  [13:0]  capture_quad_x;
    reg  [13:0]  capture_quad_y;
    reg  [3:0]   capture_mask;
    reg  [511:0] capture_data;
    reg          capture_dcc_available;
    reg          ready_seen;     // exp_ready in the cycle the capture flops sampled

    always @(posedge clk) begin
        capture_valid <= exp_valid;
        capture_dcc_available <= dcc_granted;
    end

    // The payload loads only with exp_valid. Nothing reads it while capture_valid is low, since
    // capture_fire qualifies every use in this unit and in_valid every use downstream.
    always @(posedge clk) begin
        if (exp_valid) begin
            capture_kind <= exp_kind;
            capture_target <= exp_target;
            capture_quad_x <= exp_quad_x;
            capture_quad_y <= exp_quad_y;
            capture_mask <= exp_pixel_mask;
            capture_data <= exp_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            ready_seen <= 1'b0;
        else
            ready_seen <= exp_ready;
    end

    wire               capture_fire = capture_valid & ready_seen;
    wire [PAYLOAD-1:0] capture_payload = {capture_dcc_available, capture_kind, capture_target, capture_quad_x, capture_quad_y, capture_mask, capture_data};

    // SKID BUFFER
    reg  [PAYLOAD-1:0] entry0;
    reg  [PAYLOAD-1:0] entry1;
    reg  [1:0]         count;
    reg                write_pointer;
    reg                read_pointer;
    reg                select_capture;   // one-hot output select, registered for the wide mux
    reg                select_entry0;
    reg                select_entry1;

    wire       pop = ~select_capture & in_ready;
    wire       push = capture_fire & ~(select_capture & in_ready);
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};
    wire       read_pointer_next = read_pointer ^ pop;

    // Each entry loads on its own gated clock, which saves an enable mux on every payload bit.
    wire entry0_clk;
    wire entry1_clk;

    clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (push & ~write_pointer),
        .test_enable (test_enable),
        .gated_clk   (entry0_clk)
    );

    clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (push & write_pointer),
        .test_enable (test_enable),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= capture_payload;
    end

    always @(posedge entry1_clk) begin
        entry1 <= capture_payload;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            select_capture <= 1'b1;
            select_entry0 <= 1'b0;
            select_entry1 <= 1'b0;
        end else begin
            count <= count_next;
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer_next;
            select_capture <= (count_next == 2'd0);
            select_entry0 <= (count_next != 2'd0) & ~read_pointer_next;
            select_entry1 <= (count_next != 2'd0) & read_pointer_next;
        end
    end

    // READY
    // exp_ready is decided a cycle ahead without seeing exp_valid, so it assumes a transfer in every
    // cycle it was high: two entries then hold both packets still in flight when the control stalls.
    // The raw reset pin drops it in the first cycle of reset, before the registered reset arrives.
    wire space = exp_ready ? (count_next == 2'd0) : (count_next != 2'd2);

    always @(posedge clk) begin
        exp_ready <= rst_n_raw & rst_n & ~hold & space;
    end

    // OUTPUT
    wire [PAYLOAD-1:0] head = ({PAYLOAD{select_capture}} & capture_payload)
                            | ({PAYLOAD{select_entry0}} & entry0)
                            | ({PAYLOAD{select_entry1}} & entry1);

    assign in_valid = capture_fire | ~select_capture;

    // WAITING ECC_INJECT
    // An ECC_INJECT accepted while the domain was granted must take effect ahead of a power-down
    // that starts after it, so the drain waits while one is still in front of the packet control.
    wire capture_ecc = capture_payload[548] & capture_payload[547] & (capture_payload[3:0] == 4'd3);
    wire entry0_ecc = entry0[548] & entry0[547] & (entry0[3:0] == 4'd3);
    wire entry1_ecc = entry1[548] & entry1[547] & (entry1[3:0] == 4'd3);
    wire entry0_held = (count == 2'd2) | ((count == 2'd1) & ~read_pointer);
    wire entry1_held = (count == 2'd2) | ((count == 2'd1) & read_pointer);

    assign ecc_waiting = (capture_fire & capture_ecc) | (entry0_held & entry0_ecc) | (entry1_held & entry1_ecc);
    assign in_dcc_available = head[548];
    assign in_kind = head[547];
    assign in_target = head[546:544];
    assign in_quad_x = head[543:530];
    assign in_quad_y = head[529:516];
    assign in_mask = head[515:512];
    assign in_data = head[511:0];

endmodule
