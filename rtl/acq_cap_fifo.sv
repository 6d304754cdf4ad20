// Read side of the capture FIFO on clk_core.
//
// The ingress's Gray write pointer and its status flags cross here through
// two-flop synchronizers. Every word that reaches this side is read at once,
// one per cycle, and the frame buffer decides whether to keep it. Pointers
// and flags stay cleared until both domains are out of reset, because a
// pointer reset on one side alone breaks the Gray crossing.
module acq_cap_fifo (
  input  logic       clk_core,
  input  logic       rst_n,

  input  logic [6:0] wptr_gray,
  input  logic       cap_rst_n,
  input  logic       cap_group_active,
  input  logic       enable_ack,
  input  logic       first_flag,

  output logic       fifo_ren,
  output logic [5:0] fifo_raddr,

  output logic       word_valid,
  output logic       group_active,
  output logic       fifo_quiet,
  output logic       ack_seen,
  output logic       first_seen,
  output logic       cap_in_reset
);

  logic [6:0] wptr_gray_sync;
  logic       cap_rst_sync_n;
  logic       group_sync;
  logic       ack_sync;
  logic       first_sync;
  logic [6:0] wptr_bin;
  logic [6:0] wptr_q;
  logic [6:0] rptr_q;
  logic       ack_q;
  logic       first_q;
  logic       word_valid_q;
  logic       empty;
  logic       read;

  // Crossings from clk_cap
  acq_sync #(
    .WIDTH (7)
  ) u_wptr_sync (
    .clk (clk_core),
    .d   (wptr_gray),
    .q   (wptr_gray_sync)
  );

  acq_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (clk_core),
    .d   ({cap_rst_n, cap_group_active, enable_ack, first_flag}),
    .q   ({cap_rst_sync_n, group_sync, ack_sync, first_sync})
  );

  assign group_active = rst_n & group_sync;
  assign cap_in_reset = !cap_rst_sync_n;

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      wptr_bin[i] = ^(wptr_gray_sync >> i);
    end
  end

  // Pointer and flags, one register after the synchronizers so that they
  // stay aligned with each other
  always_ff @(posedge clk_core) begin
    if (!group_active) begin
      wptr_q  <= '0;
      ack_q   <= 1'b0;
      first_q <= 1'b0;
    end else begin
      wptr_q  <= wptr_bin;
      ack_q   <= ack_sync;
      first_q <= first_sync;
    end
  end

  // Read whenever a word is there
  assign empty = wptr_q == rptr_q;
  assign read  = !empty;

  always_ff @(posedge clk_core) begin
    if (!group_active) begin
      rptr_q       <= '0;
      word_valid_q <= 1'b0;
    end else begin
      if (read) begin
        rptr_q <= rptr_q + 7'd1;
      end
      word_valid_q <= read;
    end
  end

  assign fifo_ren   = read;
  assign fifo_raddr = rptr_q[5:0];
  assign word_valid = word_valid_q;
  assign ack_seen   = ack_q;
  assign first_seen = first_q;

  // Empty, with the ingress's acknowledgement down. A word still in flight
  // from the last read is consumed in this cycle, so it needs no term.
  assign fifo_quiet = group_active & empty & !ack_q;

endmodule
