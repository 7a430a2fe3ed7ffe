// Quiet read bus after a link restart, counted in lane cycles
module lane_quiet_window (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             stop,
  input  logic                             bus_valid,
  input  logic [lane_pkg::QUIET_BITS-1:0]  window,
  output logic                             quiet_passed
);

  localparam int QUIET_BITS = lane_pkg::QUIET_BITS;
  localparam int LOW_BITS = QUIET_BITS / 2;

  logic [QUIET_BITS-1:0] window_seen;
  logic [QUIET_BITS-1:0] quiet_count;
  logic low_full;
  logic high_full;
  logic window_reached;
  logic window_reached_before;

  // The window is a core_clk register that changes only when written. A write can reach
  // window_seen as a mix of old and new bits for one cycle, so the comparison must hold
  // in two consecutive cycles before it counts.
  sync_bus #(
    .WIDTH(QUIET_BITS)
  ) u_window_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (window),
    .data_out(window_seen)
  );

  assign window_reached = quiet_count >= window_seen;

  // The count saturates at all ones. It runs as two halves, and low_full and high_full are
  // registered flags that each half is all ones, so that neither the carry into the high
  // half nor the saturation test waits for a 16-bit chain.
  always_ff @(posedge clk) begin
    if (stop | bus_valid) begin
      quiet_count <= '0;
      low_full <= 1'b0;
      high_full <= 1'b0;
    end else if (~(low_full & high_full)) begin
      quiet_count[LOW_BITS-1:0] <= quiet_count[LOW_BITS-1:0] + 1'b1;
      low_full <= quiet_count[LOW_BITS-1:0] == {{(LOW_BITS - 1){1'b1}}, 1'b0};
      if (low_full) begin
        quiet_count[QUIET_BITS-1:LOW_BITS] <= quiet_count[QUIET_BITS-1:LOW_BITS] + 1'b1;
        high_full <= quiet_count[QUIET_BITS-1:LOW_BITS] == {{(QUIET_BITS - LOW_BITS - 1){1'b1}}, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      window_reached_before <= 1'b0;
      quiet_passed <= 1'b0;
    end else begin
      window_reached_before <= window_reached;
      quiet_passed <= quiet_passed | (window_reached_before & window_reached);
    end
  end

endmodule
