// W1 input register and W2 host code encode into the write FIFO
module lane_write_entry (
  input  logic                              clk,
  input  logic                              stop,
  input  logic                              link_up,
  input  logic                              wr_valid,
  input  logic [mlp_pkg::DATA_BITS-1:0]     wr_data,
  input  logic [mlp_pkg::META_BITS-1:0]     wr_meta,
  output logic                              fifo_write,
  output logic [mlp_pkg::CODEWORD_BITS-1:0] fifo_data
);

  logic entry_valid;
  logic [mlp_pkg::DATA_BITS-1:0] entry_data;
  logic [mlp_pkg::META_BITS-1:0] entry_meta;
  logic [mlp_pkg::CHECK_BITS-1:0] check;

  // W1, writes dropped while the link is down
  always_ff @(posedge clk) begin
    if (stop) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= wr_valid & link_up;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= wr_data;
    entry_meta <= wr_meta;
  end

  // W2
  lane_secded_encode u_encode (
    .payload({entry_meta, entry_data}),
    .check  (check)
  );

  assign fifo_write = entry_valid & ~stop;
  assign fifo_data = {check, entry_meta, entry_data};

endmodule
