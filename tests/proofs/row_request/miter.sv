// Row fetch and line store against the row fetch whose request flag is set during reset
module row_request_miter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                room,
  input  logic                go_in,
  input  logic                band_in,
  input  dce_pkg::line_info_t out_in,
  input  dce_pkg::line_info_t next_in,
  input  dce_pkg::line_info_t prefetch_in,
  input  logic [1:0]          phase_in,
  input  logic [511:0]        shifts,
  input  logic                moment_rd,
  input  logic [7:0]          moment_addr,
  input  logic                wr_valid,
  input  logic [7:0]          wr_addr,
  input  logic [255:0]        wr_data,
  input  logic [255:0]        shared_data,
  input  logic [255:0]        original_data,
  input  logic [255:0]        mutant_data,
  output logic                reset_due,
  output logic                cleared
);

  localparam int WP = 8;

  localparam logic [2:0] RAMP = 3'd0;
  localparam logic [2:0] PREFETCH_0 = 3'd1;
  localparam logic [2:0] PREFETCH_3 = 3'd4;
  localparam logic [2:0] FIRST_LINE = 3'd5;
  localparam logic [2:0] SETTLED = 3'd6;

  logic [1:0] cycles = 2'd0;

  assign reset_due = cycles < 2'd2;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  // Reset and stop, registered as the control does
  logic reset = 1'b0;
  logic run_next = 1'b0;
  logic run = 1'b0;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
    run_next <= room;
    run <= run_next;
  end

  // Schedule after reset
  // Reset drops every frame, so the first output line after it is line 0 of
  // a frame, which starts a band. Before it come any number of periods without
  // row fetch work, then the band prefetch in four running periods with
  // phases 0 to 3, the last of which also fetches pair 0 of line 0 as its
  // next line. Waiting periods may fall anywhere in between. Once line 0 is
  // out, every line descriptor is free.
  logic [3:0] slot;
  logic [2:0] word;
  logic go;
  logic last_go;
  dce_pkg::line_info_t out_info;
  dce_pkg::line_info_t next_info;
  dce_pkg::line_info_t prefetch_info;
  logic [1:0] phase;
  logic [2:0] stage;
  logic [2:0] stage_next;
  logic period_end;
  logic quiet = 1'b1;
  logic pick;

  assign period_end = (slot == 4'(WP - 1)) && (word == 3'd7);

  always_comb begin
    if (stage == RAMP) begin
      stage_next = band_in ? PREFETCH_0 : RAMP;
    end else if (stage == SETTLED) begin
      stage_next = SETTLED;
    end else begin
      stage_next = stage + 3'd1;
    end
  end

  function automatic dce_pkg::line_info_t band_line(input dce_pkg::line_info_t info);
    dce_pkg::line_info_t line;
    line = info;
    line.valid = 1'b1;
    line.band_first = 1'b1;
    return line;
  endfunction

  function automatic dce_pkg::line_info_t valid_line(input dce_pkg::line_info_t info);
    dce_pkg::line_info_t line;
    line = info;
    line.valid = 1'b1;
    return line;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
      word <= '0;
      go <= 1'b0;
      last_go <= 1'b0;
      out_info <= '0;
      next_info <= '0;
      prefetch_info <= '0;
      phase <= '0;
      stage <= RAMP;
      quiet <= 1'b1;
    end else if (run) begin
      if (slot == 4'(WP - 1)) begin
        slot <= '0;
        word <= word + 3'd1;
      end else begin
        slot <= slot + 4'd1;
      end
      if (period_end) begin
        go <= go_in;
        last_go <= go;
        out_info <= '0;
        next_info <= '0;
        prefetch_info <= '0;
        phase <= '0;
        if (go_in) begin
          stage <= stage_next;
          quiet <= 1'b0;
          if (stage_next >= PREFETCH_0 && stage_next <= PREFETCH_3) begin
            prefetch_info <= band_line(prefetch_in);
            phase <= 2'(stage_next - PREFETCH_0);
          end
          if (stage_next == PREFETCH_3) begin
            next_info <= valid_line(next_in);
          end
          if (stage_next == FIRST_LINE) begin
            out_info <= band_line(out_in);
            next_info <= valid_line(next_in);
          end
          if (stage_next == SETTLED) begin
            out_info <= out_in;
            next_info <= next_in;
            prefetch_info <= prefetch_in;
            phase <= phase_in;
          end
        end
      end
    end
  end

  // Running edges since reset, up to seven. The lanes pick from the rows in
  // the cycle after the slot of their group.
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (reset) begin
      cleared <= 1'b1;
      settle <= '0;
      pick <= 1'b0;
    end else if (run) begin
      cleared <= 1'b0;
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end
      pick <= go && out_info.valid;
    end
  end

  // Both row fetches and their stores
  // These are reference B's. Reference A's row fetch differs only in which
  // line limits it takes from a descriptor, and those are free here.
  logic                  rd [2];
  logic [7:0]            addr [2];
  logic [255:0]          read_data [2];
  logic [1:0][16:0][7:0] lower_rows [2];
  logic [1:0][4:0]       fraction_x [2];
  logic [1:0][4:0]       fraction_y [2];
  logic [1:0][16:0][7:0] upper_rows [2];
  logic                  grant [2];
  logic [255:0]          store_data [2];

  dce_row_fetch #(.LANES(4), .REFERENCE_B(1'b1)) original (
    .clk              (clk),
    .run              (run),
    .reset            (reset),
    .scan_en          (1'b0),
    .nx_slot          (slot),
    .nx_word          (word),
    .nx_go            (go),
    .nx_out_info      (out_info),
    .nx_next_info     (next_info),
    .nx_prefetch_info (prefetch_info),
    .nx_prefetch_phase(phase),
    .shifts           (shifts),
    .rd               (rd[0]),
    .addr             (addr[0]),
    .rd_data          (read_data[0]),
    .lower_rows       (lower_rows[0]),
    .fraction_x       (fraction_x[0]),
    .fraction_y       (fraction_y[0]),
    .upper_rows       (upper_rows[0])
  );

  dce_row_fetch_mutant #(.LANES(4), .REFERENCE_B(1'b1)) mutant (
    .clk              (clk),
    .run              (run),
    .reset            (reset),
    .scan_en          (1'b0),
    .nx_slot          (slot),
    .nx_word          (word),
    .nx_go            (go),
    .nx_out_info      (out_info),
    .nx_next_info     (next_info),
    .nx_prefetch_info (prefetch_info),
    .nx_prefetch_phase(phase),
    .shifts           (shifts),
    .rd               (rd[1]),
    .addr             (addr[1]),
    .rd_data          (read_data[1]),
    .lower_rows       (lower_rows[1]),
    .fraction_x       (fraction_x[1]),
    .fraction_y       (fraction_y[1]),
    .upper_rows       (upper_rows[1])
  );

  dce_line_store original_store (
    .clk     (clk),
    .rst_n   (rst_n),
    .run_next(run_next),
    .scan_en (1'b0),
    .rd0     (moment_rd),
    .addr0   (moment_addr),
    .rd1     (rd[0]),
    .addr1   (addr[0]),
    .wr_valid(wr_valid),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_grant(grant[0]),
    .rd_data (store_data[0])
  );

  dce_line_store mutant_store (
    .clk     (clk),
    .rst_n   (rst_n),
    .run_next(run_next),
    .scan_en (1'b0),
    .rd0     (moment_rd),
    .addr0   (moment_addr),
    .rd1     (rd[1]),
    .addr1   (addr[1]),
    .wr_valid(wr_valid),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_grant(grant[1]),
    .rd_data (store_data[1])
  );

  // Store contents
  // Both stores take the same writes (asserted below), so they hold the same
  // words. A store access that is the same in both copies returns the same
  // free word, and any other access a free word of its own.
  logic same_access;

  assign same_access = (original_store.read == mutant_store.read) && (grant[0] == grant[1])
                    && (original_store.address == mutant_store.address);

  always_ff @(posedge clk) begin
    if (original_store.run || original_store.reset) begin
      read_data[0] <= same_access ? shared_data : original_data;
      read_data[1] <= same_access ? shared_data : mutant_data;
    end
  end

  // Nothing that the engine reads differs
  // The store grants the same writes at the same address, a moment read meets
  // the same access, and the lanes pick the same rows. The free inputs change
  // with the falling edge, so their checks are made while the clock is low.
  always_comb begin
    if (!clk) begin
      assert (grant[0] == grant[1]);
      if (grant[0]) begin
        assert (original_store.address == mutant_store.address);
      end
      if (moment_rd) begin
        assert (same_access);
      end
    end
    if (pick) begin
      assert (lower_rows[0] == lower_rows[1] && upper_rows[0] == upper_rows[1]);
      assert (fraction_x[0] == fraction_x[1] && fraction_y[0] == fraction_y[1]);
    end
  end

  // Registers that may still differ
  // Each flag is set by reset and follows the original's writes: a capture
  // clears its window segment, and an aligned or shifted row takes the flags
  // of what it is made from. Patch 0 clamps its first columns to pixel 3, so
  // its alignment never reads segment 0. The mutant's extra read, capture and
  // alignment all fall before the first running period, while every flag is
  // still set.
  logic [1:0][2:0] window_open = '1;
  logic            odd_open = 1'b1;
  logic            staging_open = 1'b1;
  logic            prefetch_even_open = 1'b1;
  logic [7:0]      prefetch_open = '1;
  logic            current_open = 1'b1;
  logic [6:0]      delay_open = '1;
  logic            upper_open = 1'b1;
  logic [2:0]      source_windows;
  logic            source_open;
  logic            aligned_open;

  always_comb begin
    source_windows = (original.align_tag.prefetch && !original.word_end) ? window_open[1] : window_open[0];
    source_open = (source_windows[0] && !original.source_start) || source_windows[1] || source_windows[2];
    aligned_open = source_open || (original.word_end && odd_open);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_open <= '1;
      odd_open <= 1'b1;
      staging_open <= 1'b1;
      prefetch_even_open <= 1'b1;
      prefetch_open <= '1;
      current_open <= 1'b1;
      delay_open <= '1;
      upper_open <= 1'b1;
    end else if (run) begin
      for (int set = 0; set < 2; set++) begin
        for (int segment = 0; segment < 3; segment++) begin
          if (original.capture_valid && (original.capture_tag.prefetch == (set == 1))
              && original.segment_write[segment]) begin
            window_open[set][segment] <= 1'b0;
          end
        end
      end
      if (original.align_valid && !original.align_tag.prefetch) begin
        if (original.align_tag.odd) begin
          odd_open <= 1'b0;
        end else begin
          staging_open <= aligned_open;
        end
      end
      if (original.align_valid && original.align_tag.prefetch && !original.align_tag.odd) begin
        prefetch_even_open <= aligned_open;
      end
      if (original.prefetch_fill || original.prefetch_use) begin
        prefetch_open <= {prefetch_open[6:0], aligned_open || prefetch_even_open};
      end
      if (original.word_start) begin
        current_open <= aligned_open || staging_open;
        delay_open <= {delay_open[5:0], current_open};
        upper_open <= out_info.band_first ? prefetch_open[7] : delay_open[6];
      end
    end
  end

  // Schedule state
  // A fetch takes its line at slot 3 of each running word period, the out
  // line before word period 6 and the next line from then on. Before slot 3
  // of word period 0, and in a waiting period, it still holds the next line
  // of the last running period.
  logic fetch_valid;

  always_comb begin
    if (go && (word != 3'd0 || slot > 4'd3)) begin
      if (slot > 4'd3) begin
        fetch_valid = (word >= 3'd6) ? next_info.valid : out_info.valid;
      end else begin
        fetch_valid = (word >= 3'd7) ? next_info.valid : out_info.valid;
      end
    end else if (go) begin
      fetch_valid = (stage == FIRST_LINE);
    end else begin
      fetch_valid = (stage == PREFETCH_3) || (stage == FIRST_LINE);
    end
  end

  // Read pipeline of the original
  // From the first, second and third running edge after reset, the ahead,
  // selected and planned stages hold the reads of two, one and no cycles
  // ahead, decoded from the counters as the row fetch does it. Their line is
  // valid as the fetch line or the prefetch line is, because neither changes
  // between the stages.
  typedef struct packed {
    logic       fetch;
    logic       prefetch;
    logic [2:0] pair;
    logic [1:0] step;
  } read_t;

  read_t      read_ahead;
  read_t      read_selected;
  read_t      read_planned;

  function automatic read_t read_at(input logic [2:0] now_word, input logic [3:0] now_slot, input int ahead,
                                    input logic [1:0] now_phase);
    read_t read;
    logic [2:0] at_word;
    logic [3:0] at_slot;
    if (int'(now_slot) + ahead >= WP) begin
      at_word = now_word + 3'd1;
      at_slot = 4'(int'(now_slot) + ahead - WP);
    end else begin
      at_word = now_word;
      at_slot = 4'(int'(now_slot) + ahead);
    end
    read.fetch = (at_slot < 4'd4);
    read.prefetch = (at_slot == 4'd6);
    read.pair = read.fetch ? at_word + 3'd1 : {now_phase, at_word[2]};
    read.step = read.fetch ? at_slot[1:0] : at_word[1:0];
    return read;
  endfunction

  always_comb begin
    read_ahead = read_at(word, slot, 2, phase);
    read_selected = read_at(word, slot, 1, phase);
    read_planned = read_at(word, slot, 0, phase);
  end

  // Reads one to three cycles back, as the read flag, the capture and the
  // alignment see them. Only a prefetch read at slot 6 of the last word period
  // reaches back into the period before.
  typedef struct packed {
    logic prefetch;
    logic odd;
    logic strip_start;
    logic strip_end;
    logic first;
    logic last;
  } issued_tag_t;

  logic [2:0]  previous_stage;
  logic        issued [1:3];
  issued_tag_t issued_tag [1:3];

  always_comb begin
    if (!go) begin
      previous_stage = stage;
    end else if (stage == RAMP || stage == PREFETCH_0) begin
      previous_stage = RAMP;
    end else begin
      previous_stage = stage - 3'd1;
    end
    for (int back = 1; back <= 3; back++) begin
      logic [2:0] at_word;
      logic [3:0] at_slot;
      logic [2:0] pair;
      logic [1:0] step;
      logic       valid;
      at_word = (int'(slot) >= back) ? word : word - 3'd1;
      at_slot = 4'((int'(slot) - back + WP) % WP);
      pair = (at_slot < 4'd4) ? at_word + 3'd1 : {phase, at_word[2]};
      step = (at_slot < 4'd4) ? at_slot[1:0] : at_word[1:0];
      if (at_slot < 4'd4) begin
        valid = go && ((at_word == 3'd0) ? (stage == FIRST_LINE) : ((at_word == 3'd7) ? next_info.valid : out_info.valid));
      end else if (at_slot == 4'd6 && (int'(slot) >= back || word != 3'd0)) begin
        valid = go && prefetch_info.valid;
      end else if (at_slot == 4'd6) begin
        pair = {2'(previous_stage - PREFETCH_0), 1'b1};
        valid = last_go && previous_stage >= PREFETCH_0 && previous_stage <= PREFETCH_3;
      end else begin
        valid = 1'b0;
      end
      issued[back] = valid && !(((pair == 3'd0) && step == 2'd0) || ((pair == 3'd7) && step == 2'd3));
      issued_tag[back].prefetch = (at_slot >= 4'd4);
      issued_tag[back].odd = step[1];
      issued_tag[back].strip_start = (pair == 3'd0) && !step[1];
      issued_tag[back].strip_end = (pair == 3'd7) && step[1];
      issued_tag[back].first = !step[0];
      issued_tag[back].last = step[0] || ((pair == 3'd7) && step == 2'd2);
    end
  end

  // Flags as the schedule clears them
  // The prefetch captures pairs 0 and 1 in phase 0, so window 1 and the even
  // prefetch row are rewritten there. Each pair fills a prefetch stage when
  // its odd row is aligned, pair 2k at slot 1 of word period 4 of phase k and
  // pair 2k+1 at slot 1 of word period 0 of the period after it, running or
  // not. Pair 7 skips its last read and fills at word period 7 of phase 3,
  // which also fetches pair 0 of line 0 into window 0, staging and the odd
  // tags. Line 0 then refills the current rows and the delay, one stage per
  // word period, and takes its upper rows from the prefetch stages.
  function automatic logic passed(input logic [2:0] at_word, input logic [3:0] at_slot, input logic [2:0] now_word,
                                  input logic [3:0] now_slot);
    return (now_word > at_word) || (now_word == at_word && now_slot > at_slot);
  endfunction

  logic [2:0] prefetch_phase;
  logic [3:0] fills;
  logic [3:0] line_starts;

  always_comb begin
    prefetch_phase = stage - PREFETCH_0;
    fills = '0;
    if (stage >= PREFETCH_0 && stage <= PREFETCH_3) begin
      if (go) begin
        if (prefetch_phase != 3'd0) begin
          fills = last_go ? 4'(2 * prefetch_phase - 1) + 4'(passed(3'd0, 4'd1, word, slot)) : 4'(2 * prefetch_phase);
        end
        fills = fills + 4'(passed(3'd4, 4'd1, word, slot));
        if (stage == PREFETCH_3) begin
          fills = fills + 4'(passed(3'd7, 4'd1, word, slot));
        end
      end else if (stage == PREFETCH_3) begin
        fills = 4'd8;
      end else begin
        fills = last_go ? 4'(2 * prefetch_phase + 1) + 4'(passed(3'd0, 4'd1, word, slot)) : 4'(2 * prefetch_phase + 2);
      end
    end else if (stage >= FIRST_LINE) begin
      fills = 4'd8;
    end
    line_starts = 4'(word) + 4'(slot != 4'd0);
  end

  // Lemmas for the induction, left out of the bounded run that must fail
`ifndef OUTPUTS_ONLY
  // Registers that the mutation cannot reach are equal in both copies
  always_comb begin
    assert (original.prefetch_line == mutant.prefetch_line && original.prefetch_hi == mutant.prefetch_hi);
    assert (original.next_fetch_line == mutant.next_fetch_line);
    assert (original.ahead_fetch == mutant.ahead_fetch && original.ahead_prefetch == mutant.ahead_prefetch);
    assert (original.ahead_pair == mutant.ahead_pair && original.ahead_step == mutant.ahead_step);
    assert (original.selected_fetch == mutant.selected_fetch && original.selected_prefetch == mutant.selected_prefetch);
    assert (original.selected_pair == mutant.selected_pair && original.selected_step == mutant.selected_step);
    assert (original.selected_valid == mutant.selected_valid && original.selected_base5 == mutant.selected_base5);
    assert (original.selected_line == mutant.selected_line && original.selected_lo == mutant.selected_lo);
    assert (original.selected_shift == mutant.selected_shift);
    assert (original.planned_fetch == mutant.planned_fetch && original.planned_prefetch == mutant.planned_prefetch);
    assert (original.planned_valid == mutant.planned_valid && original.planned == mutant.planned);
    assert (original.planned_target == mutant.planned_target && original.planned_below == mutant.planned_below);
    assert (original.planned_above == mutant.planned_above && original.planned_base5 == mutant.planned_base5);
    assert (original.slot_target == mutant.slot_target && original.slot_lo == mutant.slot_lo);
    assert (original.slot_hi == mutant.slot_hi && original.planned_tag == mutant.planned_tag);
    assert (original.addr == mutant.addr && original.request_tag == mutant.request_tag);
    assert (original.request_first == mutant.request_first && original.request_last == mutant.request_last);
    assert (original.capture_tag == mutant.capture_tag && original.capture_first == mutant.capture_first);
    assert (original.capture_last == mutant.capture_last && original.align_tag == mutant.align_tag);
    assert (original.word_end == mutant.word_end);
    assert (original_store.reset == reset && mutant_store.reset == reset);
    assert (original_store.run == run && mutant_store.run == run);
  end

  // The mutant's extra work comes before the first running period
  always_comb begin
    if (rd[0] != rd[1]) begin
      assert (cleared && rd[1]);
    end
    if (original.capture_valid != mutant.capture_valid) begin
      assert (quiet && settle == 3'd1 && mutant.capture_valid);
    end
    if (original.align_valid != mutant.align_valid) begin
      assert (quiet && settle == 3'd2 && mutant.align_valid);
    end
    if (read_data[0] != read_data[1]) begin
      assert (quiet && settle <= 3'd1);
    end
    if (cleared) begin
      assert (quiet && settle == 3'd0);
    end
    if (quiet) begin
      assert (!go && stage == RAMP);
      assert (!rd[0] && !original.capture_valid && !original.align_valid);
      assert (window_open == '1 && odd_open && staging_open && prefetch_even_open && prefetch_open == '1);
    end
  end

  // A register group whose flag is clear is equal in both copies
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      if (!window_open[set][0]) begin
        assert (original.window[set][2:0] == mutant.window[set][2:0]);
      end
      if (!window_open[set][1]) begin
        assert (original.window[set][18:3] == mutant.window[set][18:3]);
      end
      if (!window_open[set][2]) begin
        assert (original.window[set][22:19] == mutant.window[set][22:19]);
      end
    end
    if (!odd_open) begin
      assert (original.odd_ix == mutant.odd_ix && original.odd_strip_end == mutant.odd_strip_end);
      assert (original.odd_fx == mutant.odd_fx && original.odd_fy == mutant.odd_fy);
    end
    if (!staging_open) begin
      assert (original.staging_row == mutant.staging_row);
      assert (original.staging_fx == mutant.staging_fx && original.staging_fy == mutant.staging_fy);
    end
    if (!prefetch_even_open) begin
      assert (original.prefetch_even == mutant.prefetch_even);
    end
    for (int stage_index = 0; stage_index < 8; stage_index++) begin
      if (!prefetch_open[stage_index]) begin
        assert (original.prefetch_rows[stage_index] == mutant.prefetch_rows[stage_index]);
      end
    end
    if (!current_open) begin
      assert (original.current_rows == mutant.current_rows);
      assert (original.current_fx == mutant.current_fx && original.current_fy == mutant.current_fy);
    end
    for (int stage_index = 0; stage_index < 7; stage_index++) begin
      if (!delay_open[stage_index]) begin
        assert (original.delay_rows[stage_index] == mutant.delay_rows[stage_index]);
      end
    end
    if (!upper_open) begin
      assert (original.upper_rows_held == mutant.upper_rows_held);
    end
  end

  // Line descriptors and the fetch line as scheduled
  always_comb begin
    assert (slot < 4'(WP) && stage <= SETTLED);
    if (!go) begin
      assert (out_info == '0 && next_info == '0 && prefetch_info == '0 && phase == '0);
    end else if (stage != SETTLED) begin
      if (stage == FIRST_LINE) begin
        assert (out_info.valid && out_info.band_first);
      end else begin
        assert (out_info == '0);
      end
      if (stage == PREFETCH_3 || stage == FIRST_LINE) begin
        assert (next_info.valid);
      end else begin
        assert (next_info == '0);
      end
      if (stage >= PREFETCH_0 && stage <= PREFETCH_3) begin
        assert (prefetch_info.valid && phase == 2'(stage - PREFETCH_0));
      end else begin
        assert (prefetch_info == '0 && phase == '0);
      end
    end
    if (stage != SETTLED) begin
      assert (original.next_fetch_line.valid == fetch_valid);
    end
  end

  // Read pipeline as decoded
  always_comb begin
    assert (settle == 3'd7 || (quiet && word == 3'd0 && slot == 4'(settle)));
    if (settle >= 3'd1) begin
      assert (original.word_end == (slot == 4'd0));
      assert (original.ahead_fetch == read_ahead.fetch && original.ahead_prefetch == read_ahead.prefetch);
      assert (original.ahead_pair == read_ahead.pair && original.ahead_step == read_ahead.step);
    end
    if (settle >= 3'd2) begin
      assert (original.selected_fetch == read_selected.fetch);
      assert (original.selected_prefetch == read_selected.prefetch);
      assert (original.selected_pair == read_selected.pair && original.selected_step == read_selected.step);
    end
    if (settle >= 3'd3) begin
      assert (original.planned_fetch == read_planned.fetch);
      assert (original.planned_prefetch == read_planned.prefetch);
      assert (original.planned.word == read_planned.pair - 3'd1 + 3'(read_planned.step[0]) + 3'(read_planned.step[1]));
      assert (original.planned.first == !read_planned.step[0]);
      assert (original.planned.skip == (((read_planned.pair == 3'd0) && read_planned.step == 2'd0)
                                         || ((read_planned.pair == 3'd7) && read_planned.step == 2'd3)));
      assert (original.planned.last == (read_planned.step[0] || ((read_planned.pair == 3'd7) && read_planned.step == 2'd2)));
      assert (original.planned_tag.prefetch == !read_planned.fetch);
      assert (original.planned_tag.odd == read_planned.step[1]);
      assert (original.planned_tag.strip_start == ((read_planned.pair == 3'd0) && !read_planned.step[1]));
      assert (original.planned_tag.strip_end == ((read_planned.pair == 3'd7) && read_planned.step[1]));
    end
    if (stage != SETTLED) begin
      if (settle >= 3'd1 && slot == 4'd0 && word == 3'd0) begin
        assert (original.prefetch_line.valid == (last_go && previous_stage >= PREFETCH_0 && previous_stage <= PREFETCH_3));
      end else if (settle >= 3'd1) begin
        assert (original.prefetch_line.valid == prefetch_info.valid);
      end
      if (settle >= 3'd2 && read_selected.fetch) begin
        assert (original.selected_valid == fetch_valid);
      end
      if (settle >= 3'd2 && read_selected.prefetch) begin
        assert (original.selected_valid == prefetch_info.valid);
      end
      if (settle >= 3'd3 && read_planned.fetch) begin
        assert (original.planned_valid == fetch_valid);
      end
      if (settle >= 3'd3 && read_planned.prefetch) begin
        assert (original.planned_valid == prefetch_info.valid);
      end
      if (settle >= 3'd4) begin
        assert (rd[0] == issued[1]);
        if (issued[1]) begin
          assert (original.request_tag.prefetch == issued_tag[1].prefetch && original.request_tag.odd == issued_tag[1].odd);
          assert (original.request_tag.strip_start == issued_tag[1].strip_start);
          assert (original.request_tag.strip_end == issued_tag[1].strip_end);
          assert (original.request_first == issued_tag[1].first && original.request_last == issued_tag[1].last);
        end
      end
      if (settle >= 3'd5) begin
        assert (original.capture_valid == issued[2]);
        if (issued[2]) begin
          assert (original.capture_tag.prefetch == issued_tag[2].prefetch && original.capture_tag.odd == issued_tag[2].odd);
          assert (original.capture_tag.strip_start == issued_tag[2].strip_start);
          assert (original.capture_tag.strip_end == issued_tag[2].strip_end);
          assert (original.capture_first == issued_tag[2].first && original.capture_last == issued_tag[2].last);
        end
      end
      if (settle >= 3'd6) begin
        assert (original.align_valid == (issued[3] && issued_tag[3].last));
        if (issued[3] && issued_tag[3].last) begin
          assert (original.align_tag.prefetch == issued_tag[3].prefetch && original.align_tag.odd == issued_tag[3].odd);
          assert (original.align_tag.strip_start == issued_tag[3].strip_start);
          assert (original.align_tag.strip_end == issued_tag[3].strip_end);
        end
      end
    end
  end

  // Flags as scheduled
  always_comb begin
    assert (prefetch_open == (8'hFF << fills));
    if (stage == RAMP) begin
      assert (window_open[1] == '1 && prefetch_even_open);
    end else if (stage == PREFETCH_0 && go) begin
      assert (window_open[1][0] == !passed(3'd3, 4'd0, word, slot));
      assert (window_open[1][1] == !passed(3'd2, 4'd0, word, slot));
      assert (window_open[1][2] == !passed(3'd2, 4'd0, word, slot));
      assert (prefetch_even_open == !passed(3'd2, 4'd1, word, slot));
    end else begin
      assert (window_open[1] == '0 && !prefetch_even_open);
    end
    if (stage < PREFETCH_3) begin
      assert (window_open[0] == '1 && odd_open && staging_open);
    end else if (stage == PREFETCH_3 && go) begin
      assert (window_open[0][0] == !passed(3'd7, 4'd4, word, slot));
      assert (window_open[0][1] == !passed(3'd7, 4'd3, word, slot));
      assert (window_open[0][2] == !passed(3'd7, 4'd3, word, slot));
      assert (staging_open == !passed(3'd7, 4'd4, word, slot));
      assert (odd_open == !passed(3'd7, 4'd6, word, slot));
    end else begin
      assert (window_open[0] == '0 && !odd_open && !staging_open);
    end
    if (stage < FIRST_LINE) begin
      assert (current_open && delay_open == '1 && upper_open);
    end else if (stage == FIRST_LINE && go) begin
      assert (current_open == (line_starts == 4'd0) && upper_open == (line_starts == 4'd0));
      assert (delay_open == ((line_starts == 4'd0) ? 7'h7F : (7'h7F << (line_starts - 4'd1))));
    end else begin
      assert (!current_open && delay_open == '0 && !upper_open);
    end
  end

  // Line 0 is picked from equal rows
  always_comb begin
    if (pick) begin
      assert (!current_open && !upper_open);
    end
  end

`endif

  // The mutant reads in reset, and its extra capture and alignment reach a
  // window and a row register
  always_comb begin
    cover (rd[0] != rd[1]);
    cover (original.window != mutant.window);
    cover (original.prefetch_rows != mutant.prefetch_rows || original.prefetch_even != mutant.prefetch_even
           || original.staging_row != mutant.staging_row || original.odd_ix != mutant.odd_ix);
  end

endmodule
