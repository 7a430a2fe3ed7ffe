// Saturating 32-bit event counter with a clear that acts ahead of the same cycle's events.
// It counts in four bytes, and each byte keeps a flag that it is all ones, so that a carry
// is known from the flags at the start of the cycle instead of rippling through 32 bits.
// The increment is at most two (two CRC errors in one burst), so the low byte also flags
// 0xFE.
module lane_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  localparam int BYTES = 4;

  logic [BYTES-1:0] byte_full;
  logic low_below_full;
  logic [BYTES-1:0] carry_in;
  logic saturate;
  logic [7:0] low_sum;

  // carries
  assign carry_in[0] = 1'b0;
  assign carry_in[1] = (increment[1] & (byte_full[0] | low_below_full)) | (increment[0] & byte_full[0]);

  for (genvar index = 2; index < BYTES; index++) begin : g_carry
    assign carry_in[index] = carry_in[index-1] & byte_full[index-1];
  end

  assign saturate = carry_in[BYTES-1] & byte_full[BYTES-1];
  assign low_sum = count[7:0] + {6'd0, increment};

  // low byte
  always_ff @(posedge clk) begin
    if (reset) begin
      count[7:0] <= '0;
      byte_full[0] <= 1'b0;
      low_below_full <= 1'b0;
    end else if (clear) begin
      count[7:0] <= {6'd0, increment};
      byte_full[0] <= 1'b0;
      low_below_full <= 1'b0;
    end else if (saturate) begin
      count[7:0] <= '1;
      byte_full[0] <= 1'b1;
      low_below_full <= 1'b0;
    end else begin
      count[7:0] <= low_sum;
      byte_full[0] <= count[7:0] == 8'hFF - {6'd0, increment};
      low_below_full <= count[7:0] == 8'hFE - {6'd0, increment};
    end
  end

  // upper bytes, each counting the carry into it
  for (genvar index = 1; index < BYTES; index++) begin : g_byte
    always_ff @(posedge clk) begin
      if (reset | clear) begin
        count[8*index+:8] <= '0;
        byte_full[index] <= 1'b0;
      end else if (saturate) begin
        count[8*index+:8] <= '1;
        byte_full[index] <= 1'b1;
      end else if (carry_in[index]) begin
        count[8*index+:8] <= count[8*index+:8] + 1'b1;
        byte_full[index] <= count[8*index+:8] == 8'hFE;
      end
    end
  end

endmodule
