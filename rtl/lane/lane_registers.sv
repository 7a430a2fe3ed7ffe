// Lane registers on the ctl bus, and the rate request and status of the core side
module lane_registers (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  ctl_req_valid,
  input  logic                                  ctl_req_write,
  input  logic [mlp_pkg::CTL_ADDR_BITS-1:0]     ctl_req_addr,
  input  logic [31:0]                           ctl_req_wdata,
  output logic                                  ctl_rsp_valid,
  output logic [31:0]                           ctl_rsp_rdata,
  input  logic                                  ctl_rate_req,
  input  logic                                  ctl_rate_target,
  output logic                                  want_lo,
  output logic                                  want_hi,
  output logic                                  rate_switching,
  input  logic                                  rate_select,
  input  logic                                  lane_rate_ack,
  output logic                                  ctl_rate_lo,
  output logic                                  ctl_phy_lo,
  input  logic                                  link_up,
  input  logic                                  tag_open,
  input  logic                                  quiet_seen,
  input  logic [lane_pkg::TAG_COUNT_BITS-1:0]   tags_outstanding,
  input  logic [3:0]                            events,
  input  logic                                  crc_error_both,
  output logic [lane_pkg::QUIET_BITS-1:0]       quiet_window
);

  localparam int QUIET_BITS = lane_pkg::QUIET_BITS;
  localparam logic [QUIET_BITS-1:0] QUIET_RESET = 16'd256;

  localparam logic [mlp_pkg::CTL_ADDR_BITS-1:0] ADDR_CRC_ERRORS = 4'd0;
  localparam logic [mlp_pkg::CTL_ADDR_BITS-1:0] ADDR_ECC_CORRECTED = 4'd1;
  localparam logic [mlp_pkg::CTL_ADDR_BITS-1:0] ADDR_ECC_UNCORRECTABLE = 4'd2;
  localparam logic [mlp_pkg::CTL_ADDR_BITS-1:0] ADDR_UNEXPECTED = 4'd3;
  localparam logic [mlp_pkg::CTL_ADDR_BITS-1:0] ADDR_QUIET_WINDOW = 4'd4;
  localparam logic [mlp_pkg::CTL_ADDR_BITS-1:0] ADDR_STATUS = 4'd5;

  logic request_valid;
  logic request_write;
  logic [mlp_pkg::CTL_ADDR_BITS-1:0] request_addr;
  logic [QUIET_BITS-1:0] request_wdata;
  logic write_access;
  logic [3:0] counter_clear;
  logic [31:0] crc_errors;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] unexpected;
  logic [31:0] status;
  logic [31:0] read_value;

  // request register, with the counter clears decoded ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      counter_clear <= '0;
    end else begin
      request_valid <= ctl_req_valid;
      counter_clear[0] <= ctl_req_valid & ctl_req_write & (ctl_req_addr == ADDR_CRC_ERRORS);
      counter_clear[1] <= ctl_req_valid & ctl_req_write & (ctl_req_addr == ADDR_ECC_CORRECTED);
      counter_clear[2] <= ctl_req_valid & ctl_req_write & (ctl_req_addr == ADDR_ECC_UNCORRECTABLE);
      counter_clear[3] <= ctl_req_valid & ctl_req_write & (ctl_req_addr == ADDR_UNEXPECTED);
    end
  end

  always_ff @(posedge clk) begin
    request_write <= ctl_req_write;
    request_addr <= ctl_req_addr;
    request_wdata <= ctl_req_wdata[QUIET_BITS-1:0];
  end

  assign write_access = request_valid & request_write;

  // A write clears a counter, and an event of the same cycle still counts.
  lane_event_counter u_crc_errors (
    .clk      (clk),
    .reset    (reset),
    .clear    (counter_clear[0]),
    .increment({crc_error_both, events[0] & ~crc_error_both}),
    .count    (crc_errors)
  );

  lane_event_counter u_ecc_corrected (
    .clk      (clk),
    .reset    (reset),
    .clear    (counter_clear[1]),
    .increment({1'b0, events[1]}),
    .count    (ecc_corrected)
  );

  lane_event_counter u_ecc_uncorrectable (
    .clk      (clk),
    .reset    (reset),
    .clear    (counter_clear[2]),
    .increment({1'b0, events[2]}),
    .count    (ecc_uncorrectable)
  );

  lane_event_counter u_unexpected (
    .clk      (clk),
    .reset    (reset),
    .clear    (counter_clear[3]),
    .increment({1'b0, events[3]}),
    .count    (unexpected)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_window <= QUIET_RESET;
    end else if (write_access && request_addr == ADDR_QUIET_WINDOW) begin
      quiet_window <= request_wdata;
    end
  end

  // rate request, one level for each direction so that the lane side never sees a stale target
  always_ff @(posedge clk) begin
    if (reset) begin
      want_lo <= 1'b0;
      want_hi <= 1'b0;
    end else begin
      want_lo <= ctl_rate_req & ctl_rate_target;
      want_hi <= ctl_rate_req & ~ctl_rate_target;
    end
  end

  assign rate_switching = want_lo | want_hi;

  sync_bit u_rate_lo_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (rate_select),
    .data_out(ctl_rate_lo)
  );

  sync_bit u_phy_lo_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (lane_rate_ack),
    .data_out(ctl_phy_lo)
  );

  // response register
  assign status = {18'd0, tags_outstanding, 3'd0, quiet_seen, tag_open, link_up, ctl_phy_lo, ctl_rate_lo};

  always_comb begin
    case (request_addr)
      ADDR_CRC_ERRORS: read_value = crc_errors;
      ADDR_ECC_CORRECTED: read_value = ecc_corrected;
      ADDR_ECC_UNCORRECTABLE: read_value = ecc_uncorrectable;
      ADDR_UNEXPECTED: read_value = unexpected;
      ADDR_QUIET_WINDOW: read_value = {16'd0, quiet_window};
      ADDR_STATUS: read_value = status;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_rsp_valid <= 1'b0;
      ctl_rsp_rdata <= '0;
    end else begin
      ctl_rsp_valid <= request_valid;
      ctl_rsp_rdata <= (request_valid & ~request_write) ? read_value : '0;
    end
  end

endmodule
