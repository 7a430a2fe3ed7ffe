// Rate select beside the clock mux, flipped only on request with the lane side drained
module lane_rate_select (
  input  logic clk,
  input  logic reset,
  input  logic want_lo,
  input  logic want_hi,
  input  logic lane_idle,
  input  logic quiet_passed,
  output logic rate_select
);

  logic want_lo_seen;
  logic want_hi_seen;
  logic flip_allowed;

  sync_bit u_want_lo_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (want_lo),
    .data_out(want_lo_seen)
  );

  sync_bit u_want_hi_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (want_hi),
    .data_out(want_hi_seen)
  );

  // Reads issued before a core reset keep arriving for a while, and the top may ask for a
  // switch as soon as the link is up. We therefore wait for the quiet window as well.
  assign flip_allowed = lane_idle & quiet_passed;

  // Only the lane reset clears the select, so a core reset never moves the rate.
  always_ff @(posedge clk) begin
    if (reset) begin
      rate_select <= 1'b0;
    end else if (flip_allowed & want_lo_seen & ~rate_select) begin
      rate_select <= 1'b1;
    end else if (flip_allowed & want_hi_seen & rate_select) begin
      rate_select <= 1'b0;
    end
  end

endmodule
