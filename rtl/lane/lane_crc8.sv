// Link CRC of one half-burst, one parity tree per CRC bit
module lane_crc8 (
  input  logic [mlp_pkg::HALF_BITS-1:0] data,
  output logic [mlp_pkg::CRC_BITS-1:0]  crc
);

  for (genvar k = 0; k < mlp_pkg::CRC_BITS; k++) begin : g_bit
    localparam logic [mlp_pkg::HALF_BITS-1:0] MASK = lane_pkg::crc_mask(k);
    assign crc[k] = ^(data & MASK);
  end

endmodule
