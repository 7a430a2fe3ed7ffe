// One channel: the north ports and rate switches of its two lanes, a bank for each lane,
// the order queue and the line output. Lines leave in tag acceptance order over both banks.
// A line read is issued from registered state only: the order queue's head names the bank,
// which must hold a complete line, and the line buffer must have room for it. The channel
// also holds one stage of the register bus, which runs east through the channels for
// requests and rate commands and back west for responses, events and status.
module mlp_channel
  import mlp_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                                  clk,
  input  logic                                  port_reset,

  // North ports, index 0 for the even lane
  input  logic [1:0]                            wr_valid,
  output logic [1:0]                            wr_ready,
  input  logic [1:0][DATA_BITS-1:0]             wr_data,
  input  logic [1:0][META_BITS-1:0]             wr_meta,
  input  logic [1:0]                            tag_valid,
  output logic [1:0]                            tag_ready,
  input  logic [1:0][ID_BITS-1:0]               tag_id,
  output logic                                  line_valid,
  input  logic                                  line_ready,
  output logic [2*DATA_BITS-1:0]                line_data,
  output logic [ID_BITS-1:0]                    line_id,
  output logic [2*META_BITS-1:0]                line_meta,
  output logic [LINE_FLAG_BITS-1:0]             line_flags,

  // Core side of the two lanes
  output logic [1:0]                            lane_wr_valid,
  output logic [1:0][DATA_BITS-1:0]             lane_wr_data,
  output logic [1:0][META_BITS-1:0]             lane_wr_meta,
  input  logic [1:0]                            lane_wr_credit,
  output logic [1:0]                            lane_tag_valid,
  output logic [1:0][ID_BITS-1:0]               lane_tag_id,
  input  logic [1:0]                            lane_tag_open,
  input  logic [1:0]                            lane_rd_valid,
  input  logic [1:0][DATA_BITS-1:0]             lane_rd_data,
  input  logic [1:0][META_BITS-1:0]             lane_rd_meta,
  input  logic [1:0][ID_BITS-1:0]               lane_rd_id,
  input  logic [1:0][BURST_FLAG_BITS-1:0]       lane_rd_flags,
  input  logic [1:0]                            lane_rd_last,
  input  logic [1:0]                            lane_link_up,
  output logic [1:0]                            lane_ctl_req_valid,
  output logic                                  lane_ctl_req_write,
  output logic [CTL_ADDR_BITS-1:0]              lane_ctl_req_addr,
  output logic [31:0]                           lane_ctl_req_wdata,
  input  logic [1:0]                            lane_ctl_rsp_valid,
  input  logic [1:0][31:0]                      lane_ctl_rsp_rdata,
  output logic [1:0]                            lane_rate_req,
  output logic [1:0]                            lane_rate_target,
  input  logic [1:0]                            lane_rate_lo,
  input  logic [1:0]                            lane_phy_lo,
  input  logic [1:0][3:0]                       lane_event,

  // Register bus, from the west neighbour (or the bridge) and to the east one
  input  logic                                  bus_req_valid,
  input  logic [2:0]                            bus_req_lane,
  input  logic                                  bus_req_write,
  input  logic [CTL_ADDR_BITS-1:0]              bus_req_addr,
  input  logic [31:0]                           bus_req_wdata,
  output logic                                  next_req_valid,
  output logic [2:0]                            next_req_lane,
  output logic                                  next_req_write,
  output logic [CTL_ADDR_BITS-1:0]              next_req_addr,
  output logic [31:0]                           next_req_wdata,
  input  logic                                  next_rsp_valid,
  input  logic [31:0]                           next_rsp_rdata,
  output logic                                  bus_rsp_valid,
  output logic [31:0]                           bus_rsp_rdata,
  input  logic [LANES-1:0]                      rate_start,
  input  logic [LANES-1:0]                      rate_target,
  output logic [LANES-1:0]                      next_rate_start,
  output logic [LANES-1:0]                      next_rate_target,
  input  logic [31:0]                           next_events,
  output logic [31:0]                           events,
  input  logic [31:0]                           next_status,
  output logic [31:0]                           status
);

  localparam int WORD_BITS = ID_BITS + 2 * META_BITS + LINE_FLAG_BITS;
  localparam int LINE_BITS = 2 * DATA_BITS + WORD_BITS;
  localparam logic [2:0] EVEN_LANE = 3'(2 * INDEX);
  localparam logic [2:0] ODD_LANE = 3'(2 * INDEX + 1);
  localparam int REPORT_BITS = 4 * (LANES - 2 * INDEX);

  logic                        reset;

  logic [1:0]                  line_done;
  logic [1:0]                  slot_free;
  logic [1:0]                  close;
  logic [1:0]                  drained;
  logic [1:0]                  read_request;
  logic [1:0]                  read_issued;
  logic [1:0]                  line_waiting;
  logic [1:0][2*DATA_BITS-1:0] read_data;
  logic [1:0][WORD_BITS-1:0]   read_word;
  logic                        head_bank;
  logic                        room;
  logic                        read_wanted;
  logic                        landing_bank;
  logic [1:0][ID_BITS-1:0]     read_id;
  logic [1:0][2*META_BITS-1:0] read_meta;
  logic [1:0][LINE_FLAG_BITS-1:0] read_flags;
  logic [1:0]                  landing_keep;
  logic [2*DATA_BITS-1:0]      landing_data;
  logic [2*META_BITS-1:0]      landing_meta;
  logic [ID_BITS-1:0]          landing_id;
  logic [LINE_FLAG_BITS-1:0]   landing_flags;
  logic [1:0][3:0]             own_status;
  logic [REPORT_BITS-1:0]      event_stage;
  logic [REPORT_BITS-1:0]      status_stage;

  // Each channel takes its own copy of the logic reset, so that no net of the reset tree
  // crosses the die. The ready registers take port_reset, which leads it by a cycle.
  always_ff @(posedge clk) begin
    reset <= port_reset;
  end

  // Completed lines and freed slots reach the port counts a cycle late, which only
  // delays a ready by a cycle and keeps the read decision off the ready paths.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_done <= '0;
      slot_free <= '0;
    end else begin
      line_done <= lane_rd_valid & lane_rd_last;
      slot_free <= read_issued;
    end
  end

  // North ports
  mlp_north_port u_port0 (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (port_reset),
    .wr_valid      (wr_valid[0]),
    .wr_ready      (wr_ready[0]),
    .wr_data       (wr_data[0]),
    .wr_meta       (wr_meta[0]),
    .tag_valid     (tag_valid[0]),
    .tag_ready     (tag_ready[0]),
    .tag_id        (tag_id[0]),
    .lane_wr_valid (lane_wr_valid[0]),
    .lane_wr_data  (lane_wr_data[0]),
    .lane_wr_meta  (lane_wr_meta[0]),
    .lane_wr_credit(lane_wr_credit[0]),
    .lane_tag_valid(lane_tag_valid[0]),
    .lane_tag_id   (lane_tag_id[0]),
    .lane_tag_open (lane_tag_open[0]),
    .lane_link_up  (lane_link_up[0]),
    .line_done     (line_done[0]),
    .slot_free     (slot_free[0]),
    .close         (close[0]),
    .drained       (drained[0])
  );

  mlp_north_port u_port1 (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (port_reset),
    .wr_valid      (wr_valid[1]),
    .wr_ready      (wr_ready[1]),
    .wr_data       (wr_data[1]),
    .wr_meta       (wr_meta[1]),
    .tag_valid     (tag_valid[1]),
    .tag_ready     (tag_ready[1]),
    .tag_id        (tag_id[1]),
    .lane_wr_valid (lane_wr_valid[1]),
    .lane_wr_data  (lane_wr_data[1]),
    .lane_wr_meta  (lane_wr_meta[1]),
    .lane_wr_credit(lane_wr_credit[1]),
    .lane_tag_valid(lane_tag_valid[1]),
    .lane_tag_id   (lane_tag_id[1]),
    .lane_tag_open (lane_tag_open[1]),
    .lane_link_up  (lane_link_up[1]),
    .line_done     (line_done[1]),
    .slot_free     (slot_free[1]),
    .close         (close[1]),
    .drained       (drained[1])
  );

  // Rate switches
  mlp_rate_switch u_rate0 (
    .clk        (clk),
    .reset      (reset),
    .start      (rate_start[EVEN_LANE]),
    .target     (rate_target[EVEN_LANE]),
    .drained    (drained[0]),
    .link_up    (lane_link_up[0]),
    .rate_lo    (lane_rate_lo[0]),
    .phy_lo     (lane_phy_lo[0]),
    .close      (close[0]),
    .rate_req   (lane_rate_req[0]),
    .rate_target(lane_rate_target[0])
  );

  mlp_rate_switch u_rate1 (
    .clk        (clk),
    .reset      (reset),
    .start      (rate_start[ODD_LANE]),
    .target     (rate_target[ODD_LANE]),
    .drained    (drained[1]),
    .link_up    (lane_link_up[1]),
    .rate_lo    (lane_rate_lo[1]),
    .phy_lo     (lane_phy_lo[1]),
    .close      (close[1]),
    .rate_req   (lane_rate_req[1]),
    .rate_target(lane_rate_target[1])
  );

  // Banks
  mlp_bank u_bank0 (
    .clk         (clk),
    .reset       (reset),
    .rd_valid    (lane_rd_valid[0]),
    .rd_data     (lane_rd_data[0]),
    .rd_meta     (lane_rd_meta[0]),
    .rd_id       (lane_rd_id[0]),
    .rd_flags    (lane_rd_flags[0]),
    .rd_last     (lane_rd_last[0]),
    .read_request(read_request[0]),
    .read_issued (read_issued[0]),
    .line_waiting(line_waiting[0]),
    .read_data   (read_data[0]),
    .read_word   (read_word[0])
  );

  mlp_bank u_bank1 (
    .clk         (clk),
    .reset       (reset),
    .rd_valid    (lane_rd_valid[1]),
    .rd_data     (lane_rd_data[1]),
    .rd_meta     (lane_rd_meta[1]),
    .rd_id       (lane_rd_id[1]),
    .rd_flags    (lane_rd_flags[1]),
    .rd_last     (lane_rd_last[1]),
    .read_request(read_request[1]),
    .read_issued (read_issued[1]),
    .line_waiting(line_waiting[1]),
    .read_data   (read_data[1]),
    .read_word   (read_word[1])
  );

  // Release order
  mlp_order_queue u_order (
    .clk      (clk),
    .reset    (reset),
    .push_even(lane_tag_valid[0]),
    .push_odd (lane_tag_valid[1]),
    .pop      (|read_issued),
    .head_bank(head_bank)
  );

  assign read_wanted = room & (head_bank ? line_waiting[1] : line_waiting[0]);
  assign read_request[0] = read_wanted & ~head_bank;
  assign read_request[1] = read_wanted & head_bank;

  // Landing line. A poisoned line, marked by all eight flags, leaves with zero data and
  // metadata. We test only the second burst's uncorrectable and corrected flags (bits 7
  // and 5), which no other line has together, to keep the decode short after the SRAM.
  always_ff @(posedge clk) begin
    landing_bank <= read_issued[1];
  end

  assign {read_id[0], read_meta[0], read_flags[0]} = read_word[0];
  assign {read_id[1], read_meta[1], read_flags[1]} = read_word[1];

  assign landing_keep[0] = ~landing_bank & ~(read_flags[0][7] & read_flags[0][5]);
  assign landing_keep[1] = landing_bank & ~(read_flags[1][7] & read_flags[1][5]);
  assign landing_data = ({2 * DATA_BITS{landing_keep[0]}} & read_data[0]) | ({2 * DATA_BITS{landing_keep[1]}} & read_data[1]);
  assign landing_meta = ({2 * META_BITS{landing_keep[0]}} & read_meta[0]) | ({2 * META_BITS{landing_keep[1]}} & read_meta[1]);
  assign landing_id = landing_bank ? read_id[1] : read_id[0];
  assign landing_flags = landing_bank ? read_flags[1] : read_flags[0];

  // Line output
  mlp_line_buffer #(
    .WIDTH(LINE_BITS)
  ) u_line_buffer (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .read_issued(|read_issued),
    .read_line  ({landing_id, landing_meta, landing_flags, landing_data}),
    .ready      (line_ready),
    .valid      (line_valid),
    .line       ({line_id, line_meta, line_flags, line_data}),
    .room       (room)
  );

  // Register bus requests. A request for a lane further east is passed on a cycle later.
  // Requests also clear on port_reset. The lane leaves a core reset a cycle before our
  // logic, and a request still here in that cycle would reach it after its reset and
  // change a register whose access is answered with SLVERR.
  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      lane_ctl_req_valid <= '0;
      next_req_valid <= 1'b0;
    end else begin
      lane_ctl_req_valid[0] <= bus_req_valid & (bus_req_lane == EVEN_LANE);
      lane_ctl_req_valid[1] <= bus_req_valid & (bus_req_lane == ODD_LANE);
      next_req_valid <= bus_req_valid & (bus_req_lane[2:1] != EVEN_LANE[2:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req_valid) begin
      next_req_lane <= bus_req_lane;
      next_req_write <= bus_req_write;
      next_req_addr <= bus_req_addr;
      next_req_wdata <= bus_req_wdata;
    end
  end

  assign lane_ctl_req_write = next_req_write;
  assign lane_ctl_req_addr = next_req_addr;
  assign lane_ctl_req_wdata = next_req_wdata;

  // Register bus responses, from our lanes or from the east
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_rsp_valid <= 1'b0;
    end else begin
      bus_rsp_valid <= (|lane_ctl_rsp_valid) | next_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_ctl_rsp_valid[1]) begin
      bus_rsp_rdata <= lane_ctl_rsp_rdata[1];
    end else if (lane_ctl_rsp_valid[0]) begin
      bus_rsp_rdata <= lane_ctl_rsp_rdata[0];
    end else if (next_rsp_valid) begin
      bus_rsp_rdata <= next_rsp_rdata;
    end
  end

  // Rate commands for the lanes further east. These stages take no reset: the bridge that
  // starts the pulses is in reset with the channels, so every stage holds 0 after four
  // reset cycles, well inside the shortest core reset. A reset here spans a channel pitch.
  always_ff @(posedge clk) begin
    next_rate_start <= rate_start;
  end

  always_ff @(posedge clk) begin
    next_rate_target <= rate_target;
  end

  // Events and status, four bits a lane, merged into those of the lanes further east.
  // Every stage is a plain register, so each event pulse reaches the bridge whole, a
  // fixed number of cycles later. A stage holds only our lanes and those to the east.
  assign own_status[0] = {lane_link_up[0], lane_phy_lo[0], close[0], lane_rate_lo[0]};
  assign own_status[1] = {lane_link_up[1], lane_phy_lo[1], close[1], lane_rate_lo[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      event_stage <= '0;
      status_stage <= '0;
    end else begin
      event_stage <= REPORT_BITS'(next_events >> (8 * INDEX)) | REPORT_BITS'(lane_event);
      status_stage <= REPORT_BITS'(next_status >> (8 * INDEX)) | REPORT_BITS'(own_status);
    end
  end

  assign events = 32'(event_stage) << (8 * INDEX);
  assign status = 32'(status_stage) << (8 * INDEX);

endmodule
