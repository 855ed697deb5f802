// Arbitration of all lanes. The test word of each word period is read at even
// slots, and each group's test pixels are picked from it and delayed to meet
// the group's resampled pixels. We take the median of the three dies, the
// difference and its flag, and pack the results into four-pixel beats, through
// a small gearbox when a group is not four lanes wide.
module dce_arbitration #(
  parameter int LANES = dce_pkg::LANES_BUILT
) (
  input  logic                    clk,
  input  logic                    run,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [3:0]              nx_slot,
  input  logic [2:0]              nx_word,
  input  logic                    nx_go,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dce_pkg::line_info_t     nx_out_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][7:0]   resampled_a,
  input  logic [LANES-1:0][7:0]   resampled_b,
  output logic                    test_rd,
  output logic [7:0]              test_addr,
  input  logic [255:0]            test_rd_data,
  output logic                    res_valid,
  output logic [39:0]             res_data,
  output logic                    res_last,
  output logic [1:0]              res_user
);

  localparam int WP = dce_pkg::word_period(LANES);
  localparam int GROUPS = dce_pkg::word_groups(LANES);
  localparam int LAST_READ_SLOT = ((WP - 1) / 2) * 2;

  typedef struct packed {
    logic       valid;
    logic [2:0] word;
    logic [3:0] group;
    logic       first_line;
    logic       last_line;
  } group_tag_t;

  // Group g is read at slot g - g%2 + 2, or at the last even slot of the word
  // period, and its test pixels are picked four cycles after its own slot.
  function automatic logic is_read_slot(input logic [3:0] slot);
    return !slot[0] && (slot >= 4'd2) && (slot <= 4'(LAST_READ_SLOT)) && (slot <= 4'(GROUPS + 1));
  endfunction

  // The three comparisons run side by side.
  function automatic logic [7:0] median3(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic a_below_b;
    logic a_below_c;
    logic b_below_c;
    a_below_b = (a < b);
    a_below_c = (a < c);
    b_below_c = (b < c);
    if (a_below_b) begin
      return b_below_c ? b : (a_below_c ? c : a);
    end
    return a_below_c ? a : (b_below_c ? c : b);
  endfunction

  logic unit_clk;

  dce_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // Group tags, tags[k] for the group whose lane select was k cycles ago
  group_tag_t [8:0] tags;

  always_ff @(posedge unit_clk) begin
    tags[0].valid <= nx_go && nx_out_info.valid && (nx_slot < 4'(GROUPS));
    tags[0].word <= nx_word;
    tags[0].group <= nx_slot;
    tags[0].first_line <= nx_out_info.frame_first;
    tags[0].last_line <= nx_out_info.frame_last;
    tags[8:1] <= tags[7:0];
    if (reset) begin
      for (int stage = 0; stage < 9; stage++) begin
        tags[stage].valid <= 1'b0;
      end
    end
  end

  // Test store read
  logic [4:0] read_line;
  logic       test_capture;

  always_comb begin
    read_line = nx_out_info.line[4:0];
    if (nx_out_info.line < nx_out_info.lo_t) begin
      read_line = nx_out_info.lo_t[4:0];
    end else if (nx_out_info.line > nx_out_info.hi_t) begin
      read_line = nx_out_info.hi_t[4:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      test_rd <= 1'b0;
      test_capture <= 1'b0;
    end else begin
      test_rd <= nx_go && nx_out_info.valid && is_read_slot(nx_slot);
      test_capture <= test_rd;
    end
    test_addr <= {nx_out_info.base5 + read_line, nx_word};
  end

  logic             word_clk;
  logic [31:0][7:0] test_word;

  dce_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (run && test_capture),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    test_word <= test_rd_data;
  end

  // Test lane select and delay
  logic [LANES-1:0][7:0] test_pick;
  logic [LANES-1:0][7:0] test_pixels;
  logic [LANES-1:0][7:0] test_delayed;

  always_comb begin
    test_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (tags[4].group == 4'(g)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          test_pick[lane] = test_word[(g * LANES + lane) % 32];
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    test_pixels <= test_pick;
    test_delayed <= test_pixels;
  end

  // Median
  logic [LANES-1:0][7:0] median_pixels;
  logic [LANES-1:0][7:0] test_late;

  always_ff @(posedge unit_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      median_pixels[lane] <= median3(test_delayed[lane], resampled_a[lane], resampled_b[lane]);
    end
    test_late <= test_delayed;
  end

  // A line's thresholds are taken when its first group enters the median
  // stage, after the previous line's last group has left it.
  logic [7:0] bright;
  logic [7:0] dark;

  always_ff @(posedge unit_clk) begin
    if (tags[6].valid && (tags[6].word == 3'd0) && (tags[6].group == 4'd0)) begin
      bright <= nx_out_info.bright;
      dark <= nx_out_info.dark;
    end
  end

  // Difference and flag
  logic [LANES-1:0][9:0] results;

  always_ff @(posedge unit_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [9:0] difference;
      logic              flag;
      difference = $signed({2'b00, test_late[lane]}) - $signed({2'b00, median_pixels[lane]});
      flag = (difference > $signed({2'b00, bright})) || (-difference > $signed({2'b00, dark}));
      results[lane] <= {flag, difference[8:0]};
    end
  end

  // Result beats
  logic [2:0] beat_word;
  logic [3:0] beat_group;

  if (LANES == 4) begin : g_direct
    always_ff @(posedge unit_clk) begin
      if (reset) begin
        res_valid <= 1'b0;
      end else begin
        res_valid <= tags[8].valid;
      end
      res_data <= results;
      res_last <= (tags[8].word == 3'd7) && (tags[8].group == 4'(GROUPS - 1));
      res_user[0] <= tags[8].first_line && (tags[8].word == 3'd0) && (tags[8].group == 4'd0);
      res_user[1] <= tags[8].last_line && (tags[8].word == 3'd7) && (tags[8].group == 4'(GROUPS - 1));
    end

    always_ff @(posedge unit_clk) begin
      beat_word <= tags[8].word;
      beat_group <= tags[8].group;
    end
  end else begin : g_gearbox
    localparam int PENDING = 2 * LANES - 2;
    localparam int JOINED = PENDING + LANES + 4;

    typedef struct packed {
      logic [9:0] result;
      logic       frame_start;
      logic       line_end;
      logic       frame_end;
      logic [2:0] word;
      logic [3:0] group;
    } entry_t;

    entry_t [LANES-1:0]  incoming;
    logic [3:0]          incoming_count;
    entry_t [PENDING-1:0] pending;
    logic [3:0]          pending_count;
    entry_t [JOINED-1:0] joined;
    logic [4:0]          total;
    logic                emit;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        int column;
        column = int'(tags[8].group) * LANES + lane;
        incoming[lane].result = results[lane];
        incoming[lane].frame_start = tags[8].first_line && (tags[8].word == 3'd0) && (tags[8].group == 4'd0) && (lane == 0);
        incoming[lane].line_end = (tags[8].word == 3'd7) && (column == 31);
        incoming[lane].frame_end = tags[8].last_line && (tags[8].word == 3'd7) && (column == 31);
        incoming[lane].word = tags[8].word;
        incoming[lane].group = tags[8].group;
      end
      incoming_count = '0;
      if (tags[8].valid) begin
        incoming_count = (tags[8].group == 4'(GROUPS - 1)) ? 4'(32 - (GROUPS - 1) * LANES) : 4'(LANES);
      end
    end

    always_comb begin
      joined = '0;
      for (int count = 0; count <= PENDING; count++) begin
        if (pending_count == 4'(count)) begin
          for (int index = 0; index < count; index++) begin
            joined[index] = pending[index];
          end
          for (int lane = 0; lane < LANES; lane++) begin
            joined[count + lane] = incoming[lane];
          end
        end
      end
      total = 5'(pending_count) + 5'(incoming_count);
      emit = (total >= 5'd4);
    end

    always_ff @(posedge unit_clk) begin
      if (reset) begin
        res_valid <= 1'b0;
        pending_count <= '0;
      end else begin
        res_valid <= emit;
        pending_count <= emit ? 4'(total - 5'd4) : 4'(total);
      end
      for (int index = 0; index < PENDING; index++) begin
        pending[index] <= emit ? joined[index + 4] : joined[index];
      end
      res_data <= {joined[3].result, joined[2].result, joined[1].result, joined[0].result};
      res_last <= joined[3].line_end;
      res_user <= {joined[3].frame_end, joined[0].frame_start};
    end

    always_ff @(posedge unit_clk) begin
      beat_word <= joined[0].word;
      beat_group <= joined[0].group;
    end

    pending_room : assert property (@(posedge unit_clk) disable iff (reset)
      total <= 5'(PENDING + 4));
  end

  // Stages from the test read to res_*: store read, read register, lane
  // select, delay, median, difference, beat register. A beat is in res_* nine
  // cycles after the lane select of its group in the resamplers, and the read
  // that serves the group comes between two cycles after and one cycle before
  // that lane select. The worst case at LANES = 4 is group 7 from the read at
  // slot 6: 10 cycles, within the limit of 11.
  localparam int READ_TO_BEAT = 11;

  function automatic logic [3:0] serving_slot(input logic [3:0] group);
    int slot;
    slot = int'(group) - int'(group) % 2 + 2;
    return 4'((slot < LAST_READ_SLOT) ? slot : LAST_READ_SLOT);
  endfunction

  logic [READ_TO_BEAT:1][7:0] read_history;
  logic                       read_found;

  always_ff @(posedge unit_clk) begin
    read_history <= {read_history[READ_TO_BEAT-1:1], test_rd, tags[0].word, tags[0].group};
  end

  always_comb begin
    read_found = 1'b0;
    for (int age = 1; age <= READ_TO_BEAT; age++) begin
      if (read_history[age] == {1'b1, beat_word, serving_slot(beat_group)}) begin
        read_found = 1'b1;
      end
    end
  end

  read_to_beat_latency : assert property (@(posedge unit_clk) disable iff (reset)
    res_valid |-> read_found);

endmodule
