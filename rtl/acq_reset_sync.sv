// Reset synchronizer with a synchronous assertion stage
//
// The first two flops assert as soon as rst_in_n falls and release two
// edges after it rises. Two plain flops follow, so rst_n also asserts on a
// clock edge and no register sees the reset at an arbitrary time.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic rsync_stage1_q;
  logic rsync_stage2_q;
  logic rsync_stage3_q;
  logic rsync_stage4_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      rsync_stage1_q <= 1'b0;
      rsync_stage2_q <= 1'b0;
    end else begin
      rsync_stage1_q <= 1'b1;
      rsync_stage2_q <= rsync_stage1_q;
    end
  end

  always_ff @(posedge clk) begin
    rsync_stage3_q <= rsync_stage2_q;
    rsync_stage4_q <= rsync_stage3_q;
  end

  assign rst_n = rsync_stage4_q;

endmodule
