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
  output logic                run_next,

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
  localparam int LAG = dce_pkg::LAG;

  typedef struct packed {
    logic              valid;
    logic [15:0]       base;
    logic [15:0]       out_base;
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
  logic ending;
  logic [12:0] frame_lines;
  logic [15:0] frame_end;
  logic next_bank;
  logic [1:0] free;
  logic start_later;
  logic [15:0] start_base;
  logic start_clash;
  logic [15:0] clash_from_a;
  logic [15:0] clash_from_b;
  logic [15:0] after_end;
  logic [15:0] base_taken;
  logic start_window;

  logic [15:0] period_line;
  logic [15:0] period_step;
  logic [15:0] period_out;
  logic [15:0] period_next;
  logic [15:0] period_band;
  logic [15:0] line_now;
  logic period_end;
  logic decide;

  logic [15:0] relative [2];
  logic [15:0] relative_out [2];
  logic [15:0] relative_next [2];
  logic [15:0] relative_band [2];
  logic [11:0] high_a [2];
  logic [11:0] high_b [2];
  logic [1:0] moment_valid;
  logic [1:0] moment_last;
  logic [1:0] output_valid;
  logic [1:0] output_last;
  logic [1:0] next_valid;
  logic [1:0] next_last;
  logic [1:0] prefetch_valid;
  logic [1:0] prefetch_last;
  logic [1:0] done_t_seen;
  logic [1:0] done_a_seen;
  logic [1:0] done_b_seen;
  logic [1:0] started_a_seen;
  logic [1:0] started_b_seen;
  logic [12:0] pair_end [2];
  logic [12:0] need_t [2];
  logic [12:0] need_a [2];
  logic [12:0] need_b [2];
  logic [1:0] ready;
  logic go;
  logic go_next;

  logic [15:0] live_end [2];
  logic [12:0] clamp_high_a [2];
  logic [12:0] clamp_high_b [2];
  logic [15:0] clamp_from_a [2];
  logic [15:0] clamp_from_b [2];
  logic [1:0] past_end;
  logic [1:0] clamped_a;
  logic [1:0] clamped_b;
  logic [15:0] clamped_room_a [2];
  logic [15:0] clamped_room_b [2];
  logic [15:0] open_room;

  dce_pkg::line_info_t [1:0] moment;
  dce_pkg::line_info_t [1:0] output_line;
  dce_pkg::line_info_t [1:0] next_line;
  dce_pkg::line_info_t [1:0] prefetch;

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

  function automatic logic in_frame(input logic valid, input logic [15:0] line, input logic [11:0] last);
    return valid & (line[15:12] == 4'd0) & (line[11:0] <= last);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic dce_pkg::line_info_t line_info(input frame_t f, input logic [15:0] line, input logic valid,
                                                    input logic last, input logic [11:0] high_ref_a,
                                                    input logic [11:0] high_ref_b);
    dce_pkg::line_info_t info;
    info = '0;
    if (valid) begin
      info.valid = 1'b1;
      info.base5 = f.base[4:0];
      info.line = line[11:0];
      info.frame_first = line[11:0] == 12'd0;
      info.frame_last = last;
      info.band_first = line[3:0] == 4'd0;
      info.band_last = line[3:0] == 4'd15;
      info.bank = f.bank ^ line[4];
      info.lo_t = 12'd0;
      info.hi_t = f.last_t;
      info.lo_a = low_line(f.dy_a);
      info.hi_a = high_ref_a;
      info.lo_b = low_line(f.dy_b);
      info.hi_b = high_ref_b;
      info.bright = f.bright;
      info.dark = f.dark;
    end
    return info;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Last line that the moment pair of a line reads from a store, clamped into
  // the lines that the store holds of the frame. Both comparisons are made on
  // the pair's line, which gives the same result because low never exceeds
  // high (a frame has at least 32 lines).
  function automatic logic [12:0] need_line(input logic [12:0] pair_last, input logic [11:0] low, input logic [11:0] high);
    if (pair_last < {1'b0, low}) begin
      return {1'b0, low};
    end
    if (pair_last > {1'b0, high}) begin
      return {1'b0, high};
    end
    return pair_last;
  endfunction

  dce_clock_gate u_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Reset and stop, on the free clock
  // run_next is run one cycle early, so that every ingest can register its
  // ready for the cycle in which run takes effect. The ingests, line stores
  // and the result buffer keep their own copies of reset and run.
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    run_next <= result_room;
    run <= run_next;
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
  // The ingests report a frame start one cycle after its beat was taken, so a
  // new descriptor takes the base that the test ingest saw then, and the
  // shadow as it stood before any later configuration beat.
  for (genvar d = 0; d < 2; d++) begin : g_frame
    // A frame is dropped once every store has finished it and the current
    // period is past its last output line, because the room of the reference
    // ingests depends on its lines until then.
    assign free[d] = frame[d].valid & frame[d].done_t & frame[d].done_a & frame[d].done_b & past_end[d];

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        frame[d] <= '0;
      end else if (test_frame_start && slot_t == 1'(d)) begin
        frame[d].valid <= 1'b1;
        frame[d].base <= base_taken;
        frame[d].out_base <= base_taken + 16'(LAG);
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
  // The end of a finished test frame is summed in the cycle after it, from the
  // descriptor that it has just left, and no frame may start in that cycle.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot_t <= 1'b0;
      slot_a <= 1'b0;
      slot_b <= 1'b0;
      ending <= 1'b0;
      frame_lines <= '0;
      frame_end <= '0;
      next_bank <= 1'b0;
    end else begin
      ending <= test_frame_done;
      if (test_frame_done) begin
        slot_t <= ~slot_t;
        frame_lines <= 13'(test_avail[11:0]) + 13'd1;
        // A frame whose last line is L has L / 16 + 1 bands
        next_bank <= frame[slot_t].bank ^ test_avail[4] ^ 1'b1;
      end
      if (ending) begin
        frame_end <= frame[~slot_t].base + 16'(frame_lines);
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
  // The decision reads the descriptors through three register stages and then
  // moves the period line, from which the base is taken. A test frame start
  // taken in slots WP-6 to WP-1 of word 7, or in slot 0 of the next period,
  // would reach the decision half-formed or take a base that the decision has
  // already passed. The ingest's ready follows start_ok one cycle later, so
  // start_ok is cleared two cycles ahead of those slots.
  assign start_window = (nx_word == 3'd7) & ((4'(WP - 2) - nx_slot) <= 4'd6);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      test_start_ok <= 1'b0;
      refa_start_ok <= 1'b0;
      refb_start_ok <= 1'b0;
    end else begin
      test_start_ok <= ~frame[slot_t].valid & ~start_window & ~ending & ($signed(test_room_line - frame_end) >= 0);
      refa_start_ok <= frame[slot_a].valid & ~frame[slot_a].started_a;
      refb_start_ok <= frame[slot_b].valid & ~frame[slot_b].started_b;
    end
  end

  // New frame base, max(end of the previous frame, period line)
  // The comparison is a cycle older than the operands that it selects. This
  // is safe because the period line only steps by one and the frame end only
  // changes while no frame can start.
  //
  // A base that falls in the previous frame's output, with base + 4 beyond
  // the room that its last output lines hold for a reference, moves to the
  // period after its last output line. Otherwise the first moment pair, which
  // reads up to line max(2, -dy) = 4 of a reference, would wait in a period
  // whose own output line holds that room, and neither could move. The bound
  // takes 4 for every offset, so that the base does not depend on a
  // configuration beat taken just before the frame start. The limits are
  // formed from the previous frame's descriptor a few cycles earlier, which is
  // safe for the same reason as the room below.
  assign start_base = start_later ? frame_end : period_line;
  assign start_clash = frame[~slot_t].valid & ($signed(start_base - live_end[~slot_t]) <= 0)
                     & (($signed(start_base - clash_from_a) > 0) | ($signed(start_base - clash_from_b) > 0));

  always_ff @(posedge gated_clk) begin
    clash_from_a <= clamped_room_a[~slot_t] - 16'd4;
    clash_from_b <= clamped_room_b[~slot_t] - 16'd4;
    after_end <= live_end[~slot_t] + 16'd1;
  end

  always_ff @(posedge gated_clk) begin
    start_later <= $signed(frame_end - period_line) > 0;
    test_base <= start_clash ? after_end : start_base;
    base_taken <= test_base;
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
  // The clamp and both rooms are registered from the same line_now, and the
  // room only grows, so the two cycles of delay are safe. The limits that they
  // are compared with are formed from the descriptors a cycle or two earlier.
  // That does not matter, because a frame's last lines only become known
  // many periods before its output reaches them.
  for (genvar d = 0; d < 2; d++) begin : g_room
    logic live;

    always_ff @(posedge gated_clk) begin
      high_a[d] <= min_line(frame[d].last_t, frame[d].last_a);
      high_b[d] <= min_line(frame[d].last_t, frame[d].last_b);
      live_end[d] <= frame[d].out_base + 16'(frame[d].last_t);
      clamp_high_a[d] <= {1'b0, min_line(frame[d].last_t, frame[d].last_a)} + 13'd2;
      clamp_high_b[d] <= {1'b0, min_line(frame[d].last_t, frame[d].last_b)} + 13'd2;
      clamp_from_a[d] <= frame[d].out_base + 16'(clamp_high_a[d]);
      clamp_from_b[d] <= frame[d].out_base + 16'(clamp_high_b[d]);
    end

    // Output line within the frame, as coordinates of the period line
    assign live = frame[d].valid & ($signed(line_now - frame[d].out_base) >= 0) & ($signed(line_now - live_end[d]) <= 0);

    always_ff @(posedge gated_clk) begin
      past_end[d] <= $signed(line_now - live_end[d]) > 0;
      clamped_a[d] <= live & ($signed(line_now - clamp_from_a[d]) > 0);
      clamped_b[d] <= live & ($signed(line_now - clamp_from_b[d]) > 0);
      clamped_room_a[d] <= clamp_from_a[d] + 16'd4;
      clamped_room_b[d] <= clamp_from_b[d] + 16'd4;
    end
  end

  always_ff @(posedge gated_clk) begin
    open_room <= line_now + 16'd4;
    test_room_line <= line_now + 16'd6;
    refa_room_line <= clamped_a[0] ? clamped_room_a[0] : (clamped_a[1] ? clamped_room_a[1] : open_room);
    refb_room_line <= clamped_b[0] ? clamped_room_b[0] : (clamped_b[1] ? clamped_room_b[1] : open_room);
  end

  // Lines of the next period
  // The period line only moves at the end of a period, so the decision is
  // pipelined: the stage lines, their positions in each frame, the frame
  // flags and the lines that the moments need are registered in turn. The
  // flags and the store states are captured in the same cycle, so that a
  // frame that ends meanwhile is seen as a whole or not at all.
  always_ff @(posedge gated_clk) begin
    period_step <= period_line + 16'd1;
    period_out <= period_line - 16'(LAG);
    period_next <= period_line - 16'(LAG - 1);
    period_band <= period_line - 16'(LAG - 4);
  end

  for (genvar d = 0; d < 2; d++) begin : g_lines
    logic [15:0] band_line;

    assign band_line = {relative_band[d][15:4], 4'd0};

    always_ff @(posedge gated_clk) begin
      relative[d] <= period_line - frame[d].base;
      relative_out[d] <= period_out - frame[d].base;
      relative_next[d] <= period_next - frame[d].base;
      relative_band[d] <= period_band - frame[d].base;

      moment_valid[d] <= in_frame(frame[d].valid, relative[d], frame[d].last_t);
      moment_last[d] <= relative[d][11:0] == frame[d].last_t;
      output_valid[d] <= in_frame(frame[d].valid, relative_out[d], frame[d].last_t);
      output_last[d] <= relative_out[d][11:0] == frame[d].last_t;
      next_valid[d] <= in_frame(frame[d].valid, relative_next[d], frame[d].last_t);
      next_last[d] <= relative_next[d][11:0] == frame[d].last_t;
      // The band start within the next four output lines
      prefetch_valid[d] <= (relative_band[d][3:2] == 2'd0) & in_frame(frame[d].valid, band_line, frame[d].last_t);
      prefetch_last[d] <= band_line[11:0] == frame[d].last_t;
      done_t_seen[d] <= frame[d].done_t;
      done_a_seen[d] <= frame[d].done_a;
      done_b_seen[d] <= frame[d].done_b;
      started_a_seen[d] <= frame[d].started_a;
      started_b_seen[d] <= frame[d].started_b;

      pair_end[d] <= {1'b0, relative[d][11:1], 1'b1} + 13'd1;
      need_t[d] <= need_line(pair_end[d], 12'd0, frame[d].last_t);
      need_a[d] <= need_line(pair_end[d], low_line(frame[d].dy_a), high_a[d]);
      need_b[d] <= need_line(pair_end[d], low_line(frame[d].dy_b), high_b[d]);
    end

    assign moment[d] = line_info(frame[d], relative[d], moment_valid[d], moment_last[d], high_a[d], high_b[d]);
    assign output_line[d] = line_info(frame[d], relative_out[d], output_valid[d], output_last[d], high_a[d], high_b[d]);
    assign next_line[d] = line_info(frame[d], relative_next[d], next_valid[d], next_last[d], high_a[d], high_b[d]);
    assign prefetch[d] = line_info(frame[d], band_line, prefetch_valid[d], prefetch_last[d], high_a[d], high_b[d]);

    // A store is ready when it holds the last line that the moment pair reads,
    // or when it has finished the frame.
    assign ready[d] = moment_valid[d]
                    & (done_t_seen[d] | (test_avail >= $signed({1'b0, need_t[d]})))
                    & (done_a_seen[d] | (started_a_seen[d] & (refa_avail >= $signed({1'b0, need_a[d]}))))
                    & (done_b_seen[d] | (started_b_seen[d] & (refb_avail >= $signed({1'b0, need_b[d]}))));
  end

  // A period runs when its moment line is ready, or when it has no moment line
  // and an earlier line still has to be sent.
  assign go = (|moment_valid) ? |ready : (|output_valid);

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
        if (go_next && prefetch_valid[0]) begin
          nx_prefetch_phase <= relative_band[0][1:0];
        end else if (go_next && prefetch_valid[1]) begin
          nx_prefetch_phase <= relative_band[1][1:0];
        end else begin
          nx_prefetch_phase <= '0;
        end
        line_now <= period_line;
        if (go_next) begin
          period_line <= period_step;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The frame start rule, from the descriptors themselves
  function automatic logic [15:0] expected_base();
    frame_t p;
    logic [15:0] b;
    logic [15:0] last_out;
    logic [15:0] room_a;
    logic [15:0] room_b;
    p = frame[~slot_t];
    b = ($signed(frame_end - period_line) > 0) ? frame_end : period_line;
    last_out = p.out_base + 16'(p.last_t);
    room_a = p.out_base + 16'(min_line(p.last_t, p.last_a)) + 16'd6;
    room_b = p.out_base + 16'(min_line(p.last_t, p.last_b)) + 16'd6;
    if (p.valid && $signed(b - last_out) <= 0 && ($signed(b + 16'd4 - room_a) > 0 || $signed(b + 16'd4 - room_b) > 0)) begin
      return last_out + 16'd1;
    end
    return b;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(decide && moment_valid[0] && moment_valid[1]))
        else $error("control: line %0d lies in two frames", period_line);
      assert (!(test_frame_start && frame[slot_t].valid))
        else $error("control: test frame started on a busy descriptor");
      assert (!(test_frame_start && ((nx_word == 3'd7 && nx_slot >= 4'(WP - 5)) || (nx_word == 3'd0 && nx_slot <= 4'd1))))
        else $error("control: test frame start reported in slot %0d of word %0d, too close to a decision", nx_slot, nx_word);
      assert (!(test_frame_start && base_taken != expected_base()))
        else $error("control: test frame base %0d, expected %0d (frame end %0d, period line %0d)", base_taken,
                    expected_base(), frame_end, period_line);
    end
  end
`endif

endmodule
