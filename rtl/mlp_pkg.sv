// Shared sizes of the lane and the top
package mlp_pkg;

  localparam int LANES = 8;
  localparam int CHANNELS = 4;

  // Crossing FIFO entries; six cover the write credit loop at both rates
  localparam int FIFO_DEPTH = 6;

  // Burst and codeword
  localparam int DATA_BITS = 256;
  localparam int META_BITS = 6;
  localparam int CHECK_BITS = 10;
  localparam int PAYLOAD_BITS = DATA_BITS + META_BITS;
  localparam int CODEWORD_BITS = PAYLOAD_BITS + CHECK_BITS;
  localparam int HALF_BITS = CODEWORD_BITS / 2;
  localparam int CRC_BITS = 8;
  localparam int DFI_BITS = HALF_BITS + CRC_BITS;

  // Read burst flags: {uncorrectable, corrected, crc_error[1:0]}
  localparam int BURST_FLAG_BITS = 4;
  localparam int LINE_FLAG_BITS = 8;
  localparam int ID_BITS = 8;

  // Tags outstanding per lane, and line slots per bank
  localparam int TAG_DEPTH = 32;
  localparam int BANK_LINES = 64;

  // Lane register bus
  localparam int CTL_ADDR_BITS = 4;

  // Scan chains of at most 300 flops each
  localparam int LANE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 48;
  localparam int SCAN_PORTS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
