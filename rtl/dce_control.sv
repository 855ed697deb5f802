// Engine control. It registers the reset and the stop signal, holds the
// configuration shadow and a descriptor for each of the two frames that can be
// in flight, and runs the line periods. Near the end of every period it
// decides from the stores' progress whether the next period runs and which
// lines its stages work on, and it tells every ingest how far ahead it may
// write.
module dce_control #(
  parameter int LANES = dce_pkg::LANES_BUILT
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                result_room,
  output logic                reset,
  output logic                run,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]         test_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int WP = dce_pkg::word_period(LANES);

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

  frame_t [1:0] frame;
  logic slot_t;
  logic slot_a;
  logic slot_b;
  logic [15:0] frame_end;
  logic next_bank;
  logic [1:0] free;

  logic [15:0] period_line;
  logic [15:0] line_now;
  logic [15:0] relative [2];
  logic [15:0] relative_out [2];
  logic [15:0] relative_next [2];
  logic [15:0] relative_band [2];
  logic [12:0] need_t [2];
  logic [12:0] need_a [2];
  logic [12:0] need_b [2];
  logic [15:0] start_base;
  logic period_end;
  logic decide;
  logic start_window;

  logic [15:0] output_relative [2];
  logic [1:0] clamped_a;
  logic [1:0] clamped_b;
  logic [15:0] clamped_room_a [2];
  logic [15:0] clamped_room_b [2];
  logic [15:0] open_room;

  dce_pkg::line_info_t [1:0] moment;
  dce_pkg::line_info_t [1:0] output_line;
  dce_pkg::line_info_t [1:0] next_line;
  dce_pkg::line_info_t [1:0] prefetch;
  logic [1:0] phase [2];
  logic [1:0] ready;
  logic go;
  logic go_next;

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

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic dce_pkg::line_info_t line_info(input frame_t f, input logic [15:0] line);
    dce_pkg::line_info_t info;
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
  /* verilator lint_on UNUSEDSIGNAL */

  // Last line that the moment pair of a line reads from a store, clamped into
  // the lines that the store holds of the frame
  function automatic logic [12:0] need_line(input logic [12:0] pair_end, input logic [11:0] low, input logic [11:0] high);
    logic [12:0] need;
    need = pair_end;
    if (need > {1'b0, high}) begin
      need = {1'b0, high};
    end
    if (need < {1'b0, low}) begin
      need = {1'b0, low};
    end
    return need;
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
    // A frame is dropped once every store has finished it and the current
    // period is past its last output line, because the room of the reference
    // ingests depends on its lines until then.
    assign free[d] = frame[d].valid & frame[d].done_t & frame[d].done_a & frame[d].done_b
                   & ($signed(output_relative[d]) > $signed({4'd0, frame[d].last_t}));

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
        // A frame whose last line is L has L / 16 + 1 bands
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
  // A test frame may not start in the four cycles around the end of a
  // decision, because the decision reads the descriptors and then moves the
  // period line, from which the base is taken. The period line is never more
  // than one past line_now, so only the end of the previous frame can lie
  // beyond the test room.
  assign start_base = ($signed(frame_end - period_line) > 0) ? frame_end : period_line;
  assign start_window = (nx_word == 3'd7) & (nx_slot >= 4'(WP - 4));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      test_start_ok <= 1'b0;
      refa_start_ok <= 1'b0;
      refb_start_ok <= 1'b0;
    end else begin
      test_start_ok <= ~frame[slot_t].valid & ~start_window & ($signed(line_now + 16'd6 - frame_end) >= 0);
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

  // Room
  // A reference store must keep row y - 2 of the output line y = n - 25, which
  // allows writes up to n + 4. At the end of a frame that row is clamped to the
  // last line that the reference holds, which for a leading reference lies up
  // to two lines further back, and the room ends 31 lines after that line.
  // Every term is registered from the same cycle, and the room only grows, so
  // the two cycles of delay are safe.
  for (genvar d = 0; d < 2; d++) begin : g_room
    logic live;
    logic signed [13:0] row;
    logic [11:0] high_a;
    logic [11:0] high_b;

    assign output_relative[d] = line_now - frame[d].base - 16'(dce_pkg::LAG);
    assign live = frame[d].valid & (output_relative[d][15:12] == 4'd0) & (output_relative[d][11:0] <= frame[d].last_t);
    assign row = $signed(14'(output_relative[d])) - 14'sd2;
    assign high_a = min_line(frame[d].last_t, frame[d].last_a);
    assign high_b = min_line(frame[d].last_t, frame[d].last_b);

    always_ff @(posedge gated_clk) begin
      clamped_a[d] <= live & (row > $signed({2'b00, high_a}));
      clamped_b[d] <= live & (row > $signed({2'b00, high_b}));
      clamped_room_a[d] <= frame[d].base + 16'(high_a) + 16'd31;
      clamped_room_b[d] <= frame[d].base + 16'(high_b) + 16'd31;
    end
  end

  always_ff @(posedge gated_clk) begin
    open_room <= line_now + 16'd4;
    test_room_line <= line_now + 16'd6;
    refa_room_line <= clamped_a[0] ? clamped_room_a[0] : (clamped_a[1] ? clamped_room_a[1] : open_room);
    refb_room_line <= clamped_b[0] ? clamped_room_b[0] : (clamped_b[1] ? clamped_room_b[1] : open_room);
  end

  // Lines of the next period
  // The decision takes three cycles. The positions of the lines in each frame
  // and the lines that the moments need are registered first, go is decided
  // from them in the next cycle, and the line information and the new period
  // line follow in the cycle after.
  for (genvar d = 0; d < 2; d++) begin : g_lines
    logic [15:0] line_relative;
    logic [12:0] pair_end;

    assign line_relative = period_line - frame[d].base;
    assign pair_end = {1'b0, line_relative[11:1], 1'b1} + 13'd1;

    always_ff @(posedge gated_clk) begin
      relative[d] <= line_relative;
      relative_out[d] <= line_relative - 16'(dce_pkg::LAG);
      relative_next[d] <= line_relative - 16'(dce_pkg::LAG - 1);
      relative_band[d] <= line_relative - 16'(dce_pkg::LAG - 4);
      need_t[d] <= need_line(pair_end, 12'd0, frame[d].last_t);
      need_a[d] <= need_line(pair_end, low_line(frame[d].dy_a), min_line(frame[d].last_t, frame[d].last_a));
      need_b[d] <= need_line(pair_end, low_line(frame[d].dy_b), min_line(frame[d].last_t, frame[d].last_b));
    end

    assign moment[d] = line_info(frame[d], relative[d]);
    assign output_line[d] = line_info(frame[d], relative_out[d]);
    assign next_line[d] = line_info(frame[d], relative_next[d]);

    // The band start within the next four output lines
    assign prefetch[d] = (relative_band[d][3:2] == 2'd0) ? line_info(frame[d], {relative_band[d][15:4], 4'd0}) : '0;
    assign phase[d] = relative_band[d][1:0];

    // A store is ready when it holds the last line that the moment pair reads,
    // or when it has finished the frame.
    assign ready[d] = moment[d].valid
                    & (frame[d].done_t | (test_avail >= $signed({1'b0, need_t[d]})))
                    & (frame[d].done_a | (frame[d].started_a & (refa_avail >= $signed({1'b0, need_a[d]}))))
                    & (frame[d].done_b | (frame[d].started_b & (refb_avail >= $signed({1'b0, need_b[d]}))));
  end

  // A period runs when its moment line is ready, or when it has no moment line
  // and an earlier line still has to be sent.
  assign go = (moment[0].valid | moment[1].valid) ? |ready : (output_line[0].valid | output_line[1].valid);

  // Period counters and decision
  assign period_end = (nx_slot == 4'(WP - 1)) & (nx_word == 3'd7);
  assign decide = (nx_slot == 4'(WP - 2)) & (nx_word == 3'd7);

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
      go_next <= 1'b0;
      period_line <= '0;
      line_now <= '0;
    end else begin
      if (decide) begin
        go_next <= go;
      end
      nx_period_start <= period_end;
      if (nx_slot == 4'(WP - 1)) begin
        nx_slot <= '0;
        nx_word <= nx_word + 3'd1;
      end else begin
        nx_slot <= nx_slot + 4'd1;
      end
      if (period_end) begin
        nx_go <= go_next;
        nx_moment_info <= go_next ? (moment[0] | moment[1]) : '0;
        nx_out_info <= go_next ? (output_line[0] | output_line[1]) : '0;
        nx_next_info <= go_next ? (next_line[0] | next_line[1]) : '0;
        nx_prefetch_info <= go_next ? (prefetch[0] | prefetch[1]) : '0;
        if (go_next && prefetch[0].valid) begin
          nx_prefetch_phase <= phase[0];
        end else if (go_next && prefetch[1].valid) begin
          nx_prefetch_phase <= phase[1];
        end else begin
          nx_prefetch_phase <= '0;
        end
        line_now <= period_line;
        period_line <= period_line + 16'(go_next);
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(decide && moment[0].valid && moment[1].valid))
        else $error("control: line %0d lies in two frames", period_line);
      assert (!(test_frame_start && frame[slot_t].valid))
        else $error("control: test frame started on a busy descriptor");
    end
  end
`endif

endmodule
