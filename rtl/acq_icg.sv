// Clock gate on the kit's integrated clock-gating cell
//
// The caller forces enable high while its domain is in reset, so gated
// registers still see the synchronous reset.
module acq_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
