// Die compare engine, one strip slice of the defect processor
module dce #(
  parameter int LANES = dce_pkg::LANES_BUILT
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [63:0] s_test_tdata,
  input  logic        s_test_tvalid,
  output logic        s_test_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_test_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  s_test_tuser,

  input  logic [63:0] s_refa_tdata,
  input  logic        s_refa_tvalid,
  output logic        s_refa_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_refa_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  s_refa_tuser,

  input  logic [63:0] s_refb_tdata,
  input  logic        s_refb_tvalid,
  output logic        s_refb_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_refb_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  s_refb_tuser,

  output logic [39:0] m_res_tdata,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic        m_res_tlast,
  output logic [1:0]  m_res_tuser,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic reset;
  logic run;
  logic run_next;
  logic result_room;

  logic test_start_ok;
  logic [15:0] test_base;
  logic [15:0] test_room_line;
  logic test_frame_start;
  logic test_frame_done;
  logic signed [13:0] test_avail;
  logic refa_start_ok;
  logic [15:0] refa_base;
  logic signed [4:0] refa_dx;
  logic signed [3:0] refa_dy;
  logic [15:0] refa_room_line;
  logic refa_frame_start;
  logic refa_frame_done;
  logic signed [13:0] refa_avail;
  logic refb_start_ok;
  logic [15:0] refb_base;
  logic signed [4:0] refb_dx;
  logic signed [3:0] refb_dy;
  logic [15:0] refb_room_line;
  logic refb_frame_start;
  logic refb_frame_done;
  logic signed [13:0] refb_avail;

  logic [3:0] nx_slot;
  logic [2:0] nx_word;
  logic nx_go;
  logic nx_period_start;
  dce_pkg::line_info_t nx_moment_info;
  dce_pkg::line_info_t nx_out_info;
  dce_pkg::line_info_t nx_next_info;
  dce_pkg::line_info_t nx_prefetch_info;
  logic [1:0] nx_prefetch_phase;

  logic test_wr_valid;
  logic [7:0] test_wr_addr;
  logic [255:0] test_wr_data;
  logic test_wr_grant;
  logic refa_wr_valid;
  logic [7:0] refa_wr_addr;
  logic [255:0] refa_wr_data;
  logic refa_wr_grant;
  logic refb_wr_valid;
  logic [7:0] refb_wr_addr;
  logic [255:0] refb_wr_data;
  logic refb_wr_grant;

  logic [255:0] test_rd_data;
  logic [255:0] refa_rd_data;
  logic [255:0] refb_rd_data;
  logic moments_test_rd;
  logic [7:0] moments_test_addr;
  logic moments_refa_rd;
  logic [7:0] moments_refa_addr;
  logic moments_refb_rd;
  logic [7:0] moments_refb_addr;
  logic compare_test_rd;
  logic [7:0] compare_test_addr;
  logic compare_refa_rd;
  logic [7:0] compare_refa_addr;
  logic compare_refb_rd;
  logic [7:0] compare_refb_addr;

  logic [511:0] shifts_a;
  logic [511:0] shifts_b;
  logic res_valid;
  logic [39:0] res_data;
  logic res_last;
  logic [1:0] res_user;

  // Scan chains are stitched after placement, and the engine counts beats
  // instead of reading tlast.
  assign scan_out = '0;

  // Control
  dce_control #(
    .LANES(LANES)
  ) u_control (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .result_room      (result_room),
    .reset            (reset),
    .run              (run),
    .run_next         (run_next),
    .test_tdata       (s_test_tdata[47:0]),
    .test_tvalid      (s_test_tvalid),
    .test_tready      (s_test_tready),
    .test_tuser2      (s_test_tuser[2]),
    .test_start_ok    (test_start_ok),
    .test_base        (test_base),
    .test_room_line   (test_room_line),
    .test_frame_start (test_frame_start),
    .test_frame_done  (test_frame_done),
    .test_avail       (test_avail),
    .refa_start_ok    (refa_start_ok),
    .refa_base        (refa_base),
    .refa_dx          (refa_dx),
    .refa_dy          (refa_dy),
    .refa_room_line   (refa_room_line),
    .refa_frame_start (refa_frame_start),
    .refa_frame_done  (refa_frame_done),
    .refa_avail       (refa_avail),
    .refb_start_ok    (refb_start_ok),
    .refb_base        (refb_base),
    .refb_dx          (refb_dx),
    .refb_dy          (refb_dy),
    .refb_room_line   (refb_room_line),
    .refb_frame_start (refb_frame_start),
    .refb_frame_done  (refb_frame_done),
    .refb_avail       (refb_avail),
    .nx_slot          (nx_slot),
    .nx_word          (nx_word),
    .nx_go            (nx_go),
    .nx_period_start  (nx_period_start),
    .nx_moment_info   (nx_moment_info),
    .nx_out_info      (nx_out_info),
    .nx_next_info     (nx_next_info),
    .nx_prefetch_info (nx_prefetch_info),
    .nx_prefetch_phase(nx_prefetch_phase)
  );

  // Ingest
  dce_ingest #(
    .REFERENCE(1'b0)
  ) u_ingest_test (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .run_next   (run_next),
    .scan_en    (scan_en),
    .s_tdata    (s_test_tdata),
    .s_tvalid   (s_test_tvalid),
    .s_tready   (s_test_tready),
    .s_tuser    (s_test_tuser),
    .start_ok   (test_start_ok),
    .start_base (test_base),
    .start_dx   (5'sd0),
    .start_dy   (4'sd0),
    .room_line  (test_room_line),
    .frame_start(test_frame_start),
    .frame_done (test_frame_done),
    .avail      (test_avail),
    .wr_valid   (test_wr_valid),
    .wr_addr    (test_wr_addr),
    .wr_data    (test_wr_data),
    .wr_grant   (test_wr_grant)
  );

  dce_ingest #(
    .REFERENCE(1'b1)
  ) u_ingest_refa (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .run_next   (run_next),
    .scan_en    (scan_en),
    .s_tdata    (s_refa_tdata),
    .s_tvalid   (s_refa_tvalid),
    .s_tready   (s_refa_tready),
    .s_tuser    (s_refa_tuser),
    .start_ok   (refa_start_ok),
    .start_base (refa_base),
    .start_dx   (refa_dx),
    .start_dy   (refa_dy),
    .room_line  (refa_room_line),
    .frame_start(refa_frame_start),
    .frame_done (refa_frame_done),
    .avail      (refa_avail),
    .wr_valid   (refa_wr_valid),
    .wr_addr    (refa_wr_addr),
    .wr_data    (refa_wr_data),
    .wr_grant   (refa_wr_grant)
  );

  dce_ingest #(
    .REFERENCE(1'b1)
  ) u_ingest_refb (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .run_next   (run_next),
    .scan_en    (scan_en),
    .s_tdata    (s_refb_tdata),
    .s_tvalid   (s_refb_tvalid),
    .s_tready   (s_refb_tready),
    .s_tuser    (s_refb_tuser),
    .start_ok   (refb_start_ok),
    .start_base (refb_base),
    .start_dx   (refb_dx),
    .start_dy   (refb_dy),
    .room_line  (refb_room_line),
    .frame_start(refb_frame_start),
    .frame_done (refb_frame_done),
    .avail      (refb_avail),
    .wr_valid   (refb_wr_valid),
    .wr_addr    (refb_wr_addr),
    .wr_data    (refb_wr_data),
    .wr_grant   (refb_wr_grant)
  );

  // Line stores
  dce_line_store u_store_refa (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .run_next(run_next),
    .scan_en (scan_en),
    .rd0     (moments_refa_rd),
    .addr0   (moments_refa_addr),
    .rd1     (compare_refa_rd),
    .addr1   (compare_refa_addr),
    .wr_valid(refa_wr_valid),
    .wr_addr (refa_wr_addr),
    .wr_data (refa_wr_data),
    .wr_grant(refa_wr_grant),
    .rd_data (refa_rd_data)
  );

  dce_line_store u_store_test (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .run_next(run_next),
    .scan_en (scan_en),
    .rd0     (moments_test_rd),
    .addr0   (moments_test_addr),
    .rd1     (compare_test_rd),
    .addr1   (compare_test_addr),
    .wr_valid(test_wr_valid),
    .wr_addr (test_wr_addr),
    .wr_data (test_wr_data),
    .wr_grant(test_wr_grant),
    .rd_data (test_rd_data)
  );

  dce_line_store u_store_refb (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .run_next(run_next),
    .scan_en (scan_en),
    .rd0     (moments_refb_rd),
    .addr0   (moments_refb_addr),
    .rd1     (compare_refb_rd),
    .addr1   (compare_refb_addr),
    .wr_valid(refb_wr_valid),
    .wr_addr (refb_wr_addr),
    .wr_data (refb_wr_data),
    .wr_grant(refb_wr_grant),
    .rd_data (refb_rd_data)
  );

  // Shift estimation
  dce_shift_estimator #(
    .LANES(LANES)
  ) u_shift_estimator (
    .clk            (core_clk),
    .run            (run),
    .reset          (reset),
    .scan_en        (scan_en),
    .nx_slot        (nx_slot),
    .nx_word        (nx_word),
    .nx_go          (nx_go),
    .nx_period_start(nx_period_start),
    .nx_moment_info (nx_moment_info),
    .refa_rd        (moments_refa_rd),
    .refa_addr      (moments_refa_addr),
    .refa_rd_data   (refa_rd_data),
    .refb_rd        (moments_refb_rd),
    .refb_addr      (moments_refb_addr),
    .refb_rd_data   (refb_rd_data),
    .test_rd        (moments_test_rd),
    .test_addr      (moments_test_addr),
    .test_rd_data   (test_rd_data),
    .shifts_a       (shifts_a),
    .shifts_b       (shifts_b)
  );

  // Resampling and arbitration
  dce_compare #(
    .LANES(LANES)
  ) u_compare (
    .clk              (core_clk),
    .run              (run),
    .reset            (reset),
    .scan_en          (scan_en),
    .nx_slot          (nx_slot),
    .nx_word          (nx_word),
    .nx_go            (nx_go),
    .nx_period_start  (nx_period_start),
    .nx_out_info      (nx_out_info),
    .nx_next_info     (nx_next_info),
    .nx_prefetch_info (nx_prefetch_info),
    .nx_prefetch_phase(nx_prefetch_phase),
    .shifts_a         (shifts_a),
    .shifts_b         (shifts_b),
    .refa_rd          (compare_refa_rd),
    .refa_addr        (compare_refa_addr),
    .refa_rd_data     (refa_rd_data),
    .refb_rd          (compare_refb_rd),
    .refb_addr        (compare_refb_addr),
    .refb_rd_data     (refb_rd_data),
    .test_rd          (compare_test_rd),
    .test_addr        (compare_test_addr),
    .test_rd_data     (test_rd_data),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_last         (res_last),
    .res_user         (res_user)
  );

  // Result buffer
  dce_result_fifo u_result_fifo (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .run_next    (run_next),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_user    (res_user),
    .m_res_tdata (m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .m_res_tlast (m_res_tlast),
    .m_res_tuser (m_res_tuser),
    .room        (result_room)
  );

endmodule
