// Derotation by the loop phase.
//
// The top ten bits of the loop phase address a one-octant table of sine and
// cosine, which the octant number then swaps and negates. The product with
// the symbol is split at bit 6 of the cosine and sine, so each stage holds
// only 14 by 6 products or their sum. Every register moves on the pipeline
// clock, once per symbol.
module acq_derot (
  input  logic               clk,
  input  logic        [9:0]  phase,
  input  logic signed [13:0] y_re,
  input  logic signed [13:0] y_im,
  output logic signed [13:0] z_re,
  output logic signed [13:0] z_im
);

  logic        [2:0]  octant;
  logic        [6:0]  table_address;
  logic        [10:0] table_cosine;
  logic        [10:0] table_sine;

  logic        [2:0]  octant_q;
  logic        [10:0] base_cosine_q;
  logic        [10:0] base_sine_q;
  logic signed [13:0] y_re_a_q;
  logic signed [13:0] y_im_a_q;

  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] cosine_q;
  logic signed [11:0] sine_q;
  logic signed [13:0] y_re_b_q;
  logic signed [13:0] y_im_b_q;

  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic signed [19:0] re_cos_high_q;
  logic signed [20:0] re_cos_low_q;
  logic signed [19:0] im_sin_high_q;
  logic signed [20:0] im_sin_low_q;
  logic signed [19:0] im_cos_high_q;
  logic signed [20:0] im_cos_low_q;
  logic signed [19:0] re_sin_high_q;
  logic signed [20:0] re_sin_low_q;

  logic signed [27:0] re_high_sum;
  logic signed [27:0] im_high_sum;
  logic signed [27:0] re_sum;
  logic signed [27:0] im_sum;
  logic signed [16:0] re_shifted;
  logic signed [16:0] im_shifted;

  function automatic logic signed [13:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      return 14'sd8191;
    end
    if (value < -17'sd8191) begin
      return -14'sd8191;
    end
    return value[13:0];
  endfunction

  // Octant table
  assign octant        = phase[9:7];
  assign table_address = phase[6:0] ^ {7{octant[0]}};

  acq_derot_table u_table (
    .address (table_address),
    .cosine  (table_cosine),
    .sine    (table_sine)
  );

  always_ff @(posedge clk) begin
    octant_q      <= octant;
    base_cosine_q <= table_cosine;
    base_sine_q   <= table_sine;
    y_re_a_q      <= y_re;
    y_im_a_q      <= y_im;
  end

  // Octant swap and sign
  always_comb begin
    case (octant_q)
      3'd0: begin
        cosine = signed'({1'b0, base_cosine_q});
        sine   = signed'({1'b0, base_sine_q});
      end
      3'd1: begin
        cosine = signed'({1'b0, base_sine_q});
        sine   = signed'({1'b0, base_cosine_q});
      end
      3'd2: begin
        cosine = -signed'({1'b0, base_sine_q});
        sine   = signed'({1'b0, base_cosine_q});
      end
      3'd3: begin
        cosine = -signed'({1'b0, base_cosine_q});
        sine   = signed'({1'b0, base_sine_q});
      end
      3'd4: begin
        cosine = -signed'({1'b0, base_cosine_q});
        sine   = -signed'({1'b0, base_sine_q});
      end
      3'd5: begin
        cosine = -signed'({1'b0, base_sine_q});
        sine   = -signed'({1'b0, base_cosine_q});
      end
      3'd6: begin
        cosine = signed'({1'b0, base_sine_q});
        sine   = -signed'({1'b0, base_cosine_q});
      end
      default: begin
        cosine = signed'({1'b0, base_cosine_q});
        sine   = -signed'({1'b0, base_sine_q});
      end
    endcase
  end

  always_ff @(posedge clk) begin
    cosine_q <= cosine;
    sine_q   <= sine;
    y_re_b_q <= y_re_a_q;
    y_im_b_q <= y_im_a_q;
  end

  // Half products
  assign cosine_high = cosine_q[11:6];
  assign cosine_low  = signed'({1'b0, cosine_q[5:0]});
  assign sine_high   = sine_q[11:6];
  assign sine_low    = signed'({1'b0, sine_q[5:0]});

  always_ff @(posedge clk) begin
    re_cos_high_q <= y_re_b_q * cosine_high;
    re_cos_low_q  <= y_re_b_q * cosine_low;
    im_sin_high_q <= y_im_b_q * sine_high;
    im_sin_low_q  <= y_im_b_q * sine_low;
    im_cos_high_q <= y_im_b_q * cosine_high;
    im_cos_low_q  <= y_im_b_q * cosine_low;
    re_sin_high_q <= y_re_b_q * sine_high;
    re_sin_low_q  <= y_re_b_q * sine_low;
  end

  // Sum, rounding and saturation
  assign re_high_sum = 28'(re_cos_high_q) + 28'(im_sin_high_q);
  assign im_high_sum = 28'(im_cos_high_q) - 28'(re_sin_high_q);
  assign re_sum      = (re_high_sum <<< 6) + 28'(re_cos_low_q) + 28'(im_sin_low_q) + 28'sd1024;
  assign im_sum      = (im_high_sum <<< 6) + 28'(im_cos_low_q) - 28'(re_sin_low_q) + 28'sd1024;
  assign re_shifted = 17'(re_sum >>> 11);
  assign im_shifted = 17'(im_sum >>> 11);

  always_ff @(posedge clk) begin
    z_re <= saturate(re_shifted);
    z_im <= saturate(im_shifted);
  end

endmodule
