// Start-of-frame search over the header pass.
// Differential products of neighbouring symbols run through a 25-tap
// transposed correlator with the SOF's differential signs, and each new
// maximum of the correlation magnitude restarts the header writes from a
// 29-symbol delay line. At the end of the pass the peak is tested against
// the mean magnitude and a serial arctangent gives the coarse frequency.
module acq_sof_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        sof_en,
  input  logic [7:0]  sof_thresh,
  input  logic        sym_valid,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,
  input  logic [12:0] sym_index,
  input  logic [13:0] sym_pos,
  input  logic        sym_last,
  output logic        hdr_we,
  output logic [6:0]  hdr_addr,
  output logic [31:0] hdr_data,
  output logic        sof_done,
  output logic        sof_found,
  output logic [12:0] sof_index,
  output logic [13:0] sof_pos,
  output logic [15:0] sof_freq,
  output logic [15:0] sof_peak,
  output logic [15:0] sof_mean_mag
);

  localparam int          DELAY   = 29;
  localparam logic [24:0] SIGNS   = 25'b1111000010001001101101001;
  localparam logic [5:0]  FLUSH   = 6'd29;

  function automatic logic [12:0] magnitude12(input logic signed [11:0] a, input logic signed [11:0] b);
    logic [11:0] abs_a;
    logic [11:0] abs_b;
    logic [11:0] larger;
    logic [11:0] smaller;
    abs_a   = a[11] ? 12'(-a) : 12'(a);
    abs_b   = b[11] ? 12'(-b) : 12'(b);
    larger  = abs_a > abs_b ? abs_a : abs_b;
    smaller = abs_a > abs_b ? abs_b : abs_a;
    magnitude12 = 13'(larger) + 13'(smaller[11:2]) + 13'(smaller[11:3]);
  endfunction

  // Pass control, with 29 flush cycles after the last symbol so that a late
  // peak's header is still written and the tail has a fixed length
  logic [7:0]  thresh_q;
  logic        flushing_q;
  logic [5:0]  flush_q;
  logic        advance;
  logic [13:0] advance_count_q;
  logic [13:0] symbol_count_q;

  assign advance = sym_valid || flushing_q;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      thresh_q <= sof_thresh;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      flushing_q      <= 1'b0;
      flush_q         <= 6'd0;
      advance_count_q <= 14'd0;
      symbol_count_q  <= 14'd0;
    end else begin
      if (advance) begin
        advance_count_q <= advance_count_q + 14'd1;
      end
      if (sym_valid) begin
        symbol_count_q <= symbol_count_q + 14'd1;
      end
      if (sym_valid && sym_last) begin
        flushing_q <= 1'b1;
        flush_q    <= FLUSH;
      end else if (flushing_q) begin
        flush_q    <= flush_q - 6'd1;
        flushing_q <= flush_q != 6'd1;
      end
    end
  end

  // Stage 1: scaled symbols and the delay line
  logic signed [7:0]  s1_u_i;
  logic signed [7:0]  s1_u_q;
  logic signed [7:0]  s1_prev_i;
  logic signed [7:0]  s1_prev_q;
  logic               s1_corr_valid;
  logic               s1_sym_valid;
  logic [23:0]        delay_z   [0:DELAY-1];
  logic [13:0]        delay_pos [0:DELAY-1];
  logic signed [8:0]  scaled_i;
  logic signed [8:0]  scaled_q;

  assign scaled_i = 9'(signed'(sym_i) >>> 3);
  assign scaled_q = 9'(signed'(sym_q) >>> 3);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s1_corr_valid <= 1'b0;
      s1_sym_valid  <= 1'b0;
    end else if (advance) begin
      s1_corr_valid <= sym_valid && sym_index >= 13'd25;
      s1_sym_valid  <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_prev_i    <= s1_u_i;
      s1_prev_q    <= s1_u_q;
      s1_u_i       <= scaled_i > 9'sd127 ? 8'sd127 : (scaled_i < -9'sd128 ? -8'sd128 : 8'(scaled_i));
      s1_u_q       <= scaled_q > 9'sd127 ? 8'sd127 : (scaled_q < -9'sd128 ? -8'sd128 : 8'(scaled_q));
      delay_z[0]   <= {sym_q, sym_i};
      delay_pos[0] <= sym_pos;
      for (int depth = 1; depth < DELAY; depth++) begin
        delay_z[depth]   <= delay_z[depth-1];
        delay_pos[depth] <= delay_pos[depth-1];
      end
    end
  end

  // Stage 2: differential product and symbol magnitude
  logic               s2_corr_valid;
  logic               s2_sym_valid;
  logic [12:0]        s2_magnitude;
  logic signed [11:0] s2_d_re;
  logic signed [11:0] s2_d_im;
  logic signed [17:0] product_re;
  logic signed [17:0] product_im;
  logic signed [13:0] scaled_re;
  logic signed [13:0] scaled_im;
  logic [24:0]        symbol_sum_q;

  assign product_re = 18'(s1_u_i) * 18'(s1_prev_i) + 18'(s1_u_q) * 18'(s1_prev_q);
  assign product_im = 18'(s1_u_q) * 18'(s1_prev_i) - 18'(s1_u_i) * 18'(s1_prev_q);
  assign scaled_re  = 14'(product_re >>> 4);
  assign scaled_im  = 14'(product_im >>> 4);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s2_corr_valid <= 1'b0;
      s2_sym_valid  <= 1'b0;
      symbol_sum_q  <= 25'd0;
    end else if (advance) begin
      s2_corr_valid <= s1_corr_valid;
      s2_sym_valid  <= s1_sym_valid;
      if (s2_sym_valid) begin
        symbol_sum_q <= symbol_sum_q + 25'(s2_magnitude);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_magnitude <= magnitude12(delay_z[0][11:0], delay_z[0][23:12]);
      s2_d_re <= scaled_re > 14'sd2047 ? 12'sd2047 : (scaled_re < -14'sd2048 ? -12'sd2048 : 12'(scaled_re));
      s2_d_im <= scaled_im > 14'sd2047 ? 12'sd2047 : (scaled_im < -14'sd2048 ? -12'sd2048 : 12'(scaled_im));
    end
  end

  // Stage 3: transposed correlator, tap 24 holds C(p) once d_(p+25) is in
  logic signed [16:0] tap_re [0:24];
  logic signed [16:0] tap_im [0:24];
  logic               s3_corr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s3_corr_valid <= 1'b0;
    end else if (advance) begin
      s3_corr_valid <= s2_corr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tap_re[0] <= SIGNS[24] ? -17'(s2_d_re) : 17'(s2_d_re);
      tap_im[0] <= SIGNS[24] ? -17'(s2_d_im) : 17'(s2_d_im);
      for (int tap = 1; tap < 25; tap++) begin
        tap_re[tap] <= SIGNS[24-tap] ? tap_re[tap-1] - 17'(s2_d_re) : tap_re[tap-1] + 17'(s2_d_re);
        tap_im[tap] <= SIGNS[24-tap] ? tap_im[tap-1] - 17'(s2_d_im) : tap_im[tap-1] + 17'(s2_d_im);
      end
    end
  end

  // Stage 4: correlation magnitude
  function automatic logic [17:0] magnitude17(input logic signed [16:0] a, input logic signed [16:0] b);
    logic [16:0] abs_a;
    logic [16:0] abs_b;
    logic [16:0] larger;
    logic [16:0] smaller;
    abs_a   = a[16] ? 17'(-a) : 17'(a);
    abs_b   = b[16] ? 17'(-b) : 17'(b);
    larger  = abs_a > abs_b ? abs_a : abs_b;
    smaller = abs_a > abs_b ? abs_b : abs_a;
    magnitude17 = 18'(larger) + 18'(smaller[16:2]) + 18'(smaller[16:3]);
  endfunction

  logic               s4_corr_valid;
  logic [17:0]        s4_magnitude;
  logic signed [16:0] s4_c_re;
  logic signed [16:0] s4_c_im;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      s4_corr_valid <= 1'b0;
    end else if (advance) begin
      s4_corr_valid <= s3_corr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_magnitude <= magnitude17(tap_re[24], tap_im[24]);
      s4_c_re      <= tap_re[24];
      s4_c_im      <= tap_im[24];
    end
  end

  // Stage 5: running peak, mean sum and header writes
  logic               have_peak_q;
  logic [17:0]        peak_q;
  logic signed [16:0] peak_re_q;
  logic signed [16:0] peak_im_q;
  logic [12:0]        peak_index_q;
  logic [13:0]        peak_pos_q;
  logic [29:0]        corr_sum_q;
  logic               new_peak;
  logic               writing_q;
  logic [6:0]         write_addr_q;

  assign new_peak = advance && s4_corr_valid && (!have_peak_q || s4_magnitude > peak_q);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      have_peak_q  <= 1'b0;
      corr_sum_q   <= 30'd0;
      writing_q    <= 1'b0;
      write_addr_q <= 7'd0;
      hdr_we       <= 1'b0;
    end else begin
      hdr_we <= advance && sof_en && (new_peak || writing_q);
      if (advance && s4_corr_valid) begin
        corr_sum_q <= corr_sum_q + 30'(s4_magnitude);
      end
      if (new_peak) begin
        have_peak_q  <= 1'b1;
        writing_q    <= 1'b1;
        write_addr_q <= 7'd1;
      end else if (advance && writing_q) begin
        writing_q    <= write_addr_q != 7'd89;
        write_addr_q <= write_addr_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_peak) begin
      peak_q       <= s4_magnitude;
      peak_re_q    <= s4_c_re;
      peak_im_q    <= s4_c_im;
      peak_index_q <= 13'(advance_count_q - 14'(DELAY));
      peak_pos_q   <= delay_pos[DELAY-1];
    end
    if (advance) begin
      hdr_addr <= new_peak ? 7'd0 : write_addr_q;
      hdr_data <= {{4{delay_z[DELAY-1][23]}}, delay_z[DELAY-1][23:12],
                   {4{delay_z[DELAY-1][11]}}, delay_z[DELAY-1][11:0]};
    end
  end

  // End of pass: two serial divisions, the threshold test and the arctangent
  logic        finish;
  logic        dividing_q;
  logic [4:0]  divide_step_q;
  logic [13:0] corr_count;
  logic [14:0] corr_rem_q;
  logic [16:0] corr_low_q;
  logic [16:0] mean_corr_q;
  logic [14:0] sym_rem_q;
  logic [16:0] sym_low_q;
  logic [16:0] mean_sym_q;
  logic [14:0] corr_trial;
  logic [14:0] sym_trial;
  logic [20:0] thresh_low_q;
  logic [20:0] thresh_high_q;
  logic [24:0] thresh_product_q;
  logic        threshold_ok_q;
  logic        fits_q;
  logic        arctan_done;
  logic [15:0] arctan_angle;
  logic signed [17:0] negated_re;
  logic signed [13:0] arctan_x;
  logic signed [13:0] arctan_y;

  // Stage 4 of the last correlation has passed after four flush cycles
  assign finish     = flushing_q && flush_q == FLUSH - 6'd4;
  assign corr_count = symbol_count_q - 14'd25;
  assign corr_trial = {corr_rem_q[13:0], corr_low_q[16]};
  assign sym_trial  = {sym_rem_q[13:0], sym_low_q[16]};

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      dividing_q    <= 1'b0;
      divide_step_q <= 5'd0;
    end else if (finish) begin
      dividing_q    <= 1'b1;
      divide_step_q <= 5'd0;
    end else if (dividing_q) begin
      dividing_q    <= divide_step_q != 5'd16;
      divide_step_q <= divide_step_q + 5'd1;
    end
  end

  // Restoring division, numerators start shifted right by 17 because both
  // quotients are known to fit 17 bits
  always_ff @(posedge clk) begin
    if (finish) begin
      corr_rem_q  <= {2'b00, corr_sum_q[29:17]};
      corr_low_q  <= corr_sum_q[16:0];
      mean_corr_q <= 17'd0;
      sym_rem_q   <= 15'(symbol_sum_q[24:17]);
      sym_low_q   <= symbol_sum_q[16:0];
      mean_sym_q  <= 17'd0;
    end else if (dividing_q) begin
      if (corr_trial >= {1'b0, corr_count}) begin
        corr_rem_q <= corr_trial - {1'b0, corr_count};
      end else begin
        corr_rem_q <= corr_trial;
      end
      corr_low_q  <= {corr_low_q[15:0], 1'b0};
      mean_corr_q <= {mean_corr_q[15:0], corr_trial >= {1'b0, corr_count}};
      if (sym_trial >= {1'b0, symbol_count_q}) begin
        sym_rem_q <= sym_trial - {1'b0, symbol_count_q};
      end else begin
        sym_rem_q <= sym_trial;
      end
      sym_low_q  <= {sym_low_q[15:0], 1'b0};
      mean_sym_q <= {mean_sym_q[15:0], sym_trial >= {1'b0, symbol_count_q}};
    end
  end

  always_ff @(posedge clk) begin
    thresh_low_q     <= 21'(thresh_q[3:0]) * 21'(mean_corr_q);
    thresh_high_q    <= 21'(thresh_q[7:4]) * 21'(mean_corr_q);
    thresh_product_q <= 25'(thresh_low_q) + (25'(thresh_high_q) << 4);
    threshold_ok_q   <= 25'({peak_q, 4'b0000}) >= thresh_product_q;
    fits_q           <= 14'(peak_index_q) + 14'd90 <= symbol_count_q;
  end

  assign negated_re = -18'(peak_re_q);
  assign arctan_x   = 14'(peak_im_q >>> 3);
  assign arctan_y   = (negated_re >>> 3) > 18'sd8191 ? 14'sd8191 : 14'(negated_re >>> 3);

  acq_arctan u_arctan (
    .clk   (clk),
    .rst_n (rst_n),
    .start (finish),
    .x     (arctan_x),
    .y     (arctan_y),
    .done  (arctan_done),
    .angle (arctan_angle)
  );

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_done <= 1'b0;
    end else begin
      sof_done <= !pass_start && flushing_q && flush_q == 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arctan_done) begin
      sof_freq <= arctan_angle;
    end
    if (flushing_q && flush_q == 6'd1) begin
      sof_found    <= sof_en && have_peak_q && threshold_ok_q && fits_q;
      sof_index    <= peak_index_q;
      sof_pos      <= peak_pos_q;
      sof_peak     <= peak_q > 18'd65535 ? 16'hFFFF : peak_q[15:0];
      sof_mean_mag <= mean_sym_q[15:0];
    end
  end

endmodule
