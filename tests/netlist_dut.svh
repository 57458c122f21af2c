reg          clk = 1'b0;
reg          rst_n = 1'b0;
reg          por_n = 1'b0;

reg          exp_valid = 1'b0;
wire         exp_ready;
reg          exp_kind = 1'b0;
reg  [2:0]   exp_target = 3'd0;
reg  [13:0]  exp_quad_x = 14'd0;
reg  [13:0]  exp_quad_y = 14'd0;
reg  [3:0]   exp_pixel_mask = 4'd0;
reg  [511:0] exp_data = 512'd0;

wire         l2w_valid;
reg          l2w_ready = 1'b1;
wire [27:0]  l2w_addr;
wire [255:0] l2w_data;
wire [31:0]  l2w_strobe;
wire         l2w_last;

reg          pwr_dcc_req = 1'b1;
wire         pwr_dcc_ack;
wire         err_ecc_single;
wire         err_ecc_double;
wire         err_partial_overwrite;

reg          test_mode = 1'b0;
reg          scan_en = 1'b0;
reg  [7:0]   scan_in = 8'd0;
wire [7:0]   scan_out;
reg          bist_start = 1'b0;
wire         bist_done;
wire [11:0]  bist_fail;

gbuffer_writer dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .por_n                 (por_n),
    .exp_valid             (exp_valid),
    .exp_ready             (exp_ready),
    .exp_kind              (exp_kind),
    .exp_target            (exp_target),
    .exp_quad_x            (exp_quad_x),
    .exp_quad_y            (exp_quad_y),
    .exp_pixel_mask        (exp_pixel_mask),
    .exp_data              (exp_data),
    .l2w_valid             (l2w_valid),
    .l2w_ready             (l2w_ready),
    .l2w_addr              (l2w_addr),
    .l2w_data              (l2w_data),
    .l2w_strobe            (l2w_strobe),
    .l2w_last              (l2w_last),
    .pwr_dcc_req           (pwr_dcc_req),
    .pwr_dcc_ack           (pwr_dcc_ack),
    .err_ecc_single        (err_ecc_single),
    .err_ecc_double        (err_ecc_double),
    .err_partial_overwrite (err_partial_overwrite),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .bist_start            (bist_start),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail)
);

// CONTROL OUTPUTS
wire [19:0] control_outputs = {exp_ready, l2w_valid, l2w_last, pwr_dcc_ack, err_ecc_single,
                               err_ecc_double, err_partial_overwrite, bist_done, bist_fail};

wire [343:0] all_outputs = {control_outputs, l2w_addr, l2w_data, l2w_strobe, scan_out};
