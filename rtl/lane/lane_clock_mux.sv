// Glitch-free choice of lane_clk between the PHY's two clocks, followed by the test mux.
// Each source has its own clock gate, and the gate's enable is a flop in that source's clock.
// A source is enabled only after the other source's enable is seen low, so the old clock
// stops on a whole pulse and the new one starts after a full low phase. The lane reset
// returns the mux to lane_hi through the same handshake. The rate output to the PHY is
// registered here too, so that it is placed beside its pin.
module lane_clock_mux (
  input  logic lane_hi_clk,
  input  logic lane_lo_clk,
  input  logic lane_rst_n,
  input  logic lane_reset,
  input  logic rate_select,
  input  logic scan_clk,
  input  logic test_mode,
  output logic lane_clk,
  output logic lane_rate_lo
);

  logic hi_control_clk;
  logic lo_control_clk;
  logic lo_reset;
  logic select_in_hi;
  logic select_in_lo;
  logic lo_on_in_hi;
  logic lo_parked_in_hi;
  logic hi_on_in_lo;
  logic hi_enable;
  logic lo_enable;
  logic lo_parked;
  logic hi_gated_clk;
  logic lo_gated_clk;
  logic muxed_clk;
  logic rate_lo_register;

  // control clocks
  clock_test_mux u_hi_test_mux (
    .func_clk (lane_hi_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (hi_control_clk)
  );

  clock_test_mux u_lo_test_mux (
    .func_clk (lane_lo_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (lo_control_clk)
  );

  // lo side
  reset_sync u_lo_reset_sync (
    .clk        (lo_control_clk),
    .reset_n_raw(lane_rst_n),
    .reset      (lo_reset)
  );

  sync_bit u_select_lo_sync (
    .clk     (lo_control_clk),
    .reset   (lo_reset),
    .data_in (rate_select),
    .data_out(select_in_lo)
  );

  sync_bit u_hi_on_lo_sync (
    .clk     (lo_control_clk),
    .reset   (1'b0),
    .data_in (hi_enable),
    .data_out(hi_on_in_lo)
  );

  // The lane reset parks the lo side. Its gate is shut first, and lo_parked rises for the
  // hi side only once the enable is low and can no longer rise. The park holds past the
  // reset until lane_hi is seen running, so the lo side leaves it through the handshake.
  always_ff @(posedge lo_control_clk) begin
    if (lo_reset) begin
      lo_parked <= ~lo_enable & ~select_in_lo;
    end else if (hi_on_in_lo) begin
      lo_parked <= 1'b0;
    end
  end

  always_ff @(posedge lo_control_clk) begin
    lo_enable <= select_in_lo & ~hi_on_in_lo & ~lo_parked;
  end

  // hi side
  // These synchronizers have no reset. A reset that forced the hi side on would race
  // a lo gate that is just opening, so the hi side follows lo_parked instead.
  sync_bit u_select_hi_sync (
    .clk     (hi_control_clk),
    .reset   (1'b0),
    .data_in (rate_select),
    .data_out(select_in_hi)
  );

  sync_bit u_lo_on_hi_sync (
    .clk     (hi_control_clk),
    .reset   (1'b0),
    .data_in (lo_enable),
    .data_out(lo_on_in_hi)
  );

  sync_bit u_lo_parked_hi_sync (
    .clk     (hi_control_clk),
    .reset   (1'b0),
    .data_in (lo_parked),
    .data_out(lo_parked_in_hi)
  );

  always_ff @(posedge hi_control_clk) begin
    hi_enable <= (~select_in_hi | lo_parked_in_hi) & ~lo_on_in_hi;
  end

  // gates and OR
  clock_gate u_gate_hi (
    .clk        (lane_hi_clk),
    .enable     (hi_enable),
    .test_enable(1'b0),
    .gated_clk  (hi_gated_clk)
  );

  clock_gate u_gate_lo (
    .clk        (lane_lo_clk),
    .enable     (lo_enable),
    .test_enable(1'b0),
    .gated_clk  (lo_gated_clk)
  );

  clock_or u_or (
    .clk_a  (hi_gated_clk),
    .clk_b  (lo_gated_clk),
    .clk_out(muxed_clk)
  );

  // scan clock in test mode
  clock_test_mux u_test_mux (
    .func_clk (muxed_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (lane_clk)
  );

  // rate to the PHY. lane_clk has no edge while the mux hands over, and a lane reset then
  // waits for the new gate, so the lo side's reset, whose clock runs, also clears the output.
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      rate_lo_register <= 1'b0;
    end else begin
      rate_lo_register <= rate_select;
    end
  end

  assign lane_rate_lo = rate_lo_register & ~lo_reset;

endmodule
