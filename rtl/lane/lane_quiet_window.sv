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

  logic [QUIET_BITS-1:0] window_seen;
  logic [QUIET_BITS-1:0] quiet_count;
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

  always_ff @(posedge clk) begin
    if (stop) begin
      quiet_count <= '0;
      window_reached_before <= 1'b0;
      quiet_passed <= 1'b0;
    end else begin
      if (bus_valid) begin
        quiet_count <= '0;
      end else if (~&quiet_count) begin
        quiet_count <= quiet_count + 1'b1;
      end
      window_reached_before <= window_reached;
      quiet_passed <= quiet_passed | (window_reached_before & window_reached);
    end
  end

endmodule
