// Carry-save sum of signed products, left as two rows whose sum is the result.
// Every product gives one Baugh-Wooley row per multiplier bit, the sign
// corrections of all products are gathered in one constant row, and a tree of
// 3:2 adders reduces the rows to two. The caller registers the rows and adds
// them in the next stage. The result is modulo 2^SUM_WIDTH.
module dce_product_tree #(
  parameter int COUNT = 1,
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8,
  parameter int SUM_WIDTH = 16
) (
  input  logic [COUNT-1:0][A_WIDTH-1:0] multiplicands,
  input  logic [COUNT-1:0][B_WIDTH-1:0] multipliers,
  output logic [SUM_WIDTH-1:0]          sum_row,
  output logic [SUM_WIDTH-1:0]          carry_row
);

  localparam int ROWS = COUNT * B_WIDTH + 1;

  // Each product's inverted sign terms owe 2^(A+B-1) - 2^(A-1) - 2^(B-1)
  localparam longint PRODUCT_CORRECTION = (longint'(1) << (A_WIDTH - 1)) + (longint'(1) << (B_WIDTH - 1))
                                          - (longint'(1) << (A_WIDTH + B_WIDTH - 1));
  localparam logic [SUM_WIDTH-1:0] CORRECTION = SUM_WIDTH'(longint'(COUNT) * PRODUCT_CORRECTION);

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

  function automatic logic [SUM_WIDTH-1:0] partial_row(input logic [A_WIDTH-1:0] operand,
                                                       input logic select, input int position);
    logic [A_WIDTH-1:0] terms;
    terms = operand & {A_WIDTH{select}};
    if (position == B_WIDTH - 1) begin
      terms[A_WIDTH-2:0] = ~terms[A_WIDTH-2:0];
    end else begin
      terms[A_WIDTH-1] = ~terms[A_WIDTH-1];
    end
    return SUM_WIDTH'(terms) << position;
  endfunction

  logic [SUM_WIDTH-1:0] partial_rows [ROWS];

  // Partial products
  for (genvar product = 0; product < COUNT; product++) begin : g_product
    for (genvar position = 0; position < B_WIDTH; position++) begin : g_row
      assign partial_rows[product*B_WIDTH+position] = partial_row(multiplicands[product],
                                                                  multipliers[product][position], position);
    end
  end
  assign partial_rows[ROWS-1] = CORRECTION;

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
