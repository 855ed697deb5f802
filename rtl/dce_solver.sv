// Shift solver of one reference, with its double-banked shift table.
// Each patch arrives as five sums from the sum store. One multiplier, pipelined over
// two stages, forms the six products in six cycles, det and the two numerators are
// taken as the products come out, and two dividers turn the numerators into u and v.
// A new patch may arrive every 16 cycles, and its {v, u} is in the table 26 cycles
// after its sums.
module dce_solver (
  input  logic         clk,
  input  logic         run,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sums_valid,
  input  logic [119:0] sums,
  input  logic [3:0]   patch,
  input  logic         bank,
  output logic [511:0] shifts
);

  localparam int LAST_PHASE = 25;

  function automatic logic [11:0][2:0] booth_digits(input logic [23:0] value);
    logic [24:0] bits;
    logic [11:0][2:0] result;
    bits = {value, 1'b0};
    for (int index = 0; index < 12; index++) begin
      result[index][0] = bits[2*index+1] ^ bits[2*index];
      result[index][1] = (bits[2*index+2] ^ bits[2*index+1]) & ~result[index][0];
      result[index][2] = bits[2*index+2];
    end
    return result;
  endfunction

  logic solver_clk;
  logic [LAST_PHASE:1] phase;
  logic busy;

  assign busy = |phase;

  dce_clock_gate u_gate (
    .clk        (clk),
    .enable     ((run & (busy | sums_valid)) | reset),
    .test_enable(scan_en),
    .gated_clk  (solver_clk)
  );

  // Phase k is set k cycles after the sums were taken
  always_ff @(posedge solver_clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= {phase[LAST_PHASE-1:1], sums_valid};
    end
  end

  // Register banks that load in one phase each get a gate, which spares a hold multiplexer
  // per bit
  logic sums_clk;
  logic held_clk;
  logic det_clk;
  logic numerator_clk;

  dce_clock_gate u_sums_gate (
    .clk        (solver_clk),
    .enable     (run & sums_valid),
    .test_enable(scan_en),
    .gated_clk  (sums_clk)
  );

  dce_clock_gate u_held_gate (
    .clk        (solver_clk),
    .enable     (run & (phase[4] | phase[6] | phase[8])),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  dce_clock_gate u_det_gate (
    .clk        (solver_clk),
    .enable     (run & phase[5]),
    .test_enable(scan_en),
    .gated_clk  (det_clk)
  );

  dce_clock_gate u_numerator_gate (
    .clk        (solver_clk),
    .enable     (run & (phase[7] | phase[9])),
    .test_enable(scan_en),
    .gated_clk  (numerator_clk)
  );

  // Patch sums
  logic signed [23:0] sxx;
  logic signed [23:0] sxy;
  logic signed [23:0] syy;
  logic signed [23:0] sxd;
  logic signed [23:0] syd;
  logic [3:0] patch_in;
  logic bank_in;

  always_ff @(posedge sums_clk) begin
    sxx <= sums[23:0];
    sxy <= sums[47:24];
    syy <= sums[71:48];
    sxd <= sums[95:72];
    syd <= sums[119:96];
    patch_in <= patch;
    bank_in <= bank;
  end

  // Products in the order Sxx*Syy, Sxy*Sxy, Syy*Sxd, Sxy*Syd, Sxx*Syd, Sxy*Sxd. The multiplier
  // is registered as radix-4 Booth digits {negative, two, one}.
  logic signed [23:0] multiplicand;
  logic signed [23:0] next_multiplier;
  logic [11:0][2:0] multiplier_digits;
  logic signed [47:0] product;

  always_comb begin
    next_multiplier = sxd;
    if (phase[1]) begin
      next_multiplier = syy;
    end else if (phase[2]) begin
      next_multiplier = sxy;
    end else if (phase[4] || phase[5]) begin
      next_multiplier = syd;
    end
  end

  always_ff @(posedge solver_clk) begin
    multiplicand <= sxy;
    if (phase[1] || phase[5]) begin
      multiplicand <= sxx;
    end else if (phase[3]) begin
      multiplicand <= syy;
    end
    multiplier_digits <= booth_digits(next_multiplier);
  end

  // Two stages: carry-save rows, then the final add
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [47:0] sum_row;
  logic [47:0] carry_row;

  dce_product_tree #(
    .COUNT    (1),
    .A_WIDTH  (24),
    .B_WIDTH  (24),
    .SUM_WIDTH(48)
  ) u_products (
    .multiplicands(multiplicand),
    .digits       (multiplier_digits),
    .sum_row      (tree_sum),
    .carry_row    (tree_carry)
  );

  always_ff @(posedge solver_clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry;
    product <= sum_row + carry_row;
  end

  // Differences of product pairs, products arriving in phases 4 to 9
  logic signed [47:0] held;
  logic signed [47:0] det;
  logic signed [47:0] numerator;
  logic signed [47:0] negated_numerator;

  always_ff @(posedge held_clk) begin
    held <= product;
  end

  always_ff @(posedge det_clk) begin
    det <= held - product;
  end

  always_ff @(posedge numerator_clk) begin
    numerator <= held - product;
    negated_numerator <= product - held;
  end

  // Quotients, u from phase 8 and v from phase 10
  logic signed [7:0] shift_u;
  logic signed [7:0] shift_v;

  dce_divider u_divider_u (
    .clk              (solver_clk),
    .run              (run),
    .scan_en          (scan_en),
    .start            (phase[8]),
    .step             (|phase[22:9]),
    .numerator        (numerator),
    .negated_numerator(negated_numerator),
    .det              (det),
    .shift            (shift_u)
  );

  dce_divider u_divider_v (
    .clk              (solver_clk),
    .run              (run),
    .scan_en          (scan_en),
    .start            (phase[10]),
    .step             (|phase[24:11]),
    .numerator        (numerator),
    .negated_numerator(negated_numerator),
    .det              (det),
    .shift            (shift_v)
  );

  // Shift table, one gate per entry. The u divider starts on the next patch before v is
  // done, so u is held for the write.
  logic [3:0] patch_out;
  logic bank_out;
  logic [7:0] held_u;

  always_ff @(posedge solver_clk) begin
    if (phase[10]) begin
      patch_out <= patch_in;
      bank_out <= bank_in;
    end
    if (phase[23]) begin
      held_u <= shift_u;
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic entry_clk;
    logic [15:0] shift;

    dce_clock_gate u_gate (
      .clk        (solver_clk),
      .enable     (run & phase[LAST_PHASE] & ({bank_out, patch_out} == 5'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      shift <= {shift_v, held_u};
    end

    assign shifts[16*entry +: 16] = shift;
  end

endmodule
