// Radius-aware multimodulus equalizer with TAPS complex taps.
//
// The filter, the ring decision and the error y (|y|^2 - R^2) run in one
// pipeline that moves once per symbol, and every product is split in two
// halves over two stages. The error returns to the taps as a delayed LMS
// update, so the update from one output is first used by the output 12
// symbols later. A cold start sets the real centre tap from the input level
// by a serial division. A warm start loads the saved taps and then turns
// them all back, one tap at a time, by the CORDIC angle of the centre tap,
// so that the turn that the taps took in earlier acquisitions does not
// reach the carrier phase.
module acq_eq #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               pipeline_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               step,
  input  logic signed [11:0] x_re,
  input  logic signed [11:0] x_im,
  input  logic               load_warm,
  input  logic               cold_start,
  input  logic        [191:0] taps_in,
  input  logic        [20:0] cold_numerator,
  input  logic        [15:0] mean_mag,
  input  logic        [4:0]  step_shift,
  input  logic        [1:0]  ring_count,
  input  logic        [20:0] threshold_1,
  input  logic        [20:0] threshold_2,
  input  logic        [20:0] radius2_0,
  input  logic        [20:0] radius2_1,
  input  logic        [20:0] radius2_2,
  input  logic               known,
  input  logic               update,
  output logic signed [13:0] y_re,
  output logic signed [13:0] y_im,
  output logic        [1:0]  ring,
  output logic        [191:0] taps_out
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int DELAY  = 9 + TAPS;

  logic signed [11:0] delay_re_q [DELAY];
  logic signed [11:0] delay_im_q [DELAY];

  logic signed [23:0] acc_re_q [TAPS];
  logic signed [23:0] acc_im_q [TAPS];
  logic signed [15:0] tap_re [TAPS];
  logic signed [15:0] tap_im [TAPS];

  logic signed [5:0]  x_re_high [DELAY];
  logic signed [6:0]  x_re_low  [DELAY];
  logic signed [5:0]  x_im_high [DELAY];
  logic signed [6:0]  x_im_low  [DELAY];
  logic signed [21:0] tap_re_x_re_high [TAPS];
  logic signed [22:0] tap_re_x_re_low  [TAPS];
  logic signed [21:0] tap_im_x_im_high [TAPS];
  logic signed [22:0] tap_im_x_im_low  [TAPS];
  logic signed [21:0] tap_re_x_im_high [TAPS];
  logic signed [22:0] tap_re_x_im_low  [TAPS];
  logic signed [21:0] tap_im_x_re_high [TAPS];
  logic signed [22:0] tap_im_x_re_low  [TAPS];
  logic signed [22:0] filter_re_high_q [TAPS];
  logic signed [23:0] filter_re_low_q  [TAPS];
  logic signed [22:0] filter_im_high_q [TAPS];
  logic signed [23:0] filter_im_low_q  [TAPS];
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic signed [31:0] sum_re_q;
  logic signed [31:0] sum_im_q;

  logic signed [6:0]  y_re_high;
  logic signed [7:0]  y_re_low;
  logic signed [6:0]  y_im_high;
  logic signed [7:0]  y_im_low;
  logic signed [20:0] square_re_high_q;
  logic signed [21:0] square_re_low_q;
  logic signed [20:0] square_im_high_q;
  logic signed [21:0] square_im_low_q;
  logic signed [13:0] y_square_re_q;
  logic signed [13:0] y_square_im_q;
  logic signed [28:0] modulus2;
  logic signed [28:0] modulus2_q;
  logic signed [13:0] y_modulus_re_q;
  logic signed [13:0] y_modulus_im_q;

  logic        [1:0]  ring_next;
  logic        [20:0] radius2;
  logic signed [28:0] distance;
  logic signed [19:0] distance_q;
  logic signed [13:0] y_distance_re_q;
  logic signed [13:0] y_distance_im_q;

  logic signed [9:0]  distance_high;
  logic signed [10:0] distance_low;
  logic signed [23:0] error_re_high_q;
  logic signed [24:0] error_re_low_q;
  logic signed [23:0] error_im_high_q;
  logic signed [24:0] error_im_low_q;
  logic signed [33:0] error_re;
  logic signed [33:0] error_im;
  logic signed [33:0] error_re_q;
  logic signed [33:0] error_im_q;
  logic signed [15:0] scaled_re_q;
  logic signed [15:0] scaled_im_q;

  logic signed [21:0] scaled_re_x_re_high [TAPS];
  logic signed [22:0] scaled_re_x_re_low  [TAPS];
  logic signed [21:0] scaled_im_x_im_high [TAPS];
  logic signed [22:0] scaled_im_x_im_low  [TAPS];
  logic signed [21:0] scaled_im_x_re_high [TAPS];
  logic signed [22:0] scaled_im_x_re_low  [TAPS];
  logic signed [21:0] scaled_re_x_im_high [TAPS];
  logic signed [22:0] scaled_re_x_im_low  [TAPS];
  logic signed [22:0] update_re_high_q [TAPS];
  logic signed [23:0] update_re_low_q  [TAPS];
  logic signed [22:0] update_im_high_q [TAPS];
  logic signed [23:0] update_im_low_q  [TAPS];
  logic signed [17:0] delta_re_q [TAPS];
  logic signed [17:0] delta_im_q [TAPS];

  logic               divide_busy_q;
  logic        [3:0]  divide_count_q;
  logic               divide_saturate_q;
  logic        [15:0] remainder_q;
  logic        [14:0] numerator_low_q;
  logic        [14:0] quotient_q;
  logic        [16:0] trial;
  logic               cold_load_q;

  logic               tap_enable;
  logic               tap_clk;

  localparam int TURN_WRITE = 20;

  logic               turn_busy_q;
  logic        [4:0]  turn_step_q;
  logic        [2:0]  turn_index_q;
  logic               turn_flip_q;
  logic        [13:0] turn_down_q;
  logic signed [19:0] turn_x_q;
  logic signed [19:0] turn_y_q;
  logic        [2:0]  turn_tap;
  logic signed [15:0] turn_w_re;
  logic signed [15:0] turn_w_im;
  logic               turn_flip;
  logic               turn_cordic;
  logic        [3:0]  turn_shift;
  logic signed [19:0] turn_x_shifted;
  logic signed [19:0] turn_y_shifted;
  logic        [3:0]  turn_bit;
  logic               turn_clockwise;
  logic               turn_x_minus;
  logic               turn_y_minus;
  logic signed [19:0] turn_x_next;
  logic signed [19:0] turn_y_next;
  logic signed [15:0] turn_re_out;
  logic signed [15:0] turn_im_out;
  logic               turn_write;

  function automatic logic signed [13:0] saturate14(input logic signed [21:0] value);
    if (value > 22'sd8191) begin
      return 14'sd8191;
    end
    if (value < -22'sd8191) begin
      return -14'sd8191;
    end
    return value[13:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sd32767;
    end
    if (value < -34'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -25'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // Delay line
  always_ff @(posedge pipeline_clk) begin
    delay_re_q[0] <= x_re;
    delay_im_q[0] <= x_im;
    for (int j = 1; j < DELAY; j++) begin
      delay_re_q[j] <= delay_re_q[j-1];
      delay_im_q[j] <= delay_im_q[j-1];
    end
  end

  // Inputs split at bit 6
  always_comb begin
    for (int j = 0; j < DELAY; j++) begin
      x_re_high[j] = delay_re_q[j][11:6];
      x_re_low[j]  = {1'b0, delay_re_q[j][5:0]};
      x_im_high[j] = delay_im_q[j][11:6];
      x_im_low[j]  = {1'b0, delay_im_q[j][5:0]};
    end
  end

  // Filter half products
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_re[k]           = acc_re_q[k][23:8];
      tap_im[k]           = acc_im_q[k][23:8];
      tap_re_x_re_high[k] = tap_re[k] * x_re_high[k];
      tap_re_x_re_low[k]  = tap_re[k] * x_re_low[k];
      tap_im_x_im_high[k] = tap_im[k] * x_im_high[k];
      tap_im_x_im_low[k]  = tap_im[k] * x_im_low[k];
      tap_re_x_im_high[k] = tap_re[k] * x_im_high[k];
      tap_re_x_im_low[k]  = tap_re[k] * x_im_low[k];
      tap_im_x_re_high[k] = tap_im[k] * x_re_high[k];
      tap_im_x_re_low[k]  = tap_im[k] * x_re_low[k];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      filter_re_high_q[k] <= 23'(tap_re_x_re_high[k]) - 23'(tap_im_x_im_high[k]);
      filter_re_low_q[k]  <= 24'(tap_re_x_re_low[k]) - 24'(tap_im_x_im_low[k]);
      filter_im_high_q[k] <= 23'(tap_re_x_im_high[k]) + 23'(tap_im_x_re_high[k]);
      filter_im_low_q[k]  <= 24'(tap_re_x_im_low[k]) + 24'(tap_im_x_re_low[k]);
    end
  end

  // Sum over the taps
  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int k = 0; k < TAPS; k++) begin
      sum_re = sum_re + (32'(filter_re_high_q[k]) <<< 6) + 32'(filter_re_low_q[k]);
      sum_im = sum_im + (32'(filter_im_high_q[k]) <<< 6) + 32'(filter_im_low_q[k]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    sum_re_q <= sum_re;
    sum_im_q <= sum_im;
  end

  // Output rounding
  always_ff @(posedge pipeline_clk) begin
    y_re <= saturate14(22'((sum_re_q + 32'sd512) >>> 10));
    y_im <= saturate14(22'((sum_im_q + 32'sd512) >>> 10));
  end

  // Squared modulus, split at bit 7
  assign y_re_high = y_re[13:7];
  assign y_re_low  = {1'b0, y_re[6:0]};
  assign y_im_high = y_im[13:7];
  assign y_im_low  = {1'b0, y_im[6:0]};

  always_ff @(posedge pipeline_clk) begin
    square_re_high_q <= y_re * y_re_high;
    square_re_low_q  <= y_re * y_re_low;
    square_im_high_q <= y_im * y_im_high;
    square_im_low_q  <= y_im * y_im_low;
    y_square_re_q    <= y_re;
    y_square_im_q    <= y_im;
  end

  assign modulus2 = (29'(square_re_high_q) <<< 7) + 29'(square_re_low_q) + (29'(square_im_high_q) <<< 7) + 29'(square_im_low_q);

  always_ff @(posedge pipeline_clk) begin
    modulus2_q     <= modulus2;
    y_modulus_re_q <= y_square_re_q;
    y_modulus_im_q <= y_square_im_q;
  end

  // Ring decision
  always_comb begin
    ring_next = 2'd0;
    if (ring_count != 2'd0 && modulus2_q >= signed'({8'd0, threshold_1})) begin
      ring_next = 2'd1;
    end
    if (ring_count == 2'd2 && modulus2_q >= signed'({8'd0, threshold_2})) begin
      ring_next = 2'd2;
    end
  end

  always_comb begin
    if (known) begin
      radius2 = 21'd1048576;
    end else if (ring_next == 2'd2) begin
      radius2 = radius2_2;
    end else if (ring_next == 2'd1) begin
      radius2 = radius2_1;
    end else begin
      radius2 = radius2_0;
    end
  end

  assign distance = modulus2_q - signed'({8'd0, radius2});

  always_ff @(posedge pipeline_clk) begin
    ring <= ring_next;
    if (distance > 29'sd524287) begin
      distance_q <= 20'sd524287;
    end else if (distance < -29'sd524288) begin
      distance_q <= -20'sd524288;
    end else begin
      distance_q <= distance[19:0];
    end
    y_distance_re_q <= y_modulus_re_q;
    y_distance_im_q <= y_modulus_im_q;
  end

  // Error y (|y|^2 - R^2), the distance split at bit 10
  assign distance_high = distance_q[19:10];
  assign distance_low  = {1'b0, distance_q[9:0]};

  always_ff @(posedge pipeline_clk) begin
    error_re_high_q <= y_distance_re_q * distance_high;
    error_re_low_q  <= y_distance_re_q * distance_low;
    error_im_high_q <= y_distance_im_q * distance_high;
    error_im_low_q  <= y_distance_im_q * distance_low;
  end

  assign error_re = (34'(error_re_high_q) <<< 10) + 34'(error_re_low_q);
  assign error_im = (34'(error_im_high_q) <<< 10) + 34'(error_im_low_q);

  always_ff @(posedge pipeline_clk) begin
    error_re_q <= error_re;
    error_im_q <= error_im;
  end

  // Step normalization
  always_ff @(posedge pipeline_clk) begin
    scaled_re_q <= saturate16(error_re_q >>> step_shift);
    scaled_im_q <= saturate16(error_im_q >>> step_shift);
  end

  // Update half products against the inputs of the same output
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      scaled_re_x_re_high[k] = scaled_re_q * x_re_high[9+k];
      scaled_re_x_re_low[k]  = scaled_re_q * x_re_low[9+k];
      scaled_im_x_im_high[k] = scaled_im_q * x_im_high[9+k];
      scaled_im_x_im_low[k]  = scaled_im_q * x_im_low[9+k];
      scaled_im_x_re_high[k] = scaled_im_q * x_re_high[9+k];
      scaled_im_x_re_low[k]  = scaled_im_q * x_re_low[9+k];
      scaled_re_x_im_high[k] = scaled_re_q * x_im_high[9+k];
      scaled_re_x_im_low[k]  = scaled_re_q * x_im_low[9+k];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      update_re_high_q[k] <= 23'(scaled_re_x_re_high[k]) + 23'(scaled_im_x_im_high[k]);
      update_re_low_q[k]  <= 24'(scaled_re_x_re_low[k]) + 24'(scaled_im_x_im_low[k]);
      update_im_high_q[k] <= 23'(scaled_im_x_re_high[k]) - 23'(scaled_re_x_im_high[k]);
      update_im_low_q[k]  <= 24'(scaled_im_x_re_low[k]) - 24'(scaled_re_x_im_low[k]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      delta_re_q[k] <= 18'(((30'(update_re_high_q[k]) <<< 6) + 30'(update_re_low_q[k]) + 30'sd2048) >>> 12);
      delta_im_q[k] <= 18'(((30'(update_im_high_q[k]) <<< 6) + 30'(update_im_low_q[k]) + 30'sd2048) >>> 12);
    end
  end

  // Centre tap for a cold start
  assign trial = {remainder_q, numerator_low_q[14]} - {1'b0, mean_mag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy_q  <= 1'b0;
      divide_count_q <= 4'd0;
      cold_load_q    <= 1'b0;
    end else begin
      cold_load_q <= divide_busy_q && divide_count_q == 4'd14;
      if (cold_start) begin
        divide_busy_q  <= 1'b1;
        divide_count_q <= 4'd0;
      end else if (divide_busy_q) begin
        divide_busy_q  <= divide_count_q != 4'd14;
        divide_count_q <= divide_count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cold_start) begin
      remainder_q       <= {10'd0, cold_numerator[20:15]};
      numerator_low_q   <= cold_numerator[14:0];
      quotient_q        <= '0;
      divide_saturate_q <= mean_mag == 16'd0 || {10'd0, cold_numerator[20:15]} >= mean_mag;
    end else if (divide_busy_q) begin
      remainder_q     <= trial[16] ? {remainder_q[14:0], numerator_low_q[14]} : trial[15:0];
      numerator_low_q <= {numerator_low_q[13:0], 1'b0};
      quotient_q      <= {quotient_q[13:0], !trial[16]};
    end
  end

  // Warm turn. Step 0 takes the tap (times four, negated when the centre
  // tap's real part is negative), steps 1 to 14 are the CORDIC steps, whose
  // directions the centre tap's vectoring picks and the other taps repeat,
  // steps 15 to 19 take back the CORDIC's gain, and step 20 writes
  // ssat_16(floor((x + 2) / 4)). The centre tap goes first, then the others
  // in tap order, 21 cycles each, 63 at TAPS = 3. The first pass after a
  // load has car_mode 0, so the taps are neither used nor updated in it, and
  // it lasts at least the 90 header symbols. The assertion below checks that
  // no update comes during the turn.
  always_comb begin
    if (turn_index_q == 3'd0) begin
      turn_tap = 3'(CENTRE);
    end else if (turn_index_q <= 3'(CENTRE)) begin
      turn_tap = turn_index_q - 3'd1;
    end else begin
      turn_tap = turn_index_q;
    end
  end

  always_comb begin
    turn_w_re = '0;
    turn_w_im = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (turn_tap == 3'(k)) begin
        turn_w_re = tap_re[k];
        turn_w_im = tap_im[k];
      end
    end
  end

  assign turn_flip   = turn_index_q == 3'd0 ? tap_re[CENTRE][15] : turn_flip_q;
  assign turn_cordic = turn_step_q >= 5'd1 && turn_step_q <= 5'd14;

  always_comb begin
    case (turn_step_q)
      5'd15:   turn_shift = 4'd1;
      5'd16:   turn_shift = 4'd2;
      5'd17:   turn_shift = 4'd5;
      5'd18:   turn_shift = 4'd9;
      5'd19:   turn_shift = 4'd10;
      default: turn_shift = 4'(turn_step_q - 5'd1);
    endcase
  end

  assign turn_x_shifted = (turn_cordic ? turn_y_q : turn_x_q) >>> turn_shift;
  assign turn_y_shifted = (turn_cordic ? turn_x_q : turn_y_q) >>> turn_shift;
  assign turn_bit       = turn_cordic ? 4'(turn_step_q - 5'd1) : 4'd0;
  assign turn_clockwise = turn_index_q == 3'd0 ? !turn_y_q[19] : turn_down_q[turn_bit];

  // Gain steps: x - x/2, x + x/4, x - x/32, x + x/512, x + x/1024
  assign turn_x_minus = turn_cordic ? !turn_clockwise :
                        turn_step_q == 5'd15 || turn_step_q == 5'd17;
  assign turn_y_minus = turn_cordic ? turn_clockwise :
                        turn_step_q == 5'd15 || turn_step_q == 5'd17;
  assign turn_x_next  = turn_x_minus ? turn_x_q - turn_x_shifted : turn_x_q + turn_x_shifted;
  assign turn_y_next  = turn_y_minus ? turn_y_q - turn_y_shifted : turn_y_q + turn_y_shifted;

  assign turn_re_out = saturate16(34'((21'(turn_x_q) + 21'sd2) >>> 2));
  assign turn_im_out = saturate16(34'((21'(turn_y_q) + 21'sd2) >>> 2));
  assign turn_write  = turn_busy_q && turn_step_q == 5'(TURN_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_busy_q  <= 1'b0;
      turn_step_q  <= 5'd0;
      turn_index_q <= 3'd0;
    end else if (load_warm) begin
      turn_busy_q  <= 1'b1;
      turn_step_q  <= 5'd0;
      turn_index_q <= 3'd0;
    end else if (cold_start) begin
      turn_busy_q <= 1'b0;
    end else if (turn_busy_q) begin
      if (turn_step_q == 5'(TURN_WRITE)) begin
        turn_step_q  <= 5'd0;
        turn_index_q <= turn_index_q + 3'd1;
        turn_busy_q  <= turn_index_q != 3'(TAPS - 1);
      end else begin
        turn_step_q <= turn_step_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (turn_busy_q && turn_step_q == 5'd0) begin
      turn_x_q <= turn_flip ? -(20'(turn_w_re) <<< 2) : 20'(turn_w_re) <<< 2;
      turn_y_q <= turn_flip ? -(20'(turn_w_im) <<< 2) : 20'(turn_w_im) <<< 2;
      if (turn_index_q == 3'd0) begin
        turn_flip_q <= turn_flip;
      end
    end else if (turn_busy_q && turn_step_q <= 5'd19) begin
      turn_x_q <= turn_x_next;
      turn_y_q <= turn_y_next;
      if (turn_cordic && turn_index_q == 3'd0) begin
        turn_down_q[turn_bit] <= !turn_y_q[19];
      end
    end
  end

  // Tap accumulators, gated to the cycles that change them
  assign tap_enable = load_warm || cold_load_q || turn_write || (step && update) || !rst_n;

  acq_icg u_tap_gate (
    .clk         (clk),
    .enable      (tap_enable),
    .test_enable (scan_en),
    .gclk        (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (load_warm) begin
        acc_re_q[k] <= {taps_in[32*k +: 16], 8'd0};
        acc_im_q[k] <= {taps_in[32*k+16 +: 16], 8'd0};
      end else if (cold_load_q) begin
        acc_re_q[k] <= k == CENTRE ? {divide_saturate_q ? 16'd32767 : {1'b0, quotient_q}, 8'd0} : 24'd0;
        acc_im_q[k] <= 24'd0;
      end else if (turn_write) begin
        if (turn_tap == 3'(k)) begin
          acc_re_q[k] <= {turn_re_out, 8'd0};
          acc_im_q[k] <= {turn_im_out, 8'd0};
        end
      end else begin
        acc_re_q[k] <= saturate24(25'(acc_re_q[k]) - 25'(delta_re_q[k]));
        acc_im_q[k] <= saturate24(25'(acc_im_q[k]) - 25'(delta_im_q[k]));
      end
    end
  end

`ifndef SYNTHESIS
  // The turn ends before the taps adapt again.
  always_ff @(posedge clk) begin
    if (rst_n && turn_busy_q) begin
      assert ((step && update) !== 1'b1) else $error("%m: tap update during the warm turn");
    end
  end
`endif

  always_comb begin
    taps_out = '0;
    for (int k = 0; k < TAPS; k++) begin
      taps_out[32*k +: 16]    = tap_re[k];
      taps_out[32*k+16 +: 16] = tap_im[k];
    end
  end

endmodule
