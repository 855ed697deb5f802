// Shift estimation: moment units of both references, the sum store and the two solvers.
module dce_shift_estimator #(
  parameter int LANES = dce_pkg::LANES_BUILT
) (
  input  logic                clk,
  input  logic                run,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [3:0]          nx_slot,
  input  logic [2:0]          nx_word,
  input  logic                nx_go,
  input  logic                nx_period_start,
  input  dce_pkg::line_info_t nx_moment_info,
  output logic                refa_rd,
  output logic [7:0]          refa_addr,
  input  logic [255:0]        refa_rd_data,
  output logic                refb_rd,
  output logic [7:0]          refb_addr,
  input  logic [255:0]        refb_rd_data,
  output logic                test_rd,
  output logic [7:0]          test_addr,
  input  logic [255:0]        test_rd_data,
  output logic [511:0]        shifts_a,
  output logic [511:0]        shifts_b
);

  logic [104:0] sums_a;
  logic [104:0] sums_b;
  logic word_done;
  logic [2:0] word_index;
  logic word_bank;
  logic word_band_first;
  logic word_band_last;

  // Unit B runs the same sequence as unit A; its copy of the test reads and
  // of the done pulse is only compared below
  logic test_rd_b;
  logic [7:0] test_addr_b;
  logic word_done_b;
  logic [2:0] word_index_b;
  logic word_bank_b;
  logic word_band_first_b;
  logic word_band_last_b;

  dce_moments #(
    .LANES      (LANES),
    .REFERENCE_B(1'b0)
  ) u_moments_a (
    .clk            (clk),
    .run            (run),
    .reset          (reset),
    .scan_en        (scan_en),
    .nx_slot        (nx_slot),
    .nx_word        (nx_word),
    .nx_go          (nx_go),
    .nx_period_start(nx_period_start),
    .nx_moment_info (nx_moment_info),
    .ref_rd         (refa_rd),
    .ref_addr       (refa_addr),
    .ref_rd_data    (refa_rd_data),
    .test_rd        (test_rd),
    .test_addr      (test_addr),
    .test_rd_data   (test_rd_data),
    .sums           (sums_a),
    .word_done      (word_done),
    .word_index     (word_index),
    .word_bank      (word_bank),
    .word_band_first(word_band_first),
    .word_band_last (word_band_last)
  );

  dce_moments #(
    .LANES      (LANES),
    .REFERENCE_B(1'b1)
  ) u_moments_b (
    .clk            (clk),
    .run            (run),
    .reset          (reset),
    .scan_en        (scan_en),
    .nx_slot        (nx_slot),
    .nx_word        (nx_word),
    .nx_go          (nx_go),
    .nx_period_start(nx_period_start),
    .nx_moment_info (nx_moment_info),
    .ref_rd         (refb_rd),
    .ref_addr       (refb_addr),
    .ref_rd_data    (refb_rd_data),
    .test_rd        (test_rd_b),
    .test_addr      (test_addr_b),
    .test_rd_data   (test_rd_data),
    .sums           (sums_b),
    .word_done      (word_done_b),
    .word_index     (word_index_b),
    .word_bank      (word_bank_b),
    .word_band_first(word_band_first_b),
    .word_band_last (word_band_last_b)
  );

  // Sum store
  logic solve_valid;
  logic [239:0] solve_sums;
  logic [3:0] solve_patch;
  logic solve_bank;

  dce_sum_store u_sum_store (
    .clk            (clk),
    .run            (run),
    .reset          (reset),
    .scan_en        (scan_en),
    .nx_slot        (nx_slot),
    .nx_odd_word    (nx_word[0]),
    .word_done      (word_done),
    .word_index     (word_index),
    .word_bank      (word_bank),
    .word_band_first(word_band_first),
    .word_band_last (word_band_last),
    .sums_a         (sums_a),
    .sums_b         (sums_b),
    .solve_valid    (solve_valid),
    .solve_sums     (solve_sums),
    .solve_patch    (solve_patch),
    .solve_bank     (solve_bank)
  );

  // Solvers
  dce_solver u_solver_a (
    .clk       (clk),
    .run       (run),
    .reset     (reset),
    .scan_en   (scan_en),
    .sums_valid(solve_valid),
    .sums      (solve_sums[119:0]),
    .patch     (solve_patch),
    .bank      (solve_bank),
    .shifts    (shifts_a)
  );

  dce_solver u_solver_b (
    .clk       (clk),
    .run       (run),
    .reset     (reset),
    .scan_en   (scan_en),
    .sums_valid(solve_valid),
    .sums      (solve_sums[239:120]),
    .patch     (solve_patch),
    .bank      (solve_bank),
    .shifts    (shifts_b)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (run && !reset) begin
      assert (test_rd_b == test_rd && (!test_rd || test_addr_b == test_addr))
        else $error("dce_shift_estimator: moment units disagree on the test read");
      assert (word_done_b == word_done
              && (!word_done || {word_index_b, word_bank_b, word_band_first_b, word_band_last_b}
                                == {word_index, word_bank, word_band_first, word_band_last}))
        else $error("dce_shift_estimator: moment units are out of step");
    end
  end
`endif

endmodule
