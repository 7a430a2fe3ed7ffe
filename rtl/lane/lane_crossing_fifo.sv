// Crossing FIFO between two asynchronous clocks. Entries are flops written in the write
// clock and read through a mux in the read clock. Each side counts through 2*DEPTH states
// and passes its state across as a Gray code cut from the middle of the reflected code
// (gray(2) to gray(13) for six entries), so the wrap changes one bit like every other step.
module lane_crossing_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = mlp_pkg::FIFO_DEPTH
) (
  input  logic                            write_clk,
  input  logic                            write_reset,
  input  logic                            write_enable,
  input  logic [WIDTH-1:0]                write_data,
  output logic [$clog2(2 * DEPTH)-1:0]    read_state_seen,
  input  logic                            read_clk,
  input  logic                            read_reset,
  input  logic                            read_enable,
  output logic                            read_ready,
  output logic [WIDTH-1:0]                read_data
);

  localparam int STATE_BITS = $clog2(2 * DEPTH);
  localparam int STATES = 2 * DEPTH;
  localparam int FIRST_GRAY = 2 ** (STATE_BITS - 1) - DEPTH;

  function automatic logic [STATE_BITS-1:0] state_code(input int state);
    int value;
    value = FIRST_GRAY + state;
    state_code = STATE_BITS'(value ^ (value >> 1));
  endfunction

  function automatic logic [STATE_BITS-1:0] encode(input logic [STATE_BITS-1:0] state);
    encode = state_code(0);
    for (int k = 1; k < STATES; k++) begin
      if (state == STATE_BITS'(k)) begin
        encode = state_code(k);
      end
    end
  endfunction

  // The synchronizers reset to all zeros, which is no code of the sequence. Like every
  // unused code it decodes as state 0, the pointers' own reset state.
  function automatic logic [STATE_BITS-1:0] decode(input logic [STATE_BITS-1:0] code);
    decode = '0;
    for (int k = 1; k < STATES; k++) begin
      if (code == state_code(k)) begin
        decode = STATE_BITS'(k);
      end
    end
  endfunction

  function automatic logic [STATE_BITS-1:0] next_state(input logic [STATE_BITS-1:0] state);
    next_state = (state == STATE_BITS'(STATES - 1)) ? '0 : state + 1'b1;
  endfunction

  // Entry of each state as one select line per entry. The codes past the last state never
  // occur, but they also select a real entry, so that no index runs beyond the storage.
  function automatic logic [DEPTH-1:0] entry_of(input logic [STATE_BITS-1:0] state);
    entry_of = '0;
    for (int k = 0; k < 2 ** STATE_BITS; k++) begin
      if (state == STATE_BITS'(k)) begin
        entry_of[k % DEPTH] = 1'b1;
      end
    end
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] write_entry;
  logic [DEPTH-1:0] read_entry;
  logic [STATE_BITS-1:0] write_state;
  logic [STATE_BITS-1:0] write_code;
  logic [STATE_BITS-1:0] write_code_seen;
  logic [STATE_BITS-1:0] read_state;
  logic [STATE_BITS-1:0] read_code;
  logic [STATE_BITS-1:0] read_code_seen;

  // write side
  assign write_entry = entry_of(write_state);

  always_ff @(posedge write_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_enable & write_entry[entry]) begin
        storage[entry] <= write_data;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_state <= '0;
      write_code <= state_code(0);
    end else if (write_enable) begin
      write_state <= next_state(write_state);
      write_code <= encode(next_state(write_state));
    end
  end

  sync_bus #(
    .WIDTH(STATE_BITS)
  ) u_read_code_sync (
    .clk     (write_clk),
    .reset   (write_reset),
    .data_in (read_code),
    .data_out(read_code_seen)
  );

  assign read_state_seen = decode(read_code_seen);

  // read side
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_state <= '0;
      read_code <= state_code(0);
    end else if (read_enable) begin
      read_state <= next_state(read_state);
      read_code <= encode(next_state(read_state));
    end
  end

  sync_bus #(
    .WIDTH(STATE_BITS)
  ) u_write_code_sync (
    .clk     (read_clk),
    .reset   (read_reset),
    .data_in (write_code),
    .data_out(write_code_seen)
  );

  assign read_ready = read_state != decode(write_code_seen);

  // read mux, an AND-OR over the entries
  assign read_entry = entry_of(read_state);

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (storage[entry] & {WIDTH{read_entry[entry]}});
    end
  end

endmodule
