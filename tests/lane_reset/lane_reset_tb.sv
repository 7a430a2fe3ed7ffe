`timescale 1ns/1ps
// Core reset of one mlp_lane with a line half returned, checked at the lane's own ports
module lane_reset_tb;
  import mlp_ref_pkg::*;

  localparam real HI_HALF = 0.4166665;
  localparam real LO_HALF = 0.5625;
  localparam int RESET_EDGES = 3;
  localparam int RESET_CYCLES = 6;

  logic core_clk = 1'b0;
  logic lane_hi_clk = 1'b0;
  logic lane_lo_clk = 1'b0;
  logic lane_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  logic [143:0] dfi_wrdata;
  logic dfi_wrdata_en;
  logic [143:0] dfi_rddata = '0;
  logic dfi_rddata_valid = 1'b0;
  logic lane_rate_lo;

  logic wr_valid = 1'b0;
  logic [255:0] wr_data = '0;
  logic [5:0] wr_meta = '0;
  logic wr_credit;
  logic tag_valid = 1'b0;
  logic [7:0] tag_id = '0;
  logic tag_open;
  logic rd_valid;
  logic [255:0] rd_data;
  logic [5:0] rd_meta;
  logic [7:0] rd_id;
  logic [3:0] rd_flags;
  logic rd_last;
  logic ctl_link_up;
  logic ctl_rsp_valid;
  logic [31:0] ctl_rsp_rdata;
  logic ctl_rate_lo;
  logic ctl_phy_lo;
  logic [3:0] ctl_event;
  logic [19:0] scan_out;

  int error_count = 0;

  function automatic void fail(string reason);
    error_count++;
    $display("BENCH FAIL %t %s", $realtime, reason);
  endfunction

  mlp_lane dut (
    .dfi_wrdata      (dfi_wrdata),
    .dfi_wrdata_en   (dfi_wrdata_en),
    .dfi_rddata      (dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .lane_rate_lo    (lane_rate_lo),
    .lane_hi_clk     (lane_hi_clk),
    .lane_lo_clk     (lane_lo_clk),
    .lane_rst_n      (lane_rst_n),
    .lane_rate_ack   (1'b0),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_meta         (wr_meta),
    .wr_credit       (wr_credit),
    .tag_valid       (tag_valid),
    .tag_id          (tag_id),
    .tag_open        (tag_open),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_meta         (rd_meta),
    .rd_id           (rd_id),
    .rd_flags        (rd_flags),
    .rd_last         (rd_last),
    .ctl_link_up     (ctl_link_up),
    .ctl_req_valid   (1'b0),
    .ctl_req_write   (1'b0),
    .ctl_req_addr    (4'h0),
    .ctl_req_wdata   (32'h0),
    .ctl_rsp_valid   (ctl_rsp_valid),
    .ctl_rsp_rdata   (ctl_rsp_rdata),
    .ctl_rate_req    (1'b0),
    .ctl_rate_target (1'b0),
    .ctl_rate_lo     (ctl_rate_lo),
    .ctl_phy_lo      (ctl_phy_lo),
    .ctl_event       (ctl_event),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'h0),
    .scan_out        (scan_out)
  );

  // clocks
  real core_half = 0.5;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
    forever begin
      #(core_half) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.13;
    forever begin
      #(HI_HALF) lane_hi_clk = ~lane_hi_clk;
    end
  end

  initial begin
    #0.29;
    forever begin
      #(LO_HALF) lane_lo_clk = ~lane_lo_clk;
    end
  end

  // Core-side outputs during a core reset. Every registered output of the core side but
  // the read payload is reset, and from the third core_clk edge after the pin falls each
  // must hold its reset value until the pin rises.
  int edges_in_reset = 0;

  always @(posedge core_clk) begin
    edges_in_reset = core_rst_n ? 0 : edges_in_reset + 1;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n && edges_in_reset >= RESET_EDGES) begin
      if (rd_valid !== 1'b0 || rd_last !== 1'b0 || rd_flags !== 4'h0) begin
        fail($sformatf("read port in core reset, edge %0d: valid %b last %b flags %b", edges_in_reset,
                       rd_valid, rd_last, rd_flags));
      end
      if (wr_credit !== 1'b0 || tag_open !== 1'b0 || ctl_link_up !== 1'b0) begin
        fail($sformatf("credit, tag or link in core reset, edge %0d: %b %b %b", edges_in_reset, wr_credit,
                       tag_open, ctl_link_up));
      end
      if (ctl_rsp_valid !== 1'b0 || ctl_rsp_rdata !== 32'h0 || ctl_event !== 4'h0 || ctl_rate_lo !== 1'b0 ||
          ctl_phy_lo !== 1'b0) begin
        fail($sformatf("register port in core reset, edge %0d: valid %b data %h events %b rate %b phy %b",
                       edges_in_reset, ctl_rsp_valid, ctl_rsp_rdata, ctl_event, ctl_rate_lo, ctl_phy_lo));
      end
    end
  end

  // PHY read returns, one half-burst a lane_hi_clk cycle
  half_burst_t halves [$];

  always @(negedge lane_hi_clk) begin
    if (halves.size() > 0) begin
      dfi_rddata = halves.pop_front();
      dfi_rddata_valid = 1'b1;
    end else begin
      dfi_rddata = '0;
      dfi_rddata_valid = 1'b0;
    end
  end

  // Read bursts from the lane, checked against the bursts sent
  read_burst sent [$];
  int bursts_seen = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && rd_valid === 1'b1) begin
      if (sent.size() == 0) begin
        fail("read burst from the lane with none sent");
      end else begin
        read_burst burst;
        burst = sent.pop_front();
        if ({rd_meta, rd_data} !== burst.payload || rd_flags !== burst.flags || rd_id !== tag_id ||
            rd_last !== (bursts_seen % 2 == 1)) begin
          fail($sformatf("read burst %0d: id %02h flags %b last %b, expected id %02h flags %b last %b",
                         bursts_seen, rd_id, rd_flags, rd_last, tag_id, burst.flags, bursts_seen % 2 == 1));
        end
      end
      bursts_seen++;
    end
  end

  task automatic send_burst(logic [31:0] salt);
    read_burst burst;
    payload_t payload;
    payload = {8{salt ^ 32'h5A5A_0000 ^ 32'(bursts_seen)}};
    burst = new(payload, INJECT_NONE, 0, 1, 0);
    sent.push_back(burst);
    halves.push_back(burst.halves[0]);
    halves.push_back(burst.halves[1]);
  endtask

  task automatic send_tag(logic [7:0] id);
    wait (tag_open === 1'b1);
    @(negedge core_clk);
    tag_id = id;
    tag_valid = 1'b1;
    @(negedge core_clk);
    tag_valid = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic wait_bursts(int count);
    for (int cycles = 0; cycles < 200 && bursts_seen < count; cycles++) begin
      @(negedge core_clk);
    end
    if (bursts_seen < count) begin
      fail($sformatf("%0d read bursts seen, expected %0d", bursts_seen, count));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    #20;
    lane_rst_n = 1'b1;
    #3;
    core_rst_n = 1'b1;

    // a whole line
    send_tag(8'h3C);
    send_burst(32'h1);
    send_burst(32'h2);
    wait_bursts(2);

    // the first burst of a line, then a core reset while the line waits for its second
    send_tag(8'hC3);
    send_burst(32'h3);
    wait_bursts(3);
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    sent.delete();
    bursts_seen = 0;

    // a whole line once the lane takes tags again
    send_tag(8'h5A);
    send_burst(32'h4);
    send_burst(32'h5);
    wait_bursts(2);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #5000;
    fail("watchdog: run did not end in time");
    $fatal(1, "watchdog");
  end

endmodule
