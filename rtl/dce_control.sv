// Engine control. It registers the reset and the stop signal, holds the
// configuration shadow and a descriptor for each of the two frames that can be
// in flight, and runs the line periods. Two cycles before a period starts it
// decides from the stores' progress whether the period runs and which lines
// each stage works on, and it tells every ingest how far ahead it may write.
module dce_control #(
  parameter int LANES = dce_pkg::LANES_BUILT
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                result_room,
  output logic                reset,
  output logic                run,

  input  logic [47:0]         test_tdata,
  input  logic                test_tvalid,
  input  logic                test_tready,
  input  logic                test_tuser2,

  output logic                test_start_ok,
  output logic [15:0]         test_base,
  output logic [15:0]         test_room_line,
  input  logic                test_frame_start,
  input  logic                test_frame_done,
  input  logic signed [13:0]  test_avail,

  output logic                refa_start_ok,
  output logic [15:0]         refa_base,
  output logic signed [4:0]   refa_dx,
  output logic signed [3:0]   refa_dy,
  output logic [15:0]         refa_room_line,
  input  logic                refa_frame_start,
  input  logic                refa_frame_done,
  input  logic signed [13:0]  refa_avail,

  output logic                refb_start_ok,
  output logic [15:0]         refb_base,
  output logic signed [4:0]   refb_dx,
  output logic signed [3:0]   refb_dy,
  output logic [15:0]         refb_room_line,
  input  logic                refb_frame_start,
  input  logic                refb_frame_done,
  input  logic signed [13:0]  refb_avail,

  output logic [3:0]          nx_slot,
  output logic [2:0]          nx_word,
  output logic                nx_go,
  output logic                nx_period_start,
  output dce_pkg::line_info_t nx_moment_info,
  output dce_pkg::line_info_t nx_out_info,
  output dce_pkg::line_info_t nx_next_info,
  output dce_pkg::line_info_t nx_prefetch_info,
  output logic [1:0]          nx_prefetch_phase
);

  import dce_pkg::*;

  localparam int WP = word_period(LANES);

  typedef struct packed {
    logic              valid;
    logic [15:0]       base;
    logic [11:0]       last_t;
    logic [11:0]       last_a;
    logic [11:0]       last_b;
    logic              started_a;
    logic              started_b;
    logic              done_t;
    logic              done_a;
    logic              done_b;
    logic signed [4:0] dx_a;
    logic signed [3:0] dy_a;
    logic signed [4:0] dx_b;
    logic signed [3:0] dy_b;
    logic [7:0]        bright;
    logic [7:0]        dark;
    logic              bank;
  } frame_t;

  logic gated_clk;

  logic signed [4:0] shadow_dx_a;
  logic signed [3:0] shadow_dy_a;
  logic signed [4:0] shadow_dx_b;
  logic signed [3:0] shadow_dy_b;
  logic [7:0] shadow_bright;
  logic [7:0] shadow_dark;

  frame_t frame [2];
  logic slot_t;
  logic slot_a;
  logic slot_b;
  logic [15:0] frame_end;
  logic next_bank;
  logic [1:0] free;

  logic [15:0] period_line;
  logic [15:0] line_now;
  logic [15:0] relative [2];
  logic [15:0] start_base;
  logic period_end;
  logic start_window;

  logic [1:0] kept;
  logic [15:0] kept_a [2];
  logic [15:0] kept_b [2];
  logic [15:0] oldest_a;
  logic [15:0] oldest_b;

  line_info_t moment [2];
  line_info_t output_line [2];
  line_info_t next_line [2];
  line_info_t prefetch [2];
  logic [1:0] phase [2];
  logic [1:0] ready;
  logic go;

  function automatic logic signed [4:0] limit_dx(input logic [4:0] value);
    if ($signed(value) > 5'sd8) begin
      return 5'sd8;
    end
    if ($signed(value) < -5'sd8) begin
      return -5'sd8;
    end
    return $signed(value);
  endfunction

  function automatic logic signed [3:0] limit_dy(input logic [3:0] value);
    if ($signed(value) > 4'sd4) begin
      return 4'sd4;
    end
    if ($signed(value) < -4'sd4) begin
      return -4'sd4;
    end
    return $signed(value);
  endfunction

  // First stored line of a reference, max(0, -dy)
  function automatic logic [11:0] low_line(input logic signed [3:0] dy);
    return dy[3] ? 12'(-dy) : 12'd0;
  endfunction

  function automatic logic [11:0] min_line(input logic [11:0] a, input logic [11:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic line_info_t line_info(input frame_t f, input logic [15:0] line);
    line_info_t info;
    info = '0;
    if (f.valid && line[15:12] == 4'd0 && line[11:0] <= f.last_t) begin
      info.valid = 1'b1;
      info.base5 = f.base[4:0];
      info.line = line[11:0];
      info.frame_first = line[11:0] == 12'd0;
      info.frame_last = line[11:0] == f.last_t;
      info.band_first = line[3:0] == 4'd0;
      info.band_last = line[3:0] == 4'd15;
      info.bank = f.bank ^ line[4];
      info.lo_t = 12'd0;
      info.hi_t = f.last_t;
      info.lo_a = low_line(f.dy_a);
      info.hi_a = min_line(f.last_t, f.last_a);
      info.lo_b = low_line(f.dy_b);
      info.hi_b = min_line(f.last_t, f.last_b);
      info.bright = f.bright;
      info.dark = f.dark;
    end
    return info;
  endfunction

  // A store is ready for the moments of a line when it holds the last line
  // that the line's moment pair reads, clamped into what the store keeps of
  // the frame, or when it has finished the frame.
  function automatic logic store_ready(input logic done, input logic started, input logic signed [13:0] avail,
                                       input logic [11:0] line, input logic [11:0] low, input logic [11:0] high);
    logic [12:0] need;
    need = {1'b0, line[11:1], 1'b1} + 13'd1;
    if (need > {1'b0, high}) begin
      need = {1'b0, high};
    end
    if (need < {1'b0, low}) begin
      need = {1'b0, low};
    end
    return done | (started & (avail >= $signed({1'b0, need})));
  endfunction

  dce_clock_gate u_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Reset and stop, on the free clock
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    run <= result_room;
  end

  // Configuration shadow
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      shadow_dx_a <= '0;
      shadow_dy_a <= '0;
      shadow_dx_b <= '0;
      shadow_dy_b <= '0;
      shadow_bright <= 8'd255;
      shadow_dark <= 8'd255;
    end else if (test_tvalid && test_tready && test_tuser2) begin
      shadow_dx_a <= limit_dx(test_tdata[4:0]);
      shadow_dy_a <= limit_dy(test_tdata[11:8]);
      shadow_dx_b <= limit_dx(test_tdata[20:16]);
      shadow_dy_b <= limit_dy(test_tdata[27:24]);
      shadow_bright <= test_tdata[39:32];
      shadow_dark <= test_tdata[47:40];
    end
  end

  // Frame descriptors
  for (genvar d = 0; d < 2; d++) begin : g_frame
    assign free[d] = frame[d].valid & frame[d].done_t & frame[d].done_a & frame[d].done_b
                   & ($signed({relative[d][15], relative[d]} - 17'd26) >= $signed({5'd0, frame[d].last_t}));

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        frame[d] <= '0;
      end else if (test_frame_start && slot_t == 1'(d)) begin
        frame[d].valid <= 1'b1;
        frame[d].base <= test_base;
        frame[d].last_t <= '1;
        frame[d].last_a <= '1;
        frame[d].last_b <= '1;
        frame[d].started_a <= 1'b0;
        frame[d].started_b <= 1'b0;
        frame[d].done_t <= 1'b0;
        frame[d].done_a <= 1'b0;
        frame[d].done_b <= 1'b0;
        frame[d].dx_a <= shadow_dx_a;
        frame[d].dy_a <= shadow_dy_a;
        frame[d].dx_b <= shadow_dx_b;
        frame[d].dy_b <= shadow_dy_b;
        frame[d].bright <= shadow_bright;
        frame[d].dark <= shadow_dark;
        frame[d].bank <= next_bank;
      end else begin
        if (free[d]) begin
          frame[d].valid <= 1'b0;
        end
        if (test_frame_done && slot_t == 1'(d)) begin
          frame[d].done_t <= 1'b1;
          frame[d].last_t <= test_avail[11:0];
        end
        if (refa_frame_start && slot_a == 1'(d)) begin
          frame[d].started_a <= 1'b1;
        end
        if (refa_frame_done && slot_a == 1'(d)) begin
          frame[d].done_a <= 1'b1;
          frame[d].last_a <= refa_avail[11:0];
        end
        if (refb_frame_start && slot_b == 1'(d)) begin
          frame[d].started_b <= 1'b1;
        end
        if (refb_frame_done && slot_b == 1'(d)) begin
          frame[d].done_b <= 1'b1;
          frame[d].last_b <= refb_avail[11:0];
        end
      end
    end
  end

  // Frame order of each store
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot_t <= 1'b0;
      slot_a <= 1'b0;
      slot_b <= 1'b0;
      frame_end <= '0;
      next_bank <= 1'b0;
    end else begin
      if (test_frame_done) begin
        slot_t <= ~slot_t;
        frame_end <= frame[slot_t].base + 16'(test_avail) + 16'd1;
        next_bank <= frame[slot_t].bank ^ test_avail[4] ^ 1'b1;
      end
      if (refa_frame_done) begin
        slot_a <= ~slot_a;
      end
      if (refb_frame_done) begin
        slot_b <= ~slot_b;
      end
    end
  end

  // Frame starts
  // A test frame may not start in the two cycles before a decision or in
  // the one after it, because its base is taken from the period line, which
  // the decision moves.
  assign start_base = ($signed(frame_end - period_line) > 0) ? frame_end : period_line;
  assign start_window = (nx_word == 3'd7) & (nx_slot >= 4'(WP - 3));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      test_start_ok <= 1'b0;
      refa_start_ok <= 1'b0;
      refb_start_ok <= 1'b0;
    end else begin
      test_start_ok <= ~frame[slot_t].valid & ~start_window & ($signed(line_now + 16'd6 - start_base) >= 0);
      refa_start_ok <= frame[slot_a].valid & ~frame[slot_a].started_a;
      refb_start_ok <= frame[slot_b].valid & ~frame[slot_b].started_b;
    end
  end

  always_ff @(posedge gated_clk) begin
    test_base <= start_base;
    refa_base <= frame[slot_a].base;
    refa_dx <= frame[slot_a].dx_a;
    refa_dy <= frame[slot_a].dy_a;
    refb_base <= frame[slot_b].base;
    refb_dx <= frame[slot_b].dx_b;
    refb_dy <= frame[slot_b].dy_b;
  end

  function automatic logic [15:0] clamp_line(input logic [15:0] base, input logic signed [13:0] line,
                                             input logic [11:0] low, input logic [11:0] high);
    logic signed [13:0] kept_line;
    kept_line = line;
    if (kept_line > $signed({2'b00, high})) begin
      kept_line = $signed({2'b00, high});
    end
    if (kept_line < $signed({2'b00, low})) begin
      kept_line = $signed({2'b00, low});
    end
    return base + 16'(kept_line);
  endfunction

  function automatic logic [15:0] earlier_line(input logic [15:0] a, input logic [15:0] b);
    return ($signed(a - b) < 0) ? a : b;
  endfunction

  // Room
  // The test store keeps the output line y = n - 25 and a reference store
  // keeps row y - 2, clamped into the lines that it holds of y's frame. At
  // the end of a frame a leading reference's last line lies up to four lines
  // before y, so the clamped row, not n - 27, limits the reference ingest.
  for (genvar d = 0; d < 2; d++) begin : g_kept
    logic [15:0] output_line_relative;
    logic signed [13:0] row;

    assign output_line_relative = line_now - frame[d].base - 16'(LAG);
    assign row = $signed(14'(output_line_relative)) - 14'sd2;

    always_ff @(posedge gated_clk) begin
      kept[d] <= frame[d].valid & (output_line_relative[15:12] == 4'd0) & (output_line_relative[11:0] <= frame[d].last_t);
      kept_a[d] <= clamp_line(frame[d].base, row, low_line(frame[d].dy_a), min_line(frame[d].last_t, frame[d].last_a));
      kept_b[d] <= clamp_line(frame[d].base, row, low_line(frame[d].dy_b), min_line(frame[d].last_t, frame[d].last_b));
    end
  end

  assign oldest_a = kept[0] ? kept_a[0] : (kept[1] ? kept_a[1] : line_now - 16'(LAG + 2));
  assign oldest_b = kept[0] ? kept_b[0] : (kept[1] ? kept_b[1] : line_now - 16'(LAG + 2));

  always_ff @(posedge gated_clk) begin
    test_room_line <= line_now + 16'd6;
    refa_room_line <= earlier_line(line_now + 16'd4, oldest_a + 16'd31);
    refb_room_line <= earlier_line(line_now + 16'd4, oldest_b + 16'd31);
  end

  // Lines of the next period
  always_ff @(posedge gated_clk) begin
    relative[0] <= period_line - frame[0].base;
    relative[1] <= period_line - frame[1].base;
  end

  for (genvar d = 0; d < 2; d++) begin : g_lines
    logic [15:0] band_line;

    assign moment[d] = line_info(frame[d], relative[d]);
    assign output_line[d] = line_info(frame[d], relative[d] - 16'(LAG));
    assign next_line[d] = line_info(frame[d], relative[d] - 16'(LAG - 1));

    // The band start within the next four output lines
    assign band_line = relative[d] - 16'(LAG - 4);
    assign prefetch[d] = (band_line[3:2] == 2'd0) ? line_info(frame[d], {band_line[15:4], 4'd0}) : '0;
    assign phase[d] = band_line[1:0];

    assign ready[d] = moment[d].valid
                    & store_ready(frame[d].done_t, 1'b1, test_avail, moment[d].line, 12'd0, frame[d].last_t)
                    & store_ready(frame[d].done_a, frame[d].started_a, refa_avail, moment[d].line,
                                  moment[d].lo_a, moment[d].hi_a)
                    & store_ready(frame[d].done_b, frame[d].started_b, refb_avail, moment[d].line,
                                  moment[d].lo_b, moment[d].hi_b);
  end

  // A period runs when its moment line is ready, or when it has no moment line
  // and an earlier line still has to be sent.
  assign go = (moment[0].valid | moment[1].valid) ? |ready : (output_line[0].valid | output_line[1].valid);

  // Period counters and decision
  assign period_end = (nx_slot == 4'(WP - 1)) & (nx_word == 3'd7);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      nx_slot <= '0;
      nx_word <= '0;
      nx_period_start <= 1'b1;
      nx_go <= 1'b0;
      nx_moment_info <= '0;
      nx_out_info <= '0;
      nx_next_info <= '0;
      nx_prefetch_info <= '0;
      nx_prefetch_phase <= '0;
      period_line <= '0;
      line_now <= '0;
    end else begin
      nx_period_start <= period_end;
      if (nx_slot == 4'(WP - 1)) begin
        nx_slot <= '0;
        nx_word <= nx_word + 3'd1;
      end else begin
        nx_slot <= nx_slot + 4'd1;
      end
      if (period_end) begin
        nx_go <= go;
        nx_moment_info <= go ? (moment[0] | moment[1]) : '0;
        nx_out_info <= go ? (output_line[0] | output_line[1]) : '0;
        nx_next_info <= go ? (next_line[0] | next_line[1]) : '0;
        nx_prefetch_info <= go ? (prefetch[0] | prefetch[1]) : '0;
        if (go && prefetch[0].valid) begin
          nx_prefetch_phase <= phase[0];
        end else if (go && prefetch[1].valid) begin
          nx_prefetch_phase <= phase[1];
        end else begin
          nx_prefetch_phase <= '0;
        end
        line_now <= period_line;
        period_line <= period_line + 16'(go);
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(period_end && moment[0].valid && moment[1].valid))
        else $error("control: line %0d lies in two frames", period_line);
      assert (!(test_frame_start && frame[slot_t].valid))
        else $error("control: test frame started on a busy descriptor");
    end
  end
`endif

endmodule
