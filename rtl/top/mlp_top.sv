// PURUS-MLP top level: eight lanes, the line banks of four channels, the north ports and
// the register block. The top runs on core_clk and cfg_clk through its own test muxes,
// while the raw core_clk and the lanes' PHY clocks and resets go straight to the lanes.
// Lane N sits in channel N/2 as bank N%2.
module mlp_top
  import mlp_pkg::*;
(
  // DFI and PHY, lane 0
  output logic [DFI_BITS-1:0]         dfi0_wrdata,
  output logic                        dfi0_wrdata_en,
  input  logic [DFI_BITS-1:0]         dfi0_rddata,
  input  logic                        dfi0_rddata_valid,
  input  logic                        lane0_hi_clk,
  input  logic                        lane0_lo_clk,
  input  logic                        lane0_rst_n,
  output logic                        lane0_rate_lo,
  input  logic                        lane0_rate_ack,

  // DFI and PHY, lane 1
  output logic [DFI_BITS-1:0]         dfi1_wrdata,
  output logic                        dfi1_wrdata_en,
  input  logic [DFI_BITS-1:0]         dfi1_rddata,
  input  logic                        dfi1_rddata_valid,
  input  logic                        lane1_hi_clk,
  input  logic                        lane1_lo_clk,
  input  logic                        lane1_rst_n,
  output logic                        lane1_rate_lo,
  input  logic                        lane1_rate_ack,

  // DFI and PHY, lane 2
  output logic [DFI_BITS-1:0]         dfi2_wrdata,
  output logic                        dfi2_wrdata_en,
  input  logic [DFI_BITS-1:0]         dfi2_rddata,
  input  logic                        dfi2_rddata_valid,
  input  logic                        lane2_hi_clk,
  input  logic                        lane2_lo_clk,
  input  logic                        lane2_rst_n,
  output logic                        lane2_rate_lo,
  input  logic                        lane2_rate_ack,

  // DFI and PHY, lane 3
  output logic [DFI_BITS-1:0]         dfi3_wrdata,
  output logic                        dfi3_wrdata_en,
  input  logic [DFI_BITS-1:0]         dfi3_rddata,
  input  logic                        dfi3_rddata_valid,
  input  logic                        lane3_hi_clk,
  input  logic                        lane3_lo_clk,
  input  logic                        lane3_rst_n,
  output logic                        lane3_rate_lo,
  input  logic                        lane3_rate_ack,

  // DFI and PHY, lane 4
  output logic [DFI_BITS-1:0]         dfi4_wrdata,
  output logic                        dfi4_wrdata_en,
  input  logic [DFI_BITS-1:0]         dfi4_rddata,
  input  logic                        dfi4_rddata_valid,
  input  logic                        lane4_hi_clk,
  input  logic                        lane4_lo_clk,
  input  logic                        lane4_rst_n,
  output logic                        lane4_rate_lo,
  input  logic                        lane4_rate_ack,

  // DFI and PHY, lane 5
  output logic [DFI_BITS-1:0]         dfi5_wrdata,
  output logic                        dfi5_wrdata_en,
  input  logic [DFI_BITS-1:0]         dfi5_rddata,
  input  logic                        dfi5_rddata_valid,
  input  logic                        lane5_hi_clk,
  input  logic                        lane5_lo_clk,
  input  logic                        lane5_rst_n,
  output logic                        lane5_rate_lo,
  input  logic                        lane5_rate_ack,

  // DFI and PHY, lane 6
  output logic [DFI_BITS-1:0]         dfi6_wrdata,
  output logic                        dfi6_wrdata_en,
  input  logic [DFI_BITS-1:0]         dfi6_rddata,
  input  logic                        dfi6_rddata_valid,
  input  logic                        lane6_hi_clk,
  input  logic                        lane6_lo_clk,
  input  logic                        lane6_rst_n,
  output logic                        lane6_rate_lo,
  input  logic                        lane6_rate_ack,

  // DFI and PHY, lane 7
  output logic [DFI_BITS-1:0]         dfi7_wrdata,
  output logic                        dfi7_wrdata_en,
  input  logic [DFI_BITS-1:0]         dfi7_rddata,
  input  logic                        dfi7_rddata_valid,
  input  logic                        lane7_hi_clk,
  input  logic                        lane7_lo_clk,
  input  logic                        lane7_rst_n,
  output logic                        lane7_rate_lo,
  input  logic                        lane7_rate_ack,

  // Write and tag ports, lane 0
  input  logic                        wr0_valid,
  output logic                        wr0_ready,
  input  logic [DATA_BITS-1:0]        wr0_data,
  input  logic [META_BITS-1:0]        wr0_meta,
  input  logic                        tag0_valid,
  output logic                        tag0_ready,
  input  logic [ID_BITS-1:0]          tag0_id,

  // Write and tag ports, lane 1
  input  logic                        wr1_valid,
  output logic                        wr1_ready,
  input  logic [DATA_BITS-1:0]        wr1_data,
  input  logic [META_BITS-1:0]        wr1_meta,
  input  logic                        tag1_valid,
  output logic                        tag1_ready,
  input  logic [ID_BITS-1:0]          tag1_id,

  // Write and tag ports, lane 2
  input  logic                        wr2_valid,
  output logic                        wr2_ready,
  input  logic [DATA_BITS-1:0]        wr2_data,
  input  logic [META_BITS-1:0]        wr2_meta,
  input  logic                        tag2_valid,
  output logic                        tag2_ready,
  input  logic [ID_BITS-1:0]          tag2_id,

  // Write and tag ports, lane 3
  input  logic                        wr3_valid,
  output logic                        wr3_ready,
  input  logic [DATA_BITS-1:0]        wr3_data,
  input  logic [META_BITS-1:0]        wr3_meta,
  input  logic                        tag3_valid,
  output logic                        tag3_ready,
  input  logic [ID_BITS-1:0]          tag3_id,

  // Write and tag ports, lane 4
  input  logic                        wr4_valid,
  output logic                        wr4_ready,
  input  logic [DATA_BITS-1:0]        wr4_data,
  input  logic [META_BITS-1:0]        wr4_meta,
  input  logic                        tag4_valid,
  output logic                        tag4_ready,
  input  logic [ID_BITS-1:0]          tag4_id,

  // Write and tag ports, lane 5
  input  logic                        wr5_valid,
  output logic                        wr5_ready,
  input  logic [DATA_BITS-1:0]        wr5_data,
  input  logic [META_BITS-1:0]        wr5_meta,
  input  logic                        tag5_valid,
  output logic                        tag5_ready,
  input  logic [ID_BITS-1:0]          tag5_id,

  // Write and tag ports, lane 6
  input  logic                        wr6_valid,
  output logic                        wr6_ready,
  input  logic [DATA_BITS-1:0]        wr6_data,
  input  logic [META_BITS-1:0]        wr6_meta,
  input  logic                        tag6_valid,
  output logic                        tag6_ready,
  input  logic [ID_BITS-1:0]          tag6_id,

  // Write and tag ports, lane 7
  input  logic                        wr7_valid,
  output logic                        wr7_ready,
  input  logic [DATA_BITS-1:0]        wr7_data,
  input  logic [META_BITS-1:0]        wr7_meta,
  input  logic                        tag7_valid,
  output logic                        tag7_ready,
  input  logic [ID_BITS-1:0]          tag7_id,

  // Line output, channel 0
  output logic                        line0_valid,
  input  logic                        line0_ready,
  output logic [2*DATA_BITS-1:0]      line0_data,
  output logic [ID_BITS-1:0]          line0_id,
  output logic [2*META_BITS-1:0]      line0_meta,
  output logic [LINE_FLAG_BITS-1:0]   line0_flags,

  // Line output, channel 1
  output logic                        line1_valid,
  input  logic                        line1_ready,
  output logic [2*DATA_BITS-1:0]      line1_data,
  output logic [ID_BITS-1:0]          line1_id,
  output logic [2*META_BITS-1:0]      line1_meta,
  output logic [LINE_FLAG_BITS-1:0]   line1_flags,

  // Line output, channel 2
  output logic                        line2_valid,
  input  logic                        line2_ready,
  output logic [2*DATA_BITS-1:0]      line2_data,
  output logic [ID_BITS-1:0]          line2_id,
  output logic [2*META_BITS-1:0]      line2_meta,
  output logic [LINE_FLAG_BITS-1:0]   line2_flags,

  // Line output, channel 3
  output logic                        line3_valid,
  input  logic                        line3_ready,
  output logic [2*DATA_BITS-1:0]      line3_data,
  output logic [ID_BITS-1:0]          line3_id,
  output logic [2*META_BITS-1:0]      line3_meta,
  output logic [LINE_FLAG_BITS-1:0]   line3_flags,

  // Core clock
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // AXI4-Lite
  input  logic                        axil_awvalid,
  output logic                        axil_awready,
  input  logic [11:0]                 axil_awaddr,
  input  logic                        axil_wvalid,
  output logic                        axil_wready,
  input  logic [31:0]                 axil_wdata,
  input  logic [3:0]                  axil_wstrb,
  output logic                        axil_bvalid,
  input  logic                        axil_bready,
  output logic [1:0]                  axil_bresp,
  input  logic                        axil_arvalid,
  output logic                        axil_arready,
  input  logic [11:0]                 axil_araddr,
  output logic                        axil_rvalid,
  input  logic                        axil_rready,
  output logic [31:0]                 axil_rdata,
  output logic [1:0]                  axil_rresp,
  output logic                        irq,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,

  // Test
  input  logic                        scan_clk,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_PORTS-1:0]       scan_in,
  output logic [SCAN_PORTS-1:0]       scan_out
);

  localparam int TOP_SCAN_BASE = LANES * LANE_SCAN_CHAINS;

  logic core_clock;
  logic cfg_clock;
  logic core_port_reset;
  logic core_reset;
  logic cfg_port_reset;
  logic cfg_reset;

  // Core side of the lanes
  logic [LANES-1:0]                       lane_wr_valid;
  logic [LANES-1:0][DATA_BITS-1:0]        lane_wr_data;
  logic [LANES-1:0][META_BITS-1:0]        lane_wr_meta;
  logic [LANES-1:0]                       lane_wr_credit;
  logic [LANES-1:0]                       lane_tag_valid;
  logic [LANES-1:0][ID_BITS-1:0]          lane_tag_id;
  logic [LANES-1:0]                       lane_tag_open;
  logic [LANES-1:0]                       lane_rd_valid;
  logic [LANES-1:0][DATA_BITS-1:0]        lane_rd_data;
  logic [LANES-1:0][META_BITS-1:0]        lane_rd_meta;
  logic [LANES-1:0][ID_BITS-1:0]          lane_rd_id;
  logic [LANES-1:0][BURST_FLAG_BITS-1:0]  lane_rd_flags;
  logic [LANES-1:0]                       lane_rd_last;
  logic [LANES-1:0]                       lane_link_up;
  logic [LANES-1:0]                       lane_ctl_req_valid;
  logic [CHANNELS-1:0]                    lane_ctl_req_write;
  logic [CHANNELS-1:0][CTL_ADDR_BITS-1:0] lane_ctl_req_addr;
  logic [CHANNELS-1:0][31:0]              lane_ctl_req_wdata;
  logic [LANES-1:0]                       lane_ctl_rsp_valid;
  logic [LANES-1:0][31:0]                 lane_ctl_rsp_rdata;
  logic [LANES-1:0]                       lane_rate_req;
  logic [LANES-1:0]                       lane_rate_target;
  logic [LANES-1:0]                       lane_rate_lo;
  logic [LANES-1:0]                       lane_phy_lo;
  logic [LANES-1:0][3:0]                  lane_event;

  // Register bus. Requests and rate commands at index C enter channel C, from the
  // bridge for channel 0. Responses, events and status at index C leave channel C.
  logic                                   cfg_tick;
  logic                                   bus_request;
  logic                                   bus_write;
  logic [2:0]                             bus_lane;
  logic [CTL_ADDR_BITS-1:0]               bus_addr;
  logic [31:0]                            bus_wdata;
  logic                                   rate_request;
  logic                                   core_up;
  logic                                   bus_busy;
  logic                                   rsp_valid;
  logic [31:0]                            rsp_rdata;
  logic [31:0]                            event_now;
  logic [31:0]                            event_last;
  logic [31:0]                            rate_status;
  logic [CHANNELS:0]                      chain_req_valid;
  logic [CHANNELS:0][2:0]                 chain_req_lane;
  logic [CHANNELS:0]                      chain_req_write;
  logic [CHANNELS:0][CTL_ADDR_BITS-1:0]   chain_req_addr;
  logic [CHANNELS:0][31:0]                chain_req_wdata;
  logic [CHANNELS:0][LANES-1:0]           chain_rate_start;
  logic [CHANNELS:0][LANES-1:0]           chain_rate_target;
  logic [CHANNELS:0]                      chain_rsp_valid;
  logic [CHANNELS:0][31:0]                chain_rsp_rdata;
  logic [CHANNELS:0][31:0]                chain_events;
  logic [CHANNELS:0][31:0]                chain_status;

  // Clocks and resets of the top
  clock_test_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  clock_test_mux u_cfg_clock_mux (
    .func_clk (cfg_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (cfg_clock)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .reset_n_raw(core_rst_n),
    .reset      (core_port_reset)
  );

  reset_sync u_cfg_reset_sync (
    .clk        (cfg_clock),
    .reset_n_raw(cfg_rst_n),
    .reset      (cfg_port_reset)
  );

  // The logic enters and leaves reset a cycle after the synchronizer output, which
  // clears only the port ready registers. A ready therefore falls before the logic
  // behind it is reset. Each channel takes its own copy of the logic reset, and this
  // one serves the core side of the register block.
  always_ff @(posedge core_clock) begin
    core_reset <= core_port_reset;
  end

  always_ff @(posedge cfg_clock) begin
    cfg_reset <= cfg_port_reset;
  end

  // Lanes
  mlp_lane u_lane0 (
    .dfi_wrdata      (dfi0_wrdata),
    .dfi_wrdata_en   (dfi0_wrdata_en),
    .dfi_rddata      (dfi0_rddata),
    .dfi_rddata_valid(dfi0_rddata_valid),
    .lane_rate_lo    (lane0_rate_lo),
    .lane_hi_clk     (lane0_hi_clk),
    .lane_lo_clk     (lane0_lo_clk),
    .lane_rst_n      (lane0_rst_n),
    .lane_rate_ack   (lane0_rate_ack),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (lane_wr_valid[0]),
    .wr_data         (lane_wr_data[0]),
    .wr_meta         (lane_wr_meta[0]),
    .wr_credit       (lane_wr_credit[0]),
    .tag_valid       (lane_tag_valid[0]),
    .tag_id          (lane_tag_id[0]),
    .tag_open        (lane_tag_open[0]),
    .rd_valid        (lane_rd_valid[0]),
    .rd_data         (lane_rd_data[0]),
    .rd_meta         (lane_rd_meta[0]),
    .rd_id           (lane_rd_id[0]),
    .rd_flags        (lane_rd_flags[0]),
    .rd_last         (lane_rd_last[0]),
    .ctl_link_up     (lane_link_up[0]),
    .ctl_req_valid   (lane_ctl_req_valid[0]),
    .ctl_req_write   (lane_ctl_req_write[0]),
    .ctl_req_addr    (lane_ctl_req_addr[0]),
    .ctl_req_wdata   (lane_ctl_req_wdata[0]),
    .ctl_rsp_valid   (lane_ctl_rsp_valid[0]),
    .ctl_rsp_rdata   (lane_ctl_rsp_rdata[0]),
    .ctl_rate_req    (lane_rate_req[0]),
    .ctl_rate_target (lane_rate_target[0]),
    .ctl_rate_lo     (lane_rate_lo[0]),
    .ctl_phy_lo      (lane_phy_lo[0]),
    .ctl_event       (lane_event[0]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:0]),
    .scan_out        (scan_out[19:0])
  );

  mlp_lane u_lane1 (
    .dfi_wrdata      (dfi1_wrdata),
    .dfi_wrdata_en   (dfi1_wrdata_en),
    .dfi_rddata      (dfi1_rddata),
    .dfi_rddata_valid(dfi1_rddata_valid),
    .lane_rate_lo    (lane1_rate_lo),
    .lane_hi_clk     (lane1_hi_clk),
    .lane_lo_clk     (lane1_lo_clk),
    .lane_rst_n      (lane1_rst_n),
    .lane_rate_ack   (lane1_rate_ack),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (lane_wr_valid[1]),
    .wr_data         (lane_wr_data[1]),
    .wr_meta         (lane_wr_meta[1]),
    .wr_credit       (lane_wr_credit[1]),
    .tag_valid       (lane_tag_valid[1]),
    .tag_id          (lane_tag_id[1]),
    .tag_open        (lane_tag_open[1]),
    .rd_valid        (lane_rd_valid[1]),
    .rd_data         (lane_rd_data[1]),
    .rd_meta         (lane_rd_meta[1]),
    .rd_id           (lane_rd_id[1]),
    .rd_flags        (lane_rd_flags[1]),
    .rd_last         (lane_rd_last[1]),
    .ctl_link_up     (lane_link_up[1]),
    .ctl_req_valid   (lane_ctl_req_valid[1]),
    .ctl_req_write   (lane_ctl_req_write[0]),
    .ctl_req_addr    (lane_ctl_req_addr[0]),
    .ctl_req_wdata   (lane_ctl_req_wdata[0]),
    .ctl_rsp_valid   (lane_ctl_rsp_valid[1]),
    .ctl_rsp_rdata   (lane_ctl_rsp_rdata[1]),
    .ctl_rate_req    (lane_rate_req[1]),
    .ctl_rate_target (lane_rate_target[1]),
    .ctl_rate_lo     (lane_rate_lo[1]),
    .ctl_phy_lo      (lane_phy_lo[1]),
    .ctl_event       (lane_event[1]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:20]),
    .scan_out        (scan_out[39:20])
  );

  mlp_lane u_lane2 (
    .dfi_wrdata      (dfi2_wrdata),
    .dfi_wrdata_en   (dfi2_wrdata_en),
    .dfi_rddata      (dfi2_rddata),
    .dfi_rddata_valid(dfi2_rddata_valid),
    .lane_rate_lo    (lane2_rate_lo),
    .lane_hi_clk     (lane2_hi_clk),
    .lane_lo_clk     (lane2_lo_clk),
    .lane_rst_n      (lane2_rst_n),
    .lane_rate_ack   (lane2_rate_ack),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (lane_wr_valid[2]),
    .wr_data         (lane_wr_data[2]),
    .wr_meta         (lane_wr_meta[2]),
    .wr_credit       (lane_wr_credit[2]),
    .tag_valid       (lane_tag_valid[2]),
    .tag_id          (lane_tag_id[2]),
    .tag_open        (lane_tag_open[2]),
    .rd_valid        (lane_rd_valid[2]),
    .rd_data         (lane_rd_data[2]),
    .rd_meta         (lane_rd_meta[2]),
    .rd_id           (lane_rd_id[2]),
    .rd_flags        (lane_rd_flags[2]),
    .rd_last         (lane_rd_last[2]),
    .ctl_link_up     (lane_link_up[2]),
    .ctl_req_valid   (lane_ctl_req_valid[2]),
    .ctl_req_write   (lane_ctl_req_write[1]),
    .ctl_req_addr    (lane_ctl_req_addr[1]),
    .ctl_req_wdata   (lane_ctl_req_wdata[1]),
    .ctl_rsp_valid   (lane_ctl_rsp_valid[2]),
    .ctl_rsp_rdata   (lane_ctl_rsp_rdata[2]),
    .ctl_rate_req    (lane_rate_req[2]),
    .ctl_rate_target (lane_rate_target[2]),
    .ctl_rate_lo     (lane_rate_lo[2]),
    .ctl_phy_lo      (lane_phy_lo[2]),
    .ctl_event       (lane_event[2]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[59:40]),
    .scan_out        (scan_out[59:40])
  );

  mlp_lane u_lane3 (
    .dfi_wrdata      (dfi3_wrdata),
    .dfi_wrdata_en   (dfi3_wrdata_en),
    .dfi_rddata      (dfi3_rddata),
    .dfi_rddata_valid(dfi3_rddata_valid),
    .lane_rate_lo    (lane3_rate_lo),
    .lane_hi_clk     (lane3_hi_clk),
    .lane_lo_clk     (lane3_lo_clk),
    .lane_rst_n      (lane3_rst_n),
    .lane_rate_ack   (lane3_rate_ack),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (lane_wr_valid[3]),
    .wr_data         (lane_wr_data[3]),
    .wr_meta         (lane_wr_meta[3]),
    .wr_credit       (lane_wr_credit[3]),
    .tag_valid       (lane_tag_valid[3]),
    .tag_id          (lane_tag_id[3]),
    .tag_open        (lane_tag_open[3]),
    .rd_valid        (lane_rd_valid[3]),
    .rd_data         (lane_rd_data[3]),
    .rd_meta         (lane_rd_meta[3]),
    .rd_id           (lane_rd_id[3]),
    .rd_flags        (lane_rd_flags[3]),
    .rd_last         (lane_rd_last[3]),
    .ctl_link_up     (lane_link_up[3]),
    .ctl_req_valid   (lane_ctl_req_valid[3]),
    .ctl_req_write   (lane_ctl_req_write[1]),
    .ctl_req_addr    (lane_ctl_req_addr[1]),
    .ctl_req_wdata   (lane_ctl_req_wdata[1]),
    .ctl_rsp_valid   (lane_ctl_rsp_valid[3]),
    .ctl_rsp_rdata   (lane_ctl_rsp_rdata[3]),
    .ctl_rate_req    (lane_rate_req[3]),
    .ctl_rate_target (lane_rate_target[3]),
    .ctl_rate_lo     (lane_rate_lo[3]),
    .ctl_phy_lo      (lane_phy_lo[3]),
    .ctl_event       (lane_event[3]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[79:60]),
    .scan_out        (scan_out[79:60])
  );

  mlp_lane u_lane4 (
    .dfi_wrdata      (dfi4_wrdata),
    .dfi_wrdata_en   (dfi4_wrdata_en),
    .dfi_rddata      (dfi4_rddata),
    .dfi_rddata_valid(dfi4_rddata_valid),
    .lane_rate_lo    (lane4_rate_lo),
    .lane_hi_clk     (lane4_hi_clk),
    .lane_lo_clk     (lane4_lo_clk),
    .lane_rst_n      (lane4_rst_n),
    .lane_rate_ack   (lane4_rate_ack),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (lane_wr_valid[4]),
    .wr_data         (lane_wr_data[4]),
    .wr_meta         (lane_wr_meta[4]),
    .wr_credit       (lane_wr_credit[4]),
    .tag_valid       (lane_tag_valid[4]),
    .tag_id          (lane_tag_id[4]),
    .tag_open        (lane_tag_open[4]),
    .rd_valid        (lane_rd_valid[4]),
    .rd_data         (lane_rd_data[4]),
    .rd_meta         (lane_rd_meta[4]),
    .rd_id           (lane_rd_id[4]),
    .rd_flags        (lane_rd_flags[4]),
    .rd_last         (lane_rd_last[4]),
    .ctl_link_up     (lane_link_up[4]),
    .ctl_req_valid   (lane_ctl_req_valid[4]),
    .ctl_req_write   (lane_ctl_req_write[2]),
    .ctl_req_addr    (lane_ctl_req_addr[2]),
    .ctl_req_wdata   (lane_ctl_req_wdata[2]),
    .ctl_rsp_valid   (lane_ctl_rsp_valid[4]),
    .ctl_rsp_rdata   (lane_ctl_rsp_rdata[4]),
    .ctl_rate_req    (lane_rate_req[4]),
    .ctl_rate_target (lane_rate_target[4]),
    .ctl_rate_lo     (lane_rate_lo[4]),
    .ctl_phy_lo      (lane_phy_lo[4]),
    .ctl_event       (lane_event[4]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[99:80]),
    .scan_out        (scan_out[99:80])
  );

  mlp_lane u_lane5 (
    .dfi_wrdata      (dfi5_wrdata),
    .dfi_wrdata_en   (dfi5_wrdata_en),
    .dfi_rddata      (dfi5_rddata),
    .dfi_rddata_valid(dfi5_rddata_valid),
    .lane_rate_lo    (lane5_rate_lo),
    .lane_hi_clk     (lane5_hi_clk),
    .lane_lo_clk     (lane5_lo_clk),
    .lane_rst_n      (lane5_rst_n),
    .lane_rate_ack   (lane5_rate_ack),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (lane_wr_valid[5]),
    .wr_data         (lane_wr_data[5]),
    .wr_meta         (lane_wr_meta[5]),
    .wr_credit       (lane_wr_credit[5]),
    .tag_valid       (lane_tag_valid[5]),
    .tag_id          (lane_tag_id[5]),
    .tag_open        (lane_tag_open[5]),
    .rd_valid        (lane_rd_valid[5]),
    .rd_data         (lane_rd_data[5]),
    .rd_meta         (lane_rd_meta[5]),
    .rd_id           (lane_rd_id[5]),
    .rd_flags        (lane_rd_flags[5]),
    .rd_last         (lane_rd_last[5]),
    .ctl_link_up     (lane_link_up[5]),
    .ctl_req_valid   (lane_ctl_req_valid[5]),
    .ctl_req_write   (lane_ctl_req_write[2]),
    .ctl_req_addr    (lane_ctl_req_addr[2]),
    .ctl_req_wdata   (lane_ctl_req_wdata[2]),
    .ctl_rsp_valid   (lane_ctl_rsp_valid[5]),
    .ctl_rsp_rdata   (lane_ctl_rsp_rdata[5]),
    .ctl_rate_req    (lane_rate_req[5]),
    .ctl_rate_target (lane_rate_target[5]),
    .ctl_rate_lo     (lane_rate_lo[5]),
    .ctl_phy_lo      (lane_phy_lo[5]),
    .ctl_event       (lane_event[5]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[119:100]),
    .scan_out        (scan_out[119:100])
  );

  mlp_lane u_lane6 (
    .dfi_wrdata      (dfi6_wrdata),
    .dfi_wrdata_en   (dfi6_wrdata_en),
    .dfi_rddata      (dfi6_rddata),
    .dfi_rddata_valid(dfi6_rddata_valid),
    .lane_rate_lo    (lane6_rate_lo),
    .lane_hi_clk     (lane6_hi_clk),
    .lane_lo_clk     (lane6_lo_clk),
    .lane_rst_n      (lane6_rst_n),
    .lane_rate_ack   (lane6_rate_ack),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (lane_wr_valid[6]),
    .wr_data         (lane_wr_data[6]),
    .wr_meta         (lane_wr_meta[6]),
    .wr_credit       (lane_wr_credit[6]),
    .tag_valid       (lane_tag_valid[6]),
    .tag_id          (lane_tag_id[6]),
    .tag_open        (lane_tag_open[6]),
    .rd_valid        (lane_rd_valid[6]),
    .rd_data         (lane_rd_data[6]),
    .rd_meta         (lane_rd_meta[6]),
    .rd_id           (lane_rd_id[6]),
    .rd_flags        (lane_rd_flags[6]),
    .rd_last         (lane_rd_last[6]),
    .ctl_link_up     (lane_link_up[6]),
    .ctl_req_valid   (lane_ctl_req_valid[6]),
    .ctl_req_write   (lane_ctl_req_write[3]),
    .ctl_req_addr    (lane_ctl_req_addr[3]),
    .ctl_req_wdata   (lane_ctl_req_wdata[3]),
    .ctl_rsp_valid   (lane_ctl_rsp_valid[6]),
    .ctl_rsp_rdata   (lane_ctl_rsp_rdata[6]),
    .ctl_rate_req    (lane_rate_req[6]),
    .ctl_rate_target (lane_rate_target[6]),
    .ctl_rate_lo     (lane_rate_lo[6]),
    .ctl_phy_lo      (lane_phy_lo[6]),
    .ctl_event       (lane_event[6]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[139:120]),
    .scan_out        (scan_out[139:120])
  );

  mlp_lane u_lane7 (
    .dfi_wrdata      (dfi7_wrdata),
    .dfi_wrdata_en   (dfi7_wrdata_en),
    .dfi_rddata      (dfi7_rddata),
    .dfi_rddata_valid(dfi7_rddata_valid),
    .lane_rate_lo    (lane7_rate_lo),
    .lane_hi_clk     (lane7_hi_clk),
    .lane_lo_clk     (lane7_lo_clk),
    .lane_rst_n      (lane7_rst_n),
    .lane_rate_ack   (lane7_rate_ack),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (lane_wr_valid[7]),
    .wr_data         (lane_wr_data[7]),
    .wr_meta         (lane_wr_meta[7]),
    .wr_credit       (lane_wr_credit[7]),
    .tag_valid       (lane_tag_valid[7]),
    .tag_id          (lane_tag_id[7]),
    .tag_open        (lane_tag_open[7]),
    .rd_valid        (lane_rd_valid[7]),
    .rd_data         (lane_rd_data[7]),
    .rd_meta         (lane_rd_meta[7]),
    .rd_id           (lane_rd_id[7]),
    .rd_flags        (lane_rd_flags[7]),
    .rd_last         (lane_rd_last[7]),
    .ctl_link_up     (lane_link_up[7]),
    .ctl_req_valid   (lane_ctl_req_valid[7]),
    .ctl_req_write   (lane_ctl_req_write[3]),
    .ctl_req_addr    (lane_ctl_req_addr[3]),
    .ctl_req_wdata   (lane_ctl_req_wdata[3]),
    .ctl_rsp_valid   (lane_ctl_rsp_valid[7]),
    .ctl_rsp_rdata   (lane_ctl_rsp_rdata[7]),
    .ctl_rate_req    (lane_rate_req[7]),
    .ctl_rate_target (lane_rate_target[7]),
    .ctl_rate_lo     (lane_rate_lo[7]),
    .ctl_phy_lo      (lane_phy_lo[7]),
    .ctl_event       (lane_event[7]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[159:140]),
    .scan_out        (scan_out[159:140])
  );

  // Channels
  mlp_channel #(
    .INDEX(0)
  ) u_chan0 (
    .clk               (core_clock),
    .port_reset        (core_port_reset),
    .wr_valid          ({wr1_valid, wr0_valid}),
    .wr_ready          ({wr1_ready, wr0_ready}),
    .wr_data           ({wr1_data, wr0_data}),
    .wr_meta           ({wr1_meta, wr0_meta}),
    .tag_valid         ({tag1_valid, tag0_valid}),
    .tag_ready         ({tag1_ready, tag0_ready}),
    .tag_id            ({tag1_id, tag0_id}),
    .line_valid        (line0_valid),
    .line_ready        (line0_ready),
    .line_data         (line0_data),
    .line_id           (line0_id),
    .line_meta         (line0_meta),
    .line_flags        (line0_flags),
    .lane_wr_valid     (lane_wr_valid[1:0]),
    .lane_wr_data      (lane_wr_data[1:0]),
    .lane_wr_meta      (lane_wr_meta[1:0]),
    .lane_wr_credit    (lane_wr_credit[1:0]),
    .lane_tag_valid    (lane_tag_valid[1:0]),
    .lane_tag_id       (lane_tag_id[1:0]),
    .lane_tag_open     (lane_tag_open[1:0]),
    .lane_rd_valid     (lane_rd_valid[1:0]),
    .lane_rd_data      (lane_rd_data[1:0]),
    .lane_rd_meta      (lane_rd_meta[1:0]),
    .lane_rd_id        (lane_rd_id[1:0]),
    .lane_rd_flags     (lane_rd_flags[1:0]),
    .lane_rd_last      (lane_rd_last[1:0]),
    .lane_link_up      (lane_link_up[1:0]),
    .lane_ctl_req_valid(lane_ctl_req_valid[1:0]),
    .lane_ctl_req_write(lane_ctl_req_write[0]),
    .lane_ctl_req_addr (lane_ctl_req_addr[0]),
    .lane_ctl_req_wdata(lane_ctl_req_wdata[0]),
    .lane_ctl_rsp_valid(lane_ctl_rsp_valid[1:0]),
    .lane_ctl_rsp_rdata(lane_ctl_rsp_rdata[1:0]),
    .lane_rate_req     (lane_rate_req[1:0]),
    .lane_rate_target  (lane_rate_target[1:0]),
    .lane_rate_lo      (lane_rate_lo[1:0]),
    .lane_phy_lo       (lane_phy_lo[1:0]),
    .lane_event        (lane_event[1:0]),
    .bus_req_valid     (chain_req_valid[0]),
    .bus_req_lane      (chain_req_lane[0]),
    .bus_req_write     (chain_req_write[0]),
    .bus_req_addr      (chain_req_addr[0]),
    .bus_req_wdata     (chain_req_wdata[0]),
    .next_req_valid    (chain_req_valid[1]),
    .next_req_lane     (chain_req_lane[1]),
    .next_req_write    (chain_req_write[1]),
    .next_req_addr     (chain_req_addr[1]),
    .next_req_wdata    (chain_req_wdata[1]),
    .next_rsp_valid    (chain_rsp_valid[1]),
    .next_rsp_rdata    (chain_rsp_rdata[1]),
    .bus_rsp_valid     (chain_rsp_valid[0]),
    .bus_rsp_rdata     (chain_rsp_rdata[0]),
    .rate_start        (chain_rate_start[0]),
    .rate_target       (chain_rate_target[0]),
    .next_rate_start   (chain_rate_start[1]),
    .next_rate_target  (chain_rate_target[1]),
    .next_events       (chain_events[1]),
    .events            (chain_events[0]),
    .next_status       (chain_status[1]),
    .status            (chain_status[0])
  );

  mlp_channel #(
    .INDEX(1)
  ) u_chan1 (
    .clk               (core_clock),
    .port_reset        (core_port_reset),
    .wr_valid          ({wr3_valid, wr2_valid}),
    .wr_ready          ({wr3_ready, wr2_ready}),
    .wr_data           ({wr3_data, wr2_data}),
    .wr_meta           ({wr3_meta, wr2_meta}),
    .tag_valid         ({tag3_valid, tag2_valid}),
    .tag_ready         ({tag3_ready, tag2_ready}),
    .tag_id            ({tag3_id, tag2_id}),
    .line_valid        (line1_valid),
    .line_ready        (line1_ready),
    .line_data         (line1_data),
    .line_id           (line1_id),
    .line_meta         (line1_meta),
    .line_flags        (line1_flags),
    .lane_wr_valid     (lane_wr_valid[3:2]),
    .lane_wr_data      (lane_wr_data[3:2]),
    .lane_wr_meta      (lane_wr_meta[3:2]),
    .lane_wr_credit    (lane_wr_credit[3:2]),
    .lane_tag_valid    (lane_tag_valid[3:2]),
    .lane_tag_id       (lane_tag_id[3:2]),
    .lane_tag_open     (lane_tag_open[3:2]),
    .lane_rd_valid     (lane_rd_valid[3:2]),
    .lane_rd_data      (lane_rd_data[3:2]),
    .lane_rd_meta      (lane_rd_meta[3:2]),
    .lane_rd_id        (lane_rd_id[3:2]),
    .lane_rd_flags     (lane_rd_flags[3:2]),
    .lane_rd_last      (lane_rd_last[3:2]),
    .lane_link_up      (lane_link_up[3:2]),
    .lane_ctl_req_valid(lane_ctl_req_valid[3:2]),
    .lane_ctl_req_write(lane_ctl_req_write[1]),
    .lane_ctl_req_addr (lane_ctl_req_addr[1]),
    .lane_ctl_req_wdata(lane_ctl_req_wdata[1]),
    .lane_ctl_rsp_valid(lane_ctl_rsp_valid[3:2]),
    .lane_ctl_rsp_rdata(lane_ctl_rsp_rdata[3:2]),
    .lane_rate_req     (lane_rate_req[3:2]),
    .lane_rate_target  (lane_rate_target[3:2]),
    .lane_rate_lo      (lane_rate_lo[3:2]),
    .lane_phy_lo       (lane_phy_lo[3:2]),
    .lane_event        (lane_event[3:2]),
    .bus_req_valid     (chain_req_valid[1]),
    .bus_req_lane      (chain_req_lane[1]),
    .bus_req_write     (chain_req_write[1]),
    .bus_req_addr      (chain_req_addr[1]),
    .bus_req_wdata     (chain_req_wdata[1]),
    .next_req_valid    (chain_req_valid[2]),
    .next_req_lane     (chain_req_lane[2]),
    .next_req_write    (chain_req_write[2]),
    .next_req_addr     (chain_req_addr[2]),
    .next_req_wdata    (chain_req_wdata[2]),
    .next_rsp_valid    (chain_rsp_valid[2]),
    .next_rsp_rdata    (chain_rsp_rdata[2]),
    .bus_rsp_valid     (chain_rsp_valid[1]),
    .bus_rsp_rdata     (chain_rsp_rdata[1]),
    .rate_start        (chain_rate_start[1]),
    .rate_target       (chain_rate_target[1]),
    .next_rate_start   (chain_rate_start[2]),
    .next_rate_target  (chain_rate_target[2]),
    .next_events       (chain_events[2]),
    .events            (chain_events[1]),
    .next_status       (chain_status[2]),
    .status            (chain_status[1])
  );

  mlp_channel #(
    .INDEX(2)
  ) u_chan2 (
    .clk               (core_clock),
    .port_reset        (core_port_reset),
    .wr_valid          ({wr5_valid, wr4_valid}),
    .wr_ready          ({wr5_ready, wr4_ready}),
    .wr_data           ({wr5_data, wr4_data}),
    .wr_meta           ({wr5_meta, wr4_meta}),
    .tag_valid         ({tag5_valid, tag4_valid}),
    .tag_ready         ({tag5_ready, tag4_ready}),
    .tag_id            ({tag5_id, tag4_id}),
    .line_valid        (line2_valid),
    .line_ready        (line2_ready),
    .line_data         (line2_data),
    .line_id           (line2_id),
    .line_meta         (line2_meta),
    .line_flags        (line2_flags),
    .lane_wr_valid     (lane_wr_valid[5:4]),
    .lane_wr_data      (lane_wr_data[5:4]),
    .lane_wr_meta      (lane_wr_meta[5:4]),
    .lane_wr_credit    (lane_wr_credit[5:4]),
    .lane_tag_valid    (lane_tag_valid[5:4]),
    .lane_tag_id       (lane_tag_id[5:4]),
    .lane_tag_open     (lane_tag_open[5:4]),
    .lane_rd_valid     (lane_rd_valid[5:4]),
    .lane_rd_data      (lane_rd_data[5:4]),
    .lane_rd_meta      (lane_rd_meta[5:4]),
    .lane_rd_id        (lane_rd_id[5:4]),
    .lane_rd_flags     (lane_rd_flags[5:4]),
    .lane_rd_last      (lane_rd_last[5:4]),
    .lane_link_up      (lane_link_up[5:4]),
    .lane_ctl_req_valid(lane_ctl_req_valid[5:4]),
    .lane_ctl_req_write(lane_ctl_req_write[2]),
    .lane_ctl_req_addr (lane_ctl_req_addr[2]),
    .lane_ctl_req_wdata(lane_ctl_req_wdata[2]),
    .lane_ctl_rsp_valid(lane_ctl_rsp_valid[5:4]),
    .lane_ctl_rsp_rdata(lane_ctl_rsp_rdata[5:4]),
    .lane_rate_req     (lane_rate_req[5:4]),
    .lane_rate_target  (lane_rate_target[5:4]),
    .lane_rate_lo      (lane_rate_lo[5:4]),
    .lane_phy_lo       (lane_phy_lo[5:4]),
    .lane_event        (lane_event[5:4]),
    .bus_req_valid     (chain_req_valid[2]),
    .bus_req_lane      (chain_req_lane[2]),
    .bus_req_write     (chain_req_write[2]),
    .bus_req_addr      (chain_req_addr[2]),
    .bus_req_wdata     (chain_req_wdata[2]),
    .next_req_valid    (chain_req_valid[3]),
    .next_req_lane     (chain_req_lane[3]),
    .next_req_write    (chain_req_write[3]),
    .next_req_addr     (chain_req_addr[3]),
    .next_req_wdata    (chain_req_wdata[3]),
    .next_rsp_valid    (chain_rsp_valid[3]),
    .next_rsp_rdata    (chain_rsp_rdata[3]),
    .bus_rsp_valid     (chain_rsp_valid[2]),
    .bus_rsp_rdata     (chain_rsp_rdata[2]),
    .rate_start        (chain_rate_start[2]),
    .rate_target       (chain_rate_target[2]),
    .next_rate_start   (chain_rate_start[3]),
    .next_rate_target  (chain_rate_target[3]),
    .next_events       (chain_events[3]),
    .events            (chain_events[2]),
    .next_status       (chain_status[3]),
    .status            (chain_status[2])
  );

  mlp_channel #(
    .INDEX(3)
  ) u_chan3 (
    .clk               (core_clock),
    .port_reset        (core_port_reset),
    .wr_valid          ({wr7_valid, wr6_valid}),
    .wr_ready          ({wr7_ready, wr6_ready}),
    .wr_data           ({wr7_data, wr6_data}),
    .wr_meta           ({wr7_meta, wr6_meta}),
    .tag_valid         ({tag7_valid, tag6_valid}),
    .tag_ready         ({tag7_ready, tag6_ready}),
    .tag_id            ({tag7_id, tag6_id}),
    .line_valid        (line3_valid),
    .line_ready        (line3_ready),
    .line_data         (line3_data),
    .line_id           (line3_id),
    .line_meta         (line3_meta),
    .line_flags        (line3_flags),
    .lane_wr_valid     (lane_wr_valid[7:6]),
    .lane_wr_data      (lane_wr_data[7:6]),
    .lane_wr_meta      (lane_wr_meta[7:6]),
    .lane_wr_credit    (lane_wr_credit[7:6]),
    .lane_tag_valid    (lane_tag_valid[7:6]),
    .lane_tag_id       (lane_tag_id[7:6]),
    .lane_tag_open     (lane_tag_open[7:6]),
    .lane_rd_valid     (lane_rd_valid[7:6]),
    .lane_rd_data      (lane_rd_data[7:6]),
    .lane_rd_meta      (lane_rd_meta[7:6]),
    .lane_rd_id        (lane_rd_id[7:6]),
    .lane_rd_flags     (lane_rd_flags[7:6]),
    .lane_rd_last      (lane_rd_last[7:6]),
    .lane_link_up      (lane_link_up[7:6]),
    .lane_ctl_req_valid(lane_ctl_req_valid[7:6]),
    .lane_ctl_req_write(lane_ctl_req_write[3]),
    .lane_ctl_req_addr (lane_ctl_req_addr[3]),
    .lane_ctl_req_wdata(lane_ctl_req_wdata[3]),
    .lane_ctl_rsp_valid(lane_ctl_rsp_valid[7:6]),
    .lane_ctl_rsp_rdata(lane_ctl_rsp_rdata[7:6]),
    .lane_rate_req     (lane_rate_req[7:6]),
    .lane_rate_target  (lane_rate_target[7:6]),
    .lane_rate_lo      (lane_rate_lo[7:6]),
    .lane_phy_lo       (lane_phy_lo[7:6]),
    .lane_event        (lane_event[7:6]),
    .bus_req_valid     (chain_req_valid[3]),
    .bus_req_lane      (chain_req_lane[3]),
    .bus_req_write     (chain_req_write[3]),
    .bus_req_addr      (chain_req_addr[3]),
    .bus_req_wdata     (chain_req_wdata[3]),
    .next_req_valid    (chain_req_valid[4]),
    .next_req_lane     (chain_req_lane[4]),
    .next_req_write    (chain_req_write[4]),
    .next_req_addr     (chain_req_addr[4]),
    .next_req_wdata    (chain_req_wdata[4]),
    .next_rsp_valid    (chain_rsp_valid[4]),
    .next_rsp_rdata    (chain_rsp_rdata[4]),
    .bus_rsp_valid     (chain_rsp_valid[3]),
    .bus_rsp_rdata     (chain_rsp_rdata[3]),
    .rate_start        (chain_rate_start[3]),
    .rate_target       (chain_rate_target[3]),
    .next_rate_start   (chain_rate_start[4]),
    .next_rate_target  (chain_rate_target[4]),
    .next_events       (chain_events[4]),
    .events            (chain_events[3]),
    .next_status       (chain_status[4]),
    .status            (chain_status[3])
  );

  // The east end of the chain
  assign chain_rsp_valid[CHANNELS] = 1'b0;
  assign chain_rsp_rdata[CHANNELS] = '0;
  assign chain_events[CHANNELS] = '0;
  assign chain_status[CHANNELS] = '0;

  // Register block and bus
  mlp_regs u_regs (
    .clk         (cfg_clock),
    .reset       (cfg_reset),
    .port_reset  (cfg_port_reset),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .irq         (irq),
    .cfg_tick    (cfg_tick),
    .bus_request (bus_request),
    .bus_write   (bus_write),
    .bus_lane    (bus_lane),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rate_request(rate_request),
    .core_up     (core_up),
    .bus_busy    (bus_busy),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .event_now   (event_now),
    .event_last  (event_last),
    .rate_status (rate_status)
  );

  mlp_ctl_bridge u_ctl_bridge (
    .clk              (core_clock),
    .reset            (core_reset),
    .cfg_tick         (cfg_tick),
    .bus_request      (bus_request),
    .bus_write        (bus_write),
    .bus_lane         (bus_lane),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .rate_request     (rate_request),
    .core_up          (core_up),
    .bus_busy         (bus_busy),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .event_now        (event_now),
    .event_last       (event_last),
    .rate_status      (rate_status),
    .req_valid        (chain_req_valid[0]),
    .req_lane         (chain_req_lane[0]),
    .req_write        (chain_req_write[0]),
    .req_addr         (chain_req_addr[0]),
    .req_wdata        (chain_req_wdata[0]),
    .channel_rsp_valid(chain_rsp_valid[0]),
    .channel_rsp_rdata(chain_rsp_rdata[0]),
    .rate_start       (chain_rate_start[0]),
    .rate_target      (chain_rate_target[0]),
    .lane_events      (chain_events[0]),
    .lane_status      (chain_status[0])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[SCAN_PORTS-1:TOP_SCAN_BASE] = '0;

endmodule
