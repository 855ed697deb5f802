// Ingest of one pixel stream. Beats of eight pixels are assembled into 32-pixel
// words in one of two word registers, and a finished word waits there until
// its line store has a cycle without a read. A reference line i is written as
// line base + i - dy, and each of its beats is shifted by dx on the way in,
// with the edge pixels of the strip repeated. Lines that fall before the frame
// are taken and dropped.
module dce_ingest #(
  parameter bit REFERENCE = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [63:0]        s_tdata,
  input  logic               s_tvalid,
  output logic               s_tready,
  input  logic [2:0]         s_tuser,
  output logic               accept,

  input  logic               start_ok,
  input  logic [15:0]        start_base,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [4:0]  start_dx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [3:0]  start_dy,
  input  logic [15:0]        room_line,

  output logic               frame_start,
  output logic               frame_done,
  output logic signed [13:0] avail,

  output logic               wr_valid,
  output logic [7:0]         wr_addr,
  output logic [255:0]       wr_data,
  input  logic               wr_grant
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    DRAIN
  } state_t;

  logic gated_clk;
  state_t state;
  state_t state_next;
  logic ready;
  logic ready_next;

  logic take;
  logic pixel;
  logic keep;
  logic line_end;
  logic [4:0] beat;
  logic [4:0] beat_index;
  logic signed [13:0] line;
  logic signed [13:0] line_now;
  logic signed [13:0] line_next;
  logic [15:0] coord;
  logic [15:0] coord_now;
  logic [15:0] coord_next;

  logic trigger;
  logic [4:0] trigger_beat;
  logic flush;
  logic flush_due;
  logic flush_due_next;
  logic [63:0] shifted;
  logic pending;
  logic pending_next;
  logic [4:0] pending_beat;
  logic signed [13:0] pending_line;
  logic [4:0] pending_coord;
  logic place;
  logic complete;

  logic [255:0] word_data [2];
  logic [2:0] word_index [2];
  logic signed [13:0] word_line [2];
  logic [4:0] word_coord [2];
  logic write_slot;
  logic read_slot;
  logic [1:0] count;
  logic [1:0] count_next;
  logic pop;

  dce_clock_gate u_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Handshake
  // The port's ready is also gated by rst_n itself, so that no beat is taken
  // in the first cycle of a reset. Inside, a beat offered in that cycle is
  // taken anyway and undone by the reset one edge later; this keeps the input
  // delay of rst_n off the whole ingest.
  assign accept = ~reset & run & ((state == IDLE) ? start_ok : ready);
  assign s_tready = rst_n & accept;
  assign take = s_tvalid & accept;
  assign frame_start = take & (state == IDLE) & s_tuser[0] & ~s_tuser[2];
  assign pixel = frame_start | (take & (state == ACTIVE) & ~s_tuser[2]);

  // Position in the frame
  assign beat_index = frame_start ? 5'd0 : beat;
  assign line_now = frame_start ? -14'(start_dy) : line;
  assign coord_now = frame_start ? start_base - 16'(start_dy) : coord;
  assign keep = pixel & ~line_now[13];
  assign line_end = pixel & (beat_index == 5'd31);
  assign line_next = line_now + 14'(line_end);
  assign coord_next = coord_now + 16'(line_end);

  always_ff @(posedge gated_clk) begin
    if (pixel) begin
      beat <= beat_index + 5'd1;
    end
    line <= line_next;
    coord <= coord_next;
  end

  // Frame state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (frame_start) begin
          state_next = ACTIVE;
        end
      end
      ACTIVE: begin
        if (line_end && s_tuser[1]) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (frame_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign frame_done = (state == DRAIN) & ~pending & ~flush_due & (count == 2'd0);

  // Beat alignment
  generate
    if (REFERENCE) begin : g_shift
      logic [2:0][63:0] window;
      logic [191:0] pixels;
      logic [4:0] offset;

      // Output beat m is taken from input beats m-1 to m+1, so it is formed
      // one beat late. A beat of the repeated first pixel goes in ahead of
      // each line, and one of the repeated last pixel after it, which costs
      // one cycle per line.
      always_ff @(posedge gated_clk) begin
        if (keep && beat_index == 5'd0) begin
          window <= {s_tdata, {8{s_tdata[7:0]}}, window[2]};
        end else if (keep) begin
          window <= {s_tdata, window[2:1]};
        end else if (flush) begin
          window <= {{8{window[2][63:56]}}, window[2:1]};
        end
        if (frame_start) begin
          offset <= 5'(start_dx + 5'sd8);
        end
      end

      assign pixels = window;
      assign shifted = pixels[{offset, 3'b000} +: 64];
      assign trigger = keep & (beat_index != 5'd0);
      assign trigger_beat = beat_index - 5'd1;
      assign flush = flush_due & place;

      always_ff @(posedge gated_clk) begin
        if (reset) begin
          flush_due <= 1'b0;
        end else begin
          flush_due <= flush_due_next;
        end
      end

      assign flush_due_next = (keep & line_end) | (flush_due & ~place);
    end else begin : g_plain
      logic [63:0] held;

      always_ff @(posedge gated_clk) begin
        if (keep) begin
          held <= s_tdata;
        end
      end

      assign shifted = held;
      assign trigger = keep;
      assign trigger_beat = beat_index;
      assign flush = 1'b0;
      assign flush_due = 1'b0;
      assign flush_due_next = 1'b0;
    end
  endgenerate

  // Word assembly
  assign place = pending & (count != 2'd2);
  assign complete = place & (pending_beat[1:0] == 2'd3);
  assign pending_next = trigger | flush | (pending & ~place);

  always_ff @(posedge gated_clk) begin
    if (trigger) begin
      pending_line <= line_now;
      pending_coord <= coord_now[4:0];
    end
    if (trigger) begin
      pending_beat <= trigger_beat;
    end else if (flush) begin
      pending_beat <= 5'd31;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (place) begin
      word_data[write_slot][64 * pending_beat[1:0] +: 64] <= shifted;
      word_index[write_slot] <= pending_beat[4:2];
      word_line[write_slot] <= pending_line;
      word_coord[write_slot] <= pending_coord;
    end
  end

  // Store write
  assign pop = wr_valid & wr_grant;
  assign count_next = count + 2'(complete) - 2'(pop);
  assign wr_valid = count != 2'd0;
  assign wr_addr = {word_coord[read_slot], word_index[read_slot]};
  assign wr_data = word_data[read_slot];

  // Next beat
  // A beat is allowed when the beat that it completes can be placed in a word
  // and its line is within the room that the control gives.
  assign ready_next = (state_next == ACTIVE)
                    & ~(pending_next & (count_next == 2'd2))
                    & ~flush_due_next
                    & (line_next[13] | ($signed(room_line - coord_next) >= 0));

  // Control state
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
      ready <= 1'b0;
      pending <= 1'b0;
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      avail <= -14'sd1;
    end else begin
      state <= state_next;
      ready <= ready_next;
      pending <= pending_next;
      count <= count_next;
      if (complete) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      if (frame_start) begin
        avail <= -14'sd1;
      end else if (pop && word_index[read_slot] == 3'd7) begin
        avail <= word_line[read_slot];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!((trigger || flush) && pending && !place))
        else $error("ingest: beat completed while the previous one waits");
      assert (!(frame_start && (count != 2'd0 || pending)))
        else $error("ingest: frame started with writes outstanding");
    end
  end
`endif

endmodule
