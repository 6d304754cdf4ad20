// Serial vectoring CORDIC, one iteration per cycle, same arithmetic as acq_cordic
module acq_arctan (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [13:0] x,
  input  logic signed [13:0] y,
  output logic               done,
  output logic        [15:0] angle
);

  logic               busy_q;
  logic        [3:0]  step_q;
  logic signed [17:0] x_q;
  logic signed [17:0] y_q;
  logic signed [16:0] z_q;
  logic signed [16:0] arctan_step;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;

  always_comb begin
    case (step_q)
      4'd0:    arctan_step = 17'sd8192;
      4'd1:    arctan_step = 17'sd4836;
      4'd2:    arctan_step = 17'sd2555;
      4'd3:    arctan_step = 17'sd1297;
      4'd4:    arctan_step = 17'sd651;
      4'd5:    arctan_step = 17'sd326;
      4'd6:    arctan_step = 17'sd163;
      4'd7:    arctan_step = 17'sd81;
      4'd8:    arctan_step = 17'sd41;
      4'd9:    arctan_step = 17'sd20;
      4'd10:   arctan_step = 17'sd10;
      4'd11:   arctan_step = 17'sd5;
      4'd12:   arctan_step = 17'sd3;
      default: arctan_step = 17'sd1;
    endcase
  end

  assign x_shifted = x_q >>> step_q;
  assign y_shifted = y_q >>> step_q;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= 4'd0;
      done   <= 1'b0;
    end else begin
      done <= busy_q && step_q == 4'd13;
      if (start) begin
        busy_q <= 1'b1;
        step_q <= 4'd0;
      end else if (busy_q) begin
        busy_q <= step_q != 4'd13;
        step_q <= step_q + 4'd1;
      end
    end
  end

  // Iterations
  always_ff @(posedge clk) begin
    if (start) begin
      x_q <= x[13] ? -{{2{x[13]}}, x, 2'b00} : {{2{x[13]}}, x, 2'b00};
      y_q <= x[13] ? -{{2{y[13]}}, y, 2'b00} : {{2{y[13]}}, y, 2'b00};
      z_q <= x[13] ? -17'sd32768 : 17'sd0;
    end else if (busy_q) begin
      if (y_q[17]) begin
        x_q <= x_q - y_shifted;
        y_q <= y_q + x_shifted;
        z_q <= z_q - arctan_step;
      end else begin
        x_q <= x_q + y_shifted;
        y_q <= y_q - x_shifted;
        z_q <= z_q + arctan_step;
      end
    end
  end

  assign angle = z_q[15:0];

endmodule
