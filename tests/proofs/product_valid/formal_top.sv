// Clock and free inputs of a moment unit proof
module moments_formal_top (
  input logic         run_in,
  input logic         reset_in,
  input logic         go_in,
  input logic [110:0] info_in,
  input logic [255:0] ref_rd_data_in,
  input logic [255:0] test_rd_data_in
);

  // Inputs change with the falling edge, as in the testbench
  (* gclk *) wire formal_clock;
  reg clk = 1'b0;
  reg run = 1'b0;
  reg reset = 1'b1;
  reg go = 1'b0;
  reg [110:0] info = 111'd0;
  reg [255:0] ref_rd_data = 256'd0;
  reg [255:0] test_rd_data = 256'd0;
  wire reset_due;

  always @(posedge formal_clock) begin
    clk <= !clk;
    if (clk) begin
      run <= run_in;
      reset <= reset_in;
      go <= go_in;
      info <= info_in;
      ref_rd_data <= ref_rd_data_in;
      test_rd_data <= test_rd_data_in;
    end
  end

  always @* begin
    if (reset_due) begin
      assume (reset_in);
    end
  end

  moments_miter u_miter (
    .clk         (clk),
    .run         (run),
    .reset       (reset),
    .go_in       (go),
    .info_in     (info),
    .ref_rd_data (ref_rd_data),
    .test_rd_data(test_rd_data),
    .reset_due   (reset_due)
  );

endmodule
