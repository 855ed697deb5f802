// Carry-save sum of signed products, left as two rows whose sum is the result modulo 2^SUM_WIDTH.
// The caller encodes and registers each multiplier as radix-4 Booth digits, so a product has
// B_WIDTH/2 rows, each 0, M or 2M, inverted when its digit is negative. The +1 of an inversion
// fills a free low bit of the next row, or for the last digits a low bit of the constant row that
// gathers all sign corrections. A tree of 3:2 adders reduces the rows to two, which the caller
// registers.
module dce_product_tree #(
  parameter int COUNT = 1,
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8,
  parameter int SUM_WIDTH = 16
) (
  input  logic [COUNT-1:0][A_WIDTH-1:0]        multiplicands,
  // Digit bits: [0] one, [1] two, [2] negative
  input  logic [COUNT-1:0][B_WIDTH/2-1:0][2:0] digits,
  output logic [SUM_WIDTH-1:0]                 sum_row,
  output logic [SUM_WIDTH-1:0]                 carry_row
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = COUNT * DIGITS + 1;
  localparam int COUNT_BITS = $clog2(COUNT + 1);

  if (B_WIDTH % 2 != 0) begin : g_width_check
    $error("dce_product_tree: B_WIDTH must be even");
  end

  // Every row's sign bit is inverted, which owes 2^(A_WIDTH + 2*digit)
  function automatic logic [SUM_WIDTH-1:0] correction();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int product = 0; product < COUNT; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (SUM_WIDTH'(1) << (A_WIDTH + 2 * digit));
      end
    end
    return total;
  endfunction

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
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
  localparam logic [SUM_WIDTH-1:0] CORRECTION = correction();

  if (CORRECTION[2*DIGITS-2+COUNT_BITS-1:0] != '0) begin : g_count_check
    $error("dce_product_tree: the count of negative last digits overlaps the constant row");
  end

  logic [SUM_WIDTH-1:0] partial_rows [ROWS];
  logic [COUNT-1:0] last_negatives;
  logic [COUNT_BITS-1:0] negative_count;

  // Partial products
  for (genvar product = 0; product < COUNT; product++) begin : g_product
    logic [A_WIDTH:0] single;
    logic [A_WIDTH:0] double;

    assign single = {multiplicands[product][A_WIDTH-1], multiplicands[product]};
    assign double = {multiplicands[product], 1'b0};

    assign last_negatives[product] = digits[product][DIGITS-1][2];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
      logic [A_WIDTH:0] terms;
      logic [SUM_WIDTH-1:0] row;

      assign terms = (({(A_WIDTH + 1){digits[product][digit][0]}} & single)
                      | ({(A_WIDTH + 1){digits[product][digit][1]}} & double))
                     ^ {(A_WIDTH + 1){digits[product][digit][2]}};
      assign row = SUM_WIDTH'({~terms[A_WIDTH], terms[A_WIDTH-1:0]}) << (2 * digit);

      if (digit == 0) begin : g_lowest
        assign partial_rows[product*DIGITS] = row;
      end else begin : g_upper
        assign partial_rows[product*DIGITS+digit] = row
                                                    | (SUM_WIDTH'(digits[product][digit-1][2]) << (2 * digit - 2));
      end
    end
  end

  // The last digits' +1s have no row above them
  always_comb begin
    negative_count = '0;
    for (int product = 0; product < COUNT; product++) begin
      negative_count += COUNT_BITS'(last_negatives[product]);
    end
  end

  assign partial_rows[ROWS-1] = CORRECTION | (SUM_WIDTH'(negative_count) << (2 * DIGITS - 2));

  // Carry-save reduction, one level of 3:2 adders per step
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;

    logic [SUM_WIDTH-1:0] rows_in [INPUTS];
    logic [SUM_WIDTH-1:0] rows_out [rows_at(level + 1)];

    if (level == 0) begin : g_first
      assign rows_in = partial_rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [SUM_WIDTH-1:0] first;
      logic [SUM_WIDTH-1:0] second;
      logic [SUM_WIDTH-1:0] third;

      assign first = rows_in[3*group];
      assign second = rows_in[3*group+1];
      assign third = rows_in[3*group+2];
      assign rows_out[2*group] = first ^ second ^ third;
      assign rows_out[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
      assign rows_out[2*GROUPS+rest] = rows_in[3*GROUPS+rest];
    end
  end

  assign sum_row = g_level[LEVELS-1].rows_out[0];
  assign carry_row = g_level[LEVELS-1].rows_out[1];

endmodule
