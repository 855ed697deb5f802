// Bilinear resampler of one lane and one reference. At the slot of each group
// the lane picks its four pixels and the patch's fractions from the row
// registers. Horizontal interpolation, the vertical difference, the vertical
// multiply and the add with rounding then take a stage each, and a last
// register carries the pixel towards the arbitration.
module dce_resampler #(
  parameter int LANES = dce_pkg::LANES_BUILT,
  parameter int LANE  = 0
) (
  input  logic                  clk,
  input  logic                  run,
  input  logic                  scan_en,
  input  logic [3:0]            nx_slot,
  input  logic [1:0][16:0][7:0] lower_rows,
  input  logic [1:0][4:0]       fraction_x,
  input  logic [1:0][4:0]       fraction_y,
  input  logic [1:0][16:0][7:0] upper_rows,
  output logic [7:0]            pixel
);

  localparam int GROUPS = dce_pkg::word_groups(LANES);

  // 32 * near + weight * (far - near) is 0 to 8160, so 13 bits are exact.
  function automatic logic [12:0] interpolate(input logic [7:0] near, input logic [7:0] far, input logic [4:0] weight);
    logic signed [8:0]  step;
    logic signed [12:0] product;
    step = $signed({1'b0, far}) - $signed({1'b0, near});
    product = $signed({1'b0, weight}) * step;
    return {near, 5'b00000} + 13'(product);
  endfunction

  logic gated_clk;

  dce_clock_gate u_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Lane select
  logic [3:0] group;
  logic [7:0] pick00;
  logic [7:0] pick01;
  logic [7:0] pick10;
  logic [7:0] pick11;
  logic [4:0] pick_fx;
  logic [4:0] pick_fy;

  always_ff @(posedge gated_clk) begin
    group <= nx_slot;
  end

  always_comb begin
    pick00 = '0;
    pick01 = '0;
    pick10 = '0;
    pick11 = '0;
    pick_fx = '0;
    pick_fy = '0;
    for (int g = 0; g < GROUPS; g++) begin
      int column;
      int half;
      int position;
      column = g * LANES + LANE;
      half = (column / 16) % 2;
      position = column % 16;
      if (column < 32 && group == 4'(g)) begin
        pick00 = upper_rows[half][position];
        pick01 = upper_rows[half][position + 1];
        pick10 = lower_rows[half][position];
        pick11 = lower_rows[half][position + 1];
        pick_fx = fraction_x[half];
        pick_fy = fraction_y[half];
      end
    end
  end

  logic [7:0] p00;
  logic [7:0] p01;
  logic [7:0] p10;
  logic [7:0] p11;
  logic [4:0] fx;
  logic [4:0] fy_select;

  always_ff @(posedge gated_clk) begin
    p00 <= pick00;
    p01 <= pick01;
    p10 <= pick10;
    p11 <= pick11;
    fx <= pick_fx;
    fy_select <= pick_fy;
  end

  // Horizontal interpolation
  logic [12:0] h0;
  logic [12:0] h1;
  logic [4:0]  fy_horizontal;

  always_ff @(posedge gated_clk) begin
    h0 <= interpolate(p00, p01, fx);
    h1 <= interpolate(p10, p11, fx);
    fy_horizontal <= fy_select;
  end

  // Vertical difference
  logic signed [13:0] vertical_step;
  logic [12:0]        h0_difference;
  logic [4:0]         fy;

  always_ff @(posedge gated_clk) begin
    vertical_step <= $signed({1'b0, h1}) - $signed({1'b0, h0});
    h0_difference <= h0;
    fy <= fy_horizontal;
  end

  // Vertical multiply, with h0 + 16 carrying the rounding constant 32 * 16
  logic signed [18:0] vertical_product;
  logic [13:0]        h0_rounding;

  always_ff @(posedge gated_clk) begin
    vertical_product <= $signed({1'b0, fy}) * vertical_step;
    h0_rounding <= {1'b0, h0_difference} + 14'd16;
  end

  // Vertical add and rounding
  logic [7:0] rounded;

  always_ff @(posedge gated_clk) begin
    rounded <= 8'(($signed({1'b0, h0_rounding, 5'b00000}) + vertical_product) >>> 10);
  end

  // Transport
  always_ff @(posedge gated_clk) begin
    pixel <= rounded;
  end

endmodule
