`timescale 1ns/1ps
// Event counters of one mlp_lane near their carries and saturation, from preloaded values
module counter_preload_tb;
  import mlp_ref_pkg::*;

  localparam real HI_HALF = 0.4166665;
  localparam real LO_HALF = 0.5625;
  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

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

  logic wr_credit;
  logic tag_open;
  logic rd_valid;
  logic [255:0] rd_data;
  logic [5:0] rd_meta;
  logic [7:0] rd_id;
  logic [3:0] rd_flags;
  logic rd_last;
  logic ctl_link_up;
  logic ctl_req_valid = 1'b0;
  logic ctl_req_write = 1'b0;
  logic [3:0] ctl_req_addr = '0;
  logic [31:0] ctl_req_wdata = '0;
  logic ctl_rsp_valid;
  logic [31:0] ctl_rsp_rdata;
  logic ctl_rate_lo;
  logic ctl_phy_lo;
  logic [3:0] ctl_event;
  logic [19:0] scan_out;

  int error_count = 0;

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
    .lane_rate_ack   (1'b0),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wr_valid        (1'b0),
    .wr_data         (256'h0),
    .wr_meta         (6'h0),
    .wr_credit       (wr_credit),
    .tag_valid       (1'b0),
    .tag_id          (8'h0),
    .tag_open        (tag_open),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_meta         (rd_meta),
    .rd_id           (rd_id),
    .rd_flags        (rd_flags),
    .rd_last         (rd_last),
    .ctl_link_up     (ctl_link_up),
    .ctl_req_valid   (ctl_req_valid),
    .ctl_req_write   (ctl_req_write),
    .ctl_req_addr    (ctl_req_addr),
    .ctl_req_wdata   (ctl_req_wdata),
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
  initial begin
    forever begin
      #0.5 core_clk = ~core_clk;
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

  // PHY: bursts with no tag, back to back, each counted as unexpected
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

  // Expected counts, in the order of the lane's words 0 to 3
  longint expected [4];
  string names [4] = '{"CRC_ERRORS", "ECC_CORRECTED", "ECC_UNCORRECTABLE", "UNEXPECTED"};

  task automatic send_bursts(inject_t inject, int count);
    for (int k = 0; k < count; k++) begin
      read_burst burst;
      payload_t payload;
      payload = {8{32'h1357_9BDF ^ 32'(k * 77)}};
      burst = new(payload, inject, 3 + k, 60 + 2 * k, k % 2);
      expected[0] += crc_halves(burst);
      expected[1] += burst.flags[2];
      expected[2] += burst.flags[3];
      expected[3] += 1;
      halves.push_back(burst.halves[0]);
      halves.push_back(burst.halves[1]);
    end
  endtask

  // register bus: one request, answered two core cycles later
  task automatic register_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge core_clk);
    ctl_req_valid = 1'b1;
    ctl_req_write = write;
    ctl_req_addr = address;
    ctl_req_wdata = data;
    @(negedge core_clk);
    ctl_req_valid = 1'b0;
    @(negedge core_clk);
    if (ctl_rsp_valid !== 1'b1) begin
      fail($sformatf("no response two cycles after a request to word %0d", address));
    end
    read_data = ctl_rsp_rdata;
  endtask

  // The counters are loaded by force and release between two core_clk edges, with the byte
  // flags that the counter keeps beside its count, so that the next event meets a consistent
  // state. Only the carry and saturation logic above the preload is tested here. Counting
  // from zero up to the preload is left to the top-level testbench, whose errors run takes
  // every counter past 256 and whose backpressure run takes CRC_ERRORS past 65,536, both
  // with real bursts.
  task automatic preload(int word, logic [31:0] value);
    logic [3:0] full;
    logic below_full;
    for (int b = 0; b < 4; b++) begin
      full[b] = value[8 * b +: 8] == 8'hFF;
    end
    below_full = value[7:0] == 8'hFE;
    @(negedge core_clk);
    case (word)
      0: begin
        force dut.u_registers.u_crc_errors.count = value;
        force dut.u_registers.u_crc_errors.byte_full = full;
        force dut.u_registers.u_crc_errors.low_below_full = below_full;
        #0.1;
        release dut.u_registers.u_crc_errors.count;
        release dut.u_registers.u_crc_errors.byte_full;
        release dut.u_registers.u_crc_errors.low_below_full;
      end
      1: begin
        force dut.u_registers.u_ecc_corrected.count = value;
        force dut.u_registers.u_ecc_corrected.byte_full = full;
        force dut.u_registers.u_ecc_corrected.low_below_full = below_full;
        #0.1;
        release dut.u_registers.u_ecc_corrected.count;
        release dut.u_registers.u_ecc_corrected.byte_full;
        release dut.u_registers.u_ecc_corrected.low_below_full;
      end
      2: begin
        force dut.u_registers.u_ecc_uncorrectable.count = value;
        force dut.u_registers.u_ecc_uncorrectable.byte_full = full;
        force dut.u_registers.u_ecc_uncorrectable.low_below_full = below_full;
        #0.1;
        release dut.u_registers.u_ecc_uncorrectable.count;
        release dut.u_registers.u_ecc_uncorrectable.byte_full;
        release dut.u_registers.u_ecc_uncorrectable.low_below_full;
      end
      default: begin
        force dut.u_registers.u_unexpected.count = value;
        force dut.u_registers.u_unexpected.byte_full = full;
        force dut.u_registers.u_unexpected.low_below_full = below_full;
        #0.1;
        release dut.u_registers.u_unexpected.count;
        release dut.u_registers.u_unexpected.byte_full;
        release dut.u_registers.u_unexpected.low_below_full;
      end
    endcase
    expected[word] = value;
  endtask

  task automatic check_counts(string step);
    logic [31:0] data;
    for (int word = 0; word < 4; word++) begin
      logic [31:0] want;
      want = expected[word] > longint'(FULL) ? FULL : 32'(expected[word]);
      register_access(0, 4'(word), 32'h0, data);
      if (data !== want) begin
        fail($sformatf("%s: %s read %h, expected %h", step, names[word], data, want));
      end
    end
  endtask

  // One step: every counter loaded with the value given, then bursts of each kind
  task automatic step(string name, logic [31:0] value);
    for (int word = 0; word < 4; word++) begin
      preload(word, value);
    end
    send_bursts(INJECT_CRC_BOTH, 12);
    send_bursts(INJECT_SINGLE, 12);
    send_bursts(INJECT_DOUBLE, 12);
    wait (halves.size() == 0);
    repeat (40) @(negedge core_clk);
    check_counts(name);
    $display("%-32s CRC %h, corrected %h, uncorrectable %h, unexpected %h", name,
             expected[0] > longint'(FULL) ? FULL : 32'(expected[0]),
             expected[1] > longint'(FULL) ? FULL : 32'(expected[1]),
             expected[2] > longint'(FULL) ? FULL : 32'(expected[2]),
             expected[3] > longint'(FULL) ? FULL : 32'(expected[3]));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    #20;
    lane_rst_n = 1'b1;
    #3;
    core_rst_n = 1'b1;
    wait (ctl_link_up === 1'b1);
    repeat (20) @(negedge core_clk);

    step("carry into byte 1", 32'h0000_00F0);
    step("carry into byte 2", 32'h0000_FFF0);
    step("carry into byte 2, bit 22 set", 32'h0040_FFF0);
    step("carry into byte 3", 32'h00FF_FFF0);
    step("carry into byte 3, bit 30 set", 32'h40FF_FFF0);
    step("saturation, even start", 32'hFFFF_FFE0);
    step("saturation, odd start", 32'hFFFF_FFE5);
    step("held at saturation", 32'hFFFF_FFFF);

    // a write clears a saturated counter, which then counts from zero
    for (int word = 0; word < 4; word++) begin
      logic [31:0] data;
      register_access(1, 4'(word), 32'h0, data);
      expected[word] = 0;
    end
    send_bursts(INJECT_CRC_BOTH, 3);
    send_bursts(INJECT_DOUBLE, 2);
    wait (halves.size() == 0);
    repeat (40) @(negedge core_clk);
    check_counts("counting again after a clear");

    if (error_count == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", error_count);
      $error("counter preload test failed");
    end
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
    $fatal(1, "watchdog");
  end

endmodule
