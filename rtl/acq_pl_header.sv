// Quadrant of a known header symbol, rebuilt from MODCOD and frame type
module acq_pl_header (
  input  logic [4:0] modcod,
  input  logic [1:0] frame_type,
  input  logic [6:0] position,
  output logic [1:0] quadrant
);

  // SOF, then the signalling field's scrambling bits, first bit at 89. The
  // zero bits above cover every value of the 7-bit index.
  localparam logic [127:0] FIXED_BITS = {38'd0, 26'h18D2E82, 64'h719D83C953422DFA};

  logic [5:0] field_position;
  logic [4:0] row_select;
  logic       codeword_bit;
  logic       header_bit;

  assign field_position = 6'(position - 7'd26);
  assign row_select     = {modcod[0], modcod[1], modcod[2], modcod[3], modcod[4]};

  // (32, 6) codeword, each bit sent twice, the copy inverted with pilots
  assign codeword_bit = (^(row_select & field_position[5:1])) ^ frame_type[1] ^ (field_position[0] & frame_type[0]);
  assign header_bit   = FIXED_BITS[7'd89 - position] ^ (position >= 7'd26 && codeword_bit);

  assign quadrant = {header_bit, position[0]};

endmodule
