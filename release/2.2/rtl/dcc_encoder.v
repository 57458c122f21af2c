// Block encoder: analysis of each block, then delta packing into 64-byte bursts.
module dcc_encoder #(
    parameter W = 32
) (
    input  wire           clk,
    input  wire           rst_n,

    // BLOCKS FROM TILE ASSEMBLY
    input  wire           blk_valid,
    output wire           blk_ready,
    input  wire [8*W-1:0] blk_data,
    input  wire           blk_last,
    input  wire [2:0]     blk_target,
    input  wire [1:0]     blk_format,
    input  wire [25:0]    blk_addr,
    input  wire [25:0]    blk_block,
    input  wire           blk_full,
    input  wire [63:0]    blk_strobe,

    // BURSTS
    output wire           dcc_valid,
    input  wire           dcc_ready,
    output wire [255:0]   dcc_data,
    output wire [27:0]    dcc_addr,
    output wire [15:0]    dcc_strobe,
    output wire           dcc_last,

    // METADATA UPDATES
    output reg            upd_valid,
    input  wire           upd_ready,
    output reg  [25:0]    upd_block,
    output reg  [2:0]     upd_target,
    output reg  [1:0]     upd_state,
    output reg            upd_partial,

    output wire           busy
);

    // The packer takes R bytes a cycle: W up to 32, and 32 at W = 64, where the write port
    // (one beat a cycle) already limits a block to eight cycles.
    localparam R      = (W > 32) ? 32 : W;
    localparam HALVES = W / R;
    localparam SLOTS  = 256 / R;           // packer cycles a block
    localparam LANES  = R / 4;
    localparam CHUNK  = 22 * LANES;        // largest compressed chunk of one slot
    localparam WIDE   = 256 + CHUNK;       // chunk placed in the current beat and the next

    // The delay line holds a whole block plus the beats that arrive while its analysis ends
    // (four cycles after its last beat), so blocks follow each other with no idle cycle.
    localparam BEATS  = 256 / W;
    localparam DEPTH  = BEATS + ((W > 32) ? 3 : 4);
    localparam DW     = 8 * W;
    localparam [31:0] LAST_SLOT = SLOTS - 1;
    localparam [31:0] FULL_LINE = DEPTH;

    // INPUT
    // The ready flop is gated by rst_n as well, so that no beat is taken in the first cycle
    // of a reset.
    reg         ready;
    reg         in_first;
    reg         fresh;                 // stage 0 holds a beat taken in the last cycle
    reg         fresh_first;
    reg         fresh_last;
    reg  [3:0]  fresh_kind;            // one-hot format
    wire        accept = blk_valid && blk_ready;

    assign blk_ready = ready && rst_n;

    // sideband of the block whose last beat came in, held until the block becomes current
    reg  [2:0]  side_target;
    reg  [25:0] side_addr;
    reg  [25:0] side_block;
    reg         side_full;
    reg  [63:0] side_strobe;

    always @(posedge clk) begin
        fresh_first <= in_first;
        fresh_last <= blk_last;
        fresh_kind <= 4'b0001 << blk_format;

        if (accept && blk_last) begin
            side_target <= blk_target;
            side_addr <= blk_addr;
            side_block <= blk_block;
            side_full <= blk_full;
            side_strobe <= blk_strobe;
        end
    end

    // DELAY LINE
    // A bubble-collapsing shift line: a stage takes the one before it whenever it or any stage
    // after it is empty. Stage 0 takes the input and feeds the analysis.
    reg  [DEPTH*DW-1:0] line_data;
    reg  [DEPTH-1:0]    line_valid;
    reg  [4:0]          line_count;
    wire [DEPTH-1:0]    line_shift;
    wire                head_take;
    wire                consume;
    reg                 head_half;

    genvar s;
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : stage
            if (s == DEPTH - 1) begin : head
                assign line_shift[s] = !line_valid[s] || head_take;
            end else begin : body
                assign line_shift[s] = !line_valid[s] || line_shift[s+1];
            end
        end
    endgenerate

    integer k;

    always @(posedge clk) begin
        if (line_shift[0]) begin
            line_data[DW-1:0] <= blk_data;
        end

        for (k = 1; k < DEPTH; k = k + 1) begin
            if (line_shift[k]) begin
                line_data[k*DW +: DW] <= line_data[(k-1)*DW +: DW];
            end
        end
    end

    wire [DW-1:0] head_data = line_data[(DEPTH-1)*DW +: DW];
    wire [8*R-1:0] slot_data;

    generate
        if (HALVES == 2) begin : split
            assign slot_data = head_half ? head_data[DW-1:8*R] : head_data[8*R-1:0];
            assign head_take = consume && head_half;
        end else begin : whole
            assign slot_data = head_data;
            assign head_take = consume;
        end
    endgenerate

    wire [4:0] count_next = line_count + {4'd0, accept} - {4'd0, head_take};

    // ANALYSIS
    wire        result_done;
    wire        take_next;
    wire [63:0] result_min;
    wire [19:0] result_width;
    wire [6:0]  result_total;
    wire [1:0]  result_class;
    wire        result_raw;
    wire [3:0]  result_kind;

    block_analysis #(
        .W (W)
    ) u_analysis (
        .clk         (clk),
        .rst_n       (rst_n),
        .beat_valid  (fresh),
        .beat_first  (fresh_first),
        .beat_last   (fresh_last),
        .beat_kind   (fresh_kind),
        .beat_data   (line_data[DW-1:0]),
        .block_full  (side_full),
        .done        (result_done),
        .take        (take_next),
        .minimum     (result_min),
        .width       (result_width),
        .total       (result_total),
        .size_class  (result_class),
        .raw         (result_raw),
        .kind        (result_kind)
    );

    // DESCRIPTORS
    // The analysis result waits in its own flops until the block ahead has left the head.
    wire       result_eight = result_kind[3];
    wire [4:0] k0 = result_width[4:0];
    wire [4:0] k1 = result_width[9:5];
    wire [4:0] k2 = result_width[14:10];
    wire [5:0] k01 = {1'b0, k0} + {1'b0, k1};
    wire [4:0] k012 = k01[4:0] + k2;
    wire [8:0] result_chunk;

    generate
        if (LANES == 8) begin : eight_lanes
            assign result_chunk = result_raw ? 9'd256 : (result_eight ? {result_total, 2'b00} : {result_total[5:0], 3'b000});
        end else begin : four_lanes
            assign result_chunk = result_raw ? 9'd128 : (result_eight ? {1'b0, result_total, 1'b0} : {result_total, 2'b00});
        end
    endgenerate

    reg          cur_valid;
    reg  [4:0]   slot;
    wire         slot_first = slot == 5'd0;
    wire         slot_last = slot == LAST_SLOT[4:0];
    wire         cur_done = consume && slot_last;
    assign take_next = result_done && (!cur_valid || cur_done);

    reg  [63:0]  cur_min;
    reg  [19:0]  cur_width;
    reg  [1:0]   cur_class;
    reg          cur_raw;
    reg  [3:0]   cur_kind;
    reg  [8:0]   cur_chunk;
    reg  [4:0]   cur_shift1_even;
    reg  [4:0]   cur_shift1_odd;
    reg  [4:0]   cur_shift2;
    reg  [4:0]   cur_shift3;
    reg  [5:0]   cur_pair_shift;
    reg  [5:0]   cur_quad_shift;
    reg  [6:0]   cur_half_shift;
    reg  [2:0]   cur_target;
    reg  [25:0]  cur_addr;
    reg  [25:0]  cur_block;
    reg          cur_full;
    reg  [63:0]  cur_strobe;

    // Tree shifts: 4-byte pixels sit P apart, RGBA16F lanes alternate (R, G) and (B, A).
    always @(posedge clk) begin
        if (take_next) begin
            cur_min <= result_min;
            cur_width <= result_width;
            cur_class <= result_class;
            cur_raw <= result_raw;
            cur_kind <= result_kind;
            cur_chunk <= result_chunk;
            cur_shift1_even <= k0;
            cur_shift1_odd <= result_eight ? k2 : k0;
            cur_shift2 <= k01[4:0];
            cur_shift3 <= k012;
            cur_pair_shift <= result_eight ? k01 : result_total[5:0];
            cur_quad_shift <= result_eight ? result_total[5:0] : {result_total[4:0], 1'b0};
            cur_half_shift <= result_eight ? {result_total[5:0], 1'b0} : {result_total[4:0], 2'b00};
            cur_target <= side_target;
            cur_addr <= side_addr;
            cur_block <= side_block;
            cur_full <= side_full;
            cur_strobe <= side_strobe;
        end
    end

    // SLOT POSITION
    // pos is the bit of the block's stream where this slot's chunk starts. A compressed
    // stream starts after the 128-bit header.
    reg  [11:0] pos_next;
    wire [11:0] slot_pos = slot_first ? (cur_raw ? 12'd0 : 12'd128) : pos_next;
    wire [11:0] slot_end = slot_pos + {3'd0, cur_chunk};
    wire        slot_cross = slot_end[11:8] != slot_pos[11:8];
    wire [1:0]  slot_left = {cur_class[0], 1'b0} - slot_pos[9:8];
    wire [1:0]  slot_emit = (slot_last && !cur_raw) ? slot_left : {1'b0, slot_cross};

    // The last slot of a compressed block sends every beat left of its 2 x class: the beat it
    // completes, the beat its chunk runs into, and a zero beat that pads the class. That count
    // (1 to 3) is taken modulo 4.

    // BACK END
    // All packing stages move together on advance, which only the final stage can hold back.
    wire advance;
    wire head_ready = line_valid[DEPTH-1] && cur_valid;

    assign consume = head_ready && advance;

    // FIELD MINIMA
    // An odd RGBA16F lane holds B and A in fields 0 and 1. Fields 2 and 3 of RGBA16F lanes are
    // empty and take a zero minimum.
    wire        cur_eight = cur_kind[3];
    wire [15:0] min0 = cur_min[15:0];
    wire [15:0] min1 = cur_min[31:16];
    wire [15:0] min2 = cur_min[47:32];
    wire [15:0] min3 = cur_min[63:48];
    wire [15:0] odd_min0 = cur_eight ? min2 : min0;
    wire [15:0] odd_min1 = cur_eight ? min3 : min1;
    wire [9:0]  both_min2 = cur_eight ? 10'd0 : min2[9:0];
    wire [7:0]  both_min3 = cur_eight ? 8'd0 : min3[7:0];

    // STAGE 1: LANES
    wire [8*R-1:0] lanes;

    generate
        for (s = 0; s < LANES; s = s + 1) begin : lane
            lane_pack u_lane (
                .word     (slot_data[32*s+31:32*s]),
                .kind     (cur_kind),
                .raw      (cur_raw),
                .minimum0 (s[0] ? odd_min0 : min0),
                .minimum1 (s[0] ? odd_min1 : min1),
                .minimum2 (both_min2),
                .minimum3 (both_min3),
                .shift1   (s[0] ? cur_shift1_odd : cur_shift1_even),
                .shift2   (cur_shift2),
                .shift3   (cur_shift3),
                .result   (lanes[32*s+31:32*s])
            );
        end
    endgenerate

    reg            pack1_valid;
    reg  [8*R-1:0] pack1_data;
    reg            pack1_raw;
    reg  [5:0]     pack1_pair_shift;
    reg  [5:0]     pack1_quad_shift;
    reg  [6:0]     pack1_half_shift;
    reg  [7:0]     pack1_offset;
    reg  [2:0]     pack1_beat;
    reg  [1:0]     pack1_emit;
    reg            pack1_first;
    reg            pack1_last;

    always @(posedge clk) begin
        if (advance) begin
            pack1_data <= lanes;
            pack1_raw <= cur_raw;
            pack1_pair_shift <= cur_pair_shift;
            pack1_quad_shift <= cur_quad_shift;
            pack1_half_shift <= cur_half_shift;
            pack1_offset <= slot_pos[7:0];
            pack1_beat <= slot_pos[10:8];
            pack1_emit <= slot_emit;
            pack1_first <= slot_first;
            pack1_last <= slot_last;
        end
    end

    // STAGE 2: PAIRS AND QUADS
    wire [44*LANES/2-1:0] pairs;
    wire [88*LANES/4-1:0] quads;

    generate
        for (s = 0; s < LANES / 2; s = s + 1) begin : pair
            wire [43:0] even = {12'd0, pack1_data[64*s+31:64*s]};
            wire [43:0] odd = {12'd0, pack1_data[64*s+63:64*s+32]};

            assign pairs[44*s+43:44*s] = even | (odd << pack1_pair_shift);
        end

        for (s = 0; s < LANES / 4; s = s + 1) begin : quad
            wire [87:0] low = {44'd0, pairs[88*s+43:88*s]};
            wire [87:0] high = {44'd0, pairs[88*s+87:88*s+44]};

            assign quads[88*s+87:88*s] = low | (high << pack1_quad_shift);
        end
    endgenerate

    reg            pack2_valid;
    reg  [8*R-1:0] pack2_data;
    reg            pack2_raw;
    reg  [6:0]     pack2_half_shift;
    reg  [7:0]     pack2_offset;
    reg  [2:0]     pack2_beat;
    reg  [1:0]     pack2_emit;
    reg            pack2_first;
    reg            pack2_last;

    always @(posedge clk) begin
        if (advance) begin
            pack2_data <= pack1_raw ? pack1_data : {{(8*R-88*LANES/4){1'b0}}, quads};
            pack2_raw <= pack1_raw;
            pack2_half_shift <= pack1_half_shift;
            pack2_offset <= pack1_offset;
            pack2_beat <= pack1_beat;
            pack2_emit <= pack1_emit;
            pack2_first <= pack1_first;
            pack2_last <= pack1_last;
        end
    end

    // STAGE 3: CHUNK AND FINE SHIFT
    // A raw chunk starts on a 128-bit boundary and skips the fine shift.
    wire [CHUNK-1:0] joined;

    generate
        if (LANES == 8) begin : halves
            wire [175:0] low = {88'd0, pack2_data[87:0]};
            wire [175:0] high = {88'd0, pack2_data[175:88]};

            assign joined = low | (high << pack2_half_shift);
        end else begin : one_quad
            assign joined = pack2_data[87:0];
        end
    endgenerate

    wire [CHUNK+30:0] nudged = {31'd0, joined} << pack2_offset[4:0];
    wire [8*R-1:0]    fine = pack2_raw ? pack2_data : {{(8*R-CHUNK-31){1'b0}}, nudged};

    reg             pack3_valid;
    reg  [8*R-1:0]  pack3_data;
    reg  [2:0]      pack3_coarse;
    reg  [2:0]      pack3_beat;
    reg  [1:0]      pack3_emit;
    reg             pack3_first;
    reg             pack3_last;

    always @(posedge clk) begin
        if (advance) begin
            pack3_data <= fine;
            pack3_coarse <= pack2_offset[7:5];
            pack3_beat <= pack2_beat;
            pack3_emit <= pack2_emit;
            pack3_first <= pack2_first;
            pack3_last <= pack2_last;
        end
    end

    // STAGE 4: ACCUMULATE AND EMIT
    // The block's own sideband is taken from the current descriptor as its first slot enters
    // this stage; the head is then still inside the same block, since a block has 8 or more slots.
    reg  [25:0] emit_addr;
    reg  [25:0] emit_block;
    reg  [2:0]  emit_target;
    reg  [63:0] emit_strobe;
    reg         emit_full;
    reg  [1:0]  emit_class;
    reg         emit_raw;

    always @(posedge clk) begin
        if (advance && pack3_valid && pack3_first) begin
            emit_addr <= cur_addr;
            emit_block <= cur_block;
            emit_target <= cur_target;
            emit_strobe <= cur_strobe;
            emit_full <= cur_full;
            emit_class <= cur_class;
            emit_raw <= cur_raw;
        end
    end

    reg             pack4_valid;
    reg  [8*R-1:0]  pack4_data;
    reg  [2:0]      pack4_coarse;
    reg  [2:0]      pack4_beat;
    reg  [1:0]      pack4_emit;
    reg             pack4_first;
    reg             pack4_last;
    reg  [255:0]    gather;            // bits of the beat being filled

    always @(posedge clk) begin
        if (advance) begin
            pack4_data <= pack3_data;
            pack4_coarse <= pack3_coarse;
            pack4_beat <= pack3_beat;
            pack4_emit <= pack3_emit;
            pack4_first <= pack3_first;
            pack4_last <= pack3_last;
        end
    end

    wire [WIDE-1:0] placed = {{(WIDE-8*R){1'b0}}, pack4_data} << {pack4_coarse, 5'd0};

    // header: min_c in bits 16c+15:16c, k_c in byte 8+c
    wire [127:0] header = {32'd0,
                           3'd0, cur_width[19:15], 3'd0, cur_width[14:10], 3'd0, cur_width[9:5], 3'd0, cur_width[4:0],
                           cur_min};
    wire [255:0] start = emit_raw ? 256'd0 : {128'd0, header};
    wire [255:0] base = pack4_first ? start : gather;
    wire [255:0] beat_low = base | placed[255:0];
    wire [255:0] beat_high = {{(512-WIDE){1'b0}}, placed[WIDE-1:256]};

    always @(posedge clk) begin
        if (advance && pack4_valid) begin
            gather <= (pack4_emit == 2'd0) ? beat_low : beat_high;
        end
    end

    // BEATS TO SEND
    wire [2:0]  beat_next = pack4_beat + 3'd1;
    wire [15:0] strobe_low = emit_strobe[16*pack4_beat[2:1] +: 16];
    wire [15:0] strobe_high = emit_strobe[16*beat_next[2:1] +: 16];
    wire [15:0] send_strobe_low = emit_raw ? strobe_low : 16'hffff;
    wire [15:0] send_strobe_high = emit_raw ? strobe_high : 16'hffff;
    wire        skip = emit_raw && strobe_low == 16'd0;
    wire        push_low = pack4_valid && pack4_emit != 2'd0 && !skip;
    wire        push_high = pack4_valid && pack4_emit[1];
    wire        pad = pack4_emit == 2'd3;
    wire [1:0]  push_count = {1'b0, push_low} + {1'b0, push_high};

    // OUTPUT QUEUE
    // Three entries; entry 0 drives the port. An entry marked pad is followed by a zero beat
    // of the same burst. A push needs its room without counting this cycle's pop, so advance
    // never depends on dcc_ready. The first beat of a burst is offered only once the second is
    // queued or being pushed, because the burst writer takes no other source between the two.
    localparam QW = 256 + 28 + 16 + 1 + 1;

    reg  [2:0]      queue_valid;
    reg  [3*QW-1:0] queue;
    wire [1:0]      queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]} + {1'b0, queue_valid[2]};
    wire            queue_room = {1'b0, queue_count} + {1'b0, push_count} <= 3'd3;
    wire            update_room = !(pack4_valid && pack4_last && upd_valid);

    assign advance = !pack4_valid || (queue_room && update_room);

    wire [QW-1:0] entry_low = {1'b0, pack4_beat[0], send_strobe_low, emit_addr, pack4_beat[2:1], beat_low};
    wire [QW-1:0] entry_high = {pad, beat_next[0], send_strobe_high, emit_addr, beat_next[2:1], beat_high};

    wire          push_enable = advance && pack4_valid;
    wire [QW-1:0] head_entry = queue[QW-1:0];
    wire          head_pad = head_entry[QW-1];
    wire          head_last = head_entry[QW-2];
    // A lone first beat waits for its pair; the pair is never skipped, so any beat that stage 4
    // pushes now is it.
    wire          pair_now = pack4_valid && pack4_emit != 2'd0 && update_room;
    wire          offer = queue_valid[0] && (head_last || head_pad || queue_valid[1] || pair_now);
    wire          pop = offer && dcc_ready;
    wire          shift_out = pop && !head_pad;
    wire          pad_turn = pop && head_pad;
    wire [1:0]    fill = queue_count - {1'b0, shift_out};
    wire [QW-1:0] pad_entry = {1'b0, 1'b1, head_entry[QW-3:256], 256'd0};
    wire [4*QW-1:0] queue_above = {{QW{1'b0}}, queue};
    wire [3:0]    valid_above = {1'b0, queue_valid};

    always @(posedge clk) begin
        for (k = 0; k < 3; k = k + 1) begin
            if (push_enable && push_low && fill == k[1:0]) begin
                queue[k*QW +: QW] <= entry_low;
            end else if (push_enable && push_high && fill + {1'b0, push_low} == k[1:0]) begin
                queue[k*QW +: QW] <= entry_high;
            end else if (shift_out) begin
                queue[k*QW +: QW] <= queue_above[(k+1)*QW +: QW];
            end else if (pad_turn && k == 0) begin
                queue[QW-1:0] <= pad_entry;
            end
        end
    end

    assign dcc_valid = offer;
    assign dcc_data = head_entry[255:0];
    assign dcc_addr = head_entry[283:256];
    assign dcc_strobe = head_entry[299:284];
    assign dcc_last = head_entry[300];

    // READY
    // The ready flop stays high with the line full when the head is sure to be taken
    // in the next cycle. Without that, a steady stream keeps one empty stage circling the line,
    // and the head misses a cycle each time that stage reaches it.
    wire [1:0] queue_next = fill + (push_enable ? push_count : 2'd0);
    wire       pack4_valid_next = advance ? pack3_valid : pack4_valid;
    wire       pack4_last_next = advance ? pack3_last : pack4_last;
    wire [1:0] emit_next = advance ? pack3_emit : pack4_emit;
    wire [1:0] entries_next = emit_next[1] ? 2'd2 : emit_next;
    wire       upd_valid_next = (push_enable && pack4_last) || (upd_valid && !upd_ready);
    wire       cur_valid_next = take_next || (cur_valid && !cur_done);
    wire       half_next = (HALVES == 1) || (consume ? !head_half : head_half);
    wire       sure_advance = !pack4_valid_next || ({1'b0, queue_next} + {1'b0, entries_next} <= 3'd3 && !(pack4_last_next && upd_valid_next));
    wire       sure_take = cur_valid_next && half_next && sure_advance;

    // CONTROL FLOPS
    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            in_first <= 1'b1;
            fresh <= 1'b0;
            line_valid <= {DEPTH{1'b0}};
            line_count <= 5'd0;
            head_half <= 1'b0;
            cur_valid <= 1'b0;
            slot <= 5'd0;
            pack1_valid <= 1'b0;
            pack2_valid <= 1'b0;
            pack3_valid <= 1'b0;
            pack4_valid <= 1'b0;
            queue_valid <= 3'b000;
            upd_valid <= 1'b0;
        end else begin
            ready <= count_next < FULL_LINE[4:0] || (count_next == FULL_LINE[4:0] && sure_take);
            fresh <= accept;

            if (accept) begin
                in_first <= blk_last;
            end

            if (line_shift[0]) begin
                line_valid[0] <= accept;
            end

            for (k = 1; k < DEPTH; k = k + 1) begin
                if (line_shift[k]) begin
                    line_valid[k] <= line_valid[k-1];
                end
            end

            line_count <= count_next;

            if (consume) begin
                head_half <= !head_half;
            end

            cur_valid <= take_next || (cur_valid && !cur_done);

            if (consume) begin
                slot <= slot_last ? 5'd0 : slot + 5'd1;
            end

            if (advance) begin
                pack1_valid <= consume;
                pack2_valid <= pack1_valid;
                pack3_valid <= pack2_valid;
                pack4_valid <= pack3_valid;
            end

            for (k = 0; k < 3; k = k + 1) begin
                if (push_enable && push_low && fill == k[1:0]) begin
                    queue_valid[k] <= 1'b1;
                end else if (push_enable && push_high && fill + {1'b0, push_low} == k[1:0]) begin
                    queue_valid[k] <= 1'b1;
                end else if (shift_out) begin
                    queue_valid[k] <= valid_above[k+1];
                end
            end

            if (push_enable && pack4_last) begin
                upd_valid <= 1'b1;
            end else if (upd_ready) begin
                upd_valid <= 1'b0;
            end
        end
    end

    // POSITION
    always @(posedge clk) begin
        if (consume) begin
            pos_next <= slot_end;
        end
    end

    // METADATA UPDATE
    always @(posedge clk) begin
        if (push_enable && pack4_last) begin
            upd_block <= emit_block;
            upd_target <= emit_target;
            upd_state <= emit_raw ? 2'd0 : emit_class;
            upd_partial <= !emit_full;
        end
    end

    assign busy = line_valid != {DEPTH{1'b0}} || cur_valid || result_done || pack1_valid || pack2_valid || pack3_valid || pack4_valid || queue_valid[0] || upd_valid;

endmodule
