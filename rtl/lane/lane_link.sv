// Reset handshake between the lane's two sides. A reset on either side raises a request
// that holds until the other side echoes it back. While a request or its echo is seen,
// both sides stop moving their FIFO pointers, and each side clears its pointers only once
// it knows the other side has stopped, so neither ever sees the other's pointers jump.
// The link then rises once the lane side runs with its write pipeline empty and the PHY
// reports the rate that the lane runs.
module lane_link (
  input  logic core_clk,
  input  logic core_reset,
  input  logic lane_clk,
  input  logic lane_reset,
  input  logic lane_rst_n,
  input  logic write_idle,
  input  logic rates_agree,
  output logic core_stop,
  output logic core_pointer_reset,
  output logic link_up,
  output logic lane_stop,
  output logic lane_pointer_reset
);

  logic core_request;
  logic lane_request_seen;
  logic core_request_echo;
  logic lane_pin_high;
  logic lane_running_seen;
  logic lane_request;
  logic core_request_seen;
  logic lane_request_echo;
  logic lane_running;

  // The lane side takes its reset only on lane_clk edges, and lane_clk has none while the
  // rate mux hands over. The core side therefore takes the reset pin itself, and it holds
  // the request while the pin is seen low, so the link falls within the ports' bound.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_lane_pin_sync (
    .clk     (core_clk),
    .reset   (core_reset),
    .data_in (lane_rst_n),
    .data_out(lane_pin_high)
  );

  // core side. The request also rises while a lane request or the lane's reset pin is
  // seen. The core side can leave reset before lane_clk has run, and its first echo then
  // comes from a lane flop not yet reset, so only an echo after the lane reset may end
  // the request.
  always_ff @(posedge core_clk) begin
    if (core_reset || lane_request_seen || !lane_pin_high) begin
      core_request <= 1'b1;
    end else if (core_request_echo) begin
      core_request <= 1'b0;
    end
  end

  sync_bit u_lane_request_sync (
    .clk     (core_clk),
    .reset   (core_reset),
    .data_in (lane_request),
    .data_out(lane_request_seen)
  );

  sync_bit u_core_echo_sync (
    .clk     (core_clk),
    .reset   (core_reset),
    .data_in (core_request_seen),
    .data_out(core_request_echo)
  );

  sync_bit u_lane_running_sync (
    .clk     (core_clk),
    .reset   (core_reset),
    .data_in (lane_running),
    .data_out(lane_running_seen)
  );

  assign core_pointer_reset = lane_request_seen | core_request_echo;
  assign core_stop = core_reset | core_request | core_pointer_reset;

  // A core reset can fall between a rate flip and the PHY's acknowledgement, so the link
  // waits for the two rates to agree. Once up it stays up through a rate switch, for which
  // the top closes its own ports. The round trip keeps the link low for at least six core
  // cycles, and the top needs three to flush a write and a tag out of its port registers.
  always_ff @(posedge core_clk) begin
    if (core_stop) begin
      link_up <= 1'b0;
    end else begin
      link_up <= lane_running_seen & (link_up | rates_agree);
    end
  end

  // lane side
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      lane_request <= 1'b1;
    end else if (lane_request_echo) begin
      lane_request <= 1'b0;
    end
  end

  sync_bit u_core_request_sync (
    .clk     (lane_clk),
    .reset   (lane_reset),
    .data_in (core_request),
    .data_out(core_request_seen)
  );

  sync_bit u_lane_echo_sync (
    .clk     (lane_clk),
    .reset   (lane_reset),
    .data_in (lane_request_seen),
    .data_out(lane_request_echo)
  );

  assign lane_pointer_reset = core_request_seen | lane_request_echo;
  assign lane_stop = lane_reset | lane_request | lane_pointer_reset;

  // A codeword that L1 read before a core reset is still driven whole, and the link waits for it
  always_ff @(posedge lane_clk) begin
    if (lane_stop) begin
      lane_running <= 1'b0;
    end else begin
      lane_running <= lane_running | write_idle;
    end
  end

endmodule
