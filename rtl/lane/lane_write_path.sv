// L1 codeword register and L2 half select, CRC and DFI output register
module lane_write_path (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              stop,
  input  logic                              fifo_ready,
  input  logic [mlp_pkg::CODEWORD_BITS-1:0] fifo_data,
  output logic                              fifo_read,
  output logic [mlp_pkg::DFI_BITS-1:0]      dfi_wrdata,
  output logic                              dfi_wrdata_en,
  output logic                              idle
);

  localparam int HALF_BITS = mlp_pkg::HALF_BITS;
  localparam int SELECT_COPIES = 8;
  localparam int BITS_PER_SELECT = HALF_BITS / SELECT_COPIES;

  logic [mlp_pkg::CODEWORD_BITS-1:0] codeword;
  logic codeword_valid;
  logic second_half;
  logic [SELECT_COPIES-1:0] half_select;
  logic [HALF_BITS-1:0] half;
  logic [mlp_pkg::CRC_BITS-1:0] half_crc;

  // L1, the next codeword is read while its predecessor's second half goes out
  assign fifo_read = fifo_ready & ~stop & (~codeword_valid | second_half);

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      codeword <= fifo_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      codeword_valid <= 1'b0;
      second_half <= 1'b0;
      dfi_wrdata_en <= 1'b0;
    end else begin
      codeword_valid <= fifo_read | (codeword_valid & ~second_half);
      second_half <= codeword_valid & ~second_half;
      dfi_wrdata_en <= codeword_valid;
    end
  end

  // L2. The half select is second_half again, in eight copies that each steer 17 bits, so
  // that its buffer tree stays out of the path through the CRC. Synthesis must keep them apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      half_select <= '0;
    end else begin
      half_select <= {SELECT_COPIES{codeword_valid & ~second_half}};
    end
  end

  for (genvar index = 0; index < HALF_BITS; index++) begin : g_half
    assign half[index] = half_select[index / BITS_PER_SELECT] ? codeword[HALF_BITS + index] : codeword[index];
  end

  lane_crc8 u_crc (
    .data(half),
    .crc (half_crc)
  );

  always_ff @(posedge clk) begin
    dfi_wrdata <= {half_crc, half};
  end

  assign idle = ~fifo_ready & ~codeword_valid & ~dfi_wrdata_en;

endmodule
