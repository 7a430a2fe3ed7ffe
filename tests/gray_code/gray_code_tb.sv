`timescale 1ns/1ps
// Pointer codes of both crossing FIFOs of one mlp_lane through a long run with wraps
module gray_code_tb;
  import mlp_ref_pkg::*;

  localparam int STATES = 2 * mlp_pkg::FIFO_DEPTH;
  localparam int CODE_BITS = $clog2(STATES);
  localparam int POINTERS = 6;
  localparam int WRITES = 400;
  localparam int READS = 400;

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
  bit recording = 0;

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
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_meta         (wr_meta),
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

  // Clocks
  initial begin
    forever begin
      #0.5 core_clk = ~core_clk;
    end
  end

  initial begin
    #0.13;
    forever begin
      #0.416667 lane_hi_clk = ~lane_hi_clk;
    end
  end

  initial begin
    #0.29;
    forever begin
      #0.5625 lane_lo_clk = ~lane_lo_clk;
    end
  end

  // Code checker: each pointer must step to a code one bit away, and use exactly 2 x FIFO_DEPTH codes
  string pointer_name [POINTERS] = '{"write FIFO write pointer", "write FIFO read pointer",
                                     "read FIFO write pointer", "read FIFO read pointer", "plain Gray sequence",
                                     "short Gray cycle"};
  logic [CODE_BITS-1:0] previous [POINTERS];
  bit seen_any [POINTERS];
  bit used [POINTERS][2 ** CODE_BITS];
  int steps [POINTERS];

  function automatic void take_code(int pointer, logic [CODE_BITS-1:0] code);
    if (!recording || $isunknown(code)) begin
      return;
    end
    if (seen_any[pointer]) begin
      if (code == previous[pointer]) begin
        return;
      end
      if ($countones(code ^ previous[pointer]) != 1) begin
        fail($sformatf("%s stepped from %b to %b", pointer_name[pointer], previous[pointer], code));
      end
      steps[pointer]++;
    end
    seen_any[pointer] = 1;
    previous[pointer] = code;
    used[pointer][code] = 1;
  endfunction

  function automatic void check_pointer(int pointer);
    int distinct;
    distinct = 0;
    for (int code = 0; code < 2 ** CODE_BITS; code++) begin
      distinct += int'(used[pointer][code]);
    end
    $display("%-26s %0d steps, %0d codes", pointer_name[pointer], steps[pointer], distinct);
    if (distinct != STATES) begin
      fail($sformatf("%s used %0d codes, expected %0d", pointer_name[pointer], distinct, STATES));
    end
    if (steps[pointer] < 3 * STATES) begin
      fail($sformatf("%s wrapped fewer than twice (%0d steps)", pointer_name[pointer], steps[pointer]));
    end
  endfunction

  always @(dut.u_write_fifo.write_code) take_code(0, dut.u_write_fifo.write_code);
  always @(dut.u_write_fifo.read_code) take_code(1, dut.u_write_fifo.read_code);
  always @(dut.u_read_fifo.write_code) take_code(2, dut.u_read_fifo.write_code);
  always @(dut.u_read_fifo.read_code) take_code(3, dut.u_read_fifo.read_code);

  // Writes as the top sends them, one per credit
  int credits = 0;
  int writes_sent = 0;
  logic [31:0] rng_state = 32'h6A09E667;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  always @(posedge core_clk) begin
    if (!ctl_link_up) begin
      credits = 0;
    end else if (wr_credit) begin
      credits++;
    end
    wr_valid <= 1'b0;
    if (recording && ctl_link_up && credits > 0 && writes_sent < WRITES) begin
      credits--;
      writes_sent++;
      wr_valid <= 1'b1;
      wr_data <= {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
      wr_meta <= 6'(rand32());
    end
  end

  // Read bursts from the PHY back to back; with no tag outstanding the lane drops each one
  // after the read FIFO
  int halves_sent = 0;

  always @(negedge lane_hi_clk) begin
    if (recording && halves_sent < 2 * READS) begin
      dfi_rddata = with_crc({rand32(), rand32(), rand32(), rand32(), rand32()});
      dfi_rddata_valid = 1'b1;
      halves_sent++;
    end else begin
      dfi_rddata_valid = 1'b0;
    end
  end

  string code_file;
  logic [CODE_BITS:0] file_codes [2 ** CODE_BITS];
  int file_states;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    #20;
    lane_rst_n = 1'b1;
    #3;
    core_rst_n = 1'b1;
    wait (ctl_link_up === 1'b1);
    #5;
    recording = 1;

    // the checker itself, fed a plain 4-bit Gray count cut after twelve states
    if ($test$plusargs("plain_gray")) begin
      for (int k = 0; k < 3 * STATES + 1; k++) begin
        take_code(4, CODE_BITS'((k % STATES) ^ ((k % STATES) >> 1)));
      end
      check_pointer(4);
    end

    // A cyclic Gray code read from a file, run for four wraps. With fewer codes than
    // 2 x FIFO_DEPTH every step is still one bit, so only the code count can refuse it.
    if ($value$plusargs("codes=%s", code_file)) begin
      // entries that the file leaves out keep their top bit set
      for (int k = 0; k < 2 ** CODE_BITS; k++) begin
        file_codes[k] = '1;
      end
      $readmemb(code_file, file_codes);
      file_states = 0;
      while (file_states < 2 ** CODE_BITS && !file_codes[file_states][CODE_BITS]) begin
        file_states++;
      end
      for (int k = 0; k < 4 * file_states + 1; k++) begin
        take_code(5, file_codes[k % file_states][CODE_BITS-1:0]);
      end
      check_pointer(5);
    end

    wait (writes_sent == WRITES && halves_sent == 2 * READS);
    #200;
    recording = 0;
    for (int pointer = 0; pointer < 4; pointer++) begin
      check_pointer(pointer);
    end
    if (error_count == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", error_count);
    end
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog: run did not end within 20 us");
    $finish;
  end

endmodule
