// Core side of the register bus. cfg_clk rises with every second core_clk edge, so no
// synchronizer is needed, but a cfg register must be taken once and a core pulse must
// not be missed. We read the cfg side's registers only in the first core cycle after a
// cfg edge (first_half), and everything handed back is held over a whole cfg cycle.
// Requests and rate commands leave east into channel 0, and responses, events and status
// come back from it, each channel adding one register stage each way.
module mlp_ctl_bridge
  import mlp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // From the register block (cfg_clk registers)
  input  logic                     cfg_tick,
  input  logic                     bus_request,
  input  logic                     bus_write,
  input  logic [2:0]               bus_lane,
  input  logic [CTL_ADDR_BITS-1:0] bus_addr,
  input  logic [31:0]              bus_wdata,
  input  logic                     rate_request,

  // To the register block
  output logic                     core_up,
  output logic                     bus_busy,
  output logic                     rsp_valid,
  output logic [31:0]              rsp_rdata,
  output logic [31:0]              event_now,
  output logic [31:0]              event_last,
  output logic [31:0]              rate_status,

  // Channel 0
  output logic                     req_valid,
  output logic [2:0]               req_lane,
  output logic                     req_write,
  output logic [CTL_ADDR_BITS-1:0] req_addr,
  output logic [31:0]              req_wdata,
  input  logic                     channel_rsp_valid,
  input  logic [31:0]              channel_rsp_rdata,
  output logic [LANES-1:0]         rate_start,
  output logic [LANES-1:0]         rate_target,
  input  logic [31:0]              lane_events,
  input  logic [31:0]              lane_status
);

  logic        tick_seen;
  logic        first_half;
  logic [1:0]  alive;
  logic        take;
  logic        take_rate;
  logic [31:0] status_fields;

  assign first_half = cfg_tick ^ tick_seen;
  assign core_up = alive[1];
  assign take = first_half & core_up & bus_request;
  assign take_rate = first_half & core_up & rate_request;

  // The lane synchronizes core_rst_n itself and may leave reset a cycle after us, so
  // requests wait two cycles more. Any core reset also holds core_up low for at least
  // two core cycles, which always end on a cfg edge, so the cfg side cannot miss it.
  always_ff @(posedge clk) begin
    if (reset) begin
      alive <= '0;
    end else begin
      alive <= {alive[0], 1'b1};
    end
  end

  // Requests and rate commands
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_seen <= 1'b0;
      req_valid <= 1'b0;
      rate_start <= '0;
    end else begin
      tick_seen <= cfg_tick;
      req_valid <= take;
      rate_start <= take_rate ? bus_wdata[LANES-1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      req_lane <= bus_lane;
      req_write <= bus_write;
      req_addr <= bus_addr;
      req_wdata <= bus_wdata;
    end
    if (take_rate) begin
      rate_target <= bus_wdata[2*LANES-1:LANES];
    end
  end

  // The bus is busy from a request until its response is back. The register block starts
  // no lane access while it is busy, which matters only after a cfg reset alone: the
  // response to a request cut off by that reset must arrive, and be dropped, first.
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_busy <= 1'b0;
    end else if (take) begin
      bus_busy <= 1'b1;
    end else if (channel_rsp_valid) begin
      bus_busy <= 1'b0;
    end
  end

  // Responses, held until the next cfg edge has taken them
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else if (channel_rsp_valid) begin
      rsp_valid <= 1'b1;
    end else if (!first_half) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (channel_rsp_valid) begin
      rsp_rdata <= channel_rsp_rdata;
    end
  end

  // Status arrives four bits a lane, {link_up, phy_lo, switching, rate_lo}
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      status_fields[lane] = lane_status[4 * lane];
      status_fields[8 + lane] = lane_status[4 * lane + 1];
      status_fields[16 + lane] = lane_status[4 * lane + 2];
      status_fields[24 + lane] = lane_status[4 * lane + 3];
    end
  end

  // Events and status. The cfg side takes event_now | event_last, which covers the two
  // core cycles since its previous edge, so every event pulse is seen at one cfg edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_now <= '0;
      event_last <= '0;
      rate_status <= '0;
    end else begin
      event_now <= lane_events;
      event_last <= event_now;
      rate_status <= status_fields;
    end
  end

endmodule
