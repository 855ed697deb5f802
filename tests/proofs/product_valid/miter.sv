// Moment unit against the unit whose product-valid flag is set during reset
module moments_miter (
  input  logic                clk,
  input  logic                run,
  input  logic                reset,
  input  logic                go_in,
  input  dce_pkg::line_info_t info_in,
  input  logic [255:0]        ref_rd_data,
  input  logic [255:0]        test_rd_data,
  output logic                reset_due
);

  localparam int WP = 8;

  logic [1:0] cycles = 2'd0;

  assign reset_due = cycles < 2'd2;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  // Period counter and line info, as the control drives them
  // The control counts on a clock gated by run or reset, and registers go and
  // the moment line only at the end of a period.
  logic [3:0] slot = 4'd0;
  logic [2:0] word = 3'd0;
  logic period_start = 1'b1;
  logic go = 1'b0;
  dce_pkg::line_info_t info = '0;
  logic period_end;

  assign period_end = (slot == 4'(WP - 1)) && (word == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
      word <= '0;
      period_start <= 1'b1;
      go <= 1'b0;
      info <= '0;
    end else if (run) begin
      period_start <= period_end;
      if (slot == 4'(WP - 1)) begin
        slot <= '0;
        word <= word + 3'd1;
      end else begin
        slot <= slot + 4'd1;
      end
      if (period_end) begin
        go <= go_in;
        info <= go_in ? info_in : '0;
      end
    end
  end

  // Both units
  logic         ref_rd [2];
  logic [7:0]   ref_addr [2];
  logic         test_rd [2];
  logic [7:0]   test_addr [2];
  logic [104:0] sums [2];
  logic         word_done [2];
  logic [2:0]   word_index [2];
  logic         word_bank [2];
  logic         word_band_first [2];
  logic         word_band_last [2];

  dce_moments #(.LANES(4), .REFERENCE_B(1'b0)) original (
    .clk            (clk),
    .run            (run),
    .reset          (reset),
    .scan_en        (1'b0),
    .nx_slot        (slot),
    .nx_word        (word),
    .nx_go          (go),
    .nx_period_start(period_start),
    .nx_moment_info (info),
    .ref_rd         (ref_rd[0]),
    .ref_addr       (ref_addr[0]),
    .ref_rd_data    (ref_rd_data),
    .test_rd        (test_rd[0]),
    .test_addr      (test_addr[0]),
    .test_rd_data   (test_rd_data),
    .sums           (sums[0]),
    .word_done      (word_done[0]),
    .word_index     (word_index[0]),
    .word_bank      (word_bank[0]),
    .word_band_first(word_band_first[0]),
    .word_band_last (word_band_last[0])
  );

  dce_moments_mutant #(.LANES(4), .REFERENCE_B(1'b0)) mutant (
    .clk            (clk),
    .run            (run),
    .reset          (reset),
    .scan_en        (1'b0),
    .nx_slot        (slot),
    .nx_word        (word),
    .nx_go          (go),
    .nx_period_start(period_start),
    .nx_moment_info (info),
    .ref_rd         (ref_rd[1]),
    .ref_addr       (ref_addr[1]),
    .ref_rd_data    (ref_rd_data),
    .test_rd        (test_rd[1]),
    .test_addr      (test_addr[1]),
    .test_rd_data   (test_rd_data),
    .sums           (sums[1]),
    .word_done      (word_done[1]),
    .word_index     (word_index[1]),
    .word_bank      (word_bank[1]),
    .word_band_first(word_band_first[1]),
    .word_band_last (word_band_last[1])
  );

  // Every output is equal in every cycle
  always_comb begin
    assert (ref_rd[0] == ref_rd[1] && ref_addr[0] == ref_addr[1]);
    assert (test_rd[0] == test_rd[1] && test_addr[0] == test_addr[1]);
    assert (sums[0] == sums[1] && word_done[0] == word_done[1] && word_index[0] == word_index[1]);
    assert (word_bank[0] == word_bank[1] && word_band_first[0] == word_band_first[1]);
    assert (word_band_last[0] == word_band_last[1]);
  end

  // History since reset
  // Reads run in a period when go and the moment line are both set. We count
  // such periods since reset, up to two, and keep the previous period's flag,
  // because a unit reaches the products up to three word periods after its
  // reads.
  logic reads_now;
  logic reads_before = 1'b0;
  logic [1:0] read_periods = 2'd0;
  logic reset_edge = 1'b0;
  logic even_open = 1'b1;
  logic odd_open = 1'b1;

  assign reads_now = go && info.valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      reads_before <= 1'b0;
      read_periods <= '0;
    end else if (run && period_end) begin
      reads_before <= reads_now;
      if (go_in && info_in.valid && read_periods != 2'd2) begin
        read_periods <= read_periods + 2'd1;
      end
    end
    if (run || reset) begin
      reset_edge <= reset;
    end
  end

  // A pair sum is open from reset until the original restarts it
  always_ff @(posedge clk) begin
    if (reset) begin
      even_open <= 1'b1;
      odd_open <= 1'b1;
    end else if (run && original.multiplied) begin
      if (original.take_even && original.restart_even) begin
        even_open <= 1'b0;
      end
      if (original.take_odd && original.restart_odd) begin
        odd_open <= 1'b0;
      end
    end
  end

  // Lemmas for the induction
  // Unit u of a period is issued at slot 4 of word period u, with reads of that
  // period, and works on the second line of its pair when u is odd. It is
  // queued at the next slot 4 and active in word period u + 2, one group per
  // slot, then picked, graded and multiplied a cycle apart.
  function automatic logic unit_reads(input logic [2:0] now, input int back, input logic current,
                                      input logic previous);
    return (int'(now) >= back) ? current : previous;
  endfunction

  logic issued_valid;
  logic queued_valid;
  logic active_valid;
  logic picked_valid;
  logic graded_valid;
  logic multiplied_valid;
  logic [2:0] picked_group;
  logic [2:0] graded_group;
  logic [2:0] multiplied_group;
  logic picked_second;
  logic graded_second;
  logic multiplied_second;

  always_comb begin
    issued_valid = (slot >= 4'd5) ? reads_now : unit_reads(word, 1, reads_now, reads_before);
    queued_valid = (slot >= 4'd5) ? unit_reads(word, 1, reads_now, reads_before)
                                  : unit_reads(word, 2, reads_now, reads_before);
    active_valid = unit_reads(word, 2, reads_now, reads_before);
    picked_valid = (slot >= 4'd1) ? active_valid : unit_reads(word, 3, reads_now, reads_before);
    graded_valid = (slot >= 4'd2) ? active_valid : unit_reads(word, 3, reads_now, reads_before);
    multiplied_valid = (slot >= 4'd3) ? active_valid : unit_reads(word, 3, reads_now, reads_before);
    picked_group = 3'(slot - 4'd1);
    graded_group = 3'(slot - 4'd2);
    multiplied_group = 3'(slot - 4'd3);
    picked_second = (slot >= 4'd1) ? word[0] : !word[0];
    graded_second = (slot >= 4'd2) ? word[0] : !word[0];
    multiplied_second = (slot >= 4'd3) ? word[0] : !word[0];
  end

  always_comb begin
    assert (slot < 4'(WP));
    assert (period_start == (slot == 4'd0 && word == 3'd0));
    assert (read_periods != 2'd3);
    assert (!(read_periods == 2'd0 && (reads_now || reads_before)));
    assert (!(read_periods == 2'd1 && reads_now && reads_before));

    assert (original.issued.valid == issued_valid);
    if (original.issued.valid) begin
      assert (original.issued.second_line == ((slot >= 4'd5) ? word[0] : !word[0]));
    end
    assert (original.queued.valid == queued_valid);
    if (original.queued.valid) begin
      assert (original.queued.second_line == ((slot >= 4'd5) ? !word[0] : word[0]));
    end
    assert (original.active.valid == active_valid);
    assert (original.group == (active_valid ? slot : 4'd0));
    if (active_valid) begin
      assert (original.active.second_line == word[0]);
    end
    assert (original.picked == picked_valid);
    if (picked_valid) begin
      assert (original.picked_group == 4'(picked_group) && original.picked_second == picked_second);
    end
    assert (original.graded == graded_valid);
    if (graded_valid) begin
      assert (original.graded_group == 4'(graded_group) && original.graded_second == graded_second);
    end
    assert (original.multiplied == multiplied_valid);
    if (multiplied_valid) begin
      assert (original.take_even == (multiplied_group < 3'd4));
      assert (original.take_odd == (multiplied_group >= 3'd4));
      assert (original.restart_even == (!multiplied_second && multiplied_group == 3'd0));
      assert (original.restart_odd == (!multiplied_second && multiplied_group == 3'd4));
    end
    for (int stage = 0; stage < 5; stage++) begin
      assert (original.done[stage] == (slot == 4'(stage) && !word[0] && unit_reads(word, 3, reads_now, reads_before)));
    end

    // The first unit after reset restarts the even sum at slot 3 of word
    // period 2 and the odd sum at slot 7, before any unit adds to them or
    // hands them over
    assert (even_open == (read_periods == 2'd0
                          || (read_periods == 2'd1 && reads_now && (word < 3'd2 || (word == 3'd2 && slot <= 4'd3)))));
    assert (odd_open == (read_periods == 2'd0 || (read_periods == 2'd1 && reads_now && word <= 3'd2)));
  end

  // The mutant differs only in the product-valid flag after a reset edge and in
  // open pair sums
  always_comb begin
    assert (mutant.multiplied == (original.multiplied || reset_edge));
    if (reset_edge) begin
      assert (slot == 4'd0 && word == 3'd0 && !go && read_periods == 2'd0 && even_open && odd_open);
    end
    if (!even_open) begin
      assert (original.even_sums == mutant.even_sums);
    end
    if (!odd_open) begin
      assert (original.odd_sums == mutant.odd_sums);
    end

    assert (original.pair_half_line == mutant.pair_half_line && original.base_row == mutant.base_row);
    assert (original.ref_low == mutant.ref_low && original.ref_high == mutant.ref_high);
    assert (original.before_low == mutant.before_low && original.after_high == mutant.after_high);
    assert (original.line_rows == mutant.line_rows && original.low_row == mutant.low_row);
    assert (original.high_row == mutant.high_row && original.ref_rows == mutant.ref_rows);
    assert (original.ref_target == mutant.ref_target);
    assert (original.line_load == mutant.line_load && original.test_load == mutant.test_load);
    assert (original.test_fill == mutant.test_fill);
    for (int buffer = 0; buffer < 6; buffer++) begin
      assert (original.line_words[buffer] == mutant.line_words[buffer]);
    end
    for (int buffer = 0; buffer < 3; buffer++) begin
      assert (original.test_words[buffer] == mutant.test_words[buffer]);
    end
    assert (original.issued == mutant.issued && original.queued == mutant.queued);
    assert (original.active == mutant.active && original.pair_band_first == mutant.pair_band_first);
    assert (original.group == mutant.group && original.test_pick == mutant.test_pick);
    assert (original.picked == mutant.picked && original.picked_group == mutant.picked_group);
    assert (original.picked_second == mutant.picked_second);
    assert (original.picked_centre == mutant.picked_centre && original.picked_above == mutant.picked_above);
    assert (original.picked_below == mutant.picked_below && original.picked_test == mutant.picked_test);
    assert (original.graded == mutant.graded && original.graded_group == mutant.graded_group);
    assert (original.graded_second == mutant.graded_second);
    assert (original.gx == mutant.gx && original.gy == mutant.gy && original.d == mutant.d);
    assert (original.gx_digits == mutant.gx_digits && original.gy_digits == mutant.gy_digits);
    assert (original.take_even == mutant.take_even && original.take_odd == mutant.take_odd);
    assert (original.restart_even == mutant.restart_even && original.restart_odd == mutant.restart_odd);
    assert (original.term_sums == mutant.term_sums && original.term_carries == mutant.term_carries);
    assert (original.done == mutant.done);
  end

  // The mutant's even pair sum takes another value after a reset. The odd one
  // does too, but only after a unit has reached its groups before the reset,
  // which is too deep for a cover.
  always_comb begin
    cover (original.even_sums != mutant.even_sums);
  end

endmodule
