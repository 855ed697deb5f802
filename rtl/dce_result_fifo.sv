// Result buffer at the south edge. The port register is backed by a prefetch
// register that always holds the next beat, and six places behind them, eight
// beats in all. m_res_tready only enables these two registers and moves the
// pointers, so no read multiplexer lies between that input and a register.
// A beat pushed into an empty buffer goes straight to the port register.
module dce_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_next,

  input  logic        res_valid,
  input  logic [39:0] res_data,
  input  logic        res_last,
  input  logic [1:0]  res_user,

  output logic [39:0] m_res_tdata,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic        m_res_tlast,
  output logic [1:0]  m_res_tuser,

  output logic        room
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic [1:0]  user;
    logic        last;
    logic [39:0] data;
  } beat_t;

  logic reset;
  logic run;

  beat_t entries [DEPTH];
  beat_t incoming;
  beat_t next_beat;
  logic next_valid;
  logic [2:0] write_index;
  logic [2:0] read_index;
  logic [2:0] stored;
  logic [3:0] count;
  logic push;
  logic advance;
  logic refill;
  logic to_port;
  logic to_next;
  logic to_store;
  logic from_store;

  // Local copies of the reset and the stop signal
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    run <= run_next;
  end

  // Routing of this cycle's beats
  // The arbitration holds res_valid while its clock is stopped, so a beat is
  // taken only on an edge at which that clock runs.
  assign incoming = {res_user, res_last, res_data};
  assign push = res_valid & run & ~reset;
  assign advance = ~m_res_tvalid | m_res_tready;
  assign refill = ~next_valid | advance;
  assign to_port = push & advance & ~next_valid;
  assign to_next = push & refill & (stored == 3'd0) & ~to_port;
  assign to_store = push & ~to_port & ~to_next;
  assign from_store = refill & (stored != 3'd0);
  assign count = {3'b0, m_res_tvalid} + {3'b0, next_valid} + {1'b0, stored};

  // Pointers and valid flags
  // Only m_res_tvalid samples rst_n itself, because it must fall at the first
  // reset edge. The pin is at the north edge, so the rest of the buffer is
  // cleared by its registered copy one edge later, and m_res_tvalid is held
  // low until then.
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      m_res_tvalid <= 1'b0;
    end else if (advance) begin
      m_res_tvalid <= next_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      if (refill) begin
        next_valid <= from_store | (push & ~to_port);
      end
      if (to_store) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? '0 : write_index + 3'd1;
      end
      if (from_store) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? '0 : read_index + 3'd1;
      end
      stored <= stored + {2'b0, to_store} - {2'b0, from_store};
    end
  end

  // Beats
  // Every push is written at write_index, which is a free place whenever the
  // buffer is not full. Only to_store moves the index, so a beat that went to
  // a register leaves a stale copy behind, and the write enables stay
  // independent of m_res_tready.
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= incoming;
    end
    if (refill) begin
      next_beat <= (stored != 3'd0) ? entries[read_index] : incoming;
    end
    if (advance) begin
      {m_res_tuser, m_res_tlast, m_res_tdata} <= next_valid ? next_beat : incoming;
    end
  end

  // Stop request
  // The flag counts this cycle's push. Three registers lie between it and the
  // clock gates (room, run_next in the control, run), so at most two more
  // beats follow the one that brings the count to five, and one place stays
  // spare.
  always_ff @(posedge clk) begin
    room <= ({1'b0, count} + 5'(push)) <= 5'd4;
  end

`ifndef SYNTHESIS
  int occupancy;

  // Overflow, underflow and lost beats
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      occupancy <= 0;
    end else begin
      assert (!(push && count == 4'd8 && !m_res_tready))
        else $error("result buffer overflow");
      assert (count <= 4'd7)
        else $error("result buffer holds %0d beats, the stop threshold allows seven", count);
      assert (occupancy == int'(count) && occupancy >= 0)
        else $error("result buffer holds %0d beats, %0d were pushed and not taken", count, occupancy);
      assert ((m_res_tvalid || !next_valid) && (next_valid || stored == 3'd0))
        else $error("result buffer: a later place is filled while an earlier one is empty");
      occupancy <= occupancy + int'(push) - int'(m_res_tvalid && m_res_tready);
    end
  end

  // A beat pushed into an empty buffer is on the port one cycle later
  logic bypass_due;
  beat_t bypass_beat;

  always_ff @(posedge clk) begin
    bypass_due <= rst_n && !reset && push && !m_res_tvalid && !next_valid && stored == 3'd0;
    bypass_beat <= incoming;
    if (rst_n && !reset && bypass_due) begin
      assert (m_res_tvalid && {m_res_tuser, m_res_tlast, m_res_tdata} == bypass_beat)
        else $error("result beat pushed into an empty buffer is not on the port one cycle later");
    end
  end
`endif

endmodule
