// Result buffer at the south edge: the port register and seven places behind it
module dce_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        run,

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

  localparam int DEPTH = 7;

  typedef struct packed {
    logic [1:0]  user;
    logic        last;
    logic [39:0] data;
  } beat_t;

  beat_t entries [DEPTH];
  beat_t incoming;
  logic [2:0] write_index;
  logic [2:0] read_index;
  logic [2:0] stored;
  logic [3:0] count;
  logic push;
  logic load;
  logic unload;
  logic bypass;
  logic store;

  // Handshakes
  // The arbitration holds res_valid while its clock is stopped, so a beat is
  // taken only on an edge at which that clock runs.
  assign incoming = {res_user, res_last, res_data};
  assign push = res_valid & run & ~reset;
  assign load = ~m_res_tvalid | m_res_tready;
  assign unload = load & (stored != 0);
  assign bypass = push & load & (stored == 0);
  assign store = push & ~bypass;
  assign count = {3'b0, m_res_tvalid} + {1'b0, stored};

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_res_tvalid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      if (load) begin
        m_res_tvalid <= unload | push;
      end
      if (store) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? '0 : write_index + 3'd1;
      end
      if (unload) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? '0 : read_index + 3'd1;
      end
      stored <= stored + {2'b0, store} - {2'b0, unload};
    end
  end

  // Beats
  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_index] <= incoming;
    end
    if (unload) begin
      {m_res_tuser, m_res_tlast, m_res_tdata} <= entries[read_index];
    end else if (bypass) begin
      {m_res_tuser, m_res_tlast, m_res_tdata} <= incoming;
    end
  end

  // Stop request
  // Two registers lie between the count and the clock gates, so up to three
  // more beats arrive after the count passes four, and one place stays spare.
  always_ff @(posedge clk) begin
    room <= count <= 4'd4;
  end

`ifndef SYNTHESIS
  int occupancy;

  // Overflow, underflow and lost beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 0;
    end else begin
      assert (!(push && count == 4'd8 && !m_res_tready))
        else $error("result buffer overflow");
      assert (occupancy == int'(count) && occupancy >= 0)
        else $error("result buffer holds %0d beats, %0d were pushed and not taken", count, occupancy);
      occupancy <= occupancy + int'(push) - int'(m_res_tvalid && m_res_tready);
    end
  end

  // A beat pushed into an empty buffer is on the port one cycle later
  logic bypass_due;
  beat_t bypass_beat;

  always_ff @(posedge clk) begin
    bypass_due <= rst_n && push && !m_res_tvalid && stored == 3'd0;
    bypass_beat <= incoming;
    if (rst_n && bypass_due) begin
      assert (m_res_tvalid && {m_res_tuser, m_res_tlast, m_res_tdata} == bypass_beat)
        else $error("result beat pushed into an empty buffer is not on the port one cycle later");
    end
  end
`endif

endmodule
