// Port stand-in for the store macro. The harness models the read data itself.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign rd_out = '0;

endmodule
