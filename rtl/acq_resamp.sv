// Interpolating resampler with a closed timing loop and a rate metric.
// A timing NCO walks the frame buffer at rs_rate samples per symbol and
// issues at most one symbol per cycle into a cubic Farrow filter, which
// interpolates an on-time point (the symbol) and a mid point. Both feed a
// Gardner detector, whose PI loop corrects the NCO step, and the metric.
// In a rate pass (rs_warm low) the loop stays open for the first 80
// symbols. If the contrast of the first 64 (the metric so far) is negative,
// the on-time points sit on the transitions, and one step grows by half a
// symbol before the loop closes. The on-time point of symbol 512, carried
// back to symbol 0 at the pass's rate and taken modulo the rate, is the
// pass's start offset (rs_offset). A header or carrier pass (rs_warm high)
// starts rs_start after sample 4, the offset of the winning rate pass, with
// the loop closed from its first symbol.
// Every pipeline register moves only on an issue or a flush cycle, so the
// loop delay counts symbols and a pass repeats whatever the word timing.
module acq_resamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [17:0] rs_rate,
  input  logic [3:0]  rs_kp,
  input  logic [3:0]  rs_ki,
  input  logic        fb_valid,
  input  logic [63:0] fb_data,
  output logic        fb_ready,
  input  logic        fb_last,
  input  logic        rs_warm,
  input  logic [17:0] rs_start,
  output logic        sym_valid,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic [12:0] sym_index,
  output logic [13:0] sym_pos,
  output logic        sym_last,
  output logic        rs_done,
  output logic [31:0] rs_metric,
  output logic [17:0] rs_loop_rate,
  output logic [17:0] rs_offset
);

  localparam logic [13:0] LAST_START = 14'd12286;
  localparam int          LOOP_PAD   = 3;
  localparam int          FLUSH      = 10;
  // Symbols before the loop closes, and the count of symbols through stage
  // 6 at which stage 11 holds symbol 60 and the metric holds symbols 0 to 63
  localparam logic [6:0]  OPEN_END   = 7'd80;
  localparam logic [6:0]  FLIP_COUNT = 7'd65;
  // Symbol whose on-time point gives the start offset, 2^OFFSET_LOG
  localparam int          OFFSET_LOG    = 9;
  localparam logic [9:0]  OFFSET_SYMBOL = 10'(1 << OFFSET_LOG);

  // Pass control
  logic [17:0] rate_q;
  logic [3:0]  kp_q;
  logic [3:0]  ki_q;
  logic        warm_q;
  logic        running_q;
  logic        reading_q;
  logic        nco_done_q;
  logic [3:0]  flush_q;
  logic        issue;
  logic        advance;
  logic        fb_take;

  // Timing NCO
  logic [29:0] time_q;
  logic [29:8] mid_q;
  logic [18:0] step_q;
  logic [29:0] time_next;
  logic [29:0] mid_next;
  logic [29:0] mid_start;
  logic        last_issue;
  logic [11:0] words_q;
  logic [13:0] time_int;
  logic [13:0] mid_int;
  logic [13:0] mid_low;
  logic [13:0] sample_end;

  assign time_int   = time_q[29:16];
  assign mid_int    = mid_q[29:16];
  assign mid_low    = mid_int - 14'd1;
  assign sample_end = {words_q, 2'b00};
  assign time_next  = time_q + 30'(step_q);
  assign mid_next   = time_q + 30'(step_q[18:1]);
  assign last_issue = time_next[29:16] >= LAST_START;
  assign mid_start  = (30'd4 << 16) + 30'(rs_warm ? rs_start : 18'd0) - 30'(rs_rate) + 30'(rs_rate[17:1]);

  assign fb_ready = reading_q && !pass_start && ({2'b00, words_q} <= {2'b00, mid_low[13:2]} + 14'd3);
  assign fb_take  = fb_valid && fb_ready;
  assign issue    = running_q && !nco_done_q && !pass_start && (time_int + 14'd3 <= sample_end);
  assign advance  = issue || (running_q && nco_done_q && flush_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q  <= 1'b0;
      reading_q  <= 1'b0;
      nco_done_q <= 1'b0;
      flush_q    <= 4'd0;
      words_q    <= 12'd0;
    end else if (pass_start) begin
      running_q  <= 1'b1;
      reading_q  <= 1'b1;
      nco_done_q <= 1'b0;
      flush_q    <= 4'd0;
      words_q    <= 12'd0;
    end else begin
      if (fb_take) begin
        words_q <= words_q + 12'd1;
        if (fb_last) begin
          reading_q <= 1'b0;
        end
      end
      if (issue && last_issue) begin
        nco_done_q <= 1'b1;
        flush_q    <= 4'(FLUSH);
      end else if (advance) begin
        flush_q <= flush_q - 4'd1;
      end
      if (nco_done_q && flush_q == 4'd1) begin
        running_q <= 1'b0;
      end
    end
  end

  // Parameters are held from pass_start, which keeps the ports off the loop paths
  always_ff @(posedge clk) begin
    if (pass_start) begin
      rate_q <= rs_rate;
      kp_q   <= rs_kp;
      ki_q   <= rs_ki;
      warm_q <= rs_warm;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      time_q <= (30'd4 << 16) + 30'(rs_warm ? rs_start : 18'd0);
      mid_q  <= mid_start[29:8];
    end else if (issue) begin
      time_q <= time_next;
      mid_q  <= mid_next[29:8];
    end
  end

  // Start offset: t_512 - 4 * 2^16 - 512 R, taken when symbol 512 issues
  // and then moved by one rate a cycle until it lies in [0, R). Each step
  // corrects by at most R / 16 and one step grows by at most R / 2, so it
  // lies within 33 R of the range and 26 bits hold it. It is in range long
  // before the pass ends.
  logic [9:0]         issued_q;
  logic signed [25:0] offset_q;
  logic signed [30:0] offset_raw;
  logic signed [25:0] offset_rate;
  logic               offset_moves;

  assign offset_raw   = $signed({1'b0, time_q}) - 31'sd262144 - $signed(31'(rate_q) <<< OFFSET_LOG);
  assign offset_rate  = $signed(26'(rate_q));
  assign offset_moves = running_q && (offset_q < 26'sd0 || offset_q >= offset_rate);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      issued_q <= 10'd0;
      offset_q <= 26'sd0;
    end else begin
      if (issue && issued_q <= OFFSET_SYMBOL) begin
        issued_q <= issued_q + 10'd1;
      end
      if (issue && issued_q == OFFSET_SYMBOL) begin
        offset_q <= 26'(offset_raw);
      end else if (offset_moves) begin
        offset_q <= offset_q[25] ? offset_q + offset_rate : offset_q - offset_rate;
      end
    end
  end

  // Sample ring, slot = sample index mod 16
  logic [7:0] ring_i [0:15];
  logic [7:0] ring_q [0:15];

  always_ff @(posedge clk) begin
    if (fb_take) begin
      for (int lane = 0; lane < 4; lane++) begin
        ring_i[{words_q[1:0], 2'(lane)}] <= fb_data[16*lane +: 8];
        ring_q[{words_q[1:0], 2'(lane)}] <= fb_data[16*lane + 8 +: 8];
      end
    end
  end

  // Stage 1: window select
  logic               s1_valid;
  logic               s1_last;
  logic [13:0]        s1_pos;
  logic [7:0]         s1_mu    [0:3];
  logic signed [7:0]  s1_sample [0:3][0:3];

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_last  <= last_issue;
      s1_pos   <= time_int;
      s1_mu[0] <= time_q[15:8];
      s1_mu[1] <= time_q[15:8];
      s1_mu[2] <= mid_q[15:8];
      s1_mu[3] <= mid_q[15:8];
      for (int tap = 0; tap < 4; tap++) begin
        s1_sample[0][tap] <= ring_i[4'(time_int[3:0] + 4'(tap) - 4'd1)];
        s1_sample[1][tap] <= ring_q[4'(time_int[3:0] + 4'(tap) - 4'd1)];
        s1_sample[2][tap] <= ring_i[4'(mid_int[3:0] + 4'(tap) - 4'd1)];
        s1_sample[3][tap] <= ring_q[4'(mid_int[3:0] + 4'(tap) - 4'd1)];
      end
    end
  end

  // Stages 2 to 6: Farrow filter, channels on I, on Q, mid I, mid Q
  logic               s2_valid;
  logic               s3_valid;
  logic               s4_valid;
  logic               s5_valid;
  logic               s2_last;
  logic               s3_last;
  logic               s4_last;
  logic               s5_last;
  logic [13:0]        s2_pos;
  logic [13:0]        s3_pos;
  logic [13:0]        s4_pos;
  logic [13:0]        s5_pos;
  logic signed [11:0] s6_value [0:3];

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_last <= s1_last;
      s3_last <= s2_last;
      s4_last <= s3_last;
      s5_last <= s4_last;
      s2_pos  <= s1_pos;
      s3_pos  <= s2_pos;
      s4_pos  <= s3_pos;
      s5_pos  <= s4_pos;
    end
  end

  for (genvar ch = 0; ch < 4; ch++) begin : g_farrow
    logic signed [11:0] s2_c3;
    logic signed [11:0] s2_c2;
    logic signed [8:0]  s2_c1;
    logic signed [8:0]  s2_c0;
    logic [7:0]         s2_mu;
    logic signed [17:0] s3_h;
    logic signed [8:0]  s3_c1;
    logic signed [8:0]  s3_c0;
    logic [7:0]         s3_mu;
    logic signed [17:0] s4_h;
    logic signed [8:0]  s4_c0;
    logic [7:0]         s4_mu;
    logic signed [17:0] s5_h;
    logic signed [11:0] xm1;
    logic signed [11:0] x0;
    logic signed [11:0] x1;
    logic signed [11:0] x2;
    logic signed [26:0] s2_product;
    logic signed [26:0] s3_product;
    logic signed [26:0] s4_product;
    logic signed [17:0] s5_rounded;

    assign xm1 = 12'(s1_sample[ch][0]);
    assign x0  = 12'(s1_sample[ch][1]);
    assign x1  = 12'(s1_sample[ch][2]);
    assign x2  = 12'(s1_sample[ch][3]);

    // Coefficients
    always_ff @(posedge clk) begin
      if (advance) begin
        s2_c3 <= (x0 <<< 1) + x0 - (x1 <<< 1) - x1 + x2 - xm1;
        s2_c2 <= (xm1 <<< 1) - (x0 <<< 2) - x0 + (x1 <<< 2) - x2;
        s2_c1 <= 9'(x1 - xm1);
        s2_c0 <= 9'(x0 <<< 1);
        s2_mu <= s1_mu[ch];
      end
    end

    // Horner steps
    assign s2_product = 27'(18'(s2_c3) <<< 4) * $signed({1'b0, s2_mu});
    assign s3_product = 27'(s3_h) * $signed({1'b0, s3_mu});
    assign s4_product = 27'(s4_h) * $signed({1'b0, s4_mu});

    always_ff @(posedge clk) begin
      if (advance) begin
        s3_h  <= 18'(s2_product >>> 8) + (18'(s2_c2) <<< 4);
        s3_c1 <= s2_c1;
        s3_c0 <= s2_c0;
        s3_mu <= s2_mu;
        s4_h  <= 18'(s3_product >>> 8) + (18'(s3_c1) <<< 4);
        s4_c0 <= s3_c0;
        s4_mu <= s3_mu;
        s5_h  <= 18'(s4_product >>> 8) + (18'(s4_c0) <<< 4);
      end
    end

    // Round and saturate to the symbol format
    assign s5_rounded = (s5_h + 18'sd2) >>> 2;

    always_ff @(posedge clk) begin
      if (advance) begin
        if (s5_rounded > 18'sd2047) begin
          s6_value[ch] <= 12'sd2047;
        end else if (s5_rounded < -18'sd2048) begin
          s6_value[ch] <= -12'sd2048;
        end else begin
          s6_value[ch] <= 12'(s5_rounded);
        end
      end
    end
  end

  // Symbol output
  logic        s6_valid;
  logic        s6_last;
  logic [13:0] s6_pos;
  logic [12:0] out_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s6_valid    <= 1'b0;
      sym_valid   <= 1'b0;
      out_count_q <= 13'd0;
    end else begin
      sym_valid <= advance && s5_valid;
      if (advance) begin
        s6_valid <= s5_valid;
      end
      if (sym_valid) begin
        out_count_q <= out_count_q + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s6_last <= s5_last;
      s6_pos  <= s5_pos;
    end
  end

  assign sym_i     = s6_value[0];
  assign sym_q     = s6_value[1];
  assign sym_index = out_count_q;
  assign sym_pos   = s6_pos;
  assign sym_last  = s6_last && sym_valid;

  // Stage 7: detector operands and magnitudes
  function automatic logic [12:0] magnitude(input logic signed [11:0] a, input logic signed [11:0] b);
    logic [11:0] abs_a;
    logic [11:0] abs_b;
    logic [11:0] larger;
    logic [11:0] smaller;
    abs_a   = a[11] ? 12'(-a) : 12'(a);
    abs_b   = b[11] ? 12'(-b) : 12'(b);
    larger  = abs_a > abs_b ? abs_a : abs_b;
    smaller = abs_a > abs_b ? abs_b : abs_a;
    magnitude = 13'(larger) + 13'(smaller[11:2]) + 13'(smaller[11:3]);
  endfunction

  logic signed [11:0] prev_on_i_q;
  logic signed [11:0] prev_on_q_q;
  logic [6:0]         open_count_q;
  logic               loop_closed;
  logic               s7_valid;
  logic signed [9:0]  s7_mid_i;
  logic signed [9:0]  s7_mid_q;
  logic signed [10:0] s7_diff_i;
  logic signed [10:0] s7_diff_q;
  logic signed [13:0] s7_contrast;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;

  assign diff_i = 13'(s6_value[0]) - 13'(prev_on_i_q);
  assign diff_q = 13'(s6_value[1]) - 13'(prev_on_q_q);

  // open_count_q is the index of the symbol in stage 6 until it reaches
  // OPEN_END. The detector's error is 0 for symbol 0, and in a rate pass
  // for symbols 0 to 79.
  assign loop_closed = warm_q ? open_count_q != 7'd0 : open_count_q == OPEN_END;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s7_valid     <= 1'b0;
      open_count_q <= 7'd0;
    end else if (advance) begin
      s7_valid <= s6_valid;
      if (s6_valid && !loop_closed) begin
        open_count_q <= open_count_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (s6_valid) begin
        prev_on_i_q <= s6_value[0];
        prev_on_q_q <= s6_value[1];
      end
      s7_mid_i    <= 10'(s6_value[2] >>> 2);
      s7_mid_q    <= 10'(s6_value[3] >>> 2);
      s7_diff_i   <= loop_closed ? 11'(diff_i >>> 2) : 11'sd0;
      s7_diff_q   <= loop_closed ? 11'(diff_q >>> 2) : 11'sd0;
      s7_contrast <= $signed({1'b0, magnitude(s6_value[0], s6_value[1])})
                   - $signed({1'b0, magnitude(s6_value[2], s6_value[3])});
    end
  end

  // Stage 8: timing error and rate metric
  logic               s8_valid;
  logic signed [14:0] s8_error;
  logic signed [31:0] metric_q;
  logic signed [21:0] error_sum;

  assign error_sum = 22'(s7_mid_i) * 22'(s7_diff_i) + 22'(s7_mid_q) * 22'(s7_diff_q);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s8_valid <= 1'b0;
      metric_q <= 32'sd0;
    end else if (advance) begin
      s8_valid <= s7_valid;
      if (s7_valid) begin
        metric_q <= metric_q + 32'(s7_contrast);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s8_error <= 15'(error_sum >>> 6);
    end
  end

  // Stage 9: loop gains
  logic signed [27:0] integral_step;
  logic signed [27:0] proportional;
  logic signed [27:0] s9_integral_step;
  logic signed [27:0] s9_proportional;
  logic               s9_valid;

  always_comb begin
    if (ki_q <= 4'd3) begin
      integral_step = 28'(s8_error) <<< (4'd3 - ki_q);
    end else begin
      integral_step = 28'(s8_error) >>> (ki_q - 4'd3);
    end
    if (kp_q <= 4'd12) begin
      proportional = 28'(s8_error) <<< (4'd12 - kp_q);
    end else begin
      proportional = 28'(s8_error) >>> (kp_q - 4'd12);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s9_valid <= 1'b0;
    end else if (advance) begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s9_integral_step <= integral_step;
      s9_proportional  <= proportional;
    end
  end

  // Stage 10: integrator, clamped to 1/64 of the rate
  // Both limit tests are three-input sums beside the plain sum, so the
  // one-cycle loop holds a single adder depth.
  logic signed [27:0] integral_q;
  logic signed [27:0] proportional_q;
  logic signed [27:0] integral_sum;
  logic signed [27:0] integral_limit;
  logic signed [27:0] above_limit;
  logic signed [27:0] below_limit;
  logic               s10_valid;

  assign integral_limit = 28'(rate_q) <<< 2;
  assign integral_sum   = integral_q + s9_integral_step;
  assign above_limit    = integral_limit - integral_q - s9_integral_step;
  assign below_limit    = integral_q + s9_integral_step + integral_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s10_valid  <= 1'b0;
      integral_q <= 28'sd0;
    end else if (advance) begin
      s10_valid <= s9_valid;
      if (s9_valid) begin
        if (above_limit[27]) begin
          integral_q <= integral_limit;
        end else if (below_limit[27]) begin
          integral_q <= -integral_limit;
        end else begin
          integral_q <= integral_sum;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      proportional_q <= s9_proportional;
    end
  end

  // Stage 11: loop sum
  logic               s11_valid;
  logic signed [27:0] s11_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s11_valid <= 1'b0;
    end else if (advance) begin
      s11_valid <= s10_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s11_sum <= integral_q + proportional_q;
    end
  end

  // Stage 12: clamp, then the pad that makes the loop delay 16 symbols.
  // With symbol 60 in stage 11 the metric holds the contrast of symbols 0
  // to 63; if it is negative, that symbol's step grows by floor(R / 2).
  logic signed [19:0] correction;
  logic signed [19:0] correction_limit;
  logic               flip;
  logic [19:0]        step_base;
  logic [18:0]        step_clamped;
  logic [18:0]        step_pad [0:LOOP_PAD-1];
  logic               pad_valid [0:LOOP_PAD-1];

  assign correction_limit = 20'(rate_q[17:4]);
  assign flip             = !warm_q && open_count_q == FLIP_COUNT && metric_q[31];
  assign step_base        = flip ? 20'(rate_q) + 20'(rate_q[17:1]) : 20'(rate_q);

  always_comb begin
    correction = 20'(s11_sum >>> 8);
    if (correction > correction_limit) begin
      correction = correction_limit;
    end else if (correction < -correction_limit) begin
      correction = -correction_limit;
    end
    step_clamped = 19'(step_base - correction);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      for (int depth = 0; depth < LOOP_PAD; depth++) begin
        pad_valid[depth] <= 1'b0;
      end
    end else if (advance) begin
      pad_valid[0] <= s11_valid;
      for (int depth = 1; depth < LOOP_PAD; depth++) begin
        pad_valid[depth] <= pad_valid[depth-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      step_pad[0] <= step_clamped;
      for (int depth = 1; depth < LOOP_PAD; depth++) begin
        step_pad[depth] <= step_pad[depth-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      step_q <= {1'b0, rs_rate};
    end else if (advance && pad_valid[LOOP_PAD-1]) begin
      step_q <= step_pad[LOOP_PAD-1];
    end
  end

  // Pass results
  logic signed [19:0] loop_rate;

  assign loop_rate = 20'(rate_q) - 20'(integral_q >>> 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_done <= 1'b0;
    end else begin
      rs_done <= !pass_start && running_q && nco_done_q && flush_q == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (running_q && nco_done_q && flush_q == 4'd1) begin
      rs_metric    <= {~metric_q[31], metric_q[30:0]};
      rs_offset    <= offset_q[17:0];
      rs_loop_rate <= loop_rate > 20'sh3FFFF ? 18'h3FFFF : 18'(loop_rate);
    end
  end

endmodule
