// Rate switch of one lane. A start closes the lane's ports, and once the ports, credits
// and tags are drained we hold the request to the lane until both the lane and its PHY
// report the target rate. The ports then reopen. A core reset drops the request, and a
// lane reset (the lane's link falling) ends the switch, since the lane comes back at lane_hi.
module mlp_rate_switch (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic target,
  input  logic drained,
  input  logic link_up,
  input  logic rate_lo,
  input  logic phy_lo,
  output logic close,
  output logic rate_req,
  output logic rate_target
);

  always_ff @(posedge clk) begin
    if (reset) begin
      close <= 1'b0;
      rate_req <= 1'b0;
      rate_target <= 1'b0;
    end else if (!close) begin
      if (start && link_up) begin
        close <= 1'b1;
        rate_target <= target;
      end
    end else if (!link_up) begin
      close <= 1'b0;
      rate_req <= 1'b0;
    end else if (!rate_req) begin
      if (drained) begin
        rate_req <= 1'b1;
      end
    end else if (rate_lo == rate_target && phy_lo == rate_target) begin
      close <= 1'b0;
      rate_req <= 1'b0;
    end
  end

endmodule
