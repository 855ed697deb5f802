// Sum store: fakeram7_64x256 with the read-modify-write of the moment sums and the solver reads.
// When the moment units finish a word of a line pair, we read the old sums of its two
// patches, add the pair sums and write them back, in cycles fixed from the done pulse.
// Once a band's last pair is written, the solvers get one patch per two word periods,
// read at slot 1 of the odd word period, which the moment accesses never use.
module dce_sum_store (
  input  logic         clk,
  input  logic         run,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   nx_slot,
  input  logic         nx_odd_word,
  input  logic         word_done,
  input  logic [2:0]   word_index,
  input  logic         word_bank,
  input  logic         word_band_first,
  input  logic         word_band_last,
  input  logic [104:0] sums_a,
  input  logic [104:0] sums_b,
  output logic         solve_valid,
  output logic [239:0] solve_sums,
  output logic [3:0]   solve_patch,
  output logic         solve_bank
);

  localparam int SUM_BITS = 24;
  localparam int PAIR_BITS = 21;

  logic store_clk;

  dce_clock_gate u_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (store_clk)
  );

  // Steps after the done pulse
  logic [5:1] step;
  logic [2:0] index;
  logic bank;
  logic band_first;
  logic band_last;

  always_ff @(posedge store_clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[4:1], word_done};
    end
  end

  always_ff @(posedge store_clk) begin
    if (word_done) begin
      index <= word_index;
      bank <= word_bank;
      band_first <= word_band_first;
      band_last <= word_band_last;
    end
  end

  // Solver read-out of a finished band
  logic reading;
  logic [3:0] read_patch;
  logic read_bank;
  logic solver_read_due;
  logic band_done;

  assign solver_read_due = reading & (nx_slot == 4'd1) & nx_odd_word;
  assign band_done = step[5] & band_last & (index == 3'd7);

  always_ff @(posedge store_clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else if (band_done) begin
      reading <= 1'b1;
    end else if (solver_read_due && read_patch == 4'd15) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge store_clk) begin
    if (band_done) begin
      read_patch <= '0;
      read_bank <= bank;
    end else if (solver_read_due) begin
      read_patch <= read_patch + 4'd1;
    end
  end

  // Port requests, registered for the cycle of the access
  logic access;
  logic write;
  logic solver_read;
  logic [5:0] address;
  logic [255:0] write_data;
  logic [239:0] old_sums;
  logic [255:0] read_data;

  always_ff @(posedge store_clk) begin
    if (reset) begin
      access <= 1'b0;
      write <= 1'b0;
      solver_read <= 1'b0;
    end else begin
      access <= (word_done & ~word_band_first) | (step[1] & ~band_first) | step[3] | step[4]
                | solver_read_due;
      write <= step[3] | step[4];
      solver_read <= solver_read_due;
    end
  end

  always_ff @(posedge store_clk) begin
    if (word_done) begin
      address <= {1'b0, word_bank, word_index, 1'b0};
    end else if (step[1]) begin
      address <= {1'b0, bank, index, 1'b1};
    end else if (step[3]) begin
      address <= {1'b0, bank, index, 1'b0};
    end else if (step[4]) begin
      address <= {1'b0, bank, index, 1'b1};
    end else begin
      address <= {1'b0, read_bank, read_patch};
    end
  end

  // Old sums, taken in the cycle after each moment read slot. The first pair of a band
  // has no read and takes zero, so the adder below has no select in front of it.
  logic capture_clk;
  logic moment_slot;
  logic capture;

  always_ff @(posedge store_clk) begin
    if (reset) begin
      moment_slot <= 1'b0;
      capture <= 1'b0;
    end else begin
      moment_slot <= word_done | step[1];
      capture <= moment_slot;
    end
  end

  dce_clock_gate u_capture_gate (
    .clk        (store_clk),
    .enable     (run & capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    old_sums <= band_first ? '0 : read_data[239:0];
  end

  // New sums, even patch in step 3 and odd patch in step 4
  logic add_clk;
  logic [239:0] added;

  always_comb begin
    for (int term = 0; term < 5; term++) begin
      added[SUM_BITS*term +: SUM_BITS] = old_sums[SUM_BITS*term +: SUM_BITS]
                                         + SUM_BITS'($signed(sums_a[PAIR_BITS*term +: PAIR_BITS]));
      added[120+SUM_BITS*term +: SUM_BITS] = old_sums[120+SUM_BITS*term +: SUM_BITS]
                                             + SUM_BITS'($signed(sums_b[PAIR_BITS*term +: PAIR_BITS]));
    end
  end

  dce_clock_gate u_add_gate (
    .clk        (store_clk),
    .enable     (run & (step[3] | step[4])),
    .test_enable(scan_en),
    .gated_clk  (add_clk)
  );

  always_ff @(posedge add_clk) begin
    write_data <= {16'h0000, added};
  end

  // Macro, clocked only in cycles with an access
  logic macro_clk;

  dce_clock_gate u_macro_gate (
    .clk        (store_clk),
    .enable     (run & access),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (access),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // Solver side
  always_ff @(posedge store_clk) begin
    if (reset) begin
      solve_valid <= 1'b0;
    end else begin
      solve_valid <= solver_read;
    end
  end

  always_ff @(posedge store_clk) begin
    if (solver_read) begin
      solve_patch <= address[3:0];
      solve_bank <= address[4];
    end
  end

  assign solve_sums = read_data[239:0];

`ifndef SYNTHESIS
  always_ff @(posedge store_clk) begin
    if (!reset) begin
      assert (!(solver_read_due && (word_done || step[1] || step[3] || step[4])))
        else $error("sum store: solver read meets a moment access");
      assert (!(band_done && reading))
        else $error("sum store: band done while the previous band is still read");
    end
  end

  // The top 16 bits are written as zero, so anything else was never written
  always_ff @(posedge store_clk) begin
    if (!reset && ((capture && !band_first) || solve_valid)) begin
      assert (read_data[255:240] == '0)
        else $error("sum store: read of a word that was not written");
    end
  end
`endif

endmodule
