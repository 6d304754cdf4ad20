// Per-channel context RAM and its valid bits.
//
// The sequencer owns the RAM during an acquisition and the register bridge
// reads it while idle, so the two requesters never meet and a plain select
// by the busy flag is enough. Address, data and enables are registered in
// front of the macro, so read data arrives two cycles after the request.
module acq_ctx_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        busy,

  input  logic        seq_read,
  input  logic        seq_write,
  input  logic [6:0]  seq_address,
  input  logic [63:0] seq_write_data,

  input  logic        bridge_read,
  input  logic [6:0]  bridge_address,

  output logic [63:0] read_data,

  input  logic        valid_set,
  input  logic [3:0]  valid_channel,
  input  logic [15:0] valid_clear,
  output logic [15:0] valid
);

  logic        ram_enable_q;
  logic        ram_write_q;
  logic [6:0]  ram_address_q;
  logic [63:0] ram_write_data_q;
  logic [15:0] valid_q;
  logic [15:0] valid_clear_q;
  logic [15:0] clear_pulse;

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q  <= 1'b0;
    end else if (busy) begin
      ram_enable_q <= seq_read | seq_write;
      ram_write_q  <= seq_write;
    end else begin
      ram_enable_q <= bridge_read;
      ram_write_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      ram_address_q <= seq_address;
    end else begin
      ram_address_q <= bridge_address;
    end
    ram_write_data_q <= seq_write_data;
  end

  acq_ram_ctx u_ram (
    .clk        (clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .address    (ram_address_q),
    .write_data (ram_write_data_q),
    .read_data  (read_data)
  );

  // valid_clear is held for a clk_cfg cycle, which is two core cycles. We
  // clear in the first of them only, so a save in that cycle is not undone
  // in the second (DR-22).
  always_ff @(posedge clk) begin
    valid_clear_q <= valid_clear;
  end

  assign clear_pulse = valid_clear & ~valid_clear_q;

  // Valid bits. A save in the same cycle as a clear wins, because the
  // clear is taken to come first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int channel = 0; channel < 16; channel++) begin
        if (valid_set && valid_channel == 4'(channel)) begin
          valid_q[channel] <= 1'b1;
        end else if (clear_pulse[channel]) begin
          valid_q[channel] <= 1'b0;
        end
      end
    end
  end

  assign valid = valid_q;

endmodule
