// Core side of the register bus. cfg_clk rises with every second core_clk edge, so no
// synchronizer is needed, but a cfg register must be taken once and a core pulse must
// not be missed. We read the cfg side's registers only in the first core cycle after a
// cfg edge (first_half), and everything handed back is held over a whole cfg cycle.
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
  output logic                     rsp_valid,
  output logic [31:0]              rsp_rdata,
  output logic [31:0]              event_now,
  output logic [31:0]              event_last,
  output logic [31:0]              rate_status,

  // Channels
  output logic [LANES-1:0]         req_valid,
  output logic                     req_write,
  output logic [CTL_ADDR_BITS-1:0] req_addr,
  output logic [31:0]              req_wdata,
  input  logic [CHANNELS-1:0]      channel_rsp_valid,
  input  logic [CHANNELS-1:0][31:0] channel_rsp_rdata,
  output logic [LANES-1:0]         rate_start,
  output logic [LANES-1:0]         rate_target,
  input  logic [31:0]              lane_events,
  input  logic [LANES-1:0]         lane_rate_lo,
  input  logic [LANES-1:0]         lane_switching,
  input  logic [LANES-1:0]         lane_phy_lo,
  input  logic [LANES-1:0]         lane_link_up
);

  logic        tick_seen;
  logic        first_half;
  logic [1:0]  alive;
  logic        take;
  logic        take_rate;
  logic        response;
  logic [31:0] response_data;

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
      req_valid <= '0;
      rate_start <= '0;
    end else begin
      tick_seen <= cfg_tick;
      req_valid <= take ? (LANES'(1) << bus_lane) : '0;
      rate_start <= take_rate ? bus_wdata[LANES-1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      req_write <= bus_write;
      req_addr <= bus_addr;
      req_wdata <= bus_wdata;
    end
    if (take_rate) begin
      rate_target <= bus_wdata[2*LANES-1:LANES];
    end
  end

  // Responses, held until the next cfg edge has taken them
  assign response = |channel_rsp_valid;

  always_comb begin
    response_data = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel_rsp_valid[channel]) begin
        response_data = response_data | channel_rsp_rdata[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else if (response) begin
      rsp_valid <= 1'b1;
    end else if (!first_half) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response) begin
      rsp_rdata <= response_data;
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
      rate_status <= {lane_link_up, lane_phy_lo, lane_switching, lane_rate_lo};
    end
  end

endmodule
