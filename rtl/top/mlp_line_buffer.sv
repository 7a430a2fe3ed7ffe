// Line output of a channel: the output register and a ring of two waiting entries. A
// line read issued in one cycle lands here in the next. The output register takes it at
// once when it is free and nothing waits, else it waits in the ring. A new read may be
// issued only while the free entries exceed the read in flight, and the port's ready
// does nothing but pop, so no path runs from the port to an SRAM pin.
module mlp_line_buffer #(
  parameter int WIDTH = 540
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             read_issued,
  input  logic [WIDTH-1:0] read_line,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] line,
  output logic             room
);

  logic                  landing;
  logic [1:0]            waiting;
  logic                  write_slot;
  logic                  read_slot;
  logic [1:0][WIDTH-1:0] ring;
  logic                  pop;
  logic                  take;
  logic                  take_landing;
  logic                  take_waiting;
  logic                  keep_landing;

  assign pop = valid & ready;
  assign room = ({2'b00, valid} + {1'b0, waiting} + {2'b00, landing}) < 3'd3;

  // The output register takes the oldest line when it is empty or popped
  assign take = ~valid | pop;
  assign take_waiting = take & (waiting != '0);
  assign take_landing = take & (waiting == '0) & landing;
  assign keep_landing = landing & ~take_landing;

  // The valid output also clears on port_reset, a cycle ahead of the logic's reset, so
  // that it is low in every cycle that the logic behind it is in reset.
  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      valid <= 1'b0;
    end else begin
      valid <= (valid & ~pop) | (waiting != '0) | landing;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing <= 1'b0;
      waiting <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      landing <= read_issued;
      waiting <= waiting + 2'(keep_landing) - 2'(take_waiting);
      write_slot <= write_slot ^ keep_landing;
      read_slot <= read_slot ^ take_waiting;
    end
  end

  // A landing line is written into the ring whatever ready does, and its slot is kept
  // only if the output register did not take it. This keeps ready off the ring's enables.
  // A landing line never finds two lines waiting, so the write slot is always free.
  always_ff @(posedge clk) begin
    if (landing && !write_slot) begin
      ring[0] <= read_line;
    end
    if (landing && write_slot) begin
      ring[1] <= read_line;
    end
  end

  always_ff @(posedge clk) begin
    if (take_waiting || take_landing) begin
      line <= (waiting != '0) ? ring[read_slot] : read_line;
    end
  end

endmodule
