// Two-entry result buffer in front of the east port.
//
// The output register drives res_data directly and a second register holds
// a record that arrives while the output one is still waiting on res_ready.
// res_ready moves the output stage in its own cycle, so a record leaves
// exactly once. The last record written stays readable for RESULT0..3.
module acq_result (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         record_write,
  input  logic [127:0] record_data,
  output logic         record_full,

  output logic [127:0] last_record,

  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready
);

  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         hold_valid_q;
  logic [127:0] hold_data_q;
  logic         last_in_hold_q;
  logic         have_record_q;
  logic         take;

  // A record leaves in a cycle with the gated valid and res_ready high
  assign take = res_valid & res_ready;

  // Valid and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q    <= 1'b0;
      hold_valid_q   <= 1'b0;
      last_in_hold_q <= 1'b0;
      have_record_q  <= 1'b0;
    end else begin
      if (record_write) begin
        have_record_q <= 1'b1;
      end

      if (take) begin
        if (hold_valid_q) begin
          hold_valid_q   <= record_write;
          last_in_hold_q <= record_write;
        end else begin
          out_valid_q    <= record_write;
          last_in_hold_q <= 1'b0;
        end
      end else if (record_write) begin
        if (out_valid_q) begin
          hold_valid_q   <= 1'b1;
          last_in_hold_q <= 1'b1;
        end else begin
          out_valid_q    <= 1'b1;
          last_in_hold_q <= 1'b0;
        end
      end
    end
  end

  // Data registers, no reset
  always_ff @(posedge clk) begin
    if (take) begin
      if (hold_valid_q) begin
        out_data_q <= hold_data_q;
      end else if (record_write) begin
        out_data_q <= record_data;
      end
    end else if (record_write && !out_valid_q) begin
      out_data_q <= record_data;
    end

    if (record_write && out_valid_q && !(take && !hold_valid_q)) begin
      hold_data_q <= record_data;
    end
  end

  assign record_full = out_valid_q & hold_valid_q;

  // RESULT registers read the last record, or 0 before the first one
  always_comb begin
    if (!have_record_q) begin
      last_record = '0;
    end else if (last_in_hold_q) begin
      last_record = hold_data_q;
    end else begin
      last_record = out_data_q;
    end
  end

  // Valid is gated after its register so that no record leaves in the
  // first cycle of a reset, before the register has been cleared.
  assign res_valid = out_valid_q & rst_n;
  assign res_data  = out_data_q;

endmodule
