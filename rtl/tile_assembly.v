// Block slots over the eight tile banks, with lookup, eviction and read-out.
module tile_assembly #(
  parameter W = 32
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           test_enable,  // scan_en or test_mode

  input  wire           f_valid,
  output wire           f_ready,
  input  wire [2:0]     f_target,
  input  wire [1:0]     f_format,
  input  wire           f_compress,
  input  wire [25:0]    f_block,
  input  wire [25:0]    f_addr,
  input  wire [1:0]     f_col,
  input  wire [2:0]     f_row,
  input  wire [3:0]     f_mask,
  input  wire [255:0]   f_data,
  output reg            quad_done,

  input  wire           close_valid,
  input  wire [7:0]     close_targets,
  output reg  [7:0]     slot_busy,

  output wire           raw_valid,
  input  wire           raw_ready,
  output wire [255:0]   raw_data,
  output wire [27:0]    raw_addr,
  output wire [15:0]    raw_strobe,
  output wire           raw_last,

  output wire           blk_valid,
  input  wire           blk_ready,
  output wire [8*W-1:0] blk_data,
  output wire           blk_last,
  output wire [2:0]     blk_target,
  output wire [1:0]     blk_format,
  output wire [25:0]    blk_addr,
  output wire [25:0]    blk_block,
  output wire           blk_full,
  output wire [63:0]    blk_strobe,

  input  wire           dcc_valid,    // compressed beats into the burst writer
  input  wire           dcc_ready,
  input  wire [25:0]    dcc_block,
  input  wire           dcc_busy,
  output reg            enc_busy,

  input  wire           bist_en,
  input  wire           bist_clear,
  input  wire [7:0]     bist_addr,
  input  wire           bist_write,
  input  wire           bist_read,
  input  wire [1:0]     bist_bg,
  input  wire           bist_inv,
  output wire [7:0]     bank_fail
);

  localparam SLOTS = 32;
  localparam OPEN_LIMIT = 24;

  integer s;
  integer t;
  genvar g;

  // SLOT STATE
  reg [SLOTS-1:0]    slot_held;      // open, closed or being read out
  reg [SLOTS-1:0]    slot_open;
  reg [SLOTS-1:0]    slot_pending;   // closed by close_valid, not yet listed
  reg [SLOTS-1:0]    slot_compress;
  reg [29*SLOTS-1:0] slot_key;       // {target, block}
  reg [64*SLOTS-1:0] slot_cov;       // one bit a dword
  reg [SLOTS-1:0]    slot_full;      // every dword of slot_cov written
  reg [5*SLOTS-1:0]  slot_next;      // read-out list links
  reg [26*SLOTS-1:0] slot_addr;
  reg [SLOTS-1:0]    slot_wait;      // held behind the other path
  reg [7*SLOTS-1:0]  slot_mark;      // other path's close count to wait for

  // Base (address less block index) and format of each target. A config
  // packet waits for slot_busy, so neither changes under a held slot.
  reg [26*8-1:0] record_base;
  reg [2*8-1:0]  record_format;

  wire [8*SLOTS-1:0] slot_target_hot;

  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : slot_decode
      assign slot_target_hot[8*g +: 8] = 8'd1 << slot_key[29*g+26 +: 3];
    end
  endgenerate

  // LOOKUP
  // A slot that stage A allocates in this cycle is not in the tags yet, so a
  // quad of the same block is caught by a direct compare with stage A.
  reg         a_valid;
  reg [2:0]   a_target;
  reg [1:0]   a_format;
  reg         a_compress;
  reg [25:0]  a_block;
  reg [25:0]  a_addr;
  reg [1:0]   a_col;
  reg [1:0]   a_row;
  reg [3:0]   a_mask;
  reg [255:0] a_data;
  reg [SLOTS-1:0] a_hit;
  reg         a_same;

  wire [28:0]      f_key = {f_target, f_block};
  wire [SLOTS-1:0] lookup_hit;

  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : lookup
      assign lookup_hit[g] = slot_open[g] & (slot_key[29*g +: 29] == f_key);
    end
  endgenerate

  wire a_writes = |a_mask;
  wire lookup_same = a_valid & a_writes & ({a_target, a_block} == f_key);

  // The row field is one bit wider than a block row needs.
  wire unused_row_msb = f_row[2];

  // SLOT CHOICE
  reg [SLOTS-1:0] last_hot;          // slot of the last merged quad
  reg [4:0]       last_index;
  reg             last_compress;
  reg [SLOTS-1:0] alloc_hot;          // free slot for the next allocation
  reg [4:0]       alloc_index;
  reg             free_any;
  reg             pending_any;
  reg             close_hold;         // close_valid of the previous cycle
  reg [7:0]       close_hold_targets;
  reg [4:0]       hit_index;

  always @(*) begin
    hit_index = 5'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (a_hit[s])
        hit_index = hit_index | s[4:0];
    end
  end

  // A slot that the previous quad filled is closed from this cycle on.
  wire [SLOTS-1:0] open_live = slot_open & ~slot_full;
  wire [SLOTS-1:0] candidate = a_same ? last_hot : a_hit;
  wire [4:0]       candidate_index = a_same ? last_index : hit_index;
  wire             use_hit = |(candidate & open_live);
  wire             need_alloc = a_writes & ~use_hit;
  // Stage A waits for a free slot only when its quad opens a block. At most
  // 24 slots are open, so a read-out always frees one. It also waits in the
  // cycle after close_valid.
  wire             a_stall = pending_any | close_hold | (need_alloc & ~free_any);
  wire             a_advance = a_valid & ~a_stall;
  wire             do_write = a_advance & a_writes;
  wire             do_alloc = a_advance & need_alloc;

  wire [SLOTS-1:0] write_hot = use_hit ? candidate : alloc_hot;
  wire [4:0]       write_index = use_hit ? candidate_index : alloc_index;
  wire [SLOTS-1:0] write_slot = write_hot & {SLOTS{do_write}};
  wire [SLOTS-1:0] alloc_slot = alloc_hot & {SLOTS{do_alloc}};

  assign f_ready = rst_n & (~a_valid | a_advance);
  wire take = f_valid & f_ready;

  always @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else if (f_ready)
      a_valid <= f_valid;
  end

  always @(posedge clk) begin
    if (take) begin
      a_target <= f_target;
      a_format <= f_format;
      a_compress <= f_compress;
      a_block <= f_block;
      a_addr <= f_addr;
      a_col <= f_col;
      a_row <= f_row[1:0];
      a_mask <= f_mask;
      a_data <= f_data;
      a_hit <= lookup_hit;
      a_same <= lookup_same;
    end
  end

  always @(posedge clk) begin
    if (do_write) begin
      last_hot <= write_hot;
      last_index <= write_index;
      last_compress <= a_compress;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      quad_done <= 1'b0;
    else
      quad_done <= a_advance;
  end

  // BANK WRITE
  // Each group of four banks takes pixels 0 and 1 or pixels 2 and 3, chosen
  // by the bank row parity in the 4-byte formats and by the quad column in
  // RGBA16F.
  wire         wide = a_format == 2'd3;
  wire         low_group_upper = wide ? a_col[1] : a_row[0];
  wire [1:0]   group_upper = {~low_group_upper, low_group_upper};
  wire [127:0] pixel_even;            // pixel 0 or 2, per bank group
  wire [127:0] pixel_odd;             // pixel 1 or 3, per bank group
  wire [1:0]   mask_even;
  wire [1:0]   mask_odd;

  generate
    for (g = 0; g < 2; g = g + 1) begin : bank_group
      assign pixel_even[64*g +: 64] = group_upper[g] ? a_data[191:128] : a_data[63:0];
      assign pixel_odd[64*g +: 64] = group_upper[g] ? a_data[255:192] : a_data[127:64];
      assign mask_even[g] = group_upper[g] ? a_mask[2] : a_mask[0];
      assign mask_odd[g] = group_upper[g] ? a_mask[3] : a_mask[1];
    end
  endgenerate

  wire [7:0]   bank_active;
  wire [15:0]  bank_row;
  wire [15:0]  bank_dword;
  wire [511:0] bank_wdata;
  wire [7:0]   bank_wen;
  wire [511:0] bank_wmask;

  generate
    for (g = 0; g < 8; g = g + 1) begin : bank_write
      localparam       GROUP = g / 4;
      localparam       COLUMN = g % 4;
      assign bank_active[g] = wide ? (a_col[0] == COLUMN[1]) : (a_col == COLUMN[1:0]);
      assign bank_row[2*g +: 2] = wide ? {a_row[0], group_upper[GROUP]} : a_row;
      if (g % 2 == 0) begin : even_bank
        assign bank_wdata[64*g +: 64] = {wide ? pixel_even[64*GROUP+32 +: 32] : pixel_odd[64*GROUP +: 32], pixel_even[64*GROUP +: 32]};
        assign bank_dword[2*g +: 2] = {wide ? mask_even[GROUP] : mask_odd[GROUP], mask_even[GROUP]};
      end else begin : odd_bank
        assign bank_wdata[64*g +: 64] = {wide ? pixel_odd[64*GROUP+32 +: 32] : pixel_odd[64*GROUP +: 32], wide ? pixel_odd[64*GROUP +: 32] : pixel_even[64*GROUP +: 32]};
        assign bank_dword[2*g +: 2] = {mask_odd[GROUP], wide ? mask_odd[GROUP] : mask_even[GROUP]};
      end
      assign bank_wen[g] = do_write & bank_active[g] & |bank_dword[2*g +: 2];
      assign bank_wmask[64*g +: 64] = {{32{bank_dword[2*g+1]}}, {32{bank_dword[2*g]}}};
    end
  endgenerate

  // Dword d of a block sits in bank row d / 16, logical bank (d / 2) % 8.
  reg [63:0] quad_cov;
  integer row;
  integer logical;
  integer physical;

  always @(*) begin
    quad_cov = 64'd0;
    for (row = 0; row < 4; row = row + 1) begin
      for (logical = 0; logical < 8; logical = logical + 1) begin
        physical = logical ^ ((row % 2) * 4);
        if (bank_active[physical] && bank_row[2*physical +: 2] == row[1:0])
          quad_cov[16*row + 2*logical +: 2] = bank_dword[2*physical +: 2];
      end
    end
  end

  wire quad_full = &quad_cov;

  // CLOSING
  // At most one slot is closed and listed a cycle: a filled slot, an evicted
  // slot or one slot of those that close_valid marked. A filled slot cancels
  // the eviction, since it leaves room for the new one.
  reg  [SLOTS-1:0] pending_hot;        // next marked slot to list
  reg  [4:0]       pending_index;
  wire [4:0]       queue_head;
  wire [4:0]       open_count;

  wire       close_full = |(slot_open & slot_full);
  wire       evict = do_alloc & (open_count == OPEN_LIMIT) & ~close_full;
  wire       drain = |pending_hot & ~close_full;
  wire       close_any = close_full | evict | drain;
  wire [4:0] match_index = close_full ? last_index : pending_index;
  wire [4:0] close_index = evict ? queue_head : match_index;
  wire       match_compress = close_full ? last_compress : slot_compress[pending_index];
  wire       close_compress = evict ? slot_compress[queue_head] : match_compress;

  wire [SLOTS-1:0] head_hot = {{SLOTS-1{1'b0}}, 1'b1} << queue_head;
  wire [SLOTS-1:0] drain_slot = pending_hot & {SLOTS{drain}};
  wire [SLOTS-1:0] close_slot = (head_hot & {SLOTS{evict}}) | (last_hot & {SLOTS{close_full}}) | drain_slot;

  tile_open_queue u_open_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .remove_head  (evict),
    .remove_match (close_full | drain),
    .remove_index (match_index),
    .push         (do_alloc),
    .push_index   (alloc_index),
    .head         (queue_head),
    .count        (open_count)
  );

  // close_valid is marked in the next cycle, so it also closes a slot that
  // the quad merged in its own cycle opened. Stage A holds meanwhile, and no
  // slot is allocated while the marks are made.
  wire [SLOTS-1:0] target_closing;

  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : close_match
      assign target_closing[g] = |(slot_target_hot[8*g +: 8] & close_hold_targets);
    end
  endgenerate

  wire [SLOTS-1:0] raw_free_slot;
  wire [SLOTS-1:0] enc_free_slot;
  wire [SLOTS-1:0] marked = slot_open & ~close_slot & target_closing & {SLOTS{close_hold}};
  wire [SLOTS-1:0] held_next = (slot_held & ~raw_free_slot & ~enc_free_slot) | alloc_slot;
  wire [SLOTS-1:0] pending_next = (slot_pending & ~drain_slot) | marked;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_held <= {SLOTS{1'b0}};
      slot_open <= {SLOTS{1'b0}};
      slot_pending <= {SLOTS{1'b0}};
      pending_any <= 1'b0;
      close_hold <= 1'b0;
    end else begin
      slot_held <= held_next;
      slot_open <= (slot_open & ~close_slot & ~marked) | alloc_slot;
      slot_pending <= pending_next;
      pending_any <= |pending_next;
      close_hold <= close_valid;
    end
  end

  always @(posedge clk) begin
    close_hold_targets <= close_targets;
  end

  // NEXT PICKS
  // The slot for the next allocation and the next marked slot to list are
  // chosen a cycle ahead, from the current state less the slot taken now.
  // Slots freed or marked in this cycle are seen one cycle later.
  wire [SLOTS-1:0] free_now = ~slot_held;
  wire [SLOTS-1:0] free_rest = free_now & ~alloc_hot;
  wire [SLOTS-1:0] free_first = free_now & (~free_now + 32'd1);
  wire [SLOTS-1:0] free_second = free_rest & (~free_rest + 32'd1);
  wire [SLOTS-1:0] alloc_pick = do_alloc ? free_second : free_first;
  wire [SLOTS-1:0] pending_rest = slot_pending & ~pending_hot;
  wire [SLOTS-1:0] pending_first = slot_pending & (~slot_pending + 32'd1);
  wire [SLOTS-1:0] pending_second = pending_rest & (~pending_rest + 32'd1);
  wire [SLOTS-1:0] pending_pick = drain ? pending_second : pending_first;
  reg  [4:0]       free_first_index;
  reg  [4:0]       free_second_index;
  reg  [4:0]       pending_first_index;
  reg  [4:0]       pending_second_index;

  always @(*) begin
    free_first_index = 5'd0;
    free_second_index = 5'd0;
    pending_first_index = 5'd0;
    pending_second_index = 5'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (free_first[s])
        free_first_index = free_first_index | s[4:0];
      if (free_second[s])
        free_second_index = free_second_index | s[4:0];
      if (pending_first[s])
        pending_first_index = pending_first_index | s[4:0];
      if (pending_second[s])
        pending_second_index = pending_second_index | s[4:0];
    end
  end

  wire [4:0] alloc_pick_index = do_alloc ? free_second_index : free_first_index;
  wire [4:0] pending_pick_index = drain ? pending_second_index : pending_first_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_hot <= {{SLOTS-1{1'b0}}, 1'b1};
      alloc_index <= 5'd0;
      free_any <= 1'b1;
      pending_hot <= {SLOTS{1'b0}};
    end else begin
      alloc_hot <= alloc_pick;
      alloc_index <= alloc_pick_index;
      free_any <= |alloc_pick;
      pending_hot <= pending_pick;
    end
  end

  always @(posedge clk) begin
    pending_index <= pending_pick_index;
  end

  // SLOT CONTENTS
  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : contents
      always @(posedge clk) begin
        if (alloc_slot[g]) begin
          slot_key[29*g +: 29] <= {a_target, a_block};
          slot_addr[26*g +: 26] <= a_addr;
          slot_compress[g] <= a_compress;
        end
        if (alloc_slot[g] | write_slot[g]) begin
          slot_cov[64*g +: 64] <= (slot_cov[64*g +: 64] & ~{64{alloc_slot[g]}}) | (quad_cov & {64{write_slot[g]}});
          slot_full[g] <= write_slot[g] & (alloc_slot[g] ? quad_full : &(slot_cov[64*g +: 64] | quad_cov));
        end
      end
    end
  endgenerate

  // TARGET RECORDS
  // Each record has its own enable rather than a write through a part select
  // with a variable base. Yosys writes such a select out as one that starts
  // below bit 0, and Verilator reads that as zero.
  wire [25:0] alloc_base = a_addr - a_block;

  generate
    for (g = 0; g < 8; g = g + 1) begin : records
      always @(posedge clk) begin
        if (do_alloc && a_target == g) begin
          record_base[26*g +: 26] <= alloc_base;
          record_format[2*g +: 2] <= a_format;
        end
      end
    end
  endgenerate

  // READ-OUT LISTS
  // Closed slots wait in two linked lists in close order, one a path.
  reg [4:0] raw_head;
  reg [4:0] raw_tail;
  reg       raw_listed;
  reg [4:0] enc_head;
  reg [4:0] enc_tail;
  reg       enc_listed;

  wire raw_pop;
  wire enc_pop;
  wire raw_push = close_any & ~close_compress;
  wire enc_push = close_any & close_compress;
  wire raw_single = raw_head == raw_tail;
  wire enc_single = enc_head == enc_tail;
  wire raw_restart = ~raw_listed | (raw_pop & raw_single);
  wire enc_restart = ~enc_listed | (enc_pop & enc_single);
  wire raw_link = raw_push & ~raw_restart;
  wire enc_link = enc_push & ~enc_restart;
  wire [SLOTS-1:0] raw_tail_hot = {{SLOTS-1{1'b0}}, 1'b1} << raw_tail;
  wire [SLOTS-1:0] enc_tail_hot = {{SLOTS-1{1'b0}}, 1'b1} << enc_tail;
  wire [SLOTS-1:0] link_slot = (raw_tail_hot & {SLOTS{raw_link}}) | (enc_tail_hot & {SLOTS{enc_link}});

  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : links
      always @(posedge clk) begin
        if (link_slot[g])
          slot_next[5*g +: 5] <= close_index;
      end
    end
  endgenerate

  reg [4:0] raw_after;
  reg [4:0] enc_after;

  always @(*) begin
    raw_after = 5'd0;
    enc_after = 5'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (raw_head == s[4:0])
        raw_after = slot_next[5*s +: 5];
      if (enc_head == s[4:0])
        enc_after = slot_next[5*s +: 5];
    end
  end

  always @(posedge clk) begin
    if (raw_push && raw_restart)
      raw_head <= close_index;
    else if (raw_pop && !raw_single)
      raw_head <= raw_after;
    if (raw_push)
      raw_tail <= close_index;
    if (enc_push && enc_restart)
      enc_head <= close_index;
    else if (enc_pop && !enc_single)
      enc_head <= enc_after;
    if (enc_push)
      enc_tail <= close_index;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      raw_listed <= 1'b0;
      enc_listed <= 1'b0;
    end else begin
      if (raw_push)
        raw_listed <= 1'b1;
      else if (raw_pop && raw_single)
        raw_listed <= 1'b0;
      if (enc_push)
        enc_listed <= 1'b1;
      else if (enc_pop && enc_single)
        enc_listed <= 1'b0;
    end
  end

  // SLOT READ PORT
  // One registered port serves both readers. Odd cycles read the raw list
  // head for the raw reader's next cycle, even cycles the encoder's row in
  // flight for its next cycle.
  reg         phase;
  reg  [28:0] port_key;
  reg  [63:0] port_cov;
  reg         port_raw_ok;           // port holds the raw list head
  wire [4:0]  enc_port_slot;
  wire [SLOTS-1:0] raw_head_hot = {{SLOTS-1{1'b0}}, 1'b1} << raw_head;
  wire [SLOTS-1:0] enc_port_hot = {{SLOTS-1{1'b0}}, 1'b1} << enc_port_slot;
  wire [SLOTS-1:0] port_hot = phase ? raw_head_hot : enc_port_hot;
  wire [2:0]  port_target = port_key[28:26];
  wire [25:0] port_block = port_key[25:0];
  reg  [28:0] port_key_next;
  reg  [63:0] port_cov_next;
  reg  [25:0] port_base;
  reg  [1:0]  port_format;

  always @(*) begin
    port_key_next = 29'd0;
    port_cov_next = 64'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      port_key_next = port_key_next | (slot_key[29*s +: 29] & {29{port_hot[s]}});
      port_cov_next = port_cov_next | (slot_cov[64*s +: 64] & {64{port_hot[s]}});
    end
  end

  always @(*) begin
    port_base = 26'd0;
    port_format = 2'd0;
    for (t = 0; t < 8; t = t + 1) begin
      if (port_target == t[2:0]) begin
        port_base = record_base[26*t +: 26];
        port_format = record_format[2*t +: 2];
      end
    end
  end

  wire [25:0] port_addr = port_block + port_base;

  always @(posedge clk) begin
    port_key <= port_key_next;
    port_cov <= port_cov_next;
  end

  // A pop happens only in even cycles, so a head read in an odd cycle is
  // still the head in the next one.
  always @(posedge clk) begin
    if (!rst_n)
      port_raw_ok <= 1'b0;
    else
      port_raw_ok <= phase & raw_listed;
  end

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // SAME-ADDRESS ORDER
  // The two paths drain their lists independently, so a block that shares its
  // address with a block of the other path listed before it is held at its
  // list head until every block listed ahead of it on that path has reached
  // the burst writer. The check runs as the block is listed.
  localparam TRACK = 6;

  wire             raw_free_valid;
  wire             enc_side_load;
  wire             enc_reader_busy;
  wire             track_pop;
  wire             track_hit;
  reg  [6:0]       raw_closed;
  reg  [6:0]       raw_done;
  reg  [6:0]       enc_closed;
  reg  [6:0]       enc_done;
  reg  [25:0]      close_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      raw_closed <= 7'd0;
      raw_done <= 7'd0;
      enc_closed <= 7'd0;
      enc_done <= 7'd0;
    end else begin
      raw_closed <= raw_closed + {6'd0, raw_push};
      raw_done <= raw_done + {6'd0, raw_free_valid};
      enc_closed <= enc_closed + {6'd0, enc_push};
      enc_done <= enc_done + {6'd0, track_pop};
    end
  end

  always @(*) begin
    close_addr = 26'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      close_addr = close_addr | (slot_addr[26*s +: 26] & {26{close_slot[s]}});
    end
  end

  wire [SLOTS-1:0] slot_listed = slot_held & ~slot_open & ~slot_pending;
  wire [SLOTS-1:0] same_addr;

  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : address_match
      assign same_addr[g] = slot_addr[26*g +: 26] == close_addr;
    end
  endgenerate

  wire       raw_ahead = |(same_addr & slot_listed & ~slot_compress);
  wire       enc_ahead = |(same_addr & slot_listed & slot_compress) | track_hit;
  wire       close_wait = close_any & (close_compress ? raw_ahead : enc_ahead);
  wire [6:0] close_mark = close_compress ? raw_closed : enc_closed;

  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : waits
      wire [6:0] other_done = slot_compress[g] ? raw_done : enc_done;

      always @(posedge clk) begin
        if (!rst_n)
          slot_wait[g] <= 1'b0;
        else if (close_wait && close_slot[g])
          slot_wait[g] <= 1'b1;
        else if (other_done == slot_mark[7*g +: 7])
          slot_wait[g] <= 1'b0;
      end

      always @(posedge clk) begin
        if (close_slot[g])
          slot_mark[7*g +: 7] <= close_mark;
      end
    end
  endgenerate

  wire [SLOTS-1:0] enc_head_hot = {{SLOTS-1{1'b0}}, 1'b1} << enc_head;
  wire raw_head_wait = |(slot_wait & raw_head_hot);
  wire enc_head_wait = |(slot_wait & enc_head_hot);

  // ENCODER BLOCKS IN FLIGHT
  // A block handed to the domain stays listed here until its last beat
  // reaches the burst writer. The domain writes each block's bursts in order,
  // at least one and all at the block's address, so a beat at another address
  // retires the oldest entry, and so does an idle domain. A block starts only
  // with room for itself and for the one ahead that may not be listed yet.
  reg  [26*TRACK-1:0] track_addr;
  reg  [TRACK-1:0]    track_valid;
  reg  [2:0]          track_write;
  reg  [2:0]          track_read;
  reg  [2:0]          track_count;
  reg                 handed;           // a beat entered the domain last cycle
  reg  [25:0]         track_head;
  reg  [TRACK-1:0]    track_same;

  always @(*) begin
    track_head = 26'd0;
    for (s = 0; s < TRACK; s = s + 1) begin
      if (track_read == s[2:0])
        track_head = track_addr[26*s +: 26];
      track_same[s] = track_valid[s] & (track_addr[26*s +: 26] == close_addr);
    end
  end

  assign track_hit = |track_same;
  wire track_any = |track_valid;
  wire track_beat = dcc_valid & dcc_ready & (dcc_block != track_head);
  wire track_idle = ~dcc_busy & ~enc_reader_busy & ~handed;
  assign track_pop = track_any & (track_beat | track_idle);
  wire track_room = track_count < TRACK - 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= {TRACK{1'b0}};
      track_write <= 3'd0;
      track_read <= 3'd0;
      track_count <= 3'd0;
      handed <= 1'b0;
    end else begin
      for (s = 0; s < TRACK; s = s + 1) begin
        if (enc_side_load && track_write == s[2:0])
          track_valid[s] <= 1'b1;
        else if (track_pop && track_read == s[2:0])
          track_valid[s] <= 1'b0;
      end
      if (enc_side_load)
        track_write <= (track_write == TRACK - 1) ? 3'd0 : track_write + 3'd1;
      if (track_pop)
        track_read <= (track_read == TRACK - 1) ? 3'd0 : track_read + 3'd1;
      track_count <= track_count + {2'd0, enc_side_load} - {2'd0, track_pop};
      handed <= blk_valid & blk_ready;
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < TRACK; s = s + 1) begin
      if (enc_side_load && track_write == s[2:0])
        track_addr[26*s +: 26] <= port_addr;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      enc_busy <= 1'b0;
    else
      enc_busy <= |(slot_held & slot_compress & (~slot_open | slot_full)) | track_any;
  end

  // READERS
  // Each reader owns all eight bank read ports in alternate cycles and reads a
  // whole bank row, so the raw and encoder paths never meet on a bank.
  wire [511:0] row_data;
  wire         raw_read_enable;
  wire [4:0]   raw_read_slot;
  wire [1:0]   raw_read_row;
  wire [4:0]   raw_free_index;
  wire         enc_read_enable;
  wire [4:0]   enc_read_slot;
  wire [1:0]   enc_read_row;
  wire         enc_free_valid;
  wire [4:0]   enc_free_index;

  tile_raw_reader u_raw_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .list_valid  (raw_listed & port_raw_ok & ~raw_head_wait),
    .list_head   (raw_head),
    .list_pop    (raw_pop),
    .port_cov    (port_cov),
    .port_addr   (port_addr),
    .read_enable (raw_read_enable),
    .read_slot   (raw_read_slot),
    .read_row    (raw_read_row),
    .row_data    (row_data),
    .free_valid  (raw_free_valid),
    .free_slot   (raw_free_index),
    .raw_valid   (raw_valid),
    .raw_ready   (raw_ready),
    .raw_data    (raw_data),
    .raw_addr    (raw_addr),
    .raw_strobe  (raw_strobe),
    .raw_last    (raw_last)
  );

  tile_encoder_reader #(
    .W (W)
  ) u_encoder_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .list_valid  (enc_listed & ~enc_head_wait & track_room),
    .list_head   (enc_head),
    .list_pop    (enc_pop),
    .port_slot   (enc_port_slot),
    .port_target (port_target),
    .port_format (port_format),
    .port_block  (port_block),
    .port_addr   (port_addr),
    .port_cov    (port_cov),
    .read_enable (enc_read_enable),
    .read_slot   (enc_read_slot),
    .read_row    (enc_read_row),
    .row_data    (row_data),
    .free_valid  (enc_free_valid),
    .free_slot   (enc_free_index),
    .side_load   (enc_side_load),
    .busy        (enc_reader_busy),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_data    (blk_data),
    .blk_last    (blk_last),
    .blk_target  (blk_target),
    .blk_format  (blk_format),
    .blk_addr    (blk_addr),
    .blk_block   (blk_block),
    .blk_full    (blk_full),
    .blk_strobe  (blk_strobe)
  );

  // The valid bit gates the decoded slot, so an unknown index of an idle
  // reader after reset stays out of slot_held in four-state simulation.
  assign raw_free_slot = ({{SLOTS-1{1'b0}}, 1'b1} << raw_free_index) & {SLOTS{raw_free_valid}};
  assign enc_free_slot = ({{SLOTS-1{1'b0}}, 1'b1} << enc_free_index) & {SLOTS{enc_free_valid}};

  wire       read_enable = phase ? enc_read_enable : raw_read_enable;
  wire [6:0] read_addr = phase ? {enc_read_slot, enc_read_row} : {raw_read_slot, raw_read_row};

  // TILE BANKS
  bank_ram u_bank0 (
    .clk        (clk),
    .test_enable (test_enable),
    .wen        (bank_wen[0]),
    .waddr      ({write_index, bank_row[1:0]}),
    .wdata      (bank_wdata[63:0]),
    .wmask      (bank_wmask[63:0]),
    .ren        (read_enable),
    .raddr      (read_addr),
    .rdata      (row_data[63:0]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (bank_fail[0])
  );

  bank_ram u_bank1 (
    .clk        (clk),
    .test_enable (test_enable),
    .wen        (bank_wen[1]),
    .waddr      ({write_index, bank_row[3:2]}),
    .wdata      (bank_wdata[127:64]),
    .wmask      (bank_wmask[127:64]),
    .ren        (read_enable),
    .raddr      (read_addr),
    .rdata      (row_data[127:64]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (bank_fail[1])
  );

  bank_ram u_bank2 (
    .clk        (clk),
    .test_enable (test_enable),
    .wen        (bank_wen[2]),
    .waddr      ({write_index, bank_row[5:4]}),
    .wdata      (bank_wdata[191:128]),
    .wmask      (bank_wmask[191:128]),
    .ren        (read_enable),
    .raddr      (read_addr),
    .rdata      (row_data[191:128]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (bank_fail[2])
  );

  bank_ram u_bank3 (
    .clk        (clk),
    .test_enable (test_enable),
    .wen        (bank_wen[3]),
    .waddr      ({write_index, bank_row[7:6]}),
    .wdata      (bank_wdata[255:192]),
    .wmask      (bank_wmask[255:192]),
    .ren        (read_enable),
    .raddr      (read_addr),
    .rdata      (row_data[255:192]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (bank_fail[3])
  );

  bank_ram u_bank4 (
    .clk        (clk),
    .test_enable (test_enable),
    .wen        (bank_wen[4]),
    .waddr      ({write_index, bank_row[9:8]}),
    .wdata      (bank_wdata[319:256]),
    .wmask      (bank_wmask[319:256]),
    .ren        (read_enable),
    .raddr      (read_addr),
    .rdata      (row_data[319:256]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (bank_fail[4])
  );

  bank_ram u_bank5 (
    .clk        (clk),
    .test_enable (test_enable),
    .wen        (bank_wen[5]),
    .waddr      ({write_index, bank_row[11:10]}),
    .wdata      (bank_wdata[383:320]),
    .wmask      (bank_wmask[383:320]),
    .ren        (read_enable),
    .raddr      (read_addr),
    .rdata      (row_data[383:320]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (bank_fail[5])
  );

  bank_ram u_bank6 (
    .clk        (clk),
    .test_enable (test_enable),
    .wen        (bank_wen[6]),
    .waddr      ({write_index, bank_row[13:12]}),
    .wdata      (bank_wdata[447:384]),
    .wmask      (bank_wmask[447:384]),
    .ren        (read_enable),
    .raddr      (read_addr),
    .rdata      (row_data[447:384]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (bank_fail[6])
  );

  bank_ram u_bank7 (
    .clk        (clk),
    .test_enable (test_enable),
    .wen        (bank_wen[7]),
    .waddr      ({write_index, bank_row[15:14]}),
    .wdata      (bank_wdata[511:448]),
    .wmask      (bank_wmask[511:448]),
    .ren        (read_enable),
    .raddr      (read_addr),
    .rdata      (row_data[511:448]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (bank_fail[7])
  );

  // TARGET OCCUPANCY
  // A quad waiting in stage A counts as well. The flag is registered, yet it
  // rises no later than quad_done of the quad that opens the slot.
  reg [7:0] busy;

  always @(*) begin
    for (t = 0; t < 8; t = t + 1) begin
      busy[t] = a_valid & (a_target == t[2:0]);
      for (s = 0; s < SLOTS; s = s + 1) begin
        if (slot_held[s] && slot_target_hot[8*s+t])
          busy[t] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      slot_busy <= 8'd0;
    else
      slot_busy <= busy;
  end

endmodule
