// Bilinear resampler of one lane and one reference. At the slot of each group
// the lane picks its four pixels and the patch's fractions from the row
// registers. We write each interpolation as a sum of rows, one per weight bit,
// each picking the near or the far pixel, and keep the sums in carry-save form
// until a stage of their own adds them, because ABC builds a multiply and an
// add in one stage as a long carry chain.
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
  localparam int H_WIDTH = 13;
  localparam int V_WIDTH = 18;

  // One level of 3:2 adders, returned as {carries, sums}
  function automatic logic [1:0][V_WIDTH-1:0] add_3_2(input logic [V_WIDTH-1:0] first, input logic [V_WIDTH-1:0] second,
                                                      input logic [V_WIDTH-1:0] third);
    logic [V_WIDTH-1:0] sums;
    logic [V_WIDTH-1:0] carries;
    sums = first ^ second ^ third;
    carries = ((first & second) | (first & third) | (second & third)) << 1;
    return {carries, sums};
  endfunction

  // 32 * near + weight * (far - near) is near plus, for every weight bit i,
  // 2^i times far where the bit is set and near where it is clear. The six
  // rows are reduced to two in three levels.
  function automatic logic [1:0][H_WIDTH-1:0] horizontal_rows(input logic [7:0] near, input logic [7:0] far,
                                                              input logic [4:0] weight);
    logic [5:0][V_WIDTH-1:0] rows;
    logic [1:0][V_WIDTH-1:0] first_low;
    logic [1:0][V_WIDTH-1:0] first_high;
    logic [1:0][V_WIDTH-1:0] second;
    logic [1:0][V_WIDTH-1:0] third;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      rows[bit_index] = V_WIDTH'(weight[bit_index] ? far : near) << bit_index;
    end
    rows[5] = V_WIDTH'(near);
    first_low = add_3_2(rows[0], rows[1], rows[2]);
    first_high = add_3_2(rows[3], rows[4], rows[5]);
    second = add_3_2(first_low[0], first_low[1], first_high[0]);
    third = add_3_2(second[0], second[1], first_high[1]);
    return {H_WIDTH'(third[1]), H_WIDTH'(third[0])};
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

  // Horizontal rows
  logic [1:0][H_WIDTH-1:0] h0_saved;
  logic [1:0][H_WIDTH-1:0] h1_saved;
  logic [4:0]              fy_rows;

  always_ff @(posedge gated_clk) begin
    h0_saved <= horizontal_rows(p00, p01, fx);
    h1_saved <= horizontal_rows(p10, p11, fx);
    fy_rows <= fy_select;
  end

  // Horizontal add, exact in 13 bits because h0 and h1 are at most 8160
  logic [H_WIDTH-1:0] h0;
  logic [H_WIDTH-1:0] h1;
  logic [4:0]         fy;

  always_ff @(posedge gated_clk) begin
    h0 <= h0_saved[0] + h0_saved[1];
    h1 <= h1_saved[0] + h1_saved[1];
    fy <= fy_rows;
  end

  // Vertical rows
  // The rows are fy's five picks of h0 or h1, h0 itself and the rounding
  // constant 512, reduced to two in four levels.
  logic [6:0][V_WIDTH-1:0] vertical_rows;
  logic [1:0][V_WIDTH-1:0] vertical_low;
  logic [1:0][V_WIDTH-1:0] vertical_high;
  logic [1:0][V_WIDTH-1:0] vertical_second;
  logic [1:0][V_WIDTH-1:0] vertical_third;
  logic [1:0][V_WIDTH-1:0] vertical_last;
  logic [1:0][V_WIDTH-1:0] v_saved;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      vertical_rows[bit_index] = V_WIDTH'(fy[bit_index] ? h1 : h0) << bit_index;
    end
    vertical_rows[5] = V_WIDTH'(h0);
    vertical_rows[6] = V_WIDTH'(512);
    vertical_low = add_3_2(vertical_rows[0], vertical_rows[1], vertical_rows[2]);
    vertical_high = add_3_2(vertical_rows[3], vertical_rows[4], vertical_rows[5]);
    vertical_second = add_3_2(vertical_low[0], vertical_low[1], vertical_high[0]);
    vertical_third = add_3_2(vertical_second[0], vertical_second[1], vertical_high[1]);
    vertical_last = add_3_2(vertical_third[0], vertical_third[1], vertical_rows[6]);
  end

  always_ff @(posedge gated_clk) begin
    v_saved <= vertical_last;
  end

  // Vertical add and rounding, exact because v + 512 is below 2^18
  logic [7:0] rounded;

  always_ff @(posedge gated_clk) begin
    rounded <= 8'((v_saved[0] + v_saved[1]) >> 10);
  end

  // Transport
  always_ff @(posedge gated_clk) begin
    pixel <= rounded;
  end

endmodule
