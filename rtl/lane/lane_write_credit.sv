// Write credits: FIFO_DEPTH after link up, then one for each entry that the lane side reads
module lane_write_credit (
  input  logic                                         clk,
  input  logic                                         stop,
  input  logic                                         link_up,
  input  logic [$clog2(2 * mlp_pkg::FIFO_DEPTH)-1:0]   read_state_seen,
  output logic                                         wr_credit
);

  localparam int DEPTH = mlp_pkg::FIFO_DEPTH;
  localparam int STATE_BITS = $clog2(2 * DEPTH);

  logic [STATE_BITS-1:0] credit_state;
  logic [STATE_BITS-1:0] credit_limit;
  logic grant;

  // Credits run exactly DEPTH states ahead of the entries read
  assign credit_limit = (read_state_seen >= STATE_BITS'(DEPTH)) ? read_state_seen - STATE_BITS'(DEPTH)
                                                                 : read_state_seen + STATE_BITS'(DEPTH);
  assign grant = link_up & (credit_state != credit_limit);

  always_ff @(posedge clk) begin
    if (stop) begin
      credit_state <= '0;
      wr_credit <= 1'b0;
    end else begin
      wr_credit <= grant;
      if (grant) begin
        credit_state <= (credit_state == STATE_BITS'(2 * DEPTH - 1)) ? '0 : credit_state + 1'b1;
      end
    end
  end

endmodule
