// Lane partition: one LPDDR6 sub-channel's write and read data path between DFI and core_clk
module mlp_lane
  import mlp_pkg::*;
(
  // DFI
  output logic [DFI_BITS-1:0]        dfi_wrdata,
  output logic                       dfi_wrdata_en,
  input  logic [DFI_BITS-1:0]        dfi_rddata,
  input  logic                       dfi_rddata_valid,
  output logic                       lane_rate_lo,

  // PHY clocks
  input  logic                       lane_hi_clk,
  input  logic                       lane_lo_clk,
  input  logic                       lane_rst_n,
  input  logic                       lane_rate_ack,

  // core side
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       wr_valid,
  input  logic [DATA_BITS-1:0]       wr_data,
  input  logic [META_BITS-1:0]       wr_meta,
  output logic                       wr_credit,
  input  logic                       tag_valid,
  input  logic [ID_BITS-1:0]         tag_id,
  output logic                       tag_open,
  output logic                       rd_valid,
  output logic [DATA_BITS-1:0]       rd_data,
  output logic [META_BITS-1:0]       rd_meta,
  output logic [ID_BITS-1:0]         rd_id,
  output logic [BURST_FLAG_BITS-1:0] rd_flags,
  output logic                       rd_last,
  output logic                       ctl_link_up,
  input  logic                       ctl_req_valid,
  input  logic                       ctl_req_write,
  input  logic [CTL_ADDR_BITS-1:0]   ctl_req_addr,
  input  logic [31:0]                ctl_req_wdata,
  output logic                       ctl_rsp_valid,
  output logic [31:0]                ctl_rsp_rdata,
  input  logic                       ctl_rate_req,
  input  logic                       ctl_rate_target,
  output logic                       ctl_rate_lo,
  output logic                       ctl_phy_lo,
  output logic [3:0]                 ctl_event,

  // test
  input  logic                       scan_clk,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int STATE_BITS = $clog2(2 * FIFO_DEPTH);

  logic lane_clk;
  logic core_clock;
  logic lane_reset;
  logic core_reset;
  logic core_stop;
  logic core_pointer_reset;
  logic lane_stop;
  logic lane_pointer_reset;
  logic rate_select;
  logic want_lo;
  logic want_hi;
  logic rate_switching;

  logic write_fifo_write;
  logic [CODEWORD_BITS-1:0] write_fifo_in;
  logic [STATE_BITS-1:0] write_fifo_read_state;
  logic write_fifo_ready;
  logic write_fifo_read;
  logic [CODEWORD_BITS-1:0] write_fifo_out;
  logic write_idle;

  logic read_fifo_write;
  logic [lane_pkg::READ_ENTRY_BITS-1:0] read_fifo_in;
  logic [STATE_BITS-1:0] read_fifo_read_state;
  logic read_fifo_ready;
  logic read_fifo_read;
  logic [lane_pkg::READ_ENTRY_BITS-1:0] read_fifo_out;
  logic read_idle;
  logic read_bus_valid;

  logic [lane_pkg::QUIET_BITS-1:0] quiet_window;
  logic quiet_passed;
  logic quiet_seen;
  logic [lane_pkg::TAG_COUNT_BITS-1:0] tags_outstanding;
  logic crc_error_both;

  // clocks
  lane_clock_mux u_clock_mux (
    .lane_hi_clk (lane_hi_clk),
    .lane_lo_clk (lane_lo_clk),
    .lane_rst_n  (lane_rst_n),
    .lane_reset  (lane_reset),
    .rate_select (rate_select),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .lane_clk    (lane_clk),
    .lane_rate_lo(lane_rate_lo)
  );

  clock_test_mux u_core_test_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  // resets
  reset_sync u_lane_reset_sync (
    .clk        (lane_clk),
    .reset_n_raw(lane_rst_n),
    .reset      (lane_reset)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .reset_n_raw(core_rst_n),
    .reset      (core_reset)
  );

  lane_link u_link (
    .core_clk          (core_clock),
    .core_reset        (core_reset),
    .lane_clk          (lane_clk),
    .lane_reset        (lane_reset),
    .lane_rst_n        (lane_rst_n),
    .write_idle        (write_idle),
    .rates_agree       (ctl_rate_lo == ctl_phy_lo),
    .core_stop         (core_stop),
    .core_pointer_reset(core_pointer_reset),
    .link_up           (ctl_link_up),
    .lane_stop         (lane_stop),
    .lane_pointer_reset(lane_pointer_reset)
  );

  // rate
  lane_rate_select u_rate_select (
    .clk         (lane_clk),
    .reset       (lane_reset),
    .want_lo     (want_lo),
    .want_hi     (want_hi),
    .lane_idle   (write_idle & read_idle),
    .quiet_passed(quiet_passed),
    .rate_select (rate_select)
  );

  // write direction
  lane_write_entry u_write_entry (
    .clk       (core_clock),
    .stop      (core_stop),
    .link_up   (ctl_link_up),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .wr_meta   (wr_meta),
    .fifo_write(write_fifo_write),
    .fifo_data (write_fifo_in)
  );

  lane_write_credit u_write_credit (
    .clk            (core_clock),
    .stop           (core_stop),
    .link_up        (ctl_link_up),
    .read_state_seen(write_fifo_read_state),
    .wr_credit      (wr_credit)
  );

  lane_crossing_fifo #(
    .WIDTH(CODEWORD_BITS)
  ) u_write_fifo (
    .write_clk      (core_clock),
    .write_reset    (core_pointer_reset),
    .write_enable   (write_fifo_write),
    .write_data     (write_fifo_in),
    .read_state_seen(write_fifo_read_state),
    .read_clk       (lane_clk),
    .read_reset     (lane_pointer_reset),
    .read_enable    (write_fifo_read),
    .read_ready     (write_fifo_ready),
    .read_data      (write_fifo_out)
  );

  lane_write_path u_write_path (
    .clk          (lane_clk),
    .reset        (lane_reset),
    .stop         (lane_stop),
    .fifo_ready   (write_fifo_ready),
    .fifo_data    (write_fifo_out),
    .fifo_read    (write_fifo_read),
    .dfi_wrdata   (dfi_wrdata),
    .dfi_wrdata_en(dfi_wrdata_en),
    .idle         (write_idle)
  );

  // read direction
  lane_read_path u_read_path (
    .clk             (lane_clk),
    .reset           (lane_reset),
    .stop            (lane_stop),
    .dfi_rddata      (dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .bus_valid       (read_bus_valid),
    .idle            (read_idle),
    .fifo_write      (read_fifo_write),
    .fifo_data       (read_fifo_in)
  );

  lane_quiet_window u_quiet_window (
    .clk         (lane_clk),
    .reset       (lane_reset),
    .stop        (lane_stop),
    .bus_valid   (read_bus_valid),
    .window      (quiet_window),
    .quiet_passed(quiet_passed)
  );

  lane_crossing_fifo #(
    .WIDTH(lane_pkg::READ_ENTRY_BITS)
  ) u_read_fifo (
    .write_clk      (lane_clk),
    .write_reset    (lane_pointer_reset),
    .write_enable   (read_fifo_write),
    .write_data     (read_fifo_in),
    .read_state_seen(read_fifo_read_state),
    .read_clk       (core_clock),
    .read_reset     (core_pointer_reset),
    .read_enable    (read_fifo_read),
    .read_ready     (read_fifo_ready),
    .read_data      (read_fifo_out)
  );

  lane_read_return u_read_return (
    .clk             (core_clock),
    .reset           (core_reset),
    .stop            (core_stop),
    .link_up         (ctl_link_up),
    .quiet_passed    (quiet_passed),
    .rate_switching  (rate_switching),
    .fifo_ready      (read_fifo_ready),
    .fifo_data       (read_fifo_out),
    .fifo_read       (read_fifo_read),
    .tag_valid       (tag_valid),
    .tag_id          (tag_id),
    .tag_open        (tag_open),
    .quiet_seen      (quiet_seen),
    .tags_outstanding(tags_outstanding),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_meta         (rd_meta),
    .rd_id           (rd_id),
    .rd_flags        (rd_flags),
    .rd_last         (rd_last),
    .ctl_event       (ctl_event),
    .crc_error_both  (crc_error_both)
  );

  // registers
  lane_registers u_registers (
    .clk             (core_clock),
    .reset           (core_reset),
    .ctl_req_valid   (ctl_req_valid),
    .ctl_req_write   (ctl_req_write),
    .ctl_req_addr    (ctl_req_addr),
    .ctl_req_wdata   (ctl_req_wdata),
    .ctl_rsp_valid   (ctl_rsp_valid),
    .ctl_rsp_rdata   (ctl_rsp_rdata),
    .ctl_rate_req    (ctl_rate_req),
    .ctl_rate_target (ctl_rate_target),
    .want_lo         (want_lo),
    .want_hi         (want_hi),
    .rate_switching  (rate_switching),
    .rate_select     (rate_select),
    .lane_rate_ack   (lane_rate_ack),
    .ctl_rate_lo     (ctl_rate_lo),
    .ctl_phy_lo      (ctl_phy_lo),
    .link_up         (ctl_link_up),
    .tag_open        (tag_open),
    .quiet_seen      (quiet_seen),
    .tags_outstanding(tags_outstanding),
    .events          (ctl_event),
    .crc_error_both  (crc_error_both),
    .quiet_window    (quiet_window)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
