// Result buffer and the control's stop loop, with free beats and m_res_tready
module result_buffer_formal_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [39:0] res_data,
  input  logic        res_last,
  input  logic [1:0]  res_user,
  input  logic        m_res_tready,
  input  logic        watch,

  // Control inputs outside the stop loop
  input  logic [47:0] test_tdata,
  input  logic        test_tvalid,
  input  logic        test_tready,
  input  logic        test_tuser2,
  input  logic        test_frame_start,
  input  logic        test_frame_done,
  input  logic [13:0] test_avail,
  input  logic        refa_frame_start,
  input  logic        refa_frame_done,
  input  logic [13:0] refa_avail,
  input  logic        refb_frame_start,
  input  logic        refb_frame_done,
  input  logic [13:0] refb_avail
);

  typedef struct packed {
    logic [1:0]  user;
    logic        last;
    logic [39:0] data;
  } beat_t;

  logic result_room;
  logic run_next;
  logic [39:0] m_res_tdata;
  logic m_res_tvalid;
  logic m_res_tlast;
  logic [1:0] m_res_tuser;

  // Control and result buffer, wired as in the engine top
  dce_control #(
    .LANES(4)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .result_room      (result_room),
    .reset            (),
    .run              (),
    .run_next         (run_next),
    .test_tdata       (test_tdata),
    .test_tvalid      (test_tvalid),
    .test_tready      (test_tready),
    .test_tuser2      (test_tuser2),
    .test_start_ok    (),
    .test_base        (),
    .test_room_line   (),
    .test_frame_start (test_frame_start),
    .test_frame_done  (test_frame_done),
    .test_avail       (test_avail),
    .refa_start_ok    (),
    .refa_base        (),
    .refa_dx          (),
    .refa_dy          (),
    .refa_room_line   (),
    .refa_frame_start (refa_frame_start),
    .refa_frame_done  (refa_frame_done),
    .refa_avail       (refa_avail),
    .refb_start_ok    (),
    .refb_base        (),
    .refb_dx          (),
    .refb_dy          (),
    .refb_room_line   (),
    .refb_frame_start (refb_frame_start),
    .refb_frame_done  (refb_frame_done),
    .refb_avail       (refb_avail),
    .nx_slot          (),
    .nx_word          (),
    .nx_go            (),
    .nx_period_start  (),
    .nx_moment_info   (),
    .nx_out_info      (),
    .nx_next_info     (),
    .nx_prefetch_info (),
    .nx_prefetch_phase()
  );

  dce_result_fifo u_result_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_next    (run_next),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_user    (res_user),
    .m_res_tdata (m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .m_res_tlast (m_res_tlast),
    .m_res_tuser (m_res_tuser),
    .room        (result_room)
  );

  // Reset in the first cycle, free afterwards
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Beats held, pushed and taken
  // Reset drops every beat, so the count starts again in the first cycle in
  // which rst_n is high and the buffer's registered reset is low.
  logic live;
  logic push;
  logic take;
  logic [3:0] count;
  logic [3:0] held = 4'd0;
  beat_t port_beat;

  assign live = rst_n & ~u_result_fifo.reset;
  assign push = u_result_fifo.push;
  assign take = m_res_tvalid & m_res_tready;
  assign count = u_result_fifo.count;
  assign port_beat = {m_res_tuser, m_res_tlast, m_res_tdata};

  always_ff @(posedge clk) begin
    if (!live) begin
      held <= 4'd0;
    end else begin
      held <= held + 4'(push) - 4'(take);
    end
  end

  // One watched beat
  // Any push may be picked. The watched beat must leave the port at the
  // handshake that its place in the order gives, with its payload intact.
  logic watching = 1'b0;
  logic [3:0] ahead;
  beat_t watched;

  always_ff @(posedge clk) begin
    if (!live) begin
      watching <= 1'b0;
    end else if (watching) begin
      if (take) begin
        if (ahead == 4'd0) begin
          watching <= 1'b0;
        end
        ahead <= ahead - 4'd1;
      end
    end else if (push && watch) begin
      watching <= 1'b1;
      ahead <= count - 4'(take);
      watched <= {res_user, res_last, res_data};
    end
  end

  // Place of the k-th beat behind the prefetch register
  function automatic logic [2:0] place(input logic [2:0] first, input logic [3:0] k);
    logic [3:0] sum;
    sum = {1'b0, first} + k;
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  // Overflow, order and payload
  always_comb begin
    if (live) begin
      assert (count <= 4'd7);
      assert (u_result_fifo.stored <= 3'd6);
      assert (!(u_result_fifo.to_store && u_result_fifo.stored == 3'd6));
      assert (held == count);
      assert (m_res_tvalid || !u_result_fifo.next_valid);
      assert (u_result_fifo.next_valid || u_result_fifo.stored == 3'd0);
      assert (u_result_fifo.read_index < 3'd6 && u_result_fifo.write_index < 3'd6);
      assert (u_result_fifo.write_index == place(u_result_fifo.read_index, 4'(u_result_fifo.stored)));
      if (watching) begin
        assert (ahead < count);
        if (ahead == 4'd0) begin
          assert (port_beat == watched);
        end else if (ahead == 4'd1) begin
          assert (u_result_fifo.next_beat == watched);
        end else begin
          assert (u_result_fifo.entries[place(u_result_fifo.read_index, ahead - 4'd2)] == watched);
        end
      end
    end
  end

  // One stop signal
  // The arbitration holds res_valid while its clock is stopped, and its clock
  // gate is enabled by the control's run. The buffer must push on exactly
  // those edges, or a held beat would be pushed twice.
  always_comb begin
    if (started) begin
      assert (u_result_fifo.run == u_control.run);
    end
  end

  // The bound is reached
  always_comb begin
    if (live) begin
      cover (count == 4'd7);
      cover (watching && ahead == 4'd6 && take);
    end
  end

endmodule
