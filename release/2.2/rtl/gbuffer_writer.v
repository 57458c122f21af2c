// G-buffer packing writer: export intake to L2 write port, with the switched DCC domain.
module gbuffer_writer #(
    parameter ENCODER_BYTES = 16
) (
    input          clk,
    input          rst_n,
    input          por_n,

    // EXPORT PORT
    input          exp_valid,
    output         exp_ready,
    input          exp_kind,
    input  [2:0]   exp_target,
    input  [13:0]  exp_quad_x,
    input  [13:0]  exp_quad_y,
    input  [3:0]   exp_pixel_mask,
    input  [511:0] exp_data,

    // L2 WRITE PORT
    output         l2w_valid,
    input          l2w_ready,
    output [27:0]  l2w_addr,
    output [255:0] l2w_data,
    output [31:0]  l2w_strobe,
    output         l2w_last,

    // POWER AND ERRORS
    input          pwr_dcc_req,
    output         pwr_dcc_ack,
    output         err_ecc_single,
    output         err_ecc_double,
    output         err_partial_overwrite,

    // TEST
    input          test_mode,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   scan_in,       // chains are stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]   scan_out,
    input          bist_start,
    output         bist_done,
    output [11:0]  bist_fail
);

    localparam W = ENCODER_BYTES;

    // RESETS
    reg  rst_n_q;
    reg  por_n_q;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
        por_n_q <= por_n;
    end

    wire unit_rst_n = rst_n_q & por_n_q;

    // Every clock gate passes the clock in scan shift and test mode.
    wire clock_test_enable = scan_en | test_mode;

    assign scan_out = 8'd0;

    // BIST BUNDLE
    wire        bist_active;
    wire        bist_en;
    wire        bist_clear;
    wire [7:0]  bist_addr;
    wire        bist_write;
    wire        bist_read;
    wire [1:0]  bist_bg;
    wire        bist_inv;
    wire [7:0]  bank_fail;
    wire [1:0]  queue_fail;

    // INTAKE
    wire         in_valid;
    wire         in_ready;
    wire         in_kind;
    wire [2:0]   in_target;
    wire [13:0]  in_quad_x;
    wire [13:0]  in_quad_y;
    wire [3:0]   in_mask;
    wire [511:0] in_data;
    wire         in_dcc_available;
    wire         ecc_waiting;
    wire         dcc_available;

    export_intake u_intake (
        .clk            (clk),
        .rst_n          (unit_rst_n),
        .rst_n_raw      (rst_n & por_n),
        .hold           (bist_active),
        .test_enable    (clock_test_enable),
        .exp_valid      (exp_valid),
        .exp_ready      (exp_ready),
        .exp_kind       (exp_kind),
        .exp_target     (exp_target),
        .exp_quad_x     (exp_quad_x),
        .exp_quad_y     (exp_quad_y),
        .exp_pixel_mask (exp_pixel_mask),
        .exp_data       (exp_data),
        .dcc_granted    (pwr_dcc_req & pwr_dcc_ack),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_kind        (in_kind),
        .in_target      (in_target),
        .in_quad_x      (in_quad_x),
        .in_quad_y      (in_quad_y),
        .in_mask        (in_mask),
        .in_data        (in_data),
        .in_dcc_available (in_dcc_available),
        .ecc_waiting    (ecc_waiting)
    );

    // TARGET CONFIG
    wire         q_valid;
    wire         q_ready;
    wire [2:0]   q_target;
    wire [1:0]   q_format;
    wire         q_compress;
    wire [25:0]  q_block;
    wire [25:0]  q_addr;
    wire [1:0]   q_col;
    wire [2:0]   q_row;
    wire [3:0]   q_mask;
    wire [511:0] q_data;

    wire         quad_done;
    wire         close_valid;
    wire [7:0]   close_targets;
    wire [7:0]   slot_busy;
    wire         walk_req;
    wire [27:0]  md_base;
    wire         ecc_inject_valid;
    wire [29:0]  ecc_inject_mask;
    wire         drain_req;
    wire         drain_done;

    wire         clamped_busy;
    wire         clamped_walk_done;

    target_config u_config (
        .clk              (clk),
        .rst_n            (unit_rst_n),
        .hold             (bist_active),
        .test_enable      (clock_test_enable),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .in_kind          (in_kind),
        .in_target        (in_target),
        .in_quad_x        (in_quad_x),
        .in_quad_y        (in_quad_y),
        .in_mask          (in_mask),
        .in_data          (in_data),
        .in_dcc_available (in_dcc_available),
        .ecc_waiting      (ecc_waiting),
        .q_valid          (q_valid),
        .q_ready          (q_ready),
        .q_target         (q_target),
        .q_format         (q_format),
        .q_compress       (q_compress),
        .q_block          (q_block),
        .q_addr           (q_addr),
        .q_col            (q_col),
        .q_row            (q_row),
        .q_mask           (q_mask),
        .q_data           (q_data),
        .quad_done        (quad_done),
        .close_valid      (close_valid),
        .close_targets    (close_targets),
        .slot_busy        (slot_busy),
        .dcc_busy         (clamped_busy),
        .walk_req         (walk_req),
        .walk_done        (clamped_walk_done),
        .md_base          (md_base),
        .ecc_inject_valid (ecc_inject_valid),
        .ecc_inject_mask  (ecc_inject_mask),
        .dcc_available    (dcc_available),
        .drain_req        (drain_req),
        .drain_done       (drain_done)
    );

    // FORMAT ENCODE
    wire         f_valid;
    wire         f_ready;
    wire [2:0]   f_target;
    wire [1:0]   f_format;
    wire         f_compress;
    wire [25:0]  f_block;
    wire [25:0]  f_addr;
    wire [1:0]   f_col;
    wire [2:0]   f_row;
    wire [3:0]   f_mask;
    wire [255:0] f_data;

    format_encoder u_format (
        .clk        (clk),
        .rst_n      (unit_rst_n),
        .q_valid    (q_valid),
        .q_ready    (q_ready),
        .q_target   (q_target),
        .q_format   (q_format),
        .q_compress (q_compress),
        .q_block    (q_block),
        .q_addr     (q_addr),
        .q_col      (q_col),
        .q_row      (q_row),
        .q_mask     (q_mask),
        .q_data     (q_data),
        .f_valid    (f_valid),
        .f_ready    (f_ready),
        .f_target   (f_target),
        .f_format   (f_format),
        .f_compress (f_compress),
        .f_block    (f_block),
        .f_addr     (f_addr),
        .f_col      (f_col),
        .f_row      (f_row),
        .f_mask     (f_mask),
        .f_data     (f_data)
    );

    // TILE ASSEMBLY
    wire           raw_valid;
    wire           raw_ready;
    wire [255:0]   raw_data;
    wire [27:0]    raw_addr;
    wire [15:0]    raw_strobe;
    wire           raw_last;

    wire           blk_valid;
    wire           blk_ready;
    wire [8*W-1:0] blk_data;
    wire           blk_last;
    wire [2:0]     blk_target;
    wire [1:0]     blk_format;
    wire [25:0]    blk_addr;
    wire [25:0]    blk_block;
    wire           blk_full;
    wire [63:0]    blk_strobe;

    tile_assembly #(
        .W (W)
    ) u_tile (
        .clk           (clk),
        .test_enable   (clock_test_enable),
        .rst_n         (unit_rst_n),
        .f_valid       (f_valid),
        .f_ready       (f_ready),
        .f_target      (f_target),
        .f_format      (f_format),
        .f_compress    (f_compress),
        .f_block       (f_block),
        .f_addr        (f_addr),
        .f_col         (f_col),
        .f_row         (f_row),
        .f_mask        (f_mask),
        .f_data        (f_data),
        .quad_done     (quad_done),
        .close_valid   (close_valid),
        .close_targets (close_targets),
        .slot_busy     (slot_busy),
        .raw_valid     (raw_valid),
        .raw_ready     (raw_ready),
        .raw_data      (raw_data),
        .raw_addr      (raw_addr),
        .raw_strobe    (raw_strobe),
        .raw_last      (raw_last),
        .blk_valid     (blk_valid),
        .blk_ready     (blk_ready),
        .blk_data      (blk_data),
        .blk_last      (blk_last),
        .blk_target    (blk_target),
        .blk_format    (blk_format),
        .blk_addr      (blk_addr),
        .blk_block     (blk_block),
        .blk_full      (blk_full),
        .blk_strobe    (blk_strobe),
        .bist_en       (bist_en),
        .bist_clear    (bist_clear),
        .bist_addr     (bist_addr),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_bg       (bist_bg),
        .bist_inv      (bist_inv),
        .bank_fail     (bank_fail)
    );

    // POWER SEQUENCER
    wire clamp_open;
    wire dcc_clock_enable;
    wire dcc_rst_n;
    wire dcc_clk;

    wire clamped_err_single;
    wire clamped_err_double;
    wire clamped_err_partial;

    power_sequencer u_sequencer (
        .clk                   (clk),
        .rst_n                 (unit_rst_n),
        .test_mode             (test_mode),
        .pwr_dcc_req           (pwr_dcc_req),
        .pwr_dcc_ack           (pwr_dcc_ack),
        .drain_req             (drain_req),
        .drain_done            (drain_done),
        .dcc_available         (dcc_available),
        .clamp_open            (clamp_open),
        .dcc_clock_enable      (dcc_clock_enable),
        .dcc_rst_n             (dcc_rst_n),
        .err_single            (clamped_err_single),
        .err_double            (clamped_err_double),
        .err_partial           (clamped_err_partial),
        .err_ecc_single        (err_ecc_single),
        .err_ecc_double        (err_ecc_double),
        .err_partial_overwrite (err_partial_overwrite)
    );

    clock_gate u_dcc_clock_gate (
        .clk         (clk),
        .enable      (dcc_clock_enable),
        .test_enable (clock_test_enable),
        .gated_clk   (dcc_clk)
    );

    // DCC DOMAIN
    wire         dcc_ready;
    wire         md_ready;

    wire         domain_blk_ready;
    wire         domain_dcc_valid;
    wire [255:0] domain_dcc_data;
    wire [27:0]  domain_dcc_addr;
    wire [15:0]  domain_dcc_strobe;
    wire         domain_dcc_last;
    wire         domain_md_valid;
    wire [27:0]  domain_md_addr;
    wire         domain_md_half;
    wire [23:0]  domain_md_state;
    wire [7:0]   domain_md_held;
    wire         domain_walk_done;
    wire         domain_busy;
    wire         domain_err_single;
    wire         domain_err_double;
    wire         domain_err_partial;
    wire [1:0]   domain_meta_fail;

    dcc_domain #(
        .W (W)
    ) u_dcc (
        .clk              (dcc_clk),
        .test_enable      (clock_test_enable),
        .rst_n            (dcc_rst_n),
        .blk_valid        (blk_valid),
        .blk_ready        (domain_blk_ready),
        .blk_data         (blk_data),
        .blk_last         (blk_last),
        .blk_target       (blk_target),
        .blk_format       (blk_format),
        .blk_addr         (blk_addr),
        .blk_block        (blk_block),
        .blk_full         (blk_full),
        .blk_strobe       (blk_strobe),
        .walk_req         (walk_req),
        .md_base          (md_base),
        .ecc_inject_valid (ecc_inject_valid),
        .ecc_inject_mask  (ecc_inject_mask),
        .dcc_valid        (domain_dcc_valid),
        .dcc_ready        (dcc_ready),
        .dcc_data         (domain_dcc_data),
        .dcc_addr         (domain_dcc_addr),
        .dcc_strobe       (domain_dcc_strobe),
        .dcc_last         (domain_dcc_last),
        .md_valid         (domain_md_valid),
        .md_ready         (md_ready),
        .md_addr          (domain_md_addr),
        .md_half          (domain_md_half),
        .md_state         (domain_md_state),
        .md_held          (domain_md_held),
        .walk_done        (domain_walk_done),
        .busy             (domain_busy),
        .err_single       (domain_err_single),
        .err_double       (domain_err_double),
        .err_partial      (domain_err_partial),
        .bist_en          (bist_en),
        .bist_clear       (bist_clear),
        .bist_addr        (bist_addr),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_bg          (bist_bg),
        .bist_inv         (bist_inv),
        .meta_fail        (domain_meta_fail)
    );

    // DCC CLAMPS
    wire         clamped_dcc_valid;
    wire [255:0] clamped_dcc_data;
    wire [27:0]  clamped_dcc_addr;
    wire [15:0]  clamped_dcc_strobe;
    wire         clamped_dcc_last;
    wire         clamped_md_valid;
    wire [27:0]  clamped_md_addr;
    wire         clamped_md_half;
    wire [23:0]  clamped_md_state;
    wire [7:0]   clamped_md_held;

    dcc_clamp #(.WIDTH(1))   u_clamp_blk_ready   (.in(domain_blk_ready),   .clamp_open(clamp_open), .out(blk_ready));
    dcc_clamp #(.WIDTH(1))   u_clamp_dcc_valid   (.in(domain_dcc_valid),   .clamp_open(clamp_open), .out(clamped_dcc_valid));
    dcc_clamp #(.WIDTH(256)) u_clamp_dcc_data    (.in(domain_dcc_data),    .clamp_open(clamp_open), .out(clamped_dcc_data));
    dcc_clamp #(.WIDTH(28))  u_clamp_dcc_addr    (.in(domain_dcc_addr),    .clamp_open(clamp_open), .out(clamped_dcc_addr));
    dcc_clamp #(.WIDTH(16))  u_clamp_dcc_strobe  (.in(domain_dcc_strobe),  .clamp_open(clamp_open), .out(clamped_dcc_strobe));
    dcc_clamp #(.WIDTH(1))   u_clamp_dcc_last    (.in(domain_dcc_last),    .clamp_open(clamp_open), .out(clamped_dcc_last));
    dcc_clamp #(.WIDTH(1))   u_clamp_md_valid    (.in(domain_md_valid),    .clamp_open(clamp_open), .out(clamped_md_valid));
    dcc_clamp #(.WIDTH(28))  u_clamp_md_addr     (.in(domain_md_addr),     .clamp_open(clamp_open), .out(clamped_md_addr));
    dcc_clamp #(.WIDTH(1))   u_clamp_md_half     (.in(domain_md_half),     .clamp_open(clamp_open), .out(clamped_md_half));
    dcc_clamp #(.WIDTH(24))  u_clamp_md_state    (.in(domain_md_state),    .clamp_open(clamp_open), .out(clamped_md_state));
    dcc_clamp #(.WIDTH(8))   u_clamp_md_held     (.in(domain_md_held),     .clamp_open(clamp_open), .out(clamped_md_held));
    dcc_clamp #(.WIDTH(1))   u_clamp_walk_done   (.in(domain_walk_done),   .clamp_open(clamp_open), .out(clamped_walk_done));
    dcc_clamp #(.WIDTH(1))   u_clamp_busy        (.in(domain_busy),        .clamp_open(clamp_open), .out(clamped_busy));
    dcc_clamp #(.WIDTH(1))   u_clamp_err_single  (.in(domain_err_single),  .clamp_open(clamp_open), .out(clamped_err_single));
    dcc_clamp #(.WIDTH(1))   u_clamp_err_double  (.in(domain_err_double),  .clamp_open(clamp_open), .out(clamped_err_double));
    dcc_clamp #(.WIDTH(1))   u_clamp_err_partial (.in(domain_err_partial), .clamp_open(clamp_open), .out(clamped_err_partial));

    // A domain that is off must never read as a passing self-test.
    wire [1:0] clamped_meta_fail;

    dcc_clamp #(.WIDTH(2), .CLAMP_VALUE(1)) u_clamp_meta_fail (.in(domain_meta_fail), .clamp_open(clamp_open), .out(clamped_meta_fail));

    // BURST WRITER
    burst_writer u_burst (
        .clk        (clk),
        .test_enable (clock_test_enable),
        .rst_n      (unit_rst_n),
        .por_n      (por_n_q),
        .raw_valid  (raw_valid),
        .raw_ready  (raw_ready),
        .raw_data   (raw_data),
        .raw_addr   (raw_addr),
        .raw_strobe (raw_strobe),
        .raw_last   (raw_last),
        .dcc_valid  (clamped_dcc_valid),
        .dcc_ready  (dcc_ready),
        .dcc_data   (clamped_dcc_data),
        .dcc_addr   (clamped_dcc_addr),
        .dcc_strobe (clamped_dcc_strobe),
        .dcc_last   (clamped_dcc_last),
        .md_valid   (clamped_md_valid),
        .md_ready   (md_ready),
        .md_addr    (clamped_md_addr),
        .md_half    (clamped_md_half),
        .md_state   (clamped_md_state),
        .md_held    (clamped_md_held),
        .l2w_valid  (l2w_valid),
        .l2w_ready  (l2w_ready),
        .l2w_addr   (l2w_addr),
        .l2w_data   (l2w_data),
        .l2w_strobe (l2w_strobe),
        .l2w_last   (l2w_last),
        .bist_en    (bist_en),
        .bist_clear (bist_clear),
        .bist_addr  (bist_addr),
        .bist_write (bist_write),
        .bist_read  (bist_read),
        .bist_bg    (bist_bg),
        .bist_inv   (bist_inv),
        .queue_fail (queue_fail)
    );

    // MEMORY SELF-TEST
    mbist_controller u_bist (
        .clk         (clk),
        .rst_n       (unit_rst_n),
        .bist_start  (bist_start),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_clear  (bist_clear),
        .bist_addr   (bist_addr),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_bg     (bist_bg),
        .bist_inv    (bist_inv),
        .macro_fail  ({queue_fail, clamped_meta_fail, bank_fail})
    );

endmodule
