// Read path from the DFI pins to the read FIFO, one stage per lane cycle. R1 registers the
// pins, R2 checks each half's CRC and builds the codeword in place, R3 registers the payload
// with four copies of the syndrome, and R4 corrects the payload into the FIFO entry.
// Halves pair up within each run of valid cycles, half 0 first.
module lane_read_path (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   stop,
  input  logic [mlp_pkg::DFI_BITS-1:0]           dfi_rddata,
  input  logic                                   dfi_rddata_valid,
  output logic                                   bus_valid,
  output logic                                   idle,
  output logic                                   fifo_write,
  output logic [lane_pkg::READ_ENTRY_BITS-1:0]   fifo_data
);

  localparam int HALF_BITS = mlp_pkg::HALF_BITS;
  localparam int PAYLOAD_BITS = mlp_pkg::PAYLOAD_BITS;
  localparam int CODEWORD_BITS = mlp_pkg::CODEWORD_BITS;
  localparam int SYNDROME_BITS = lane_pkg::SYNDROME_BITS;
  localparam int COPIES = lane_pkg::SYNDROME_COPIES;
  localparam int PER_COPY = lane_pkg::CORRECTORS_PER_COPY;

  // Highest syndrome that names a bit of the codeword
  localparam logic [SYNDROME_BITS-1:0] LAST_COLUMN = lane_pkg::check_column(PAYLOAD_BITS - 1);

  logic [mlp_pkg::DFI_BITS-1:0] r1_data;
  logic r1_valid;
  logic [mlp_pkg::CRC_BITS-1:0] half_crc;
  logic [mlp_pkg::CRC_BITS-1:0] crc_difference;
  logic first_crc_error;
  logic second_half;
  logic run_started;
  logic paired_valid;
  logic [CODEWORD_BITS-1:0] codeword;
  logic codeword_valid;
  logic [mlp_pkg::CHECK_BITS-1:0] recomputed;
  logic [SYNDROME_BITS:0] syndrome_next;
  logic [PAYLOAD_BITS-1:0] r3_payload;
  logic [1:0] r3_crc_error;
  logic [SYNDROME_BITS:0] r3_syndrome [COPIES];
  logic r3_valid;
  logic [PAYLOAD_BITS-1:0] corrected_payload;
  logic [SYNDROME_BITS-1:0] flag_syndrome;
  logic flag_parity;
  logic corrected;
  logic uncorrectable;

  // R1
  always_ff @(posedge clk) begin
    r1_data <= dfi_rddata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= dfi_rddata_valid;
    end
  end

  assign bus_valid = r1_valid;

  // R2
  lane_crc8 u_crc_check (
    .data(r1_data[HALF_BITS-1:0]),
    .crc (half_crc)
  );

  // R2 registers the CRC difference of each half and reduces it a cycle later, so that
  // the CRC tree and the reduction are not in one cycle. The first half's flag is taken
  // as the second half's difference comes in.
  always_ff @(posedge clk) begin
    crc_difference <= half_crc ^ r1_data[mlp_pkg::DFI_BITS-1:HALF_BITS];
  end

  // A reset can cut a burst after its first half while the PHY goes on returning reads.
  // The pairing restarts in every cycle without valid, so the lone half is dropped there
  // and cannot tear the bursts that follow. Out of reset, a run may still be streaming
  // and its first valid cycle may be a second half, so we pair nothing until R1 has
  // held a cycle without valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_started <= 1'b0;
    end else if (!dfi_rddata_valid) begin
      run_started <= 1'b1;
    end
  end

  assign paired_valid = r1_valid & run_started;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_half <= 1'b0;
      codeword_valid <= 1'b0;
    end else begin
      second_half <= paired_valid & ~second_half;
      codeword_valid <= paired_valid & second_half;
    end
  end

  always_ff @(posedge clk) begin
    if (paired_valid & ~second_half) begin
      codeword[HALF_BITS-1:0] <= r1_data[HALF_BITS-1:0];
    end
    if (paired_valid & second_half) begin
      codeword[CODEWORD_BITS-1:HALF_BITS] <= r1_data[HALF_BITS-1:0];
      first_crc_error <= |crc_difference;
    end
  end

  // R3
  lane_secded_encode u_check (
    .payload(codeword[PAYLOAD_BITS-1:0]),
    .check  (recomputed)
  );

  assign syndrome_next = {^codeword, recomputed[SYNDROME_BITS-1:0] ^ codeword[PAYLOAD_BITS+:SYNDROME_BITS]};

  always_ff @(posedge clk) begin
    r3_payload <= codeword[PAYLOAD_BITS-1:0];
    r3_crc_error <= {|crc_difference, first_crc_error};
  end

  // Synthesis must keep these copies apart, since each one drives a quarter of the correctors.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_syndrome
    always_ff @(posedge clk) begin
      r3_syndrome[copy] <= syndrome_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= codeword_valid;
    end
  end

  // R4, payload bit b uses syndrome copy b / 68. The check bits are not corrected,
  // because the FIFO entry does not keep them.
  for (genvar index = 0; index < PAYLOAD_BITS; index++) begin : g_correct
    localparam logic [SYNDROME_BITS-1:0] COLUMN = lane_pkg::check_column(index);
    assign corrected_payload[index] = r3_payload[index] ^ (r3_syndrome[index / PER_COPY] == {1'b1, COLUMN});
  end

  assign flag_parity = r3_syndrome[COPIES-1][SYNDROME_BITS];
  assign flag_syndrome = r3_syndrome[COPIES-1][SYNDROME_BITS-1:0];
  assign corrected = flag_parity & (flag_syndrome <= LAST_COLUMN);
  assign uncorrectable = flag_parity ? (flag_syndrome > LAST_COLUMN) : (flag_syndrome != '0);

  assign fifo_write = r3_valid & ~stop;
  assign fifo_data = {uncorrectable, corrected, r3_crc_error, corrected_payload};

  assign idle = ~r1_valid & ~codeword_valid & ~r3_valid;

endmodule
