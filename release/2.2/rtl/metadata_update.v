// Direct-mapped metadata cache of 256 tiles, with read-merge-write, write-back and walk.
module metadata_update (
    input  wire        clk,
    input  wire        rst_n,

    // UPDATES FROM THE ENCODER
    input  wire        upd_valid,
    output wire        upd_ready,
    input  wire [25:0] upd_block,
    input  wire [2:0]  upd_target,
    input  wire [1:0]  upd_state,
    input  wire        upd_partial,

    // WALK
    input  wire        walk_req,
    output reg         walk_done,

    // WRITE-BACK BURSTS
    input  wire [27:0] md_base,
    output wire        md_valid,
    input  wire        md_ready,
    output wire [27:0] md_addr,
    output wire        md_half,
    output wire [23:0] md_state,
    output wire [7:0]  md_held,

    // ERRORS
    input  wire        ecc_inject_valid,
    input  wire [29:0] ecc_inject_mask,
    output reg         err_single,
    output reg         err_double,
    output reg         err_partial,

    output wire        busy,

    // MACROS
    output wire        ram_ce,
    output wire        ram_we,
    output wire [7:0]  ram_addr,
    output wire [31:0] tag_wdata,
    output wire [31:0] state_wdata,
    input  wire [31:0] tag_rdata,
    input  wire [31:0] state_rdata
);

    localparam [23:0] NOT_HELD = 24'hffffff;

    // An update is taken only in even cycles and writes both macros three cycles later, in an
    // odd cycle, so reads and writes never meet on the single-port macros. It waits longer only
    // while the write-back buffer could overflow, so with md_ready high it is written within six
    // cycles of upd_valid. Between two updates at most one write lands after the later one's
    // read, so one forwarding entry (the last line written) covers every spacing. The entry
    // keeps the word as written, injected errors included, and goes through the same decoder
    // as the macro's word.

    // STATE
    reg  [255:0] line_valid;
    reg          phase;

    reg          read1_valid;
    reg          read1_walk;
    reg  [7:0]   read1_index;
    reg  [17:0]  read1_tag;
    reg  [2:0]   read1_target;
    reg  [1:0]   read1_state;
    reg          read1_partial;

    reg          read2_valid;
    reg          read2_walk;
    reg          read2_line;
    reg  [7:0]   read2_index;
    reg  [17:0]  read2_tag;
    reg  [2:0]   read2_target;
    reg  [1:0]   read2_state;
    reg          read2_partial;

    reg          write_valid;
    reg          last_valid;       // forwarding entry: the last line written
    reg  [7:0]   last_index;
    reg  [17:0]  last_tag;
    reg  [23:0]  last_state;
    reg  [29:0]  last_word;

    reg          evict_valid;
    reg  [25:0]  evict_tile;
    reg  [23:0]  evict_state;

    reg          walk_active;
    reg  [8:0]   walk_index;

    reg          inject_armed;
    reg  [29:0]  inject_mask;

    reg  [1:0]   wb_valid;
    reg  [27:0]  wb_addr0;
    reg  [27:0]  wb_addr1;
    reg          wb_half0;
    reg          wb_half1;
    reg  [23:0]  wb_state0;
    reg  [23:0]  wb_state1;
    reg  [7:0]   wb_held0;
    reg  [7:0]   wb_held1;

    // CREDITS
    // Every read in flight may end in a write-back, so it holds a buffer entry from issue on.
    wire [2:0] reserved = {2'b00, wb_valid[0]} + {2'b00, wb_valid[1]} + {2'b00, read1_valid} + {2'b00, read2_valid} + {2'b00, evict_valid};
    wire       credit = reserved < 3'd2;

    // ISSUE
    wire       pipe_idle = !read1_valid && !read2_valid && !write_valid && !evict_valid;
    wire       walk_start = walk_req && !walk_active && !walk_done && !upd_valid && pipe_idle;
    wire       walk_more = walk_active && !walk_index[8];
    wire       walk_held = line_valid[walk_index[7:0]];
    wire       walk_issue = walk_more && walk_held && credit;
    wire       walk_step = walk_more && (!walk_held || credit);
    wire       walk_end = walk_active && walk_index[8] && pipe_idle && wb_valid == 2'b00;

    // phase is held high in reset, so no update is taken then
    assign upd_ready = !phase && !walk_active && credit;

    wire       upd_issue = upd_valid && upd_ready;
    wire       read_issue = upd_issue || walk_issue;

    // MACRO PORT
    wire [23:0] write_state = last_state;
    wire [5:0]  write_check;

    hsiao_encode u_encode (
        .data  (write_state),
        .check (write_check)
    );

    wire [29:0] write_word = {write_check, write_state} ^ (inject_armed ? inject_mask : 30'd0);

    assign ram_ce = read_issue || write_valid;
    assign ram_we = write_valid;
    assign ram_addr = write_valid ? last_index : (walk_active ? walk_index[7:0] : upd_block[7:0]);
    assign tag_wdata = {14'd0, last_tag};
    assign state_wdata = {2'b00, write_word};

    // MERGE
    wire [23:0] word_state;
    wire        word_single;
    wire        word_double;

    wire        forward = last_valid && last_index == read2_index;
    wire [29:0] line_word = forward ? last_word : state_rdata[29:0];

    hsiao_decode u_decode (
        .word         (line_word),
        .data         (word_state),
        .single_error (word_single),
        .double_error (word_double)
    );

    wire        line_held = forward || read2_line;
    wire        checked = read2_valid && line_held;
    wire [17:0] line_tag = forward ? last_tag : tag_rdata[17:0];
    wire [23:0] line_state = word_double ? NOT_HELD : word_state;
    wire        hit = line_held && line_tag == read2_tag;

    wire [7:0]  field_held;
    wire [23:0] merged_state;
    wire [2:0]  old_field = line_state[3*read2_target +: 3];

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : field
            assign field_held[t] = line_state[3*t+2:3*t] != 3'd7;
            assign merged_state[3*t+2:3*t] = (read2_target == t) ? {1'b0, read2_state} : (hit ? line_state[3*t+2:3*t] : 3'd7);
        end
    endgenerate

    wire        update_merge = read2_valid && !read2_walk;
    wire        write_back = read2_valid && line_held && (read2_walk || !hit) && field_held != 8'd0;
    wire        overwrite = update_merge && read2_partial && hit && old_field != 3'd0 && !old_field[2];

    // WRITE-BACK BUFFER
    wire        wb_pop = wb_valid[0] && md_ready;
    wire [27:0] evict_addr = md_base + {3'b000, evict_tile[25:1]};
    wire [7:0]  evict_held;

    generate
        for (t = 0; t < 8; t = t + 1) begin : held
            assign evict_held[t] = evict_state[3*t+2:3*t] != 3'd7;
        end
    endgenerate

    wire        push_first = evict_valid && (!wb_valid[0] || (wb_pop && !wb_valid[1]));
    wire        push_second = evict_valid && !push_first;

    assign md_valid = wb_valid[0];
    assign md_addr = wb_addr0;
    assign md_half = wb_half0;
    assign md_state = wb_state0;
    assign md_held = wb_held0;

    // CONTROL FLOPS
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b1;
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
            write_valid <= 1'b0;
            last_valid <= 1'b0;
            evict_valid <= 1'b0;
            walk_active <= 1'b0;
            walk_done <= 1'b0;
            walk_index <= 9'd0;
            inject_armed <= 1'b0;
            wb_valid <= 2'b00;
            err_single <= 1'b0;
            err_double <= 1'b0;
            err_partial <= 1'b0;
        end else begin
            phase <= !phase;
            read1_valid <= read_issue;
            read2_valid <= read1_valid;
            write_valid <= update_merge;
            evict_valid <= write_back;

            // forwarding entry
            if (update_merge) begin
                last_valid <= 1'b1;
            end else if (walk_start) begin
                last_valid <= 1'b0;
            end

            // walk
            if (walk_start) begin
                walk_active <= 1'b1;
                walk_index <= 9'd0;
            end else if (walk_end) begin
                walk_active <= 1'b0;
            end else if (walk_step) begin
                walk_index <= walk_index + 9'd1;
            end

            if (walk_end && walk_req) begin
                walk_done <= 1'b1;
            end else if (!walk_req) begin
                walk_done <= 1'b0;
            end

            // injection
            if (ecc_inject_valid) begin
                inject_armed <= 1'b1;
            end else if (write_valid) begin
                inject_armed <= 1'b0;
            end

            // write-back buffer
            if (push_first) begin
                wb_valid[0] <= 1'b1;
            end else if (wb_pop) begin
                wb_valid[0] <= wb_valid[1];
            end

            if (push_second) begin
                wb_valid[1] <= 1'b1;
            end else if (wb_pop) begin
                wb_valid[1] <= 1'b0;
            end

            // error pulses
            err_single <= checked && word_single;
            err_double <= checked && word_double;
            err_partial <= overwrite;
        end
    end

    // LINE VALID FLOPS
    // A walk drops each line as its read is issued; an update sets its line as it is written.
    integer line;

    always @(posedge clk) begin
        for (line = 0; line < 256; line = line + 1) begin
            if (!rst_n) begin
                line_valid[line] <= 1'b0;
            end else if (write_valid && last_index == line[7:0]) begin
                line_valid[line] <= 1'b1;
            end else if (walk_issue && walk_index[7:0] == line[7:0]) begin
                line_valid[line] <= 1'b0;
            end
        end
    end

    // PIPELINE DATA
    always @(posedge clk) begin
        if (read_issue) begin
            read1_walk <= walk_active;
            read1_index <= walk_active ? walk_index[7:0] : upd_block[7:0];
            read1_tag <= upd_block[25:8];
            read1_target <= upd_target;
            read1_state <= upd_state;
            read1_partial <= upd_partial;
        end

        read2_walk <= read1_walk;
        read2_line <= read1_walk || line_valid[read1_index];
        read2_index <= read1_index;
        read2_tag <= read1_tag;
        read2_target <= read1_target;
        read2_state <= read1_state;
        read2_partial <= read1_partial;

        if (update_merge) begin
            last_index <= read2_index;
            last_tag <= read2_tag;
            last_state <= merged_state;
        end

        if (write_back) begin
            evict_tile <= {line_tag, read2_index};
            evict_state <= line_state;
        end

        if (write_valid) begin
            last_word <= write_word;
        end

        if (ecc_inject_valid) begin
            inject_mask <= ecc_inject_mask;
        end
    end

    // WRITE-BACK DATA
    // The burst address takes md_base as the entry is formed, so a base change after a walk
    // never reaches a line of the old surface.
    always @(posedge clk) begin
        if (push_first) begin
            wb_addr0 <= evict_addr;
            wb_half0 <= evict_tile[0];
            wb_state0 <= evict_state;
            wb_held0 <= evict_held;
        end else if (wb_pop) begin
            wb_addr0 <= wb_addr1;
            wb_half0 <= wb_half1;
            wb_state0 <= wb_state1;
            wb_held0 <= wb_held1;
        end

        if (push_second) begin
            wb_addr1 <= evict_addr;
            wb_half1 <= evict_tile[0];
            wb_state1 <= evict_state;
            wb_held1 <= evict_held;
        end
    end

    assign busy = !pipe_idle || wb_valid[0] || walk_active;

    // ASSERTIONS
    // An update taken six cycles ago must have been written to its line, with its tag, in one of
    // the six cycles since. A reset inside the window drops the update, so it is not checked.
    // The window test uses === so that the unknown history before reset skips the check in
    // four-state simulation. Keep every $past inside the assertion, the only place the RTL may
    // call a system function.
    wire [26:0] update_taken = {upd_issue, upd_block};
    wire [26:0] update_written = {ram_we, tag_wdata[17:0], ram_addr};

    always @(posedge clk) begin
        update_write_bound: assert (!($past(upd_issue, 6) === 1'b1
                && {rst_n, $past(rst_n, 1), $past(rst_n, 2), $past(rst_n, 3), $past(rst_n, 4), $past(rst_n, 5), $past(rst_n, 6)} === 7'h7f)
            || $past(update_taken, 6) == update_written
            || $past(update_taken, 6) == $past(update_written, 1)
            || $past(update_taken, 6) == $past(update_written, 2)
            || $past(update_taken, 6) == $past(update_written, 3)
            || $past(update_taken, 6) == $past(update_written, 4)
            || $past(update_taken, 6) == $past(update_written, 5));
    end

endmodule
