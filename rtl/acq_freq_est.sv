// Frequency estimate from the known symbols, and the angle of a sum.
//
// Each known symbol is turned back by its known quadrant, and the products
// of neighbours within the header or within one pilot block are summed.
// The angle of the chosen sum, or of a sum that the carrier unit gives, is
// found after the pass by a serial CORDIC, after a shift that brings both
// parts into 13 bits.
module acq_freq_est (
  input  logic               clk,
  input  logic               pipeline_clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               step,
  input  logic               active,
  input  logic signed [11:0] x_re,
  input  logic signed [11:0] x_im,
  input  logic        [1:0]  quadrant,
  input  logic               header_pair,
  input  logic               pilot_pair,
  input  logic               block_end,
  input  logic               use_pilots,
  input  logic               angle_start,
  input  logic               angle_of_given,
  input  logic signed [20:0] given_re,
  input  logic signed [20:0] given_im,
  output logic               angle_done,
  output logic        [15:0] angle
);

  logic signed [12:0] turned_re;
  logic signed [12:0] turned_im;
  logic signed [12:0] current_re_q;
  logic signed [12:0] current_im_q;
  logic signed [12:0] previous_re_q;
  logic signed [12:0] previous_im_q;
  logic        [2:0]  flags_1_q;
  logic        [2:0]  flags_2_q;
  logic        [2:0]  flags_3_q;

  logic signed [6:0]  previous_re_high;
  logic signed [6:0]  previous_re_low;
  logic signed [6:0]  previous_im_high;
  logic signed [6:0]  previous_im_low;
  logic signed [19:0] cross_re_re_high;
  logic signed [19:0] cross_re_re_low;
  logic signed [19:0] cross_im_im_high;
  logic signed [19:0] cross_im_im_low;
  logic signed [19:0] cross_im_re_high;
  logic signed [19:0] cross_im_re_low;
  logic signed [19:0] cross_re_im_high;
  logic signed [19:0] cross_re_im_low;
  logic signed [20:0] product_re_high_q;
  logic signed [20:0] product_re_low_q;
  logic signed [20:0] product_im_high_q;
  logic signed [20:0] product_im_low_q;
  logic signed [20:0] product_re_q;
  logic signed [20:0] product_im_q;

  logic signed [29:0] header_sum_re_q;
  logic signed [29:0] header_sum_im_q;
  logic signed [29:0] pilot_sum_re_q;
  logic signed [29:0] pilot_sum_im_q;
  logic               block_seen_q;

  logic signed [29:0] chosen_re;
  logic signed [29:0] chosen_im;
  logic signed [29:0] sum_re_q;
  logic signed [29:0] sum_im_q;
  logic        [28:0] magnitude_bits;
  logic        [4:0]  length;
  logic        [4:0]  shift_q;
  logic               normalize_q;
  logic               shift_ready_q;
  logic signed [13:0] vector_re_q;
  logic signed [13:0] vector_im_q;
  logic               vector_ready_q;

  // Known quadrant removed
  always_comb begin
    case (quadrant)
      2'd0: begin
        turned_re = 13'(x_re);
        turned_im = 13'(x_im);
      end
      2'd1: begin
        turned_re = 13'(x_im);
        turned_im = -13'(x_re);
      end
      2'd2: begin
        turned_re = -13'(x_re);
        turned_im = -13'(x_im);
      end
      default: begin
        turned_re = -13'(x_im);
        turned_im = 13'(x_re);
      end
    endcase
  end

  always_ff @(posedge pipeline_clk) begin
    current_re_q  <= turned_re;
    current_im_q  <= turned_im;
    previous_re_q <= current_re_q;
    previous_im_q <= current_im_q;
    flags_1_q     <= {block_end, pilot_pair, header_pair};
    flags_2_q     <= flags_1_q;
    flags_3_q     <= flags_2_q;
  end

  // Products with the previous symbol, split at bit 6 of the previous one
  assign previous_re_high = previous_re_q[12:6];
  assign previous_re_low  = {1'b0, previous_re_q[5:0]};
  assign previous_im_high = previous_im_q[12:6];
  assign previous_im_low  = {1'b0, previous_im_q[5:0]};

  assign cross_re_re_high = current_re_q * previous_re_high;
  assign cross_re_re_low  = current_re_q * previous_re_low;
  assign cross_im_im_high = current_im_q * previous_im_high;
  assign cross_im_im_low  = current_im_q * previous_im_low;
  assign cross_im_re_high = current_im_q * previous_re_high;
  assign cross_im_re_low  = current_im_q * previous_re_low;
  assign cross_re_im_high = current_re_q * previous_im_high;
  assign cross_re_im_low  = current_re_q * previous_im_low;

  always_ff @(posedge pipeline_clk) begin
    product_re_high_q <= 21'(cross_re_re_high) + 21'(cross_im_im_high);
    product_re_low_q  <= 21'(cross_re_re_low) + 21'(cross_im_im_low);
    product_im_high_q <= 21'(cross_im_re_high) - 21'(cross_re_im_high);
    product_im_low_q  <= 21'(cross_im_re_low) - 21'(cross_re_im_low);
  end

  always_ff @(posedge pipeline_clk) begin
    product_re_q <= product_re_high_q + (product_re_low_q >>> 6);
    product_im_q <= product_im_high_q + (product_im_low_q >>> 6);
  end

  // Sums
  always_ff @(posedge clk) begin
    if (clear) begin
      header_sum_re_q <= '0;
      header_sum_im_q <= '0;
      pilot_sum_re_q  <= '0;
      pilot_sum_im_q  <= '0;
      block_seen_q    <= 1'b0;
    end else if (step && active) begin
      if (flags_3_q[0]) begin
        header_sum_re_q <= header_sum_re_q + 30'(product_re_q);
        header_sum_im_q <= header_sum_im_q + 30'(product_im_q);
      end
      if (flags_3_q[1]) begin
        pilot_sum_re_q <= pilot_sum_re_q + 30'(product_re_q);
        pilot_sum_im_q <= pilot_sum_im_q + 30'(product_im_q);
      end
      if (flags_3_q[2]) begin
        block_seen_q <= 1'b1;
      end
    end
  end

  // Angle: choose the sum, find the shift, then shift
  always_comb begin
    if (angle_of_given) begin
      chosen_re = 30'(given_re);
      chosen_im = 30'(given_im);
    end else if (use_pilots && block_seen_q) begin
      chosen_re = pilot_sum_re_q;
      chosen_im = pilot_sum_im_q;
    end else begin
      chosen_re = header_sum_re_q;
      chosen_im = header_sum_im_q;
    end
  end

  assign magnitude_bits = (sum_re_q[28:0] ^ {29{sum_re_q[29]}}) | (sum_im_q[28:0] ^ {29{sum_im_q[29]}});

  always_comb begin
    length = 5'd0;
    for (int b = 0; b < 29; b++) begin
      if (magnitude_bits[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (angle_start) begin
      sum_re_q <= chosen_re;
      sum_im_q <= chosen_im;
    end
    if (normalize_q) begin
      shift_q <= length > 5'd12 ? length - 5'd12 : 5'd0;
    end
    if (shift_ready_q) begin
      vector_re_q <= 14'(sum_re_q >>> shift_q);
      vector_im_q <= 14'(sum_im_q >>> shift_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normalize_q    <= 1'b0;
      shift_ready_q  <= 1'b0;
      vector_ready_q <= 1'b0;
    end else begin
      normalize_q    <= angle_start;
      shift_ready_q  <= normalize_q;
      vector_ready_q <= shift_ready_q;
    end
  end

  acq_arctan u_arctan (
    .clk   (clk),
    .rst_n (rst_n),
    .start (vector_ready_q),
    .x     (vector_re_q),
    .y     (vector_im_q),
    .done  (angle_done),
    .angle (angle)
  );

endmodule
