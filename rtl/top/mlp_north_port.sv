// Write and tag port of one lane. Both ports are registered at the north edge, and
// their ready outputs are registered too, so each ready is computed from the counts
// as they stand after this edge. Writes are sent only against credits that the lane
// has granted, and tags only while the lane is open and its bank ring has a slot.
module mlp_north_port
  import mlp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_reset,

  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [DATA_BITS-1:0] wr_data,
  input  logic [META_BITS-1:0] wr_meta,
  input  logic                 tag_valid,
  output logic                 tag_ready,
  input  logic [ID_BITS-1:0]   tag_id,

  output logic                 lane_wr_valid,
  output logic [DATA_BITS-1:0] lane_wr_data,
  output logic [META_BITS-1:0] lane_wr_meta,
  input  logic                 lane_wr_credit,
  output logic                 lane_tag_valid,
  output logic [ID_BITS-1:0]   lane_tag_id,
  input  logic                 lane_tag_open,
  input  logic                 lane_link_up,

  input  logic                 line_done,
  input  logic                 slot_free,
  input  logic                 close,
  output logic                 drained
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int TAG_BITS = $clog2(TAG_DEPTH + 1);
  localparam int SLOT_BITS = $clog2(BANK_LINES + 1);

  logic                   wr_accept;
  logic                   tag_accept;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_granted;
  logic                   credit_for_one;
  logic                   credit_for_two;
  logic [TAG_BITS-1:0]    tags_out;
  logic [TAG_BITS-1:0]    tags_out_next;
  logic [SLOT_BITS-1:0]   slots_used;
  logic [SLOT_BITS-1:0]   slots_used_next;
  logic                   tags_up;
  logic                   tags_down;
  logic                   slots_up;
  logic                   slots_down;
  logic [TAG_BITS-1:0]    tags_out_more;
  logic [TAG_BITS-1:0]    tags_out_less;
  logic [SLOT_BITS-1:0]   slots_used_more;
  logic [SLOT_BITS-1:0]   slots_used_less;
  logic                   tags_below_one;
  logic                   tags_below_two;
  logic                   slots_below_one;
  logic                   slots_below_two;
  logic                   tag_room_one;
  logic                   tag_room_two;

  assign wr_accept = wr_valid & wr_ready;
  assign tag_accept = tag_valid & tag_ready;

  // Both ready terms are worked out for either outcome of this cycle's transfer, so a
  // port's valid only selects between them.
  assign credits_granted = credits + CREDIT_BITS'(lane_wr_credit);
  assign credit_for_one = lane_link_up & (credits_granted != '0);
  assign credit_for_two = lane_link_up & (credits_granted > CREDIT_BITS'(1));

  // The tag and slot counts take a transfer a cycle late, from the port register. Each
  // count's next value is one of three worked out from the count alone, and its limits
  // are checked on all three, so the transfers and frees only select at the end.
  assign tags_up = lane_tag_valid & ~line_done;
  assign tags_down = line_done & ~lane_tag_valid;
  assign slots_up = lane_tag_valid & ~slot_free;
  assign slots_down = slot_free & ~lane_tag_valid;

  assign tags_out_more = tags_out + 1'b1;
  assign tags_out_less = tags_out - 1'b1;
  assign slots_used_more = slots_used + 1'b1;
  assign slots_used_less = slots_used - 1'b1;

  assign tags_out_next = tags_up ? tags_out_more : (tags_down ? tags_out_less : tags_out);
  assign slots_used_next = slots_up ? slots_used_more : (slots_down ? slots_used_less : slots_used);

  assign tags_below_one = tags_up ? (tags_out_more < TAG_BITS'(TAG_DEPTH))
                        : (tags_down ? (tags_out_less < TAG_BITS'(TAG_DEPTH)) : (tags_out < TAG_BITS'(TAG_DEPTH)));
  assign tags_below_two = tags_up ? (tags_out_more < TAG_BITS'(TAG_DEPTH - 1))
                        : (tags_down ? (tags_out_less < TAG_BITS'(TAG_DEPTH - 1)) : (tags_out < TAG_BITS'(TAG_DEPTH - 1)));
  assign slots_below_one = slots_up ? (slots_used_more < SLOT_BITS'(BANK_LINES))
                         : (slots_down ? (slots_used_less < SLOT_BITS'(BANK_LINES)) : (slots_used < SLOT_BITS'(BANK_LINES)));
  assign slots_below_two = slots_up ? (slots_used_more < SLOT_BITS'(BANK_LINES - 1))
                         : (slots_down ? (slots_used_less < SLOT_BITS'(BANK_LINES - 1)) : (slots_used < SLOT_BITS'(BANK_LINES - 1)));

  assign tag_room_one = tags_below_one & slots_below_one;
  assign tag_room_two = tags_below_two & slots_below_two;

  // The readies also fall on the synchronizer's reset, a cycle ahead of the logic's,
  // so that no port is ready in the first cycle of the logic's reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
      tags_out <= '0;
      slots_used <= '0;
      wr_ready <= 1'b0;
      tag_ready <= 1'b0;
      lane_wr_valid <= 1'b0;
      lane_tag_valid <= 1'b0;
    end else begin
      credits <= lane_link_up ? (credits_granted - CREDIT_BITS'(wr_accept)) : '0;
      tags_out <= tags_out_next;
      slots_used <= slots_used_next;
      wr_ready <= ~port_reset & ~close & (wr_accept ? credit_for_two : credit_for_one);
      tag_ready <= ~port_reset & ~close & lane_tag_open & (tag_accept ? tag_room_two : tag_room_one);
      lane_wr_valid <= wr_accept;
      lane_tag_valid <= tag_accept;
    end
  end

  // Port data is taken every cycle, because the lane reads it only with its valid, and
  // an enable from the port would arrive too late to gate the clock of 262 registers.
  always_ff @(posedge clk) begin
    lane_wr_data <= wr_data;
    lane_wr_meta <= wr_meta;
    lane_tag_id <= tag_id;
  end

  // The ready terms make sure that no transfer was accepted on the edge that closed the
  // ports. drained is registered to keep this AND off the rate switch's request path, and
  // it needs no reset because it is taken only from registers that have one.
  always_ff @(posedge clk) begin
    drained <= ~wr_ready & ~tag_ready & ~lane_wr_valid & ~lane_tag_valid
             & (credits == CREDIT_BITS'(FIFO_DEPTH)) & (tags_out == '0);
  end

endmodule
