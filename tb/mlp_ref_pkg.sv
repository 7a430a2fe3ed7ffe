// Reference model of the lane codeword, link CRC and line assembly
package mlp_ref_pkg;

  localparam int PAYLOAD_BITS = 262;
  localparam int CODEWORD_BITS = 272;
  localparam int HALF_BITS = 136;

  typedef logic [261:0] payload_t;
  typedef logic [271:0] codeword_t;
  typedef logic [135:0] half_t;
  typedef logic [143:0] half_burst_t;

  typedef struct packed {
    logic [261:0] payload;
    logic corrected;
    logic uncorrectable;
  } decode_t;

  // SEC-DED column of payload bit i: the i-th integer from 3 up that is not a power of two
  function automatic logic [8:0] column(int index);
    int value;
    value = index + 3;
    for (int power = 4; power <= 256; power = power * 2) begin
      if (power <= value) begin
        value++;
      end
    end
    return value[8:0];
  endfunction

  function automatic int column_index(int value);
    int index;
    index = value - 3;
    for (int power = 4; power <= 256; power = power * 2) begin
      if (power < value) begin
        index--;
      end
    end
    return index;
  endfunction

  function automatic logic [8:0] syndrome_of(payload_t payload);
    logic [8:0] syndrome;
    syndrome = '0;
    for (int i = 0; i < PAYLOAD_BITS; i++) begin
      if (payload[i]) begin
        syndrome ^= column(i);
      end
    end
    return syndrome;
  endfunction

  function automatic codeword_t encode(payload_t payload);
    logic [9:0] check;
    check[8:0] = syndrome_of(payload);
    check[9] = ^payload ^ ^check[8:0];
    return {check, payload};
  endfunction

  function automatic decode_t decode(codeword_t codeword);
    decode_t result;
    logic [8:0] syndrome;
    logic parity;
    int value;
    result.payload = codeword[261:0];
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    syndrome = syndrome_of(codeword[261:0]) ^ codeword[270:262];
    parity = ^codeword;
    value = int'(syndrome);
    if (parity) begin
      if (value == 0 || (value & (value - 1)) == 0) begin
        result.corrected = 1'b1;
      end else if (value <= 271) begin
        result.corrected = 1'b1;
        result.payload[column_index(value)] = ~result.payload[column_index(value)];
      end else begin
        result.uncorrectable = 1'b1;
      end
    end else if (value != 0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  // CRC-8, polynomial 0x07, initial 0, fed from bit 135 down
  function automatic logic [7:0] crc8(half_t half);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    for (int i = HALF_BITS - 1; i >= 0; i--) begin
      feedback = crc[7] ^ half[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc ^= 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic half_burst_t with_crc(half_t half);
    return {crc8(half), half};
  endfunction

  // Ways of spoiling a read burst on its way from the DRAM
  typedef enum int {
    INJECT_NONE,
    INJECT_SINGLE,
    INJECT_DOUBLE,
    INJECT_CRC_FIELD,
    INJECT_LINK_BIT,
    INJECT_CRC_BOTH,
    INJECT_TRIPLE
  } inject_t;

  // One read burst as the PHY sends it, with the lane's expected result
  class read_burst;
    payload_t sent_payload;
    half_burst_t halves[2];
    payload_t payload;
    logic [3:0] flags;
    inject_t kind;

    function new(payload_t payload_in, inject_t inject, int where_a, int where_b, int half_hit);
      codeword_t stored;
      codeword_t received;
      decode_t result;
      half_t half_data;
      logic [8:0] syndrome;
      int first;
      int second;
      int third;
      sent_payload = payload_in;
      kind = inject;
      stored = encode(payload_in);

      // Three payload bits whose columns add up beyond the last column, so p = 1 with a
      // syndrome that names no bit
      if (inject == INJECT_TRIPLE) begin
        first = where_a % PAYLOAD_BITS;
        second = where_b % PAYLOAD_BITS;
        if (second == first) begin
          second = (first + 1) % PAYLOAD_BITS;
        end
        syndrome = column(first) ^ column(second);
        third = (first + second) % PAYLOAD_BITS;
        for (int k = 0; k < PAYLOAD_BITS; k++) begin
          if (third != first && third != second && int'(syndrome ^ column(third)) > 271) begin
            break;
          end
          third = (third + 1) % PAYLOAD_BITS;
        end
        stored[first] = ~stored[first];
        stored[second] = ~stored[second];
        stored[third] = ~stored[third];
      end

      // DRAM errors, covered by the link CRC
      if (inject == INJECT_SINGLE || inject == INJECT_DOUBLE) begin
        stored[where_a] = ~stored[where_a];
      end
      if (inject == INJECT_DOUBLE) begin
        stored[where_b] = ~stored[where_b];
      end
      halves[0] = with_crc(stored[135:0]);
      halves[1] = with_crc(stored[271:136]);

      // link errors, after the CRC
      if (inject == INJECT_CRC_FIELD) begin
        halves[half_hit][136 + (where_a % 8)] = ~halves[half_hit][136 + (where_a % 8)];
      end
      if (inject == INJECT_CRC_BOTH) begin
        halves[0][136 + (where_a % 8)] = ~halves[0][136 + (where_a % 8)];
        halves[1][136 + (where_b % 8)] = ~halves[1][136 + (where_b % 8)];
      end
      if (inject == INJECT_LINK_BIT) begin
        halves[half_hit][where_a % HALF_BITS] = ~halves[half_hit][where_a % HALF_BITS];
      end

      received = {halves[1][135:0], halves[0][135:0]};
      result = decode(received);
      payload = result.payload;
      flags[0] = crc8(halves[0][135:0]) != halves[0][143:136];
      flags[1] = crc8(halves[1][135:0]) != halves[1][143:136];
      flags[2] = result.corrected;
      flags[3] = result.uncorrectable;
    endfunction
  endclass

  // A line as the channel must release it
  class line_item;
    int lane;
    int sequence_number;
    logic [7:0] id;
    read_burst bursts[2];
    bit poisoned;
    bit may_poison;
    bit stale;
    bit idle;
    real accepted_at;
    real ready_at;
    real completed_at;
    int halves_sent;

    function new(int lane_in, int sequence_in, logic [7:0] id_in, read_burst first, read_burst second);
      lane = lane_in;
      sequence_number = sequence_in;
      id = id_in;
      bursts[0] = first;
      bursts[1] = second;
      poisoned = 0;
      may_poison = 0;
      stale = 0;
      idle = 0;
      halves_sent = 0;
    endfunction

    function logic [511:0] data();
      if (poisoned) begin
        return '0;
      end
      return {bursts[1].payload[255:0], bursts[0].payload[255:0]};
    endfunction

    function logic [11:0] meta();
      if (poisoned) begin
        return '0;
      end
      return {bursts[1].payload[261:256], bursts[0].payload[261:256]};
    endfunction

    function logic [7:0] flags();
      if (poisoned) begin
        return 8'hFF;
      end
      return {bursts[1].flags[3], bursts[0].flags[3], bursts[1].flags[2], bursts[0].flags[2],
              bursts[1].flags[1:0], bursts[0].flags[1:0]};
    endfunction
  endclass

  // Events the lane must count for one burst
  function automatic int crc_halves(read_burst burst);
    return int'(burst.flags[0]) + int'(burst.flags[1]);
  endfunction

endpackage
