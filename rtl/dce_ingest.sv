// Ingest of one pixel stream. Beats of eight pixels are collected into 32-pixel
// words, which wait in a two-word queue until their line store has a cycle
// without a read. A reference line i is written as line base + i - dy and
// shifted by dx as its words are formed, with the edge pixels of the strip
// repeated, and lines that fall before the frame are taken and dropped.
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

  input  logic               start_ok,
  input  logic [15:0]        start_base,
  input  logic signed [4:0]  start_dx,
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
  logic [2:0] trigger_word;
  logic [255:0] formed;
  logic pending;
  logic pending_next;
  logic [2:0] pending_word;
  logic signed [13:0] pending_line;
  logic [4:0] pending_coord;

  logic [255:0] queue_data [2];
  logic [2:0] queue_word [2];
  logic signed [13:0] queue_line [2];
  logic [4:0] queue_coord [2];
  logic write_slot;
  logic read_slot;
  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic pop;

  dce_clock_gate u_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Handshake
  assign s_tready = rst_n & ~reset & run & ((state == IDLE) ? start_ok : ready);
  assign take = s_tvalid & s_tready;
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

  assign frame_done = (state == DRAIN) & ~pending & (count == 2'd0);

  // Word assembly
  generate
    if (REFERENCE) begin : g_shift
      logic [5:0][63:0] window;
      logic [383:0] shifted;
      logic [4:0] offset;

      // Beats 4k-1 to 4k+4 stand in the window when word k is formed. At the
      // line ends, a beat of repeated edge pixels is shifted in as well.
      always_ff @(posedge gated_clk) begin
        if (keep) begin
          if (beat_index == 5'd0) begin
            window <= {s_tdata, {8{s_tdata[7:0]}}, window[5:2]};
          end else if (beat_index == 5'd31) begin
            window <= {{8{s_tdata[63:56]}}, s_tdata, window[5:2]};
          end else begin
            window <= {s_tdata, window[5:1]};
          end
        end
        if (frame_start) begin
          offset <= 5'(start_dx + 5'sd8);
        end
      end

      assign trigger = keep & (((beat_index[1:0] == 2'd0) & (beat_index != 5'd0)) | (beat_index == 5'd31));
      assign trigger_word = (beat_index == 5'd31) ? 3'd7 : beat_index[4:2] - 3'd1;
      assign shifted = window >> {offset, 3'b000};
      assign formed = shifted[255:0];
    end else begin : g_plain
      logic [3:0][63:0] window;

      always_ff @(posedge gated_clk) begin
        if (keep) begin
          window <= {s_tdata, window[3:1]};
        end
      end

      assign trigger = keep & (beat_index[1:0] == 2'd3);
      assign trigger_word = beat_index[4:2];
      assign formed = window;
    end
  endgenerate

  always_ff @(posedge gated_clk) begin
    if (trigger) begin
      pending_word <= trigger_word;
      pending_line <= line_now;
      pending_coord <= coord_now[4:0];
    end
  end

  // Write queue
  assign push = pending & (count != 2'd2);
  assign pop = wr_valid & wr_grant;
  assign count_next = count + 2'(push) - 2'(pop);
  assign pending_next = trigger | (pending & ~push);

  assign wr_valid = count != 2'd0;
  assign wr_addr = {queue_coord[read_slot], queue_word[read_slot]};
  assign wr_data = queue_data[read_slot];

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue_data[write_slot] <= formed;
      queue_word[write_slot] <= pending_word;
      queue_line[write_slot] <= pending_line;
      queue_coord[write_slot] <= pending_coord;
    end
  end

  // Next beat
  // A beat is allowed when a word it completes can enter the queue and its
  // line is within the room that the control gives.
  assign ready_next = (state_next == ACTIVE)
                    & ~(pending_next & (count_next == 2'd2))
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
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      if (frame_start) begin
        avail <= -14'sd1;
      end else if (pop && queue_word[read_slot] == 3'd7) begin
        avail <= queue_line[read_slot];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(trigger && pending && !push))
        else $error("ingest: word completed while the previous one waits");
      assert (!(frame_start && count != 2'd0))
        else $error("ingest: frame started with writes outstanding");
    end
  end
`endif

endmodule
