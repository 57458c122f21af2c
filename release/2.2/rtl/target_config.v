// Target records, block addressing and the ordering of configuration packets and power-down.
module target_config (
    input              clk,
    input              rst_n,
    input              hold,
    input              test_enable,

    input              in_valid,
    output             in_ready,
    input              in_kind,
    input      [2:0]   in_target,
    input      [13:0]  in_quad_x,
    input      [13:0]  in_quad_y,
    input      [3:0]   in_mask,
    input      [511:0] in_data,
    input              in_dcc_available,
    input              ecc_waiting,

    output reg         q_valid,
    input              q_ready,
    output reg [2:0]   q_target,
    output reg [1:0]   q_format,
    output reg         q_compress,
    output reg [25:0]  q_block,
    output reg [25:0]  q_addr,
    output reg [1:0]   q_col,
    output reg [2:0]   q_row,
    output reg [3:0]   q_mask,
    output reg [511:0] q_data,

    input              quad_done,
    output reg         close_valid,
    output reg [7:0]   close_targets,
    input      [7:0]   slot_busy,
    input              dcc_busy,
    output reg         walk_req,
    input              walk_done,
    output reg [27:0]  md_base,
    output reg         ecc_inject_valid,
    output reg [29:0]  ecc_inject_mask,

    input              dcc_available,
    input              drain_req,
    output             drain_done
);

    localparam [2:0] OPERATION_TARGET = 3'd0;
    localparam [2:0] OPERATION_METADATA_BASE = 3'd1;
    localparam [2:0] OPERATION_FLUSH = 3'd2;
    localparam [2:0] OPERATION_ECC_INJECT = 3'd3;
    localparam [2:0] OPERATION_DRAIN = 3'd4;

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_MERGE = 3'd1;
    localparam [2:0] STATE_CLOSE = 3'd2;
    localparam [2:0] STATE_SETTLE = 3'd3;
    localparam [2:0] STATE_WALK_ARM = 3'd4;
    localparam [2:0] STATE_WALK = 3'd5;
    localparam [2:0] STATE_APPLY = 3'd6;

    localparam [1:0] FORMAT_RGBA16F = 2'd3;

    // TARGET RECORDS
    wire [15:0]  target_format;
    wire [7:0]   target_compress;
    wire [207:0] target_base;
    wire [103:0] target_pitch;

    // SEQUENCE STATE
    reg [2:0] state;
    reg [2:0] operation;
    reg [2:0] packet_target;
    reg [1:0] settle_count;
    reg       drained;        // power-down drain finished, held until drain_req falls
    reg [5:0] inflight;       // quads past the head and not yet merged into a slot
    reg [5:0] pending;        // quads in flight when the drain started

    // HEAD OF THE STREAM
    wire [1:0]  head_format = target_format[in_target * 2 +: 2];
    wire        head_compress = target_compress[in_target];
    wire [12:0] head_pitch = target_pitch[in_target * 13 +: 13];
    wire [3:0]  head_opcode = in_data[3:0];

    wire advance = ~q_valid | q_ready;
    wire head_quad = in_valid & ~in_kind & ~hold;
    wire head_packet = in_valid & in_kind & ~hold;
    // A power-down's drain starts only once every ECC_INJECT accepted before the request fell has
    // taken effect, unless such a packet waits behind a quad that the power-down holds: it then
    // follows that quad after the next power-up.
    wire head_held = in_valid & ~in_kind & (in_mask != 4'd0) & head_compress;
    wire drain_start = drain_req & ~drained & (~ecc_waiting | hold | head_held);

    // Quads of compressed targets wait from the first cycle of drain_req, so the drain's snapshot of
    // the quads in flight already covers every compressed quad it has to wait for.
    wire quad_held = head_compress & (~dcc_available | drain_req);
    wire quad_drop = head_quad & (in_mask == 4'd0);
    wire quad_issue = head_quad & (in_mask != 4'd0) & ~quad_held & advance;

    wire packet_start = (state == STATE_IDLE) & head_packet & ~drain_start;
    wire packet_reserved = head_opcode[3:2] != 2'd0;
    wire packet_pop = (packet_start & packet_reserved) | (state == STATE_APPLY);

    assign in_ready = quad_issue | quad_drop | packet_pop;

    // IN-FLIGHT QUADS
    wire [5:0] inflight_next = inflight + {5'd0, quad_issue} - {5'd0, quad_done};

    always @(posedge clk) begin
        if (!rst_n)
            inflight <= 6'd0;
        else
            inflight <= inflight_next;
    end

    // ADDRESS PIPELINE
    // The head only selects the multiplier operands and adds the base to the block column. The
    // product and both sums are formed from registers in the next stage, because the operand muxes
    // and the 13 x 13 product together miss the clock at the slow corner.
    wire        head_wide = head_format == FORMAT_RGBA16F;
    wire [12:0] head_block_y = head_wide ? in_quad_y[13:1] : {1'b0, in_quad_y[13:2]};
    wire [2:0]  head_row = head_wide ? {2'd0, in_quad_y[0]} : {1'b0, in_quad_y[1:0]};
    wire [25:0] head_offset = target_base[in_target * 26 +: 26] + {14'd0, in_quad_x[13:2]};

    wire stage_clk;
    wire output_clk;

    reg         stage_valid;
    reg [2:0]   stage_target;
    reg [1:0]   stage_format;
    reg         stage_compress;
    reg [12:0]  stage_block_y;
    reg [12:0]  stage_pitch;
    reg [11:0]  stage_block_x;
    reg [25:0]  stage_offset;       // base plus block column
    reg [1:0]   stage_col;
    reg [2:0]   stage_row;
    reg [3:0]   stage_mask;
    reg [511:0] stage_data;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else if (advance)
            stage_valid <= quad_issue;
    end

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (quad_issue),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_target <= in_target;
        stage_format <= head_format;
        stage_compress <= head_compress;
        stage_block_y <= head_block_y;
        stage_pitch <= head_pitch;
        stage_block_x <= in_quad_x[13:2];
        stage_offset <= head_offset;
        stage_col <= in_quad_x[1:0];
        stage_row <= head_row;
        stage_mask <= in_mask;
        stage_data <= in_data;
    end

    wire [25:0] stage_product = stage_block_y * stage_pitch;

    always @(posedge clk) begin
        if (!rst_n)
            q_valid <= 1'b0;
        else if (advance)
            q_valid <= stage_valid;
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance & stage_valid),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        q_target <= stage_target;
        q_format <= stage_format;
        q_compress <= stage_compress;
        q_block <= stage_product + {14'd0, stage_block_x};
        q_addr <= stage_product + stage_offset;
        q_col <= stage_col;
        q_row <= stage_row;
        q_mask <= stage_mask;
        q_data <= stage_data;
    end

    // PACKET AND DRAIN SEQUENCE
    wire is_drain = operation == OPERATION_DRAIN;
    wire is_target = operation == OPERATION_TARGET;
    wire is_ecc = operation == OPERATION_ECC_INJECT;
    wire walks = (operation == OPERATION_FLUSH) | (operation == OPERATION_METADATA_BASE) | is_drain;

    wire [7:0] target_select = 8'd1 << packet_target;
    wire [7:0] close_set = is_drain ? target_compress : (is_target ? target_select : 8'hff);

    wire merged = is_drain ? (pending == 6'd0) : (inflight == 6'd0);
    wire slots_idle = (slot_busy & close_set) == 8'd0;
    // An ECC_INJECT that takes effect waits for the domain too: after a block reset with
    // pwr_dcc_req high, the domain spends 16 cycles in reset with pwr_dcc_ack high.
    wire ecc_early = is_ecc & in_dcc_available & ~dcc_available;
    wire quiet = ~dcc_busy & (slots_idle | is_ecc) & ~ecc_early;

    // slot_busy and dcc_busy come from two units that hand a block over with registered flags, so the
    // idle condition must hold for four cycles in a row before it is trusted.
    wire settled = quiet & (settle_count == 2'd3);

    // Nothing walks with the domain off or after the drain. The cache is empty then, and a clamped
    // walk_done would never rise.
    wire walk_now = walks & dcc_available & ~drained;
    wire [2:0] finish = is_drain ? STATE_IDLE : STATE_APPLY;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            operation <= OPERATION_FLUSH;
            packet_target <= 3'd0;
            settle_count <= 2'd0;
            drained <= 1'b0;
            pending <= 6'd0;
            close_valid <= 1'b0;
            close_targets <= 8'd0;
            walk_req <= 1'b0;
        end else begin
            close_valid <= 1'b0;

            if (~drain_req)
                drained <= 1'b0;

            if (is_drain)
                pending <= pending - {5'd0, quad_done & (pending != 6'd0)};

            case (state)
                STATE_IDLE: begin
                    if (drain_start) begin
                        operation <= OPERATION_DRAIN;
                        pending <= inflight_next;
                        state <= STATE_MERGE;
                    end else if (packet_start & ~packet_reserved) begin
                        operation <= head_opcode[2:0];
                        packet_target <= in_target;
                        state <= STATE_MERGE;
                    end
                end

                STATE_MERGE: begin
                    settle_count <= 2'd0;
                    if (merged) begin
                        if (is_ecc) begin
                            state <= STATE_SETTLE;
                        end else begin
                            close_valid <= 1'b1;
                            close_targets <= close_set;
                            state <= STATE_CLOSE;
                        end
                    end
                end

                STATE_CLOSE: begin
                    state <= STATE_SETTLE;
                end

                STATE_SETTLE: begin
                    if (~quiet)
                        settle_count <= 2'd0;
                    else if (~settled)
                        settle_count <= settle_count + 2'd1;

                    if (settled)
                        state <= walk_now ? STATE_WALK_ARM : finish;
                    if (settled & is_drain & ~walk_now)
                        drained <= drain_req;
                end

                // A walk_done left high by the previous walk must fall before a new request.
                STATE_WALK_ARM: begin
                    if (~walk_done) begin
                        walk_req <= 1'b1;
                        state <= STATE_WALK;
                    end
                end

                STATE_WALK: begin
                    if (walk_done) begin
                        walk_req <= 1'b0;
                        state <= finish;
                        if (is_drain)
                            drained <= drain_req;
                    end
                end

                STATE_APPLY: begin
                    state <= STATE_IDLE;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign drain_done = drained;

    // PACKET EFFECTS
    wire apply = state == STATE_APPLY;

    // Each target record sits behind its own clock gate, which also runs during reset.
    genvar target;
    generate
        for (target = 0; target < 8; target = target + 1) begin : record
            wire        record_clk;
            reg  [1:0]  format;
            reg         compress;
            reg  [25:0] base;
            reg  [12:0] pitch;

            clock_gate u_record_gate (
                .clk         (clk),
                .enable      (~rst_n | (apply & is_target & (packet_target == target))),
                .test_enable (test_enable),
                .gated_clk   (record_clk)
            );

            always @(posedge record_clk) begin
                if (!rst_n) begin
                    format <= 2'd0;
                    compress <= 1'b0;
                    base <= 26'd0;
                    pitch <= 13'd0;
                end else begin
                    format <= in_data[5:4];
                    compress <= in_data[8];
                    base <= in_data[57:32];
                    pitch <= in_data[76:64];
                end
            end

            assign target_format[target * 2 +: 2] = format;
            assign target_compress[target] = compress;
            assign target_base[target * 26 +: 26] = base;
            assign target_pitch[target * 13 +: 13] = pitch;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            md_base <= 28'd0;
        else if (apply & (operation == OPERATION_METADATA_BASE))
            md_base <= in_data[59:32];
    end

    // An ECC_INJECT takes effect only if pwr_dcc_req and pwr_dcc_ack were both high when the port
    // accepted it, even when the domain has come up by the time the packet applies. Its wait can
    // outlast the power-up, and the domain leaves its reset one cycle before the clamps open.
    always @(posedge clk) begin
        if (!rst_n)
            ecc_inject_valid <= 1'b0;
        else
            ecc_inject_valid <= apply & is_ecc & in_dcc_available;
    end

    always @(posedge clk) begin
        if (apply & is_ecc)
            ecc_inject_mask <= in_data[61:32];
    end

endmodule
