// C1: pops every burst the read FIFO shows, gives it the oldest outstanding tag and
// registers it at the north edge. A burst with no tag is dropped and counted. While the
// link is down or its quiet window runs, and until the queue is empty after that, the
// outstanding tags come back as poisoned bursts instead, one a cycle, and tag_open stays low.
module lane_read_return (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  stop,
  input  logic                                  link_up,
  input  logic                                  quiet_passed,
  input  logic                                  rate_switching,
  input  logic                                  fifo_ready,
  input  logic [lane_pkg::READ_ENTRY_BITS-1:0]  fifo_data,
  output logic                                  fifo_read,
  input  logic                                  tag_valid,
  input  logic [mlp_pkg::ID_BITS-1:0]           tag_id,
  output logic                                  tag_open,
  output logic                                  quiet_seen,
  output logic [lane_pkg::TAG_COUNT_BITS-1:0]   tags_outstanding,
  output logic                                  rd_valid,
  output logic [mlp_pkg::DATA_BITS-1:0]         rd_data,
  output logic [mlp_pkg::META_BITS-1:0]         rd_meta,
  output logic [mlp_pkg::ID_BITS-1:0]           rd_id,
  output logic [mlp_pkg::BURST_FLAG_BITS-1:0]   rd_flags,
  output logic                                  rd_last,
  output logic [3:0]                            ctl_event,
  output logic                                  crc_error_both
);

  localparam int DATA_BITS = mlp_pkg::DATA_BITS;
  localparam int PAYLOAD_BITS = mlp_pkg::PAYLOAD_BITS;

  logic tag_valid_in;
  logic [mlp_pkg::ID_BITS-1:0] tag_id_in;
  logic head_valid;
  logic [mlp_pkg::ID_BITS-1:0] head_id;
  logic second_burst;
  logic poison_mode;
  logic drain;
  logic deliver;
  logic advance;
  logic entry_uncorrectable;
  logic entry_corrected;
  logic [1:0] entry_crc_error;

  // tag port register
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid_in <= 1'b0;
    end else begin
      tag_valid_in <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_id_in <= tag_id;
  end

  lane_tag_queue u_tag_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (tag_valid_in),
    .push_id   (tag_id_in),
    .pop       (advance & second_burst),
    .head_valid(head_valid),
    .head_id   (head_id),
    .count     (tags_outstanding)
  );

  // burst selection
  assign fifo_read = fifo_ready & ~stop;
  assign drain = head_valid & (~link_up | poison_mode);
  assign deliver = fifo_read & head_valid & ~drain;
  assign advance = drain | deliver;

  assign entry_uncorrectable = fifo_data[PAYLOAD_BITS+3];
  assign entry_corrected = fifo_data[PAYLOAD_BITS+2];
  assign entry_crc_error = fifo_data[PAYLOAD_BITS+:2];

  // A tag that the top sent before it saw tag_open fall can still be in the port register
  // when the link comes back. Poison mode holds until that tag is queued and drained too.
  always_ff @(posedge clk) begin
    if (reset) begin
      second_burst <= 1'b0;
      poison_mode <= 1'b0;
    end else begin
      if (advance) begin
        second_burst <= ~second_burst;
      end
      poison_mode <= ~link_up | ~quiet_seen | (poison_mode & (head_valid | tag_valid_in));
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      rd_flags <= '0;
      rd_last <= 1'b0;
    end else begin
      rd_valid <= advance;
      rd_flags <= drain ? '1 : (deliver ? fifo_data[PAYLOAD_BITS+:4] : '0);
      rd_last <= second_burst;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= drain ? '0 : fifo_data[DATA_BITS-1:0];
    rd_meta <= drain ? '0 : fifo_data[PAYLOAD_BITS-1:DATA_BITS];
    rd_id <= head_id;
  end

  // Events count every burst popped, delivered or dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_event <= '0;
      crc_error_both <= 1'b0;
    end else begin
      ctl_event[0] <= fifo_read & (|entry_crc_error);
      ctl_event[1] <= fifo_read & entry_corrected;
      ctl_event[2] <= fifo_read & entry_uncorrectable;
      ctl_event[3] <= fifo_read & ~deliver;
      crc_error_both <= fifo_read & (&entry_crc_error);
    end
  end

  // tag port
  sync_bit u_quiet_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (quiet_passed),
    .data_out(quiet_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_open <= 1'b0;
    end else begin
      tag_open <= link_up & quiet_seen & ~rate_switching & ~poison_mode;
    end
  end

endmodule
