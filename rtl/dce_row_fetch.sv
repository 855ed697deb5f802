// Row fetch and row store of one reference. In every word period we read the
// lower rows of the next patch pair, align each by its patch's integer shift and
// hold the pair for the lane selects of its own word period. The pair then runs
// through an eight-stage delay and comes back as the upper rows one line later,
// except on the first line of a band, which takes its upper rows from a second
// set of stages filled by the band prefetch.
module dce_row_fetch #(
  parameter int LANES       = dce_pkg::LANES_BUILT,
  parameter bit REFERENCE_B = 1'b0
) (
  input  logic                  clk,
  input  logic                  run,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [3:0]            nx_slot,
  input  logic [2:0]            nx_word,
  input  logic                  nx_go,
  // Each stage uses only some fields of the line descriptors
  /* verilator lint_off UNUSEDSIGNAL */
  input  dce_pkg::line_info_t   nx_out_info,
  input  dce_pkg::line_info_t   nx_next_info,
  input  dce_pkg::line_info_t   nx_prefetch_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]            nx_prefetch_phase,
  input  logic [511:0]          shifts,
  output logic                  rd,
  output logic [7:0]            addr,
  input  logic [255:0]          rd_data,
  output logic [1:0][16:0][7:0] lower_rows,
  output logic [1:0][4:0]       fraction_x,
  output logic [1:0][4:0]       fraction_y,
  output logic [1:0][16:0][7:0] upper_rows
);

  localparam int WP = dce_pkg::word_period(LANES);

  typedef logic [16:0][7:0] patch_row_t;
  typedef logic [1:0][16:0][7:0] pair_rows_t;

  typedef struct packed {
    logic [2:0] word;
    logic       first;
    logic       last;
    logic       skip;
  } read_plan_t;

  typedef struct packed {
    logic              prefetch;
    logic              odd;
    logic signed [2:0] ix;
    logic              strip_start;
    logic              strip_end;
    logic [4:0]        fx;
    logic [4:0]        fy;
  } fetch_tag_t;

  // Steps 0 and 1 read words P-1 and P for the even patch of pair P, steps 2
  // and 3 words P and P+1 for the odd patch. Patch 0 never needs word -1 and
  // patch 15 never needs word 8, because their columns clamp into the strip.
  // We skip those reads and align patch 15 from its first word, so the last
  // prefetched pair is in place before the first line of its band starts.
  function automatic read_plan_t plan_read(input logic [2:0] pair, input logic [1:0] step);
    read_plan_t plan;
    logic       strip_start;
    logic       strip_end;
    strip_start = (pair == 3'd0) && !step[1];
    strip_end = (pair == 3'd7) && step[1];
    plan.word = pair - 3'd1 + 3'(step[0]) + 3'(step[1]);
    plan.first = !step[0];
    plan.skip = (strip_start && step == 2'd0) || (strip_end && step == 2'd3);
    plan.last = step[0] || (strip_end && step == 2'd2);
    return plan;
  endfunction

  logic unit_clk;

  dce_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // Shift tables as [bank][patch] of {v, u}
  logic [1:0][15:0][15:0] shift_table;

  assign shift_table = shifts;

  // Registered line descriptors
  typedef struct packed {
    logic        valid;
    logic [4:0]  base5;
    logic [11:0] line;
    logic        bank;
    logic [11:0] lo;
  } fetch_line_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic fetch_line_t fetch_line(input dce_pkg::line_info_t info);
    fetch_line_t result;
    result.valid = info.valid;
    result.base5 = info.base5;
    result.line = info.line;
    result.bank = info.bank;
    result.lo = REFERENCE_B ? info.lo_b : info.lo_a;
    return result;
  endfunction

  function automatic logic [11:0] line_hi(input dce_pkg::line_info_t info);
    return REFERENCE_B ? info.hi_b : info.hi_a;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The line fetched in the next word period, taken at slot 3 of a running
  // word period. Word periods 6 and 7 take the next line, which is also the out
  // line of the next running period, so a waiting period in between does not
  // matter. Its hi is left out, because hi can change at the next period start.
  fetch_line_t prefetch_line;
  logic [11:0] prefetch_hi;
  fetch_line_t next_fetch_line;

  always_ff @(posedge unit_clk) begin
    prefetch_line <= fetch_line(nx_prefetch_info);
    prefetch_hi <= line_hi(nx_prefetch_info);
    if (nx_go && (nx_slot == 4'd3)) begin
      next_fetch_line <= fetch_line((nx_word >= 3'd6) ? nx_next_info : nx_out_info);
    end
    if (reset) begin
      next_fetch_line.valid <= 1'b0;
    end
  end

  // Request, first stage: the read three cycles ahead, its line and shift.
  // The read is decoded from the control's next slot and registered, so the
  // shift table select starts from registers.
  logic [3:0]  next_ahead_slot;
  logic [2:0]  next_ahead_word;
  logic        ahead_fetch;
  logic        ahead_prefetch;
  logic [2:0]  ahead_pair;
  logic [1:0]  ahead_step;
  fetch_line_t ahead_line;

  always_comb begin
    if (int'(nx_slot) + 3 >= WP) begin
      next_ahead_slot = 4'(int'(nx_slot) + 3 - WP);
      next_ahead_word = nx_word + 3'd1;
    end else begin
      next_ahead_slot = nx_slot + 4'd3;
      next_ahead_word = nx_word;
    end
  end

  always_ff @(posedge unit_clk) begin
    ahead_fetch <= (next_ahead_slot < 4'd4);
    ahead_prefetch <= (next_ahead_slot == 4'd6);
    if (next_ahead_slot < 4'd4) begin
      ahead_pair <= next_ahead_word + 3'd1;
      ahead_step <= next_ahead_slot[1:0];
    end else begin
      ahead_pair <= {nx_prefetch_phase, next_ahead_word[2]};
      ahead_step <= next_ahead_word[1:0];
    end
  end

  assign ahead_line = ahead_fetch ? next_fetch_line : prefetch_line;

  logic        selected_fetch;
  logic        selected_prefetch;
  logic [2:0]  selected_pair;
  logic [1:0]  selected_step;
  logic        selected_valid;
  logic [4:0]  selected_base5;
  logic [11:0] selected_line;
  logic [11:0] selected_lo;
  logic [15:0] selected_shift;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      selected_fetch <= 1'b0;
      selected_prefetch <= 1'b0;
    end else begin
      selected_fetch <= ahead_fetch;
      selected_prefetch <= ahead_prefetch;
    end
    selected_pair <= ahead_pair;
    selected_step <= ahead_step;
    selected_valid <= ahead_line.valid;
    selected_base5 <= ahead_line.base5;
    selected_line <= ahead_line.line;
    selected_lo <= ahead_line.lo;
    selected_shift <= shift_table[ahead_line.bank][{ahead_pair, ahead_step[1]}];
  end

  // Request, second stage: everything that does not depend on hi, that is the
  // target line, whether it falls below lo, and the store slots of target, lo
  // and, for the prefetch, hi
  logic signed [3:0]  selected_offset;
  logic signed [13:0] selected_target;
  fetch_tag_t         selected_tag;

  always_comb begin
    selected_offset = {selected_shift[15], selected_shift[15:13]} + (selected_fetch ? 4'sd1 : 4'sd0);
    selected_target = $signed({2'b00, selected_line}) + 14'(selected_offset);
    selected_tag.prefetch = !selected_fetch;
    selected_tag.odd = selected_step[1];
    selected_tag.ix = selected_shift[7:5];
    selected_tag.strip_start = (selected_pair == 3'd0) && !selected_step[1];
    selected_tag.strip_end = (selected_pair == 3'd7) && selected_step[1];
    selected_tag.fx = selected_shift[4:0];
    selected_tag.fy = selected_shift[12:8];
  end

  logic               planned_fetch;
  logic               planned_prefetch;
  logic               planned_valid;
  read_plan_t         planned;
  logic signed [13:0] planned_target;
  logic               planned_below;
  logic               planned_above;
  logic [4:0]         planned_base5;
  logic [4:0]         slot_target;
  logic [4:0]         slot_lo;
  logic [4:0]         slot_hi;
  fetch_tag_t         planned_tag;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      planned_fetch <= 1'b0;
      planned_prefetch <= 1'b0;
    end else begin
      planned_fetch <= selected_fetch;
      planned_prefetch <= selected_prefetch;
    end
    planned_valid <= selected_valid;
    planned <= plan_read(selected_pair, selected_step);
    planned_target <= selected_target;
    planned_below <= (selected_target < $signed({2'b00, selected_lo}));
    planned_above <= (selected_target > $signed({2'b00, prefetch_hi}));
    planned_base5 <= selected_base5;
    slot_target <= selected_base5 + selected_line[4:0] + 5'(selected_offset);
    slot_lo <= selected_base5 + selected_lo[4:0];
    slot_hi <= selected_base5 + prefetch_hi[4:0];
    planned_tag <= selected_tag;
  end

  // Request, third stage. A fetch takes hi from the descriptor of its own
  // read cycle, because hi can change at a period start.
  logic [11:0] out_hi;
  logic [11:0] next_hi;
  logic        above;
  logic [4:0]  slot_above;
  logic [4:0]  store_slot;
  logic        request;

  always_comb begin
    out_hi = line_hi(nx_out_info);
    next_hi = line_hi(nx_next_info);
    above = planned_above;
    slot_above = slot_hi;
    if (planned_fetch && (nx_word == 3'd7)) begin
      above = (planned_target > $signed({2'b00, next_hi}));
      slot_above = planned_base5 + next_hi[4:0];
    end else if (planned_fetch) begin
      above = (planned_target > $signed({2'b00, out_hi}));
      slot_above = planned_base5 + out_hi[4:0];
    end
    store_slot = planned_below ? slot_lo : (above ? slot_above : slot_target);
    request = nx_go && (planned_fetch || planned_prefetch) && planned_valid && !planned.skip;
  end

  fetch_tag_t request_tag;
  logic       request_first;
  logic       request_last;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      rd <= 1'b0;
    end else begin
      rd <= request;
    end
    addr <= {store_slot, planned.word};
    request_tag <= planned_tag;
    request_first <= planned.first;
    request_last <= planned.last;
  end

  // Read register
  logic       capture_valid;
  fetch_tag_t capture_tag;
  logic       capture_first;
  logic       capture_last;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rd;
    end
    capture_tag <= request_tag;
    capture_first <= request_first;
    capture_last <= request_last;
  end

  // A patch row needs columns 16p-3 to 16p+19 of its two words. The read
  // register keeps only that window of 23 pixels, in three segments that are
  // written by the first word, by either word, and by the second word.
  logic [31:0][7:0] word_pixels;
  logic [22:0][7:0] arranged;
  logic [2:0]       segment_write;

  assign word_pixels = rd_data;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      arranged[k] = capture_tag.odd ? word_pixels[13 + k] : word_pixels[29 + k];
    end
    for (int k = 3; k < 19; k++) begin
      arranged[k] = capture_tag.odd ? word_pixels[13 + k] : word_pixels[k - 3];
    end
    for (int k = 19; k < 23; k++) begin
      arranged[k] = capture_tag.odd ? word_pixels[k - 19] : word_pixels[k - 3];
    end
  end

  assign segment_write[0] = capture_first;
  assign segment_write[1] = (capture_first == capture_tag.odd);
  assign segment_write[2] = !capture_first;

  localparam int SEGMENT_LOW [3] = '{0, 3, 19};
  localparam int SEGMENT_HIGH [3] = '{2, 18, 22};

  // Windows of the row fetch (0) and of the prefetch (1)
  wire [1:0][22:0][7:0] window;

  for (genvar set = 0; set < 2; set++) begin : g_window
    for (genvar segment = 0; segment < 3; segment++) begin : g_segment
      localparam int LOW = SEGMENT_LOW[segment];
      localparam int HIGH = SEGMENT_HIGH[segment];

      logic                    segment_clk;
      logic [HIGH-LOW:0][7:0]  pixels;

      dce_clock_gate u_gate (
        .clk        (clk),
        .enable     (run && capture_valid && (capture_tag.prefetch == (set == 1)) && segment_write[segment]),
        .test_enable(scan_en),
        .gated_clk  (segment_clk)
      );

      always_ff @(posedge segment_clk) begin
        pixels <= arranged[HIGH:LOW];
      end

      assign window[set][HIGH:LOW] = pixels;
    end
  end

  // Alignment
  // The odd patch of a pair stays in the fetch window until the next word
  // period's first capture. We keep only its tag when it arrives and align it
  // in the last slot of the word period, straight into the current rows, so
  // only the even patch needs a staging row. No other alignment falls in that
  // slot.
  logic       align_valid;
  fetch_tag_t align_tag;
  logic       word_end;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= capture_valid && capture_last;
    end
    align_tag <= capture_tag;
    word_end <= (nx_slot == 4'(WP - 1));
  end

  logic              odd_tag_clk;
  logic signed [2:0] odd_ix;
  logic              odd_strip_end;
  logic [4:0]        odd_fx;
  logic [4:0]        odd_fy;

  dce_clock_gate u_odd_tag_gate (
    .clk        (clk),
    .enable     (run && align_valid && !align_tag.prefetch && align_tag.odd),
    .test_enable(scan_en),
    .gated_clk  (odd_tag_clk)
  );

  always_ff @(posedge odd_tag_clk) begin
    odd_ix <= align_tag.ix;
    odd_strip_end <= align_tag.strip_end;
    odd_fx <= align_tag.fx;
    odd_fy <= align_tag.fy;
  end

  logic signed [2:0] source_ix;
  logic              source_start;
  logic              source_end;
  logic [22:0][7:0]  source;
  patch_row_t        aligned;

  always_comb begin
    source_ix = word_end ? odd_ix : align_tag.ix;
    source_start = !word_end && align_tag.strip_start;
    source_end = word_end ? odd_strip_end : align_tag.strip_end;
    source = (align_tag.prefetch && !word_end) ? window[1] : window[0];
    for (int i = 0; i < 17; i++) begin
      logic signed [5:0] column;
      logic [2:0]        offset;
      column = 6'($signed(source_ix)) + 6'(i);
      offset = 3'($signed(source_ix) + 3'sd3);
      if (source_start && column < 6'sd0) begin
        offset = 3'(3 - i);
      end
      if (source_end && column > 6'sd15) begin
        offset = 3'(18 - i);
      end
      aligned[i] = source[i + int'(offset)];
    end
  end

  // The kit's scan flops have only a QN output, so a register that feeds the
  // next one directly costs an inverter per bit. A register loaded straight
  // from another therefore holds its inverse. The current and upper rows, which
  // the lanes read, hold inverted pixels, so those ports are driven straight
  // from QN.

  // Staging row of the even patch
  logic       staging_clk;
  patch_row_t staging_row;
  logic [4:0] staging_fx;
  logic [4:0] staging_fy;

  dce_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (run && align_valid && !align_tag.prefetch && !align_tag.odd),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_row <= aligned;
    staging_fx <= align_tag.fx;
    staging_fy <= align_tag.fy;
  end

  // Current rows and one-line delay
  logic                       word_start;
  logic                       row_shift_clk;
  pair_rows_t                 current_rows;
  logic [1:0][4:0]            current_fx;
  logic [1:0][4:0]            current_fy;
  logic [6:0][1:0][16:0][7:0] delay_rows;

  assign word_start = nx_go && (nx_slot == 4'd0);

  dce_clock_gate u_row_shift_gate (
    .clk        (clk),
    .enable     (run && word_start),
    .test_enable(scan_en),
    .gated_clk  (row_shift_clk)
  );

  always_ff @(posedge row_shift_clk) begin
    current_rows <= ~{aligned, staging_row};
    current_fx <= ~{odd_fx, staging_fx};
    current_fy <= ~{odd_fy, staging_fy};
    delay_rows <= ~{delay_rows[5:0], current_rows};
  end

  // Prefetch rows
  logic       prefetch_even_clk;
  patch_row_t prefetch_even;

  dce_clock_gate u_prefetch_even_gate (
    .clk        (clk),
    .enable     (run && align_valid && align_tag.prefetch && !align_tag.odd),
    .test_enable(scan_en),
    .gated_clk  (prefetch_even_clk)
  );

  always_ff @(posedge prefetch_even_clk) begin
    prefetch_even <= aligned;
  end

  // Pairs shift in as the prefetch completes them and shift on at every word
  // start of the band's first line, when stage 7 moves to the upper rows.
  logic                       prefetch_fill;
  logic                       prefetch_use;
  logic                       prefetch_clk;
  logic [7:0][1:0][16:0][7:0] prefetch_rows;

  assign prefetch_fill = align_valid && align_tag.prefetch && align_tag.odd;
  assign prefetch_use = word_start && nx_out_info.valid && nx_out_info.band_first;

  dce_clock_gate u_prefetch_gate (
    .clk        (clk),
    .enable     (run && (prefetch_fill || prefetch_use)),
    .test_enable(scan_en),
    .gated_clk  (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_rows <= ~{prefetch_rows[6:0], aligned, prefetch_even};
  end

  // Upper rows
  // The last stage of the delay takes the prefetch set instead at the first
  // line of a band, so the lane selects start straight from registers.
  pair_rows_t upper_rows_held;

  always_ff @(posedge row_shift_clk) begin
    upper_rows_held <= ~(nx_out_info.band_first ? prefetch_rows[7] : delay_rows[6]);
  end

  assign lower_rows = ~current_rows;
  assign fraction_x = ~current_fx;
  assign fraction_y = ~current_fy;
  assign upper_rows = ~upper_rows_held;

`ifndef SYNTHESIS
  function automatic logic shift_in_range(input logic [15:0] shift);
    return ($signed(shift[7:0]) >= -8'sd96) && ($signed(shift[7:0]) <= 8'sd96)
        && ($signed(shift[15:8]) >= -8'sd96) && ($signed(shift[15:8]) <= 8'sd96);
  endfunction

  logic planned_in_range;

  always_ff @(posedge unit_clk) begin
    planned_in_range <= shift_in_range(selected_shift);
  end

  request_shift_range : assert property (@(posedge unit_clk) disable iff (reset)
    request |-> planned_in_range);

  prefetch_fill_or_use : assert property (@(posedge unit_clk) disable iff (reset)
    !(prefetch_fill && prefetch_use));

  odd_realign_slot_free : assert property (@(posedge unit_clk) disable iff (reset)
    !(word_end && align_valid));
`endif

endmodule
