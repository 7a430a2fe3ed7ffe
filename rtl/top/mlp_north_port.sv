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
  logic                   tag_room_one;
  logic                   tag_room_two;

  assign wr_accept = wr_valid & wr_ready;
  assign tag_accept = tag_valid & tag_ready;

  // Both ready terms are worked out for either outcome of this cycle's transfer, so a
  // port's valid only selects between them.
  assign credits_granted = credits + CREDIT_BITS'(lane_wr_credit);
  assign credit_for_one = lane_link_up & (credits_granted != '0);
  assign credit_for_two = lane_link_up & (credits_granted > CREDIT_BITS'(1));

  // The tag and slot counts take a transfer a cycle late, from the port register
  assign tags_out_next = tags_out + TAG_BITS'(lane_tag_valid) - TAG_BITS'(line_done);
  assign slots_used_next = slots_used + SLOT_BITS'(lane_tag_valid) - SLOT_BITS'(slot_free);
  assign tag_room_one = (tags_out_next < TAG_BITS'(TAG_DEPTH)) & (slots_used_next < SLOT_BITS'(BANK_LINES));
  assign tag_room_two = (tags_out_next < TAG_BITS'(TAG_DEPTH - 1)) & (slots_used_next < SLOT_BITS'(BANK_LINES - 1));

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

  // The ready terms make sure that no transfer was accepted on the edge that closed the ports
  assign drained = ~wr_ready & ~tag_ready & ~lane_wr_valid & ~lane_tag_valid
                 & (credits == CREDIT_BITS'(FIFO_DEPTH)) & (tags_out == '0);

endmodule
