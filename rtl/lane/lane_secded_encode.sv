// Check bits of the host code over one payload
module lane_secded_encode (
  input  logic [mlp_pkg::PAYLOAD_BITS-1:0] payload,
  output logic [mlp_pkg::CHECK_BITS-1:0]   check
);

  localparam int SYNDROME_BITS = lane_pkg::SYNDROME_BITS;

  for (genvar j = 0; j < SYNDROME_BITS; j++) begin : g_check
    localparam logic [mlp_pkg::PAYLOAD_BITS-1:0] MASK = lane_pkg::check_mask(j);
    assign check[j] = ^(payload & MASK);
  end

  // overall parity
  assign check[SYNDROME_BITS] = ^{payload, check[SYNDROME_BITS-1:0]};

endmodule
