// Shift quotient min(96, 32|n| / det) with the sign of n, one division step in two cycles.
// The start cycle takes det and |n|, picking one of the two signed forms of n that
// the solver provides, and decides the clamp, because a quotient of 128 or more
// needs no steps. The seven steps then give the integer and fraction bits of a
// quotient below 128, which is ready 15 cycles after the start.
module dce_divider (
  input  logic               clk,
  input  logic               run,
  input  logic               scan_en,
  input  logic               start,
  input  logic               step,
  input  logic signed [47:0] numerator,
  input  logic signed [47:0] negated_numerator,
  input  logic [47:0]        det,
  output logic signed [7:0]  shift
);

  // With 24-bit sums of 8-bit gradients det stays below 2^44 and |n| below 2^46
  localparam int REMAINDER_BITS = 47;
  localparam logic [6:0] LIMIT = 7'd96;

  logic [REMAINDER_BITS-1:0] magnitude;
  logic [REMAINDER_BITS-1:0] remainder;
  logic [44:0] divisor;
  logic [REMAINDER_BITS-1:0] addend;
  logic [23:0] low_sum;
  logic [23:0] high_sum;
  logic [22:0] low_part;
  logic low_carry;
  logic [23:0] high_addend;
  logic high_turn;
  logic [6:0] quotient;
  logic negative;
  logic saturated;
  logic singular;
  logic [6:0] limited;

  assign magnitude = numerator[47] ? negated_numerator[REMAINDER_BITS-1:0]
                                   : numerator[REMAINDER_BITS-1:0];

  // Non-restoring steps: the signed remainder takes -2*det while it is positive and +2*det
  // while it is negative. A step takes two cycles, the lower 23 bits and then the upper 24
  // bits with the carry, because a 47-bit carry chain does not fit one cycle. The upper
  // addend is registered in the first cycle to keep the sign's fanout off the second.
  assign addend = remainder[REMAINDER_BITS-1] ? {1'b0, divisor, 1'b0} : ~{1'b0, divisor, 1'b0};
  assign low_sum = {1'b0, remainder[22:0]} + {1'b0, addend[22:0]}
                   + {23'd0, ~remainder[REMAINDER_BITS-1]};
  assign high_sum = remainder[46:23] + high_addend + {23'd0, low_carry};

  // Register banks, each clocked only when it loads
  logic load_clk;
  logic remainder_clk;
  logic low_clk;

  dce_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (run & start),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  dce_clock_gate u_remainder_gate (
    .clk        (clk),
    .enable     (run & (start | (step & high_turn))),
    .test_enable(scan_en),
    .gated_clk  (remainder_clk)
  );

  dce_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (run & step & ~high_turn),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      high_turn <= 1'b0;
    end else if (step) begin
      high_turn <= !high_turn;
    end
  end

  always_ff @(posedge load_clk) begin
    divisor <= det[44:0];
    negative <= numerator[47];
    saturated <= (numerator >= $signed({det[45:0], 2'b00}))
                 || (negated_numerator >= $signed({det[45:0], 2'b00}));
    singular <= det == '0;
  end

  always_ff @(posedge remainder_clk) begin
    if (start) begin
      remainder <= magnitude;
      quotient <= '0;
    end else begin
      remainder <= {high_sum[22:0], low_part, 1'b0};
      quotient <= {quotient[5:0], ~high_sum[23]};
    end
  end

  always_ff @(posedge low_clk) begin
    low_part <= low_sum[22:0];
    low_carry <= low_sum[23];
    high_addend <= addend[46:23];
  end

  always_comb begin
    limited = (saturated || quotient > LIMIT) ? LIMIT : quotient;
    if (singular) begin
      shift = '0;
    end else if (negative) begin
      shift = -$signed({1'b0, limited});
    end else begin
      shift = $signed({1'b0, limited});
    end
  end

endmodule
