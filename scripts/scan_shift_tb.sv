// Shift bench for a gate-level dce, driven and judged by scripts/scan_shift.py
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  // Functional clock period and the scan_en windows that the flow assumes
  localparam real FUNCTIONAL_PERIOD = 0.889;
  localparam real SETUP_WINDOW = 7 * FUNCTIONAL_PERIOD;
  localparam real HOLD_WINDOW = FUNCTIONAL_PERIOD;

  logic        core_clk;
  logic        rst_n;
  logic [63:0] s_test_tdata;
  logic        s_test_tvalid;
  wire         s_test_tready;
  logic        s_test_tlast;
  logic [2:0]  s_test_tuser;
  logic [63:0] s_refa_tdata;
  logic        s_refa_tvalid;
  wire         s_refa_tready;
  logic        s_refa_tlast;
  logic [2:0]  s_refa_tuser;
  logic [63:0] s_refb_tdata;
  logic        s_refb_tvalid;
  wire         s_refb_tready;
  logic        s_refb_tlast;
  logic [2:0]  s_refb_tuser;
  wire  [39:0] m_res_tdata;
  wire         m_res_tvalid;
  logic        m_res_tready;
  wire         m_res_tlast;
  wire  [1:0]  m_res_tuser;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  dce_netlist_top u_dce (.*);

  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  int          trace;
  string       pattern_file;
  string       trace_file;
  int          lead_ps;
  int          lag_ps;

  // Shift clock, 100 MHz
  // A release gives a rising edge at once, and a hold takes effect after the
  // current period, so the clock always stops low.
  logic clock_held = 1'b1;

  initial begin
    core_clk = 1'b0;
    forever begin
      wait (!clock_held);
      core_clk = 1'b1;
      #5 core_clk = 1'b0;
      #5;
    end
  end

  task automatic single_edge;
    clock_held = 1'b0;
    @(posedge core_clk);
    clock_held = 1'b1;
  endtask

  // Scan enable protocol
  // Each change is reported at the next rising edge, or at the end of the run
  // when no edge follows it. The value set at time 0 is no change.
  realtime last_rise = -1.0;
  realtime change_time;
  realtime change_after;
  logic    change_open = 1'b0;
  logic    change_value;
  logic    change_broken;
  int      changes = 0;
  int      broken = 0;

  task automatic close_change(input realtime next_rise);
    string earlier;
    string later;
    earlier = "no earlier rising edge";
    if (change_after >= 0.0) begin
      earlier = $sformatf("%0.3f ns after a rising edge", change_after);
      if (change_after < HOLD_WINDOW) begin
        earlier = {earlier, $sformatf(" (at least %0.3f ns)", HOLD_WINDOW)};
      end
    end
    later = "no later rising edge";
    if (next_rise >= 0.0) begin
      later = $sformatf("%0.3f ns before the next", next_rise - change_time);
      if (next_rise - change_time < SETUP_WINDOW) begin
        later = {later, $sformatf(" (at least %0.3f ns)", SETUP_WINDOW)};
        change_broken = 1'b1;
      end
    end
    $display("scan_en change %0d: %s at %0.3f ns, %s, %s, %0s", changes, change_value ? "rises" : "falls", change_time,
             earlier, later, change_broken ? "BROKEN" : "ok");
    broken += int'(change_broken);
    change_open = 1'b0;
  endtask

  always @(scan_en) begin
    if ($realtime > 0.0) begin
      if (change_open) begin
        close_change(-1.0);
      end
      changes++;
      change_time = $realtime;
      change_value = scan_en;
      change_after = (last_rise < 0.0) ? -1.0 : $realtime - last_rise;
      change_broken = $isunknown(scan_en) || (change_after >= 0.0 && change_after < HOLD_WINDOW);
      change_open = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (change_open) begin
      close_change($realtime);
    end
    last_rise = $realtime;
  end

  // Shift
  // scan_en rises and falls only while the clock is held, lead_ps before the
  // next edge. scan_out is sampled just before scan_in changes at the falling
  // edge, so a bit applied in cycle t shows up in the sample of cycle t + N.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("trace=%s", trace_file) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb needs +cycles=N (at most %0d), +pattern=FILE and +trace=FILE", MAX_CYCLES);
    end
    if (!$value$plusargs("scan_en_lead_ps=%d", lead_ps)) begin
      lead_ps = 10000;
    end
    if (!$value$plusargs("scan_en_lag_ps=%d", lag_ps)) begin
      lag_ps = 5000;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_file);
    end

    scan_en = 1'b0;
    rst_n = 1'b1;
    scan_in = '0;
    m_res_tready = 1'b0;
    {s_test_tdata, s_test_tvalid, s_test_tlast, s_test_tuser} = '0;
    {s_refa_tdata, s_refa_tvalid, s_refa_tlast, s_refa_tuser} = '0;
    {s_refb_tdata, s_refb_tvalid, s_refb_tlast, s_refb_tuser} = '0;

    #10 scan_en = 1'b1;
    #(lead_ps / 1000.0);
    clock_held = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    clock_held = 1'b1;
    $fclose(trace);

    // One capture edge, then back to shift
    #5 scan_en = 1'b0;
    #(lead_ps / 1000.0);
    single_edge();
    #(lag_ps / 1000.0) scan_en = 1'b1;
    #10;
    if (change_open) begin
      close_change(-1.0);
    end
    $display("scan_en protocol: %0d changes, %0d broken", changes, broken);
    $finish;
  end

endmodule
