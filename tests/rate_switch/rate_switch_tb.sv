`timescale 1ns/1ps
// Rate switch of one mlp_lane with traffic on both sides, checked at the clock mux output
module rate_switch_tb;
  import mlp_ref_pkg::*;

  // lane_hi is driven at 834 ps so that its own phases are exactly 417 ps at 1 ps resolution
  localparam real HI_HALF = 0.417;
  localparam real LO_HALF = 0.5625;
  localparam real SHORTEST_PULSE = 0.417;
  // the specification's fixed latencies, which the PHY's write latency is programmed to
  localparam int WRITE_FIRST = 2;
  localparam int WRITE_SECOND = 3;
  localparam int READ_CYCLES = 4;
  localparam int LIMIT = 5;
  localparam int CREDITS = 6;

  logic core_clk = 1'b0;
  logic lane_hi_clk = 1'b0;
  logic lane_lo_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic lane_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic phy_lo = 1'b0;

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
  logic ctl_rate_req = 1'b0;
  logic ctl_rate_target = 1'b0;
  logic ctl_rate_lo;
  logic ctl_phy_lo;
  logic [3:0] ctl_event;
  logic [19:0] scan_out;

  int error_count = 0;
  bit bad_clock = 0;
  bit started = 0;

  function automatic void fail(string reason);
    error_count++;
    $display("TEST FAIL %t %s", $realtime, reason);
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
    .lane_rate_ack   (phy_lo),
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
    .ctl_rate_req    (ctl_rate_req),
    .ctl_rate_target (ctl_rate_target),
    .ctl_rate_lo     (ctl_rate_lo),
    .ctl_phy_lo      (ctl_phy_lo),
    .ctl_event       (ctl_event),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'h0),
    .scan_out        (scan_out)
  );

  // Clocks. With +bad_clock one lane_lo high phase is cut to 200 ps while the lane runs on it.
  bit glitch_armed = 0;

  initial begin
    forever begin
      #0.5 core_clk = ~core_clk;
    end
  end

  initial begin
    #0.13;
    forever begin
      #(HI_HALF) lane_hi_clk = ~lane_hi_clk;
      if (!phy_lo) begin
        phy_clk = lane_hi_clk;
      end
    end
  end

  initial begin
    #0.29;
    forever begin
      if (glitch_armed && !lane_lo_clk) begin
        glitch_armed = 0;
        #(LO_HALF) lane_lo_clk = 1'b1;
        if (phy_lo) begin
          phy_clk = lane_lo_clk;
        end
        #0.2 lane_lo_clk = 1'b0;
      end else begin
        #(LO_HALF) lane_lo_clk = ~lane_lo_clk;
      end
      if (phy_lo) begin
        phy_clk = lane_lo_clk;
      end
    end
  end

  // Pulse widths at the mux output
  real last_edge = 0.0;
  real shortest_high = 100.0;
  real shortest_low = 100.0;
  longint lane_edges = 0;

  always @(dut.u_clock_mux.lane_clk) begin
    if (started) begin
      if (dut.u_clock_mux.lane_clk === 1'b0 && $realtime - last_edge < shortest_high) begin
        shortest_high = $realtime - last_edge;
      end
      if (dut.u_clock_mux.lane_clk === 1'b1 && $realtime - last_edge < shortest_low) begin
        shortest_low = $realtime - last_edge;
      end
      if ($realtime - last_edge < SHORTEST_PULSE - 0.0005) begin
        fail($sformatf("lane_clk %s phase of %0.3f ns at the clock mux output",
                       dut.u_clock_mux.lane_clk ? "low" : "high", $realtime - last_edge));
      end
    end
    last_edge = $realtime;
  end

  // Latency from the lane's FIFOs to and from the pins, in lane cycles counted inclusively
  longint fifo_read_edges [$];
  longint last_half_edges [$];
  bit write_second_half = 0;
  bit read_second_half = 0;
  int write_latency_seen [2];
  int read_latency_seen = 0;

  always @(posedge dut.u_clock_mux.lane_clk) begin
    lane_edges++;
    if (dut.u_write_fifo.read_enable === 1'b1) begin
      fifo_read_edges.push_back(lane_edges);
    end

    // the DFI register was loaded at the previous edge
    if (dfi_wrdata_en === 1'b1 && fifo_read_edges.size() > 0) begin
      int latency;
      latency = int'(lane_edges - 1 - fifo_read_edges[0] + 1);
      if (write_second_half) begin
        void'(fifo_read_edges.pop_front());
      end
      if (latency > write_latency_seen[write_second_half]) begin
        write_latency_seen[write_second_half] = latency;
      end
      if (latency != (write_second_half ? WRITE_SECOND : WRITE_FIRST) || latency > LIMIT) begin
        fail($sformatf("write half %0d reached the pins %0d lane cycles after its FIFO read, expected %0d, limit %0d",
                       write_second_half, latency, write_second_half ? WRITE_SECOND : WRITE_FIRST, LIMIT));
      end
      write_second_half = ~write_second_half;
    end

    if (dfi_rddata_valid === 1'b1) begin
      if (read_second_half) begin
        last_half_edges.push_back(lane_edges);
      end
      read_second_half = ~read_second_half;
    end
    if (dut.u_read_fifo.write_enable === 1'b1) begin
      if (last_half_edges.size() == 0) begin
        fail("read FIFO written with no burst at the pins");
      end else begin
        int latency;
        latency = int'(lane_edges - last_half_edges.pop_front() + 1);
        if (latency > read_latency_seen) begin
          read_latency_seen = latency;
        end
        if (latency != READ_CYCLES || latency > LIMIT) begin
          fail($sformatf("read burst reached the FIFO %0d lane cycles after its last half, expected %0d, limit %0d",
                         latency, READ_CYCLES, LIMIT));
        end
      end
    end
  end

  // Core side, playing the top: credits, writes and tags
  payload_t write_expected [$];
  read_burst read_expected [$];
  logic [7:0] id_expected [$];
  int credits = 0;
  int tags_outstanding = 0;
  bit traffic_on = 0;
  int writes_seen = 0;
  int bursts_seen = 0;
  logic [31:0] rng_state = 32'h1F2E3D4C;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic payload_t rand_payload();
    payload_t value;
    logic [31:0] top_word;
    for (int i = 0; i < 8; i++) begin
      value[i * 32 +: 32] = rand32();
    end
    top_word = rand32();
    value[261:256] = top_word[5:0];
    return value;
  endfunction

  line_item phy_lines [$];

  always @(posedge core_clk) begin
    if (!ctl_link_up) begin
      credits = 0;
    end else if (wr_credit) begin
      credits++;
    end
    if (wr_valid) begin
      write_expected.push_back({wr_meta, wr_data});
    end
    if (tag_valid) begin
      line_item line;
      read_burst first;
      read_burst second;
      payload_t payload;
      // A function's result given straight to a constructor arrives as zero in Verilator, so it goes through a variable
      payload = rand_payload();
      first = new(payload, INJECT_NONE, 0, 1, 0);
      payload = rand_payload();
      second = new(payload, INJECT_NONE, 0, 1, 0);
      line = new(0, 0, tag_id, first, second);
      line.ready_at = $realtime + 15.0;
      phy_lines.push_back(line);
      read_expected.push_back(first);
      read_expected.push_back(second);
      id_expected.push_back(tag_id);
      id_expected.push_back(tag_id);
      tags_outstanding++;
    end
    if (rd_valid === 1'b1) begin
      if (read_expected.size() == 0) begin
        fail("read burst from the lane with no tag outstanding");
      end else begin
        read_burst burst;
        logic [7:0] id;
        burst = read_expected.pop_front();
        id = id_expected.pop_front();
        if ({rd_meta, rd_data} !== burst.payload || rd_flags !== burst.flags || rd_id !== id ||
            rd_last !== (read_expected.size() % 2 == 0)) begin
          fail($sformatf("read burst %0d: id %02h flags %b last %b, expected id %02h flags %b", bursts_seen,
                         rd_id, rd_flags, rd_last, id, burst.flags));
        end
        if (rd_last) begin
          tags_outstanding--;
        end
      end
      bursts_seen++;
    end
    if (started && lane_rate_lo !== phy_lo && tag_open === 1'b1) begin
      fail("tag_open high before the PHY acknowledged the rate");
    end

    // next cycle
    wr_valid <= 1'b0;
    tag_valid <= 1'b0;
    if (traffic_on && ctl_link_up && credits > 0) begin
      credits--;
      wr_valid <= 1'b1;
      wr_data <= {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
      wr_meta <= 6'(rand32());
    end
    if (traffic_on && tag_open === 1'b1 && tags_outstanding < 12 && !tag_valid && rand32() % 4 == 0) begin
      tag_valid <= 1'b1;
      tag_id <= 8'(rand32());
    end
  end

  // PHY: writes checked at its clock, reads returned back to back
  logic [143:0] first_half;
  bit first_half_held = 0;
  line_item current_line;

  always @(negedge phy_clk) begin
    if (dfi_wrdata_en === 1'b1) begin
      if (lane_rate_lo !== phy_lo) begin
        fail($sformatf("write half-burst with the lane at rate %b and the PHY at %b", lane_rate_lo, phy_lo));
      end
      if (!first_half_held) begin
        first_half = dfi_wrdata;
        first_half_held = 1;
      end else begin
        codeword_t codeword;
        first_half_held = 0;
        codeword = {dfi_wrdata[135:0], first_half[135:0]};
        if (crc8(first_half[135:0]) !== first_half[143:136] || crc8(dfi_wrdata[135:0]) !== dfi_wrdata[143:136]) begin
          fail($sformatf("write burst %0d: CRC wrong", writes_seen));
        end
        if (write_expected.size() == 0) begin
          fail("write burst on DFI with no write sent");
        end else if (encode(write_expected[0]) !== codeword) begin
          fail($sformatf("write burst %0d does not match the write sent", writes_seen));
          void'(write_expected.pop_front());
        end else begin
          void'(write_expected.pop_front());
        end
        writes_seen++;
      end
    end else if (first_half_held) begin
      fail("write half 0 without half 1");
      first_half_held = 0;
    end

    dfi_rddata_valid = 1'b0;
    if (current_line == null && phy_lines.size() > 0 && phy_lines[0].ready_at <= $realtime) begin
      current_line = phy_lines.pop_front();
      current_line.halves_sent = 0;
    end
    if (current_line != null) begin
      dfi_rddata = current_line.bursts[current_line.halves_sent / 2].halves[current_line.halves_sent % 2];
      dfi_rddata_valid = 1'b1;
      current_line.halves_sent++;
      if (current_line.halves_sent == 4) begin
        current_line = null;
      end
    end
  end

  // The PHY follows the lane's rate after 15 ns, on an edge of the new clock
  always @(lane_rate_lo) begin
    if (lane_rate_lo === 1'b1 || lane_rate_lo === 1'b0) begin
      #15.0;
      if (lane_rate_lo) begin
        @(negedge lane_lo_clk);
      end else begin
        @(negedge lane_hi_clk);
      end
      phy_lo = lane_rate_lo;
    end
  end

  task automatic switch_to(logic target);
    traffic_on = 0;
    wait (credits == CREDITS && tags_outstanding == 0 && write_expected.size() == 0 && phy_lines.size() == 0 &&
          current_line == null);
    @(posedge core_clk);
    ctl_rate_target <= target;
    ctl_rate_req <= 1'b1;
    wait (ctl_rate_lo === target && ctl_phy_lo === target);
    @(posedge core_clk);
    ctl_rate_req <= 1'b0;
    traffic_on = 1;
    $display("switched to %s at %t", target ? "lane_lo" : "lane_hi", $realtime);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if ($test$plusargs("bad_clock")) begin
      bad_clock = 1;
    end
    #20;
    lane_rst_n = 1'b1;
    #3;
    core_rst_n = 1'b1;
    wait (ctl_link_up === 1'b1);
    #5;
    started = 1;
    traffic_on = 1;
    wait (tag_open === 1'b1);
    #400;
    switch_to(1'b1);
    #200;
    if (bad_clock) begin
      glitch_armed = 1;
    end
    #200;
    switch_to(1'b0);
    #400;
    traffic_on = 0;
    #200;
    if (writes_seen < 200 || bursts_seen < 40) begin
      fail($sformatf("too little traffic: %0d writes, %0d read bursts", writes_seen, bursts_seen));
    end
    if (write_expected.size() != 0 || read_expected.size() != 0) begin
      fail($sformatf("%0d writes and %0d read bursts never arrived", write_expected.size(), read_expected.size()));
    end
    $display("writes %0d, read bursts %0d", writes_seen, bursts_seen);
    $display("shortest lane_clk high %0.3f ns, low %0.3f ns", shortest_high, shortest_low);
    $display("write latency %0d and %0d lane cycles, read latency %0d", write_latency_seen[0],
             write_latency_seen[1], read_latency_seen);
    if (error_count == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", error_count);
      $error("rate switch test failed");
    end
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
    $fatal(1, "watchdog");
  end

endmodule
