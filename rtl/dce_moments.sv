// Moment unit of one reference: gradients, products and patch sums over a pair of lines.
// For word k of the pair (m, m+1) we read reference lines m, m-1, m+1 and m+2 at
// slots 4 and 5 of word periods 2k and 2k+1, then process line m in word period
// 2k+2 and line m+1 in 2k+3, LANES columns a cycle. Each pair of lanes has its own
// product trees, and their rows are added into pair sums that stay in carry-save form
// until the sums of patches 2k and 2k+1 go to the sum store. Reference A's unit also
// issues the test reads at slot 1, and both units capture them.
module dce_moments #(
  parameter int LANES = dce_pkg::LANES_BUILT,
  parameter bit REFERENCE_B = 1'b0
) (
  input  logic                clk,
  input  logic                run,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [3:0]          nx_slot,
  input  logic [2:0]          nx_word,
  input  logic                nx_go,
  input  logic                nx_period_start,
  // The frame flags and thresholds of the line info are not used here
  // verilator lint_off UNUSEDSIGNAL
  input  dce_pkg::line_info_t nx_moment_info,
  // verilator lint_on UNUSEDSIGNAL
  output logic                ref_rd,
  output logic [7:0]          ref_addr,
  input  logic [255:0]        ref_rd_data,
  output logic                test_rd,
  output logic [7:0]          test_addr,
  input  logic [255:0]        test_rd_data,
  output logic [104:0]        sums,
  output logic                word_done,
  output logic [2:0]          word_index,
  output logic                word_bank,
  output logic                word_band_first,
  output logic                word_band_last
);

  localparam int WORD_PERIOD = dce_pkg::word_period(LANES);
  localparam int GROUPS = dce_pkg::word_groups(LANES);
  localparam int FIRST_ODD_GROUP = 16 / LANES;
  localparam int PAIR_BITS = 21;

  // Lanes per product tree, so that a tree fits one cycle
  localparam int TREE_LANES = 2;
  localparam int TREES = (LANES + TREE_LANES - 1) / TREE_LANES;

  // The last group of a line is picked at slot 6, the first cycle in which the
  // next word's first column is in its buffer (read at slot 4)
  localparam int START_SLOT = (WORD_PERIOD + 7 - GROUPS) % WORD_PERIOD;

  // Line buffers: m-1, then m and m+1 with two words each, since word k+1 arrives
  // while word k is still in use, then m+2
  localparam int UPPER = 0;
  localparam int FIRST = 1;
  localparam int SECOND = 3;
  localparam int LOWER = 5;

  if (LANES < 3 || LANES > 6) begin : g_lanes_check
    $error("dce_moments: LANES must be 3 to 6");
  end

  typedef struct packed {
    logic       valid;
    logic       second_line;
    logic [2:0] index;
    logic       bank;
    logic       band_first;
    logic       band_last;
  } unit_t;

  typedef logic [LANES+1:0][7:0] span_t;
  typedef logic [LANES-1:0][7:0] lanes_t;

  function automatic int clamped_column(input int column);
    return (column < 0) ? 0 : (column > 31) ? 31 : column;
  endfunction

  // Columns group*LANES-1 to group*LANES+LANES
  function automatic span_t span_of(input logic [255:0] word, input logic [3:0] group);
    span_t span;
    span = '0;
    for (int choice = 0; choice < GROUPS; choice++) begin
      for (int index = 0; index < LANES + 2; index++) begin
        span[index] |= {8{group == 4'(choice)}} & word[8*clamped_column(choice*LANES+index-1) +: 8];
      end
    end
    return span;
  endfunction

  function automatic lanes_t lanes_of(input logic [255:0] word, input logic [3:0] group);
    lanes_t pixels;
    pixels = '0;
    for (int choice = 0; choice < GROUPS; choice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pixels[lane] |= {8{group == 4'(choice)}} & word[8*clamped_column(choice*LANES+lane) +: 8];
      end
    end
    return pixels;
  endfunction

  // Difference halved toward zero. We subtract the halves and move the result one step toward
  // zero when the dropped low bits point away from it. The three candidates are formed side by
  // side so that the comparison only selects, which keeps two carry chains out of series.
  function automatic logic signed [7:0] gradient(input logic [7:0] high, input logic [7:0] low);
    logic [7:0] plain;
    logic [7:0] raised;
    logic [7:0] lowered;
    plain = {1'b0, high[7:1]} - {1'b0, low[7:1]};
    raised = plain + 8'd1;
    lowered = plain - 8'd1;
    if (high[0] && !low[0] && high[7:1] < low[7:1]) begin
      return raised;
    end else if (!high[0] && low[0] && high[7:1] > low[7:1]) begin
      return lowered;
    end
    return plain;
  endfunction

  // Radix-4 Booth digits {negative, two, one} of a gradient
  function automatic logic [3:0][2:0] booth_digits(input logic [7:0] value);
    logic [8:0] bits;
    logic [3:0][2:0] result;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      result[digit][0] = bits[2*digit+1] ^ bits[2*digit];
      result[digit][1] = (bits[2*digit+2] ^ bits[2*digit+1]) & ~result[digit][0];
      result[digit][2] = bits[2*digit+2];
    end
    return result;
  endfunction

  // Rows left after each level of 3:2 adders in the running sums
  localparam int ACCUMULATED_ROWS = 2 * TREES + 2;

  function automatic int rows_at(input int level);
    int rows;
    rows = ACCUMULATED_ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic unit_clk;

  dce_clock_gate u_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // Store rows of lines m-1 to m+2, clamped from the registered line info so that the
  // clamp is off the path from the control. The comparisons and the candidate rows get a
  // stage of their own. The rows are ready three cycles after the line info changes, a
  // cycle before the first read at slot 4 takes them.
  logic [10:0] pair_half_line;
  logic [4:0] base_row;
  logic [11:0] ref_low;
  logic [11:0] ref_high;
  logic [3:0] before_low;
  logic [3:0] after_high;
  logic [3:0][4:0] line_rows;
  logic [4:0] low_row;
  logic [4:0] high_row;
  logic [3:0][4:0] ref_rows;

  always_ff @(posedge unit_clk) begin
    pair_half_line <= nx_moment_info.line[11:1];
    base_row <= nx_moment_info.base5;
    ref_low <= REFERENCE_B ? nx_moment_info.lo_b : nx_moment_info.lo_a;
    ref_high <= REFERENCE_B ? nx_moment_info.hi_b : nx_moment_info.hi_a;
  end

  always_ff @(posedge unit_clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      logic signed [13:0] line;
      line = $signed({2'b00, pair_half_line, 1'b0}) + 14'(offset - 1);
      before_low[offset] <= line < $signed({2'b00, ref_low});
      after_high[offset] <= line > $signed({2'b00, ref_high});
      line_rows[offset] <= base_row + line[4:0];
    end
    low_row <= base_row + ref_low[4:0];
    high_row <= base_row + ref_high[4:0];
  end

  always_ff @(posedge unit_clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      if (before_low[offset]) begin
        ref_rows[offset] <= low_row;
      end else if (after_high[offset]) begin
        ref_rows[offset] <= high_row;
      end else begin
        ref_rows[offset] <= line_rows[offset];
      end
    end
  end

  // Store reads, registered for their slot. The test lines m and m+1 are always lines of the
  // frame, and the test store holds every line of it, so their row needs no clamp.
  logic reads_due;
  logic [2:0] next_index;
  logic [5:0] ref_target;

  assign reads_due = nx_go & nx_moment_info.valid;
  assign next_index = {nx_moment_info.line[0], nx_word[2:1]};

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      ref_rd <= 1'b0;
      test_rd <= 1'b0;
      ref_target <= '0;
    end else begin
      ref_rd <= reads_due & (nx_slot == 4'd4 || nx_slot == 4'd5);
      test_rd <= reads_due & (nx_slot == 4'd1);
      ref_target <= '0;
      if (reads_due && nx_slot == 4'd4) begin
        ref_target[(nx_word[0] ? SECOND : FIRST) + int'(nx_word[1])] <= 1'b1;
      end
      if (reads_due && nx_slot == 4'd5) begin
        ref_target[nx_word[0] ? LOWER : UPPER] <= 1'b1;
      end
    end
  end

  // Lines m, m-1 at slots 4 and 5 of the first word period, m+1, m+2 in the second
  always_ff @(posedge unit_clk) begin
    case ({nx_word[0], nx_slot == 4'd5})
      2'b00: ref_addr <= {ref_rows[1], next_index};
      2'b01: ref_addr <= {ref_rows[0], next_index};
      2'b10: ref_addr <= {ref_rows[2], next_index};
      default: ref_addr <= {ref_rows[3], next_index};
    endcase
    test_addr <= {nx_moment_info.base5 + {nx_moment_info.line[4:1], nx_word[0]}, next_index};
  end

  // Read data capture, each buffer behind its own gate
  logic [5:0] line_load;
  logic [2:0] test_load;
  logic [1:0] test_fill;
  logic [255:0] line_words [6];
  logic [255:0] test_words [3];

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      line_load <= '0;
      test_load <= '0;
      test_fill <= '0;
    end else begin
      line_load <= ref_target;
      test_load <= test_rd ? (3'b001 << test_fill) : 3'b000;
      if (test_rd) begin
        test_fill <= (test_fill == 2'd2) ? 2'd0 : test_fill + 2'd1;
      end
    end
  end

  for (genvar buffer = 0; buffer < 6; buffer++) begin : g_line
    logic buffer_clk;
    logic [255:0] word;

    dce_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     (run & line_load[buffer]),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word <= ref_rd_data;
    end

    assign line_words[buffer] = word;
  end

  // Three test words in turn, because a word of line m arrives while the previous one is still used
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_test
    logic buffer_clk;
    logic [255:0] word;

    dce_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     (run & test_load[buffer]),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word <= test_rd_data;
    end

    assign test_words[buffer] = word;
  end

  // Units of work, one per line and word, queued behind their reads
  unit_t issued;
  unit_t queued;
  unit_t active;
  logic pair_band_first;

  always_ff @(posedge unit_clk) begin
    if (nx_period_start && !nx_moment_info.line[0]) begin
      pair_band_first <= nx_moment_info.band_first;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      issued <= '0;
      queued <= '0;
    end else if (nx_slot == 4'd4) begin
      queued <= issued;
      issued <= '{valid: reads_due,
                  second_line: nx_word[0],
                  index: next_index,
                  bank: nx_moment_info.bank,
                  band_first: pair_band_first,
                  band_last: nx_moment_info.band_last};
    end
  end

  // Pick sequence, one group of LANES columns a cycle
  logic [3:0] group;
  logic [1:0] test_pick;
  logic last_group;

  assign last_group = active.valid & (group == 4'(GROUPS - 1));

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      active <= '0;
      group <= '0;
      test_pick <= '0;
    end else begin
      if (nx_slot == 4'(START_SLOT)) begin
        active <= queued;
        group <= '0;
      end else if (active.valid) begin
        active.valid <= !last_group;
        group <= group + 4'd1;
      end
      if (last_group) begin
        test_pick <= (test_pick == 2'd2) ? 2'd0 : test_pick + 2'd1;
      end
    end
  end

  // Pixels of the current group
  span_t first_spans [2];
  span_t second_spans [2];
  lanes_t upper_pixels;
  lanes_t lower_pixels;
  lanes_t test_choices [3];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      first_spans[parity] = span_of(line_words[FIRST + parity], group);
      second_spans[parity] = span_of(line_words[SECOND + parity], group);
    end
    upper_pixels = lanes_of(line_words[UPPER], group);
    lower_pixels = lanes_of(line_words[LOWER], group);
    for (int buffer = 0; buffer < 3; buffer++) begin
      test_choices[buffer] = lanes_of(test_words[buffer], group);
    end
  end

  // Roles of the buffers for line m or m+1
  logic parity;
  span_t centre_span;
  lanes_t above;
  lanes_t below;
  lanes_t test_pixels;
  logic [7:0] neighbour_first;
  logic [7:0] neighbour_last;

  assign parity = active.index[0];
  assign test_pixels = test_choices[test_pick];

  always_comb begin
    if (active.second_line) begin
      centre_span = second_spans[parity];
      above = first_spans[parity][LANES:1];
      below = lower_pixels;
      neighbour_first = line_words[SECOND + int'(!parity)][7:0];
      neighbour_last = line_words[SECOND + int'(!parity)][255:248];
    end else begin
      centre_span = first_spans[parity];
      above = upper_pixels;
      below = second_spans[parity][LANES:1];
      neighbour_first = line_words[FIRST + int'(!parity)][7:0];
      neighbour_last = line_words[FIRST + int'(!parity)][255:248];
    end
  end

  // Picked pixels. At the word edges the outer column comes from the neighbouring word, or the
  // strip edge column is repeated.
  logic picked;
  logic [3:0] picked_group;
  logic picked_second;
  span_t picked_centre;
  lanes_t picked_above;
  lanes_t picked_below;
  lanes_t picked_test;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      picked <= 1'b0;
    end else begin
      picked <= active.valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    picked_group <= group;
    picked_second <= active.second_line;
    picked_above <= above;
    picked_below <= below;
    picked_test <= test_pixels;
    for (int index = 0; index < LANES + 2; index++) begin
      int column;
      column = int'(group) * LANES + index - 1;
      if (column == -1 && active.index != 3'd0) begin
        picked_centre[index] <= neighbour_last;
      end else if (column == 32 && active.index != 3'd7) begin
        picked_centre[index] <= neighbour_first;
      end else begin
        picked_centre[index] <= centre_span[index];
      end
    end
  end

  // Gradients, differences and the Booth digits of the gradients
  logic graded;
  logic [3:0] graded_group;
  logic graded_second;
  lanes_t gx;
  lanes_t gy;
  logic [LANES-1:0][8:0] d;
  logic [LANES-1:0][3:0][2:0] gx_digits;
  logic [LANES-1:0][3:0][2:0] gy_digits;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      graded <= 1'b0;
    end else begin
      graded <= picked;
    end
  end

  always_ff @(posedge unit_clk) begin
    graded_group <= picked_group;
    graded_second <= picked_second;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] horizontal;
      logic [7:0] vertical;
      horizontal = gradient(picked_centre[lane+2], picked_centre[lane]);
      vertical = gradient(picked_below[lane], picked_above[lane]);
      gx[lane] <= horizontal;
      gy[lane] <= vertical;
      gx_digits[lane] <= booth_digits(horizontal);
      gy_digits[lane] <= booth_digits(vertical);
      d[lane] <= {1'b0, picked_test[lane]} - {1'b0, picked_centre[lane+1]};
    end
  end

  // Products of each pair of lanes, left as carry-save rows per term (Sxx, Sxy, Syy, Sxd, Syd).
  // When LANES does not divide 16 a group can straddle the patch boundary, so each half gets
  // its own trees.
  localparam bit ALIGNED = (16 % LANES) == 0;
  localparam int HALVES = ALIGNED ? 1 : 2;

  logic multiplied;
  logic take_even;
  logic take_odd;
  logic restart_even;
  logic restart_odd;
  logic [HALVES-1:0][TREES-1:0][4:0][PAIR_BITS-1:0] term_sums;
  logic [HALVES-1:0][TREES-1:0][4:0][PAIR_BITS-1:0] term_carries;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      multiplied <= 1'b0;
    end else begin
      multiplied <= graded;
    end
  end

  always_ff @(posedge unit_clk) begin
    take_even <= !ALIGNED || graded_group < 4'(FIRST_ODD_GROUP);
    take_odd <= !ALIGNED || graded_group >= 4'(FIRST_ODD_GROUP);
    restart_even <= !graded_second && graded_group == 4'd0;
    restart_odd <= !graded_second && graded_group == 4'(FIRST_ODD_GROUP);
  end

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    lanes_t gx_in_half;
    lanes_t gy_in_half;
    logic [LANES-1:0][8:0] d_in_half;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        int column;
        logic member;
        column = int'(graded_group) * LANES + lane;
        member = ALIGNED || (column >= 16 * half && column < 16 * half + 16);
        gx_in_half[lane] = member ? gx[lane] : 8'd0;
        gy_in_half[lane] = member ? gy[lane] : 8'd0;
        d_in_half[lane] = member ? d[lane] : 9'd0;
      end
    end

    for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
      localparam int FIRST_LANE = TREE_LANES * tree;
      localparam int COUNT = (LANES - FIRST_LANE < TREE_LANES) ? LANES - FIRST_LANE : TREE_LANES;

      logic [4:0][PAIR_BITS-1:0] sums_next;
      logic [4:0][PAIR_BITS-1:0] carries_next;

      dce_product_tree #(.COUNT(COUNT), .A_WIDTH(8), .B_WIDTH(8), .SUM_WIDTH(PAIR_BITS)) u_xx (
        .multiplicands(gx_in_half[FIRST_LANE +: COUNT]), .digits(gx_digits[FIRST_LANE +: COUNT]),
        .sum_row(sums_next[0]), .carry_row(carries_next[0]));
      dce_product_tree #(.COUNT(COUNT), .A_WIDTH(8), .B_WIDTH(8), .SUM_WIDTH(PAIR_BITS)) u_xy (
        .multiplicands(gy_in_half[FIRST_LANE +: COUNT]), .digits(gx_digits[FIRST_LANE +: COUNT]),
        .sum_row(sums_next[1]), .carry_row(carries_next[1]));
      dce_product_tree #(.COUNT(COUNT), .A_WIDTH(8), .B_WIDTH(8), .SUM_WIDTH(PAIR_BITS)) u_yy (
        .multiplicands(gy_in_half[FIRST_LANE +: COUNT]), .digits(gy_digits[FIRST_LANE +: COUNT]),
        .sum_row(sums_next[2]), .carry_row(carries_next[2]));
      dce_product_tree #(.COUNT(COUNT), .A_WIDTH(9), .B_WIDTH(8), .SUM_WIDTH(PAIR_BITS)) u_xd (
        .multiplicands(d_in_half[FIRST_LANE +: COUNT]), .digits(gx_digits[FIRST_LANE +: COUNT]),
        .sum_row(sums_next[3]), .carry_row(carries_next[3]));
      dce_product_tree #(.COUNT(COUNT), .A_WIDTH(9), .B_WIDTH(8), .SUM_WIDTH(PAIR_BITS)) u_yd (
        .multiplicands(d_in_half[FIRST_LANE +: COUNT]), .digits(gy_digits[FIRST_LANE +: COUNT]),
        .sum_row(sums_next[4]), .carry_row(carries_next[4]));

      always_ff @(posedge unit_clk) begin
        term_sums[half][tree] <= sums_next;
        term_carries[half][tree] <= carries_next;
      end
    end
  end

  // Pair sums of the even and odd patch of the word, in carry-save form ([0] sum, [1] carry).
  // A restart drops the old sum instead of a separate load. With aligned groups every cycle
  // belongs to one patch, so one set of adders serves both.
  logic [1:0][4:0][PAIR_BITS-1:0] even_sums;
  logic [1:0][4:0][PAIR_BITS-1:0] odd_sums;
  logic [HALVES-1:0][1:0][4:0][PAIR_BITS-1:0] next_sums;

  for (genvar half = 0; half < HALVES; half++) begin : g_accumulate
    logic odd;
    logic restart;
    logic [ACCUMULATED_ROWS-1:0][4:0][PAIR_BITS-1:0] addends;

    assign odd = (half == 1) || (HALVES == 1 && take_odd);
    assign restart = odd ? restart_odd : restart_even;

    always_comb begin
      for (int tree = 0; tree < TREES; tree++) begin
        addends[2*tree] = term_sums[half][tree];
        addends[2*tree+1] = term_carries[half][tree];
      end
      addends[ACCUMULATED_ROWS-2] = restart ? '0 : odd ? odd_sums[0] : even_sums[0];
      addends[ACCUMULATED_ROWS-1] = restart ? '0 : odd ? odd_sums[1] : even_sums[1];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int INPUTS = rows_at(level);
      localparam int ADDERS = INPUTS / 3;

      logic [INPUTS-1:0][4:0][PAIR_BITS-1:0] rows_in;
      logic [rows_at(level+1)-1:0][4:0][PAIR_BITS-1:0] rows_out;

      if (level == 0) begin : g_first
        assign rows_in = addends;
      end else begin : g_next
        assign rows_in = g_level[level-1].rows_out;
      end

      always_comb begin
        for (int adder = 0; adder < ADDERS; adder++) begin
          for (int term = 0; term < 5; term++) begin
            logic [PAIR_BITS-1:0] first;
            logic [PAIR_BITS-1:0] second;
            logic [PAIR_BITS-1:0] third;
            first = rows_in[3*adder][term];
            second = rows_in[3*adder+1][term];
            third = rows_in[3*adder+2][term];
            rows_out[2*adder][term] = first ^ second ^ third;
            rows_out[2*adder+1][term] = ((first & second) | (first & third) | (second & third)) << 1;
          end
        end
        for (int rest = 0; rest < INPUTS % 3; rest++) begin
          rows_out[2*ADDERS+rest] = rows_in[3*ADDERS+rest];
        end
      end
    end

    assign next_sums[half] = g_level[LEVELS-1].rows_out;
  end

  logic even_clk;
  logic odd_clk;

  dce_clock_gate u_even_gate (
    .clk        (unit_clk),
    .enable     (run & multiplied & take_even),
    .test_enable(scan_en),
    .gated_clk  (even_clk)
  );

  dce_clock_gate u_odd_gate (
    .clk        (unit_clk),
    .enable     (run & multiplied & take_odd),
    .test_enable(scan_en),
    .gated_clk  (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sums <= next_sums[0];
  end

  always_ff @(posedge odd_clk) begin
    odd_sums <= next_sums[HALVES-1];
  end

  // Hand-over to the sum store, resolving the carry-save pair sums on the way. The pulse leaves
  // two cycles after the last pick of line m+1, the even patch sums follow two cycles later and
  // the odd ones a cycle after that. The even sums are taken in the same edge that restarts them
  // for the next word.
  logic [4:0] done;
  logic sums_clk;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      done <= '0;
    end else begin
      done <= {done[3:0], last_group & active.second_line};
    end
  end

  assign word_done = done[1];

  always_ff @(posedge unit_clk) begin
    if (last_group && active.second_line) begin
      word_index <= active.index;
      word_bank <= active.bank;
      word_band_first <= active.band_first;
      word_band_last <= active.band_last;
    end
  end

  dce_clock_gate u_sums_gate (
    .clk        (unit_clk),
    .enable     (run & (done[3] | done[4])),
    .test_enable(scan_en),
    .gated_clk  (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    for (int term = 0; term < 5; term++) begin
      logic [PAIR_BITS-1:0] partial;
      logic [PAIR_BITS-1:0] carry;
      partial = done[3] ? even_sums[0][term] : odd_sums[0][term];
      carry = done[3] ? even_sums[1][term] : odd_sums[1][term];
      sums[PAIR_BITS*term +: PAIR_BITS] <= partial + carry;
    end
  end

`ifndef SYNTHESIS
  // The second period of a pair must follow its first, because the last word of line m reaches
  // into it for its right neighbour
  logic pair_open;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      pair_open <= 1'b0;
    end else if (nx_period_start) begin
      assert (!pair_open || (nx_go && nx_moment_info.valid && nx_moment_info.line[0]))
        else $error("dce_moments: the first period of a line pair is not followed by its second");
      pair_open <= nx_go && nx_moment_info.valid && !nx_moment_info.line[0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!reset && nx_slot == 4'(START_SLOT) && active.valid) begin
      assert (last_group) else $error("dce_moments: a unit starts before the previous one is picked");
    end
  end
`endif

endmodule
