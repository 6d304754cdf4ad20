// Ping-pong symbol store, two 256x32 banks.
//
// Each requester owns the store in its own phase of the acquisition: the
// correlator writes bank 0 in the header pass, the decoder reads bank 0
// after it, the carrier passes write the bank that the sequencer names,
// and the register bridge reads while idle. Writes from a unit outside its
// phase are dropped. Requests are registered in front of each macro, so
// read data arrives two cycles after the request.
module acq_sym_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        busy,
  input  logic        header_phase,
  input  logic        carrier_phase,
  input  logic        carrier_bank,

  input  logic        hdr_we,
  input  logic [6:0]  hdr_addr,
  input  logic [31:0] hdr_data,

  input  logic        pls_rd_en,
  input  logic [6:0]  pls_rd_addr,
  output logic [31:0] pls_rd_data,

  input  logic        eqs_we,
  input  logic [7:0]  eqs_addr,
  input  logic [31:0] eqs_data,

  input  logic        bridge_read,
  input  logic        bridge_bank,
  input  logic [7:0]  bridge_address,
  output logic [31:0] bridge_read_data
);

  logic        header_write;
  logic        carrier_write;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address [2];
  logic [31:0] bank_write_data [2];
  logic [1:0]  ram_enable_q;
  logic [1:0]  ram_write_q;
  logic [7:0]  ram_address_q [2];
  logic [31:0] ram_write_data_q [2];
  logic [31:0] ram_read_data [2];
  logic        bridge_bank_q;
  logic        bridge_bank_qq;

  assign header_write  = header_phase & hdr_we;
  assign carrier_write = carrier_phase & eqs_we;

  // Request select per bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank]     = 1'b0;
      bank_write[bank]      = 1'b0;
      bank_address[bank]    = bridge_address;
      bank_write_data[bank] = eqs_data;
      if (!busy) begin
        bank_enable[bank] = bridge_read & (bridge_bank == 1'(bank));
      end else if (carrier_write && carrier_bank == 1'(bank)) begin
        bank_enable[bank]  = 1'b1;
        bank_write[bank]   = 1'b1;
        bank_address[bank] = eqs_addr;
      end else if (bank == 0 && header_write) begin
        bank_enable[bank]     = 1'b1;
        bank_write[bank]      = 1'b1;
        bank_address[bank]    = {1'b0, hdr_addr};
        bank_write_data[bank] = hdr_data;
      end else if (bank == 0 && pls_rd_en) begin
        bank_enable[bank]  = 1'b1;
        bank_address[bank] = {1'b0, pls_rd_addr};
      end
    end
  end

  // Request registers and macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable_q <= '0;
      ram_write_q  <= '0;
    end else begin
      ram_enable_q <= bank_enable;
      ram_write_q  <= bank_write;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      ram_address_q[bank]    <= bank_address[bank];
      ram_write_data_q[bank] <= bank_write_data[bank];
    end

    acq_ram_sym u_ram (
      .clk        (clk),
      .enable     (ram_enable_q[bank]),
      .write      (ram_write_q[bank]),
      .address    (ram_address_q[bank]),
      .write_data (ram_write_data_q[bank]),
      .read_data  (ram_read_data[bank])
    );
  end

  // Read data
  always_ff @(posedge clk) begin
    bridge_bank_q  <= bridge_bank;
    bridge_bank_qq <= bridge_bank_q;
  end

  assign pls_rd_data      = ram_read_data[0];
  assign bridge_read_data = ram_read_data[bridge_bank_qq];

endmodule
