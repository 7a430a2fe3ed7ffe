// IDs of outstanding reads, oldest first
module lane_tag_queue (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  push,
  input  logic [mlp_pkg::ID_BITS-1:0]           push_id,
  input  logic                                  pop,
  output logic                                  head_valid,
  output logic [mlp_pkg::ID_BITS-1:0]           head_id,
  output logic [lane_pkg::TAG_COUNT_BITS-1:0]   count
);

  localparam int DEPTH = mlp_pkg::TAG_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [mlp_pkg::ID_BITS-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_id;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_id = storage[read_pointer];

endmodule
