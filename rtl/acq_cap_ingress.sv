// Capture ingress on clk_cap.
//
// Every transfer is registered at the port and counted by the capture time
// base ctime. While the core's enable is seen, transfers are paired into
// 64-bit words and written to the FIFO, and the time of the first one is held
// for the core behind a flag. The enable comes back as an acknowledgement
// that falls only after the last word's write pointer has changed, so an
// empty FIFO seen with the acknowledgement low means the capture is over.
module acq_cap_ingress (
  input  logic        clk_cap,
  input  logic        cap_rst_n,
  input  logic        core_rst_n,

  input  logic [31:0] cap_data,
  input  logic        cap_valid,

  input  logic        capture_enable,

  output logic        fifo_wen,
  output logic [5:0]  fifo_waddr,
  output logic [63:0] fifo_wdata,
  output logic [6:0]  wptr_gray,

  output logic        group_active,
  output logic        enable_ack,
  output logic        first_flag,
  output logic [30:0] ctime_first
);

  logic [31:0] cap_data_q;
  logic        cap_valid_q;
  logic [31:0] ctime_q;
  logic        core_rst_sync_n;
  logic        group_active_q;
  logic        enable_sync;
  logic        enable_seen;
  logic        accept;
  logic        started_q;
  logic        first_flag_q;
  logic [30:0] ctime_first_q;
  logic        half_q;
  logic [31:0] pair_low_q;
  logic        fifo_wen_q;
  logic [63:0] fifo_wdata_q;
  logic [6:0]  wptr_q;
  logic [6:0]  wptr_next;
  logic [6:0]  wptr_gray_q;
  logic        ack_q;

  // Port registers
  always_ff @(posedge clk_cap) begin
    cap_data_q <= cap_data;
  end

  always_ff @(posedge clk_cap) begin
    if (!cap_rst_n) begin
      cap_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= cap_valid;
    end
  end

  // Capture time base
  always_ff @(posedge clk_cap) begin
    if (!cap_rst_n) begin
      ctime_q <= '0;
    end else if (cap_valid_q) begin
      ctime_q <= ctime_q + 32'd1;
    end
  end

  // Reset group, held while either domain is in reset
  acq_sync u_core_reset_sync (
    .clk (clk_cap),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  always_ff @(posedge clk_cap) begin
    group_active_q <= cap_rst_n & core_rst_sync_n;
  end

  // Enable
  acq_sync u_enable_sync (
    .clk (clk_cap),
    .d   (capture_enable),
    .q   (enable_sync)
  );

  assign enable_seen = enable_sync & group_active_q;
  assign accept      = cap_valid_q & enable_seen;

  // First transfer and its time. Sample times are 2 * ctime modulo 2^32,
  // so bit 31 of ctime is not kept.
  always_ff @(posedge clk_cap) begin
    if (!enable_seen) begin
      started_q    <= 1'b0;
      first_flag_q <= 1'b0;
    end else begin
      started_q    <= started_q | cap_valid_q;
      first_flag_q <= started_q;
    end
  end

  always_ff @(posedge clk_cap) begin
    if (accept && !started_q) begin
      ctime_first_q <= ctime_q[30:0];
    end
  end

  // Pairing, earlier transfer in the low half
  always_ff @(posedge clk_cap) begin
    if (!enable_seen) begin
      half_q <= 1'b0;
    end else if (cap_valid_q) begin
      half_q <= !half_q;
    end
  end

  always_ff @(posedge clk_cap) begin
    if (accept && !half_q) begin
      pair_low_q <= cap_data_q;
    end
  end

  always_ff @(posedge clk_cap) begin
    if (!group_active_q) begin
      fifo_wen_q <= 1'b0;
    end else begin
      fifo_wen_q <= accept & half_q;
    end
  end

  always_ff @(posedge clk_cap) begin
    if (accept && half_q) begin
      fifo_wdata_q <= {cap_data_q, pair_low_q};
    end
  end

  // Write pointer, moved by the same edge that writes the macro
  assign wptr_next = wptr_q + 7'd1;

  always_ff @(posedge clk_cap) begin
    if (!group_active_q) begin
      wptr_q      <= '0;
      wptr_gray_q <= '0;
    end else if (fifo_wen_q) begin
      wptr_q      <= wptr_next;
      wptr_gray_q <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // The acknowledgement stays high through a write in flight, so it falls
  // at least one clk_cap edge after the last pointer change.
  always_ff @(posedge clk_cap) begin
    if (!group_active_q) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= enable_seen | fifo_wen_q;
    end
  end

  assign fifo_wen     = fifo_wen_q;
  assign fifo_waddr   = wptr_q[5:0];
  assign fifo_wdata   = fifo_wdata_q;
  assign wptr_gray    = wptr_gray_q;
  assign group_active = group_active_q;
  assign enable_ack   = ack_q;
  assign first_flag   = first_flag_q;
  assign ctime_first  = ctime_first_q;

endmodule
