// Bank of each accepted tag of a channel, in acceptance order (even lane first on a tie)
module mlp_order_queue
  import mlp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic push_even,
  input  logic push_odd,
  input  logic pop,
  output logic head_bank
);

  // Each bank holds at most BANK_LINES allocated lines, so the queue cannot overflow
  localparam int ENTRIES = 2 * BANK_LINES;
  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]      bank_of;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] head_second;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] tail_second;
  logic [POINTER_BITS-1:0] tail_third;

  assign head_second = head + 1'b1;
  assign tail_second = tail + 1'b1;
  assign tail_third = tail + POINTER_BITS'(2);

  // The head is read even while the queue is empty, when neither bank holds a line and its
  // bank does not matter. The entries still take a reset, because an unknown head bank
  // leaves the read decision unknown in a netlist simulation.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_of <= '0;
    end else begin
      if (push_even || push_odd) begin
        bank_of[tail] <= ~push_even;
      end
      if (push_even && push_odd) begin
        bank_of[tail_second] <= 1'b1;
      end
    end
  end

  // The pop comes late, from the channel's read decision, and the pushes come from the
  // port registers, so each only selects among pointer values worked out ahead.
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= pop ? head_second : head;
      tail <= (push_even && push_odd) ? tail_third : ((push_even || push_odd) ? tail_second : tail);
    end
  end

  // The head's bank is registered to keep the 128-way select off the read path. Both
  // candidates are read before this edge's push, so an entry pushed into an empty queue
  // shows a cycle late, long before its line can have arrived.
  always_ff @(posedge clk) begin
    head_bank <= pop ? bank_of[head_second] : bank_of[head];
  end

endmodule
