// VDD_DCC domain: the block encoder, the metadata update and their two metadata macros.
module dcc_domain #(
    parameter W = 32
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           test_enable,  // scan_en or test_mode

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

    // CONTROL
    input  wire           walk_req,
    output wire           walk_done,
    input  wire [27:0]    md_base,
    input  wire           ecc_inject_valid,
    input  wire [29:0]    ecc_inject_mask,

    // COMPRESSED BURSTS
    output wire           dcc_valid,
    input  wire           dcc_ready,
    output wire [255:0]   dcc_data,
    output wire [27:0]    dcc_addr,
    output wire [15:0]    dcc_strobe,
    output wire           dcc_last,

    // METADATA BURSTS
    output wire           md_valid,
    input  wire           md_ready,
    output wire [27:0]    md_addr,
    output wire           md_half,
    output wire [23:0]    md_state,
    output wire [7:0]     md_held,

    // STATUS
    output wire           busy,
    output wire           err_single,
    output wire           err_double,
    output wire           err_partial,

    // BIST BUNDLE
    input  wire           bist_en,
    input  wire           bist_clear,
    input  wire [7:0]     bist_addr,
    input  wire           bist_write,
    input  wire           bist_read,
    input  wire [1:0]     bist_bg,
    input  wire           bist_inv,
    output wire [1:0]     meta_fail
);

    // ENCODER
    wire        upd_valid;
    wire        upd_ready;
    wire [25:0] upd_block;
    wire [2:0]  upd_target;
    wire [1:0]  upd_state;
    wire        upd_partial;
    wire        encoder_busy;

    dcc_encoder #(
        .W (W)
    ) u_encoder (
        .clk         (clk),
        .rst_n       (rst_n),
        .blk_valid   (blk_valid),
        .blk_ready   (blk_ready),
        .blk_data    (blk_data),
        .blk_last    (blk_last),
        .blk_target  (blk_target),
        .blk_format  (blk_format),
        .blk_addr    (blk_addr),
        .blk_block   (blk_block),
        .blk_full    (blk_full),
        .blk_strobe  (blk_strobe),
        .dcc_valid   (dcc_valid),
        .dcc_ready   (dcc_ready),
        .dcc_data    (dcc_data),
        .dcc_addr    (dcc_addr),
        .dcc_strobe  (dcc_strobe),
        .dcc_last    (dcc_last),
        .upd_valid   (upd_valid),
        .upd_ready   (upd_ready),
        .upd_block   (upd_block),
        .upd_target  (upd_target),
        .upd_state   (upd_state),
        .upd_partial (upd_partial),
        .busy        (encoder_busy)
    );

    // METADATA UPDATE
    wire        ram_ce;
    wire        ram_we;
    wire [7:0]  ram_addr;
    wire [31:0] tag_wdata;
    wire [31:0] state_wdata;
    wire [31:0] tag_rdata;
    wire [31:0] state_rdata;
    wire        metadata_busy;

    metadata_update u_metadata (
        .clk              (clk),
        .rst_n            (rst_n),
        .upd_valid        (upd_valid),
        .upd_ready        (upd_ready),
        .upd_block        (upd_block),
        .upd_target       (upd_target),
        .upd_state        (upd_state),
        .upd_partial      (upd_partial),
        .walk_req         (walk_req),
        .walk_done        (walk_done),
        .md_base          (md_base),
        .md_valid         (md_valid),
        .md_ready         (md_ready),
        .md_addr          (md_addr),
        .md_half          (md_half),
        .md_state         (md_state),
        .md_held          (md_held),
        .ecc_inject_valid (ecc_inject_valid),
        .ecc_inject_mask  (ecc_inject_mask),
        .err_single       (err_single),
        .err_double       (err_double),
        .err_partial      (err_partial),
        .busy             (metadata_busy),
        .ram_ce           (ram_ce),
        .ram_we           (ram_we),
        .ram_addr         (ram_addr),
        .tag_wdata        (tag_wdata),
        .state_wdata      (state_wdata),
        .tag_rdata        (tag_rdata),
        .state_rdata      (state_rdata)
    );

    // MACROS
    meta_ram u_tag_ram (
        .clk        (clk),
        .test_enable (test_enable),
        .ce         (ram_ce),
        .we         (ram_we),
        .addr       (ram_addr),
        .wdata      (tag_wdata),
        .rdata      (tag_rdata),
        .bist_en    (bist_en),
        .bist_clear (bist_clear),
        .bist_addr  (bist_addr),
        .bist_write (bist_write),
        .bist_read  (bist_read),
        .bist_bg    (bist_bg),
        .bist_inv   (bist_inv),
        .bist_fail  (meta_fail[0])
    );

    meta_ram u_state_ram (
        .clk        (clk),
        .test_enable (test_enable),
        .ce         (ram_ce),
        .we         (ram_we),
        .addr       (ram_addr),
        .wdata      (state_wdata),
        .rdata      (state_rdata),
        .bist_en    (bist_en),
        .bist_clear (bist_clear),
        .bist_addr  (bist_addr),
        .bist_write (bist_write),
        .bist_read  (bist_read),
        .bist_bg    (bist_bg),
        .bist_inv   (bist_inv),
        .bist_fail  (meta_fail[1])
    );

    assign busy = encoder_busy || metadata_busy;

endmodule
