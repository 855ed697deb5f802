// Clock and free inputs of the row request proof
module row_request_formal_top (
  input logic         rst_n_in,
  input logic         room_in,
  input logic         go_in,
  input logic         band_in,
  input logic [110:0] out_in,
  input logic [110:0] next_in,
  input logic [110:0] prefetch_in,
  input logic [1:0]   phase_in,
  input logic [511:0] shifts_in,
  input logic         moment_rd_in,
  input logic [7:0]   moment_addr_in,
  input logic         wr_valid_in,
  input logic [7:0]   wr_addr_in,
  input logic [255:0] wr_data_in,
  input logic [255:0] shared_data_in,
  input logic [255:0] original_data_in,
  input logic [255:0] mutant_data_in
);

  // Inputs change with the falling edge, as in the testbench
  (* gclk *) wire formal_clock;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg room = 1'b0;
  reg go = 1'b0;
  reg band = 1'b0;
  reg [110:0] out_info = 111'd0;
  reg [110:0] next_info = 111'd0;
  reg [110:0] prefetch_info = 111'd0;
  reg [1:0] phase = 2'd0;
  reg [511:0] shifts = 512'd0;
  reg moment_rd = 1'b0;
  reg [7:0] moment_addr = 8'd0;
  reg wr_valid = 1'b0;
  reg [7:0] wr_addr = 8'd0;
  reg [255:0] wr_data = 256'd0;
  reg [255:0] shared_data = 256'd0;
  reg [255:0] original_data = 256'd0;
  reg [255:0] mutant_data = 256'd0;
  wire reset_due;
  wire cleared;

  always @(posedge formal_clock) begin
    clk <= !clk;
    if (clk) begin
      rst_n <= rst_n_in;
      room <= room_in;
      go <= go_in;
      band <= band_in;
      out_info <= out_in;
      next_info <= next_in;
      prefetch_info <= prefetch_in;
      phase <= phase_in;
      shifts <= shifts_in;
      moment_rd <= moment_rd_in;
      moment_addr <= moment_addr_in;
      wr_valid <= wr_valid_in;
      wr_addr <= wr_addr_in;
      wr_data <= wr_data_in;
      shared_data <= shared_data_in;
      original_data <= original_data_in;
      mutant_data <= mutant_data_in;
    end
  end

  // Reset first, and the stop is free. The moment unit clears its read flag
  // in reset and reads only in running periods, and the ingest clears its
  // words in reset and takes no beat until after the first running edge, so
  // neither uses the store until then.
  always @* begin
    if (reset_due) begin
      assume (!rst_n_in);
    end
    if (cleared && !clk) begin
      assume (!moment_rd && !wr_valid);
    end
  end

  row_request_miter u_miter (
    .clk          (clk),
    .rst_n        (rst_n),
    .room         (room),
    .go_in        (go),
    .band_in      (band),
    .out_in       (out_info),
    .next_in      (next_info),
    .prefetch_in  (prefetch_info),
    .phase_in     (phase),
    .shifts       (shifts),
    .moment_rd    (moment_rd),
    .moment_addr  (moment_addr),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .shared_data  (shared_data),
    .original_data(original_data),
    .mutant_data  (mutant_data),
    .reset_due    (reset_due),
    .cleared      (cleared)
  );

endmodule
