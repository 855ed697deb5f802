// Line store of one die, shared by two readers and the ingest writer
module dce_line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_next,
  input  logic         scan_en,

  input  logic         rd0,
  input  logic [7:0]   addr0,
  input  logic         rd1,
  input  logic [7:0]   addr1,

  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic         wr_grant,

  output logic [255:0] rd_data
);

  logic reset;
  logic run;
  logic gated_clk;
  logic read;
  logic [7:0] address;

  // Local copies of the reset and the stop signal
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    run <= run_next;
  end

  dce_clock_gate u_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Port selection
  assign read = rd0 | rd1;
  assign wr_grant = wr_valid & ~read;
  assign address = ({8{rd0}} & addr0) | ({8{rd1}} & addr1) | ({8{wr_grant}} & wr_addr);

  fakeram7_256x256 u_ram (
    .rd_out (rd_data),
    .addr_in(address),
    .we_in  (wr_grant),
    .wd_in  (wr_data),
    .clk    (gated_clk),
    .ce_in  (read | wr_valid)
  );

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(rd0 && rd1))
        else $error("line store: two reads in one cycle (addresses %h and %h)", addr0, addr1);
    end
  end
`endif

endmodule
