// Lane sizes and the tables of the link CRC and the host code
package lane_pkg;

  import mlp_pkg::*;

  // Read FIFO entry: {uncorrectable, corrected, crc_error[1:0], meta, data}
  localparam int READ_ENTRY_BITS = BURST_FLAG_BITS + PAYLOAD_BITS;

  localparam int SYNDROME_BITS = CHECK_BITS - 1;
  localparam int SYNDROME_COPIES = 4;
  localparam int CORRECTORS_PER_COPY = CODEWORD_BITS / SYNDROME_COPIES;

  localparam logic [CRC_BITS-1:0] CRC_POLYNOMIAL = 8'h07;

  localparam int QUIET_BITS = 16;
  localparam int TAG_COUNT_BITS = $clog2(TAG_DEPTH + 1);

  // Host code column of payload bit index: the index-th integer from 3 up that is not a power of two
  function automatic logic [SYNDROME_BITS-1:0] check_column(input int index);
    int count;
    check_column = '0;
    count = 0;
    for (int value = 3; value < 2 ** SYNDROME_BITS; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (count == index) begin
          check_column = SYNDROME_BITS'(value);
        end
        count++;
      end
    end
  endfunction

  // Payload bits covered by one check bit
  function automatic logic [PAYLOAD_BITS-1:0] check_mask(input int check_index);
    int index;
    check_mask = '0;
    index = 0;
    for (int value = 3; value < 2 ** SYNDROME_BITS; value++) begin
      if ((value & (value - 1)) != 0 && index < PAYLOAD_BITS) begin
        check_mask[index] = value[check_index];
        index++;
      end
    end
  endfunction

  // Half bits that feed one CRC bit, found by running the serial CRC on masks
  function automatic logic [HALF_BITS-1:0] crc_mask(input int crc_index);
    logic [CRC_BITS-1:0][HALF_BITS-1:0] state;
    logic [HALF_BITS-1:0] feedback;
    state = '0;
    for (int position = HALF_BITS - 1; position >= 0; position--) begin
      feedback = state[CRC_BITS-1];
      feedback[position] = ~feedback[position];
      for (int k = CRC_BITS - 1; k > 0; k--) begin
        state[k] = CRC_POLYNOMIAL[k] ? state[k-1] ^ feedback : state[k-1];
      end
      state[0] = feedback;
    end
    crc_mask = state[crc_index];
  endfunction

endpackage
