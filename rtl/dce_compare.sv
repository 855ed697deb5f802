// Row fetchers, resamplers and arbitration of both references
module dce_compare #(
  parameter int LANES = dce_pkg::LANES_BUILT
) (
  input  logic                clk,
  input  logic                run,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [3:0]          nx_slot,
  input  logic [2:0]          nx_word,
  input  logic                nx_go,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                nx_period_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  dce_pkg::line_info_t nx_out_info,
  input  dce_pkg::line_info_t nx_next_info,
  input  dce_pkg::line_info_t nx_prefetch_info,
  input  logic [1:0]          nx_prefetch_phase,
  input  logic [511:0]        shifts_a,
  input  logic [511:0]        shifts_b,
  output logic                refa_rd,
  output logic [7:0]          refa_addr,
  input  logic [255:0]        refa_rd_data,
  output logic                refb_rd,
  output logic [7:0]          refb_addr,
  input  logic [255:0]        refb_rd_data,
  output logic                test_rd,
  output logic [7:0]          test_addr,
  input  logic [255:0]        test_rd_data,
  output logic                res_valid,
  output logic [39:0]         res_data,
  output logic                res_last,
  output logic [1:0]          res_user
);

  logic [1:0][16:0][7:0] lower_rows_a;
  logic [1:0][16:0][7:0] upper_rows_a;
  logic [1:0][4:0]       fraction_x_a;
  logic [1:0][4:0]       fraction_y_a;
  logic [1:0][16:0][7:0] lower_rows_b;
  logic [1:0][16:0][7:0] upper_rows_b;
  logic [1:0][4:0]       fraction_x_b;
  logic [1:0][4:0]       fraction_y_b;
  logic [LANES-1:0][7:0] resampled_a;
  logic [LANES-1:0][7:0] resampled_b;

  // Reference A
  dce_row_fetch #(
    .LANES      (LANES),
    .REFERENCE_B(1'b0)
  ) u_row_fetch_a (
    .clk              (clk),
    .run              (run),
    .reset            (reset),
    .scan_en          (scan_en),
    .nx_slot          (nx_slot),
    .nx_word          (nx_word),
    .nx_go            (nx_go),
    .nx_out_info      (nx_out_info),
    .nx_next_info     (nx_next_info),
    .nx_prefetch_info (nx_prefetch_info),
    .nx_prefetch_phase(nx_prefetch_phase),
    .shifts           (shifts_a),
    .rd               (refa_rd),
    .addr             (refa_addr),
    .rd_data          (refa_rd_data),
    .lower_rows       (lower_rows_a),
    .fraction_x       (fraction_x_a),
    .fraction_y       (fraction_y_a),
    .upper_rows       (upper_rows_a)
  );

  // Reference B
  dce_row_fetch #(
    .LANES      (LANES),
    .REFERENCE_B(1'b1)
  ) u_row_fetch_b (
    .clk              (clk),
    .run              (run),
    .reset            (reset),
    .scan_en          (scan_en),
    .nx_slot          (nx_slot),
    .nx_word          (nx_word),
    .nx_go            (nx_go),
    .nx_out_info      (nx_out_info),
    .nx_next_info     (nx_next_info),
    .nx_prefetch_info (nx_prefetch_info),
    .nx_prefetch_phase(nx_prefetch_phase),
    .shifts           (shifts_b),
    .rd               (refb_rd),
    .addr             (refb_addr),
    .rd_data          (refb_rd_data),
    .lower_rows       (lower_rows_b),
    .fraction_x       (fraction_x_b),
    .fraction_y       (fraction_y_b),
    .upper_rows       (upper_rows_b)
  );

  // Resamplers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dce_resampler #(
      .LANES(LANES),
      .LANE (lane)
    ) u_resampler_a (
      .clk       (clk),
      .run       (run),
      .scan_en   (scan_en),
      .nx_slot   (nx_slot),
      .lower_rows(lower_rows_a),
      .fraction_x(fraction_x_a),
      .fraction_y(fraction_y_a),
      .upper_rows(upper_rows_a),
      .pixel     (resampled_a[lane])
    );

    dce_resampler #(
      .LANES(LANES),
      .LANE (lane)
    ) u_resampler_b (
      .clk       (clk),
      .run       (run),
      .scan_en   (scan_en),
      .nx_slot   (nx_slot),
      .lower_rows(lower_rows_b),
      .fraction_x(fraction_x_b),
      .fraction_y(fraction_y_b),
      .upper_rows(upper_rows_b),
      .pixel     (resampled_b[lane])
    );
  end

  // Arbitration
  dce_arbitration #(
    .LANES(LANES)
  ) u_arbitration (
    .clk         (clk),
    .run         (run),
    .reset       (reset),
    .scan_en     (scan_en),
    .nx_slot     (nx_slot),
    .nx_word     (nx_word),
    .nx_go       (nx_go),
    .nx_out_info (nx_out_info),
    .resampled_a (resampled_a),
    .resampled_b (resampled_b),
    .test_rd     (test_rd),
    .test_addr   (test_addr),
    .test_rd_data(test_rd_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_user    (res_user)
  );

endmodule
