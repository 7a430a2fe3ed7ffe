`timescale 1ns/1ps
// Self-checking testbench of mlp_top
module mlp_tb;
  import mlp_ref_pkg::*;

  localparam int LANES = 8;
  localparam int CHANNELS = 4;
  localparam real HI_PERIOD = 0.833333;
  localparam real LO_PERIOD = 1.125;
  localparam real CORE_PERIOD = 1.0;
  localparam logic [31:0] ID_VALUE = 32'h4D4C5001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int LOCAL_CYCLES = 2;
  localparam int LANE_CYCLES = LOCAL_CYCLES + 4;
  localparam int LANE_RESET_READY_EDGES = 9;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic lane_hi_clk [LANES];
  logic lane_lo_clk [LANES];
  logic lane_rst_n [LANES];
  logic phy_clk [LANES];

  // DFI and PHY rate
  logic [143:0] dfi_wrdata [LANES];
  logic dfi_wrdata_en [LANES];
  logic [143:0] dfi_rddata [LANES];
  logic dfi_rddata_valid [LANES];
  logic lane_rate_lo [LANES];
  logic lane_rate_ack [LANES];

  // Write and tag ports
  logic wr_valid [LANES];
  logic wr_ready [LANES];
  logic [255:0] wr_data [LANES];
  logic [5:0] wr_meta [LANES];
  logic tag_valid [LANES];
  logic tag_ready [LANES];
  logic [7:0] tag_id [LANES];

  // Line outputs
  logic line_valid [CHANNELS];
  logic line_ready [CHANNELS];
  logic [511:0] line_data [CHANNELS];
  logic [7:0] line_id [CHANNELS];
  logic [11:0] line_meta [CHANNELS];
  logic [7:0] line_flags [CHANNELS];

  // AXI4-Lite
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic irq;

  // Test pins, idle except at the start of the registers run
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [207:0] scan_in = '0;
  logic [207:0] scan_out;

  // Run control
  string test_name;
  int seed;
  int error_count = 0;
  bit started = 0;
  bit clocks_configured = 0;
  bit finishing = 0;
  longint core_cycles = 0;
  longint last_progress_cycle = 0;

  function automatic void fail(string reason);
    error_count++;
    $display("BENCH FAIL %t %s", $realtime, reason);
    if (error_count >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  // Random numbers
  logic [31:0] rng_state = 32'h2545F491;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Written in steps, since Verilator returned 0 for the one-line form
  function automatic int rand_below(int limit);
    logic [31:0] value;
    logic [31:0] bound;
    value = rand32();
    bound = limit;
    value = value % bound;
    return int'(value);
  endfunction

  function automatic payload_t rand_payload();
    logic [31:0] top_word;
    payload_t value;
    for (int i = 0; i < 8; i++) begin
      value[i * 32 +: 32] = rand32();
    end
    top_word = rand32();
    value[261:256] = top_word[5:0];
    return value;
  endfunction

  // Clocks

  // cfg_clk rises with every second core_clk rising edge. In test mode core_clk and scan_clk
  // take cfg_clk's waveform instead, so that the AXI4-Lite tasks still run on cfg_clk.
  bit test_clocks = 0;

  initial begin
    forever begin
      #0.5;
      cfg_clk = ~cfg_clk;
      if (test_clocks) begin
        core_clk = cfg_clk;
        scan_clk = cfg_clk;
      end else begin
        core_clk = 1'b1;
      end
      #0.5;
      if (!test_clocks) begin
        core_clk = 1'b0;
      end
    end
  end

  // scan_clk runs at 100 MHz in most runs. It must not matter while test_mode is low, so
  // some runs park it high, where a test mux that let it through would stop that clock.
  bit scan_clk_parked = 0;

  initial begin
    forever begin
      #5.0;
      if (!test_clocks) begin
        scan_clk = scan_clk_parked ? 1'b1 : ~scan_clk;
      end
    end
  end

  real hi_phase [LANES];
  real lo_phase [LANES];
  real hi_stretch [LANES];
  real lo_stretch [LANES];
  real hi_rose_at [LANES];
  real lo_rose_at [LANES];
  logic phy_lo [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_lane_clocks
    // Both PHY clocks of a lane from one process, so that their edges interleave exactly.
    // A stretch lengthens one low phase and moves the clock's phase against core_clk.
    initial begin
      real next_hi;
      real next_lo;
      real next_edge;
      logic hi_level;
      logic lo_level;
      hi_level = 1'b0;
      lo_level = 1'b0;
      lane_hi_clk[n] = 1'b0;
      lane_lo_clk[n] = 1'b0;
      phy_clk[n] = 1'b0;
      hi_rose_at[n] = -1.0;
      lo_rose_at[n] = -1.0;
      wait (clocks_configured);
      next_hi = $realtime + hi_phase[n];
      next_lo = $realtime + lo_phase[n];
      forever begin
        next_edge = (next_hi < next_lo) ? next_hi : next_lo;
        if (next_edge > $realtime) begin
          #(next_edge - $realtime);
        end
        if (next_hi <= next_edge) begin
          hi_level = ~hi_level;
          if (hi_level) begin
            hi_rose_at[n] = $realtime;
          end
          lane_hi_clk[n] = hi_level;
          next_hi = next_hi + HI_PERIOD / 2.0;
          if (!hi_level) begin
            next_hi = next_hi + hi_stretch[n];
            hi_stretch[n] = 0.0;
          end
        end
        if (next_lo <= next_edge) begin
          lo_level = ~lo_level;
          if (lo_level) begin
            lo_rose_at[n] = $realtime;
          end
          lane_lo_clk[n] = lo_level;
          next_lo = next_lo + LO_PERIOD / 2.0;
          if (!lo_level) begin
            next_lo = next_lo + lo_stretch[n];
            lo_stretch[n] = 0.0;
          end
        end
        phy_clk[n] = phy_lo[n] ? lo_level : hi_level;
      end
    end
  end

  // Design under test

  for (genvar n = 0; n < LANES; n++) begin : g_ack
    assign lane_rate_ack[n] = phy_lo[n];
  end

  mlp_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dfi0_wrdata(dfi_wrdata[0]),
    .dfi0_wrdata_en(dfi_wrdata_en[0]),
    .dfi0_rddata(dfi_rddata[0]),
    .dfi0_rddata_valid(dfi_rddata_valid[0]),
    .lane0_hi_clk(lane_hi_clk[0]),
    .lane0_lo_clk(lane_lo_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_rate_lo(lane_rate_lo[0]),
    .lane0_rate_ack(lane_rate_ack[0]),
    .wr0_valid(wr_valid[0]),
    .wr0_ready(wr_ready[0]),
    .wr0_data(wr_data[0]),
    .wr0_meta(wr_meta[0]),
    .tag0_valid(tag_valid[0]),
    .tag0_ready(tag_ready[0]),
    .tag0_id(tag_id[0]),
    .dfi1_wrdata(dfi_wrdata[1]),
    .dfi1_wrdata_en(dfi_wrdata_en[1]),
    .dfi1_rddata(dfi_rddata[1]),
    .dfi1_rddata_valid(dfi_rddata_valid[1]),
    .lane1_hi_clk(lane_hi_clk[1]),
    .lane1_lo_clk(lane_lo_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_rate_lo(lane_rate_lo[1]),
    .lane1_rate_ack(lane_rate_ack[1]),
    .wr1_valid(wr_valid[1]),
    .wr1_ready(wr_ready[1]),
    .wr1_data(wr_data[1]),
    .wr1_meta(wr_meta[1]),
    .tag1_valid(tag_valid[1]),
    .tag1_ready(tag_ready[1]),
    .tag1_id(tag_id[1]),
    .dfi2_wrdata(dfi_wrdata[2]),
    .dfi2_wrdata_en(dfi_wrdata_en[2]),
    .dfi2_rddata(dfi_rddata[2]),
    .dfi2_rddata_valid(dfi_rddata_valid[2]),
    .lane2_hi_clk(lane_hi_clk[2]),
    .lane2_lo_clk(lane_lo_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_rate_lo(lane_rate_lo[2]),
    .lane2_rate_ack(lane_rate_ack[2]),
    .wr2_valid(wr_valid[2]),
    .wr2_ready(wr_ready[2]),
    .wr2_data(wr_data[2]),
    .wr2_meta(wr_meta[2]),
    .tag2_valid(tag_valid[2]),
    .tag2_ready(tag_ready[2]),
    .tag2_id(tag_id[2]),
    .dfi3_wrdata(dfi_wrdata[3]),
    .dfi3_wrdata_en(dfi_wrdata_en[3]),
    .dfi3_rddata(dfi_rddata[3]),
    .dfi3_rddata_valid(dfi_rddata_valid[3]),
    .lane3_hi_clk(lane_hi_clk[3]),
    .lane3_lo_clk(lane_lo_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_rate_lo(lane_rate_lo[3]),
    .lane3_rate_ack(lane_rate_ack[3]),
    .wr3_valid(wr_valid[3]),
    .wr3_ready(wr_ready[3]),
    .wr3_data(wr_data[3]),
    .wr3_meta(wr_meta[3]),
    .tag3_valid(tag_valid[3]),
    .tag3_ready(tag_ready[3]),
    .tag3_id(tag_id[3]),
    .dfi4_wrdata(dfi_wrdata[4]),
    .dfi4_wrdata_en(dfi_wrdata_en[4]),
    .dfi4_rddata(dfi_rddata[4]),
    .dfi4_rddata_valid(dfi_rddata_valid[4]),
    .lane4_hi_clk(lane_hi_clk[4]),
    .lane4_lo_clk(lane_lo_clk[4]),
    .lane4_rst_n(lane_rst_n[4]),
    .lane4_rate_lo(lane_rate_lo[4]),
    .lane4_rate_ack(lane_rate_ack[4]),
    .wr4_valid(wr_valid[4]),
    .wr4_ready(wr_ready[4]),
    .wr4_data(wr_data[4]),
    .wr4_meta(wr_meta[4]),
    .tag4_valid(tag_valid[4]),
    .tag4_ready(tag_ready[4]),
    .tag4_id(tag_id[4]),
    .dfi5_wrdata(dfi_wrdata[5]),
    .dfi5_wrdata_en(dfi_wrdata_en[5]),
    .dfi5_rddata(dfi_rddata[5]),
    .dfi5_rddata_valid(dfi_rddata_valid[5]),
    .lane5_hi_clk(lane_hi_clk[5]),
    .lane5_lo_clk(lane_lo_clk[5]),
    .lane5_rst_n(lane_rst_n[5]),
    .lane5_rate_lo(lane_rate_lo[5]),
    .lane5_rate_ack(lane_rate_ack[5]),
    .wr5_valid(wr_valid[5]),
    .wr5_ready(wr_ready[5]),
    .wr5_data(wr_data[5]),
    .wr5_meta(wr_meta[5]),
    .tag5_valid(tag_valid[5]),
    .tag5_ready(tag_ready[5]),
    .tag5_id(tag_id[5]),
    .dfi6_wrdata(dfi_wrdata[6]),
    .dfi6_wrdata_en(dfi_wrdata_en[6]),
    .dfi6_rddata(dfi_rddata[6]),
    .dfi6_rddata_valid(dfi_rddata_valid[6]),
    .lane6_hi_clk(lane_hi_clk[6]),
    .lane6_lo_clk(lane_lo_clk[6]),
    .lane6_rst_n(lane_rst_n[6]),
    .lane6_rate_lo(lane_rate_lo[6]),
    .lane6_rate_ack(lane_rate_ack[6]),
    .wr6_valid(wr_valid[6]),
    .wr6_ready(wr_ready[6]),
    .wr6_data(wr_data[6]),
    .wr6_meta(wr_meta[6]),
    .tag6_valid(tag_valid[6]),
    .tag6_ready(tag_ready[6]),
    .tag6_id(tag_id[6]),
    .dfi7_wrdata(dfi_wrdata[7]),
    .dfi7_wrdata_en(dfi_wrdata_en[7]),
    .dfi7_rddata(dfi_rddata[7]),
    .dfi7_rddata_valid(dfi_rddata_valid[7]),
    .lane7_hi_clk(lane_hi_clk[7]),
    .lane7_lo_clk(lane_lo_clk[7]),
    .lane7_rst_n(lane_rst_n[7]),
    .lane7_rate_lo(lane_rate_lo[7]),
    .lane7_rate_ack(lane_rate_ack[7]),
    .wr7_valid(wr_valid[7]),
    .wr7_ready(wr_ready[7]),
    .wr7_data(wr_data[7]),
    .wr7_meta(wr_meta[7]),
    .tag7_valid(tag_valid[7]),
    .tag7_ready(tag_ready[7]),
    .tag7_id(tag_id[7]),
    .line0_valid(line_valid[0]),
    .line0_ready(line_ready[0]),
    .line0_data(line_data[0]),
    .line0_id(line_id[0]),
    .line0_meta(line_meta[0]),
    .line0_flags(line_flags[0]),
    .line1_valid(line_valid[1]),
    .line1_ready(line_ready[1]),
    .line1_data(line_data[1]),
    .line1_id(line_id[1]),
    .line1_meta(line_meta[1]),
    .line1_flags(line_flags[1]),
    .line2_valid(line_valid[2]),
    .line2_ready(line_ready[2]),
    .line2_data(line_data[2]),
    .line2_id(line_id[2]),
    .line2_meta(line_meta[2]),
    .line2_flags(line_flags[2]),
    .line3_valid(line_valid[3]),
    .line3_ready(line_ready[3]),
    .line3_data(line_data[3]),
    .line3_id(line_id[3]),
    .line3_meta(line_meta[3]),
    .line3_flags(line_flags[3]),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .irq(irq),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected traffic
  class write_item;
    payload_t payload;
    int epoch;
    real accepted_at;
    bit idle;
    bit must_drop;
  endclass

  write_item write_expected [LANES][$];
  int write_epoch [LANES];
  int writes_checked [LANES];
  int writes_dropped [LANES];

  line_item line_expected [CHANNELS][$];
  line_item phy_pending [LANES][$];
  read_burst phy_extra [LANES][$];
  int line_sequence = 0;
  int lines_checked [CHANNELS];
  int poisoned_checked = 0;

  // traffic knobs
  bit write_enable [LANES];
  int write_budget [LANES];
  bit tag_enable [LANES];
  int tag_budget [LANES];
  int tag_cap = 16;
  bit paired_tags = 0;
  int paired_same_cycle = 0;
  int line_ready_mode [CHANNELS];
  int line_ready_percent = 50;
  real read_latency_ns [LANES];

  // error injection, percent of bursts
  int inject_single = 0;
  int inject_double = 0;
  int inject_crc = 0;
  int inject_link = 0;
  int inject_crc_both = 0;
  int inject_triple = 0;

  // PHY controls
  bit phy_hold [LANES];
  bit phy_line_hold [LANES];
  bit phy_hold_after_first [LANES];
  bit phy_paused_mid_line [LANES];
  line_item phy_current [LANES];
  read_burst phy_extra_current [LANES];
  int phy_extra_half [LANES];
  logic [143:0] write_first_half [LANES];
  bit write_half_pending [LANES];
  int halves_dropped [LANES];
  real last_core_reset = -100.0;
  real write_first_time [LANES];

  // expected lane counters and interrupt status
  longint expect_crc [LANES];
  longint expect_corrected [LANES];
  longint expect_uncorrectable [LANES];
  longint expect_unexpected [LANES];
  logic [31:0] irq_expected = '0;
  bit irq_seen_high = 0;

  // rate switch bookkeeping
  bit switch_requested [LANES];
  logic rate_expected [LANES];

  // throughput windows
  bit measure_dfi = 0;
  longint phy_cycles [LANES];
  longint write_halves [LANES];
  longint read_halves [LANES];
  bit measure_lines = 0;
  longint line_wait_cycles [CHANNELS];
  longint line_moves [CHANNELS];

  real core_reset_release = 0.0;
  real first_tag_after_reset [LANES];
  real stale_first [LANES];
  real stale_last [LANES];
  payload_t write_bits_seen = '0;
  logic [523:0] line_bits_seen = '0;
  int idle_writes_timed = 0;
  int idle_lines_timed = 0;

  // reset tracking in core cycles
  int core_reset_cycles = 0;
  int lane_reset_cycles [LANES];

  // directed protocol cases
  bit ack_hold [LANES];
  real ack_delay_ns [LANES];
  half_burst_t stream_halves [LANES][$];
  int stream_release [LANES];
  int stream_after_release [LANES];
  real last_read_valid [LANES];
  bit watch_quiet = 0;
  bit closed_until_ack [LANES];
  bit release_on_link [LANES];
  int stale_on_link [LANES];
  longint last_write_cycle [LANES];
  int triples_seen [LANES];
  bit count_tags = 0;
  int tag_accepts [LANES];
  longint tag_first_cycle [LANES];
  longint tag_last_cycle [LANES];

  // switch and core reset race
  bit race_active [LANES];
  bit race_judged [LANES];
  int race_half [LANES];
  read_burst race_burst [LANES];
  real race_core_edge = 0.0;
  real last_phy_rise [LANES];
  int rate_moves [LANES];
  real rate_rose_at [LANES];
  real rate_fell_at [LANES];

  // read bursts of an odd lane that start on the same edge as one of its even neighbour
  bit count_burst_starts = 0;
  real burst_start_time [LANES];
  longint bursts_started [LANES];
  longint bursts_in_step [LANES];

  function automatic real lane_period(int lane);
    return (phy_lo[lane] === 1'b1) ? LO_PERIOD : HI_PERIOD;
  endfunction

  // Read bursts

  function automatic read_burst make_burst(bit clean);
    inject_t inject;
    int roll;
    int where_a;
    int where_b;
    int half_hit;
    payload_t payload;
    inject = INJECT_NONE;
    roll = rand_below(100);
    if (!clean) begin
      if (roll < inject_single) begin
        inject = INJECT_SINGLE;
      end else if (roll < inject_single + inject_double) begin
        inject = INJECT_DOUBLE;
      end else if (roll < inject_single + inject_double + inject_crc) begin
        inject = INJECT_CRC_FIELD;
      end else if (roll < inject_single + inject_double + inject_crc + inject_link) begin
        inject = INJECT_LINK_BIT;
      end else if (roll < inject_single + inject_double + inject_crc + inject_link + inject_crc_both) begin
        inject = INJECT_CRC_BOTH;
      end else if (roll < inject_single + inject_double + inject_crc + inject_link + inject_crc_both +
                          inject_triple) begin
        inject = INJECT_TRIPLE;
      end
    end
    where_a = rand_below(CODEWORD_BITS);
    where_b = (where_a + 1 + rand_below(CODEWORD_BITS - 1)) % CODEWORD_BITS;
    half_hit = rand_below(2);

    // A function's result given straight to a constructor arrives as zero in Verilator, so it goes through a variable
    payload = rand_payload();
    make_burst = new(payload, inject, where_a, where_b, half_hit);
  endfunction

  // Write check at the PHY

  function automatic void check_write_burst(int lane, logic [143:0] first, logic [143:0] second);
    codeword_t codeword;
    write_item item;
    real limit;
    if (crc8(first[135:0]) !== first[143:136]) begin
      fail($sformatf("lane %0d write burst %0d: half 0 CRC %02h, expected %02h",
                     lane, writes_checked[lane], first[143:136], crc8(first[135:0])));
    end
    if (crc8(second[135:0]) !== second[143:136]) begin
      fail($sformatf("lane %0d write burst %0d: half 1 CRC %02h, expected %02h",
                     lane, writes_checked[lane], second[143:136], crc8(second[135:0])));
    end
    codeword = {second[135:0], first[135:0]};
    forever begin
      if (write_expected[lane].size() == 0) begin
        fail($sformatf("lane %0d write burst on DFI with no write outstanding (payload %h)", lane, codeword[261:0]));
        return;
      end
      item = write_expected[lane][0];
      if (encode(item.payload) === codeword) begin
        break;
      end
      if (item.epoch < write_epoch[lane]) begin
        // accepted before a reset, so the flush may have taken it
        void'(write_expected[lane].pop_front());
        writes_dropped[lane]++;
        continue;
      end
      if (item.payload === codeword[261:0]) begin
        fail($sformatf("lane %0d write burst %0d: check bits %h, expected %h",
                       lane, writes_checked[lane], codeword[271:262], encode(item.payload) >> 262));
      end else begin
        fail($sformatf("lane %0d write burst %0d: payload %h, expected %h",
                       lane, writes_checked[lane], codeword[261:0], item.payload));
      end
      void'(write_expected[lane].pop_front());
      return;
    end
    void'(write_expected[lane].pop_front());
    if (item.must_drop) begin
      fail($sformatf("lane %0d: the write accepted just before the lane reset was driven on DFI", lane));
    end
    writes_checked[lane]++;
    write_bits_seen |= codeword[261:0];
    last_progress_cycle = core_cycles;

    // An idle write crosses the port register, W1 and W2 (five core cycles with margin), the
    // pointer synchronizer (three lane cycles) and the lane's write latency (limit five lane cycles).
    if (item.idle) begin
      idle_writes_timed++;
      limit = 5.0 * CORE_PERIOD + 8.0 * lane_period(lane);
      if (write_first_time[lane] - item.accepted_at > limit) begin
        fail($sformatf("lane %0d idle write took %0.3f ns from port to DFI, limit %0.3f ns",
                       lane, write_first_time[lane] - item.accepted_at, limit));
      end
    end
  endfunction

  // PHY model, one per lane, on the clock of its current rate

  task automatic phy_reset(int lane);
    line_item line;
    while (phy_pending[lane].size() > 0) begin
      line = phy_pending[lane].pop_front();
      line.poisoned = 1;
    end
    phy_current[lane] = null;
    phy_extra_current[lane] = null;
    phy_extra[lane].delete();
    phy_hold[lane] = 0;
    phy_hold_after_first[lane] = 0;
    write_half_pending[lane] = 0;
    dfi_rddata_valid[lane] = 1'b0;
  endtask

  task automatic count_burst(int lane, line_item line, int burst);
    read_burst sent;
    sent = line.bursts[burst];
    burst_start_time[lane] = $realtime;
    if (count_burst_starts) begin
      if (lane % 2 == 1) begin
        bursts_started[lane]++;
      end
      if (burst_start_time[lane ^ 1] == $realtime) begin
        bursts_in_step[lane | 1]++;
      end
    end
    if (line.stale) begin
      if (stale_first[lane] == 0.0) begin
        stale_first[lane] = $realtime - core_reset_release;
      end
      stale_last[lane] = $realtime - core_reset_release;
      expect_unexpected[lane]++;
      irq_expected[4 * lane + 3] = 1'b1;
      return;
    end
    if (sent.flags[1:0] != 2'b00) begin
      expect_crc[lane] += crc_halves(sent);
      irq_expected[4 * lane] = 1'b1;
    end
    if (sent.flags[2]) begin
      expect_corrected[lane]++;
      irq_expected[4 * lane + 1] = 1'b1;
    end
    if (sent.flags[3]) begin
      expect_uncorrectable[lane]++;
      irq_expected[4 * lane + 2] = 1'b1;
      if (sent.kind == INJECT_TRIPLE) begin
        triples_seen[lane]++;
      end
    end
  endtask

  // A burst with no tag counts as unexpected, and its errors count too
  task automatic count_extra(int lane, read_burst sent);
    expect_unexpected[lane]++;
    irq_expected[4 * lane + 3] = 1'b1;
    if (sent.flags[1:0] != 2'b00) begin
      expect_crc[lane] += crc_halves(sent);
      irq_expected[4 * lane] = 1'b1;
    end
    if (sent.flags[2]) begin
      expect_corrected[lane]++;
      irq_expected[4 * lane + 1] = 1'b1;
    end
    if (sent.flags[3]) begin
      expect_uncorrectable[lane]++;
      irq_expected[4 * lane + 2] = 1'b1;
    end
  endtask

  // Stale bursts back to back while a switch waits. Once the core reset's edge is known, a
  // judged lane's last half goes to the lane edge two before the first one after that edge,
  // as the second half of a burst, with one idle cycle before it where the pairing needs it.
  task automatic race_step(int lane);
    real next_rise;
    int edges_left;
    bit drive;
    next_rise = $realtime + lane_period(lane) / 2.0;
    drive = 1;
    if (race_core_edge > 0.0) begin
      edges_left = int'($ceil((race_core_edge - next_rise) / lane_period(lane))) - 2;
      if (!race_judged[lane]) begin
        drive = next_rise < race_core_edge + 6.0 || race_half[lane] == 1;
      end else if (edges_left < 0) begin
        drive = 0;
      end else if (edges_left == 2 && race_half[lane] != 1) begin
        drive = 0;
      end
    end
    if (!drive) begin
      race_half[lane] = 0;
      dfi_rddata_valid[lane] = 1'b0;
      dfi_rddata[lane] = {rand32(), rand32(), rand32(), rand32(), rand32()};
    end else if (race_half[lane] == 1) begin
      race_half[lane] = 2;
      dfi_rddata[lane] = race_burst[lane].halves[1];
      dfi_rddata_valid[lane] = 1'b1;
    end else begin
      race_half[lane] = 1;
      race_burst[lane] = make_burst(1);
      dfi_rddata[lane] = race_burst[lane].halves[0];
      dfi_rddata_valid[lane] = 1'b1;
    end
  endtask

  task automatic phy_step(int lane);
    line_item line;
    int channel;

    if (lane_rst_n[lane] !== 1'b1) begin
      // a read that the PHY goes on returning across the lane reset
      if (stream_halves[lane].size() > 0) begin
        dfi_rddata[lane] = stream_halves[lane].pop_front();
        dfi_rddata_valid[lane] = 1'b1;
        stream_release[lane]--;
        if (stream_release[lane] == 0) begin
          lane_rst_n[lane] = 1'b1;
          write_epoch[lane]++;
        end
        return;
      end
      phy_reset(lane);
      return;
    end
    if (measure_dfi) begin
      phy_cycles[lane]++;
    end

    // write half-bursts, paired by counting from reset
    if (dfi_wrdata_en[lane] === 1'b1) begin
      if (measure_dfi) begin
        write_halves[lane]++;
      end
      // a core reset stops DFI writes once a burst already read from the FIFO is out
      if (core_reset_cycles >= 12) begin
        fail($sformatf("lane %0d drove a write half-burst %0d core cycles into a core reset", lane,
                       core_reset_cycles));
      end
      if (lane_rate_lo[lane] !== phy_lo[lane]) begin
        fail($sformatf("lane %0d drove a write half-burst at rate_lo %b while the PHY runs at %b",
                       lane, lane_rate_lo[lane], phy_lo[lane]));
      end
      if (!write_half_pending[lane]) begin
        write_first_half[lane] = dfi_wrdata[lane];
        write_first_time[lane] = $realtime;
        write_half_pending[lane] = 1;
      end else begin
        write_half_pending[lane] = 0;
        check_write_burst(lane, write_first_half[lane], dfi_wrdata[lane]);
      end
    end else if (dfi_wrdata_en[lane] !== 1'b0 && started) begin
      fail($sformatf("lane %0d dfi_wrdata_en is %b", lane, dfi_wrdata_en[lane]));
    end else if (write_half_pending[lane]) begin
      // a core reset may end a burst after its first half, and the PHY drops it
      if ($realtime - last_core_reset > 12.0) begin
        fail($sformatf("lane %0d sent half 0 of a write burst without half 1", lane));
      end else begin
        halves_dropped[lane]++;
      end
      write_half_pending[lane] = 0;
    end

    // read half-bursts: continue a burst, or start one at a burst boundary
    if (race_active[lane]) begin
      race_step(lane);
    end else if (stream_halves[lane].size() > 0) begin
      dfi_rddata[lane] = stream_halves[lane].pop_front();
      dfi_rddata_valid[lane] = 1'b1;
      stream_after_release[lane]++;
    end else if (phy_extra_current[lane] != null) begin
      dfi_rddata[lane] = phy_extra_current[lane].halves[phy_extra_half[lane]];
      dfi_rddata_valid[lane] = 1'b1;
      phy_extra_half[lane]++;
      if (phy_extra_half[lane] == 2) begin
        phy_extra_current[lane] = null;
      end
    end else if (phy_current[lane] != null && (phy_current[lane].halves_sent % 2 == 1 || !phy_hold[lane])) begin
      line = phy_current[lane];
      if (line.halves_sent % 2 == 0) begin
        count_burst(lane, line, line.halves_sent / 2);
      end
      dfi_rddata[lane] = line.bursts[line.halves_sent / 2].halves[line.halves_sent % 2];
      dfi_rddata_valid[lane] = 1'b1;
      line.halves_sent++;
      if (line.halves_sent == 2 && phy_hold_after_first[lane]) begin
        phy_hold_after_first[lane] = 0;
        phy_hold[lane] = 1;
        phy_paused_mid_line[lane] = 1;
      end
      if (line.halves_sent == 4) begin
        line.completed_at = $realtime;
        void'(phy_pending[lane].pop_front());
        phy_current[lane] = null;
        channel = lane / 2;
        if (!line.stale && line_ready_mode[channel] == 1 && line_expected[channel].size() > 0) begin
          if (line_expected[channel][0] == line) begin
            line.idle = 1;
          end
        end
      end
    end else if (!phy_hold[lane] && phy_extra[lane].size() > 0) begin
      phy_extra_current[lane] = phy_extra[lane].pop_front();
      count_extra(lane, phy_extra_current[lane]);
      dfi_rddata[lane] = phy_extra_current[lane].halves[0];
      dfi_rddata_valid[lane] = 1'b1;
      phy_extra_half[lane] = 1;
    end else if (!phy_hold[lane] && !phy_line_hold[lane] && phy_current[lane] == null &&
                 phy_pending[lane].size() > 0 && phy_pending[lane][0].ready_at <= $realtime) begin
      line = phy_pending[lane][0];
      phy_current[lane] = line;
      count_burst(lane, line, 0);
      dfi_rddata[lane] = line.bursts[0].halves[0];
      dfi_rddata_valid[lane] = 1'b1;
      line.halves_sent = 1;
    end else begin
      // idle bus: the data pins carry noise, which the lane must ignore
      dfi_rddata_valid[lane] = 1'b0;
      dfi_rddata[lane] = {rand32(), rand32(), rand32(), rand32(), rand32()};
    end
    if (measure_dfi && dfi_rddata_valid[lane]) begin
      read_halves[lane]++;
    end

    // no read may be due while the lane and the PHY run at different rates
    if (dfi_rddata_valid[lane]) begin
      last_read_valid[lane] = $realtime;
      if (lane_rate_lo[lane] !== phy_lo[lane]) begin
        fail($sformatf("lane %0d: read half-burst due while the lane runs at rate_lo %b and the PHY at %b",
                       lane, lane_rate_lo[lane], phy_lo[lane]));
      end
    end
  endtask

  for (genvar n = 0; n < LANES; n++) begin : g_phy
    always @(negedge phy_clk[n]) begin
      phy_step(n);
    end

    // The PHY follows lane_rate_lo after its own delay and resets to lane_hi with the lane
    initial begin
      logic target;
      phy_lo[n] = 1'b0;
      forever begin
        @(lane_rate_lo[n] or lane_rst_n[n]);
        if (lane_rst_n[n] !== 1'b1) begin
          phy_lo[n] = 1'b0;
          continue;
        end
        if (lane_rate_lo[n] !== 1'b0 && lane_rate_lo[n] !== 1'b1) begin
          continue;
        end
        if (lane_rate_lo[n] === phy_lo[n]) begin
          continue;
        end
        target = lane_rate_lo[n];
        #(ack_delay_ns[n]);
        wait (!ack_hold[n] || lane_rst_n[n] !== 1'b1);
        if (lane_rst_n[n] !== 1'b1) begin
          phy_lo[n] = 1'b0;
        end else if (lane_rate_lo[n] === target) begin
          phy_lo[n] = target;
        end
      end
    end

    always @(posedge phy_clk[n]) begin
      last_phy_rise[n] = $realtime;
    end

    always @(lane_rate_lo[n]) begin
      if (race_active[n]) begin
        rate_moves[n]++;
      end
      if (lane_rate_lo[n] === 1'b1) begin
        rate_rose_at[n] = $realtime;
      end else if (lane_rate_lo[n] === 1'b0) begin
        rate_fell_at[n] = $realtime;
      end
    end

    // The rate moves only for a requested switch or a lane reset
    always @(lane_rate_lo[n]) begin
      if (started && !switch_requested[n] && lane_rst_n[n] === 1'b1 && lane_rate_lo[n] !== 1'b0) begin
        fail($sformatf("lane %0d rate_lo changed to %b with no switch requested", n, lane_rate_lo[n]));
      end
      if (started && !switch_requested[n] && lane_rst_n[n] === 1'b1 && lane_rate_lo[n] === 1'b0 &&
          rate_expected[n] !== 1'b0) begin
        fail($sformatf("lane %0d rate_lo fell with no switch requested and no lane reset", n));
      end
    end

    // Outside a lane reset lane_rate_lo is a lane_clk flop, and the lo reset's path to the pin
    // is a false path in timing. So with lane_rst_n high the pin moves only as that flop can:
    // up on a lane_hi_clk edge, down on a lane_lo_clk edge, and once for each rate that the
    // PHY has followed. Test mode clocks both from scan_clk and is left out.
    initial begin
      logic old_value;
      logic new_value;
      logic pin_at_change;
      logic phy_at_change;
      real changed_at;
      real edge_at;
      string change;
      forever begin
        old_value = lane_rate_lo[n];
        @(lane_rate_lo[n]);
        changed_at = $realtime;
        pin_at_change = lane_rst_n[n];
        phy_at_change = phy_lo[n];

        // Judge 1 ps later, so that a delta-cycle glitch between two settled values passes
        #0.001;
        new_value = lane_rate_lo[n];
        if (new_value === old_value || pin_at_change !== 1'b1 || lane_rst_n[n] !== 1'b1 || test_mode !== 1'b0) begin
          continue;
        end

        change = $sformatf("lane %0d rate_lo went %b to %b at %t with lane%0d_rst_n high", n, old_value, new_value,
                           changed_at, n);
        edge_at = (new_value === 1'b1) ? hi_rose_at[n] : lo_rose_at[n];
        if (new_value !== 1'b0 && new_value !== 1'b1) begin
          fail(change);
        end else if (edge_at != changed_at) begin
          fail($sformatf("%s, not on a lane_%s_clk edge (last at %t)", change, new_value ? "hi" : "lo", edge_at));
        end else if (old_value !== phy_at_change) begin
          fail($sformatf("%s, before the PHY followed rate_lo %b", change, old_value));
        end
      end
    end

    // A lane reset at lane_lo takes effect at the third lo clock edge after the pin falls,
    // and lane_rate_lo is 0 from that edge on.
    always @(negedge lane_rst_n[n]) begin
      real fell_at;
      int edges;
      if (started && lane_rate_lo[n] === 1'b1) begin
        fell_at = $realtime;
        edges = 0;
        while (edges < 3) begin
          @(posedge lane_lo_clk[n]);
          if ($realtime > fell_at) begin
            edges++;
          end
        end
        #0.05;
        if (lane_rst_n[n] === 1'b0 && lane_rate_lo[n] !== 1'b0) begin
          fail($sformatf("lane %0d rate_lo still %b at the third lo clock edge of its reset", n, lane_rate_lo[n]));
        end
      end
    end
  end

  // Core-side ports, monitors first and then the drivers

  logic prev_line_valid [CHANNELS];
  logic prev_line_ready [CHANNELS];
  logic [511:0] prev_line_data [CHANNELS];
  logic [7:0] prev_line_id [CHANNELS];
  logic [7:0] prev_line_flags [CHANNELS];

  task automatic record_write(int lane);
    write_item item;
    item = new();
    item.payload = {wr_meta[lane], wr_data[lane]};
    item.epoch = write_epoch[lane];
    item.accepted_at = $realtime;
    item.idle = write_expected[lane].size() == 0 && !switch_requested[lane] && lane_rst_n[lane] === 1'b1 &&
                core_reset_cycles == 0 && lane_rate_lo[lane] === phy_lo[lane];
    write_expected[lane].push_back(item);
    last_write_cycle[lane] = core_cycles;
    last_progress_cycle = core_cycles;
  endtask

  task automatic record_tag(int lane);
    line_item line;
    read_burst first;
    read_burst second;
    first = make_burst(0);
    second = make_burst(0);
    line = new(lane, line_sequence, tag_id[lane], first, second);
    line_sequence++;
    if (core_reset_release > 0.0 && first_tag_after_reset[lane] == 0.0) begin
      first_tag_after_reset[lane] = $realtime - core_reset_release;
    end
    line.accepted_at = $realtime;
    line.ready_at = $realtime + read_latency_ns[lane];
    if (count_tags) begin
      if (tag_accepts[lane] == 0) begin
        tag_first_cycle[lane] = core_cycles;
      end
      tag_accepts[lane]++;
      tag_last_cycle[lane] = core_cycles;
    end
    line_expected[lane / 2].push_back(line);
    if (lane_rst_n[lane] !== 1'b1) begin
      line.poisoned = 1;
    end else begin
      phy_pending[lane].push_back(line);
    end
    last_progress_cycle = core_cycles;
  endtask

  function automatic string line_text(line_item line);
    return $sformatf("lane %0d line %0d id %02h meta %03h flags %02h", line.lane, line.sequence_number,
                     line.id, line.meta(), line.flags());
  endfunction

  task automatic check_line(int channel);
    line_item line;
    real limit;
    logic [511:0] data;
    if (line_expected[channel].size() == 0) begin
      fail($sformatf("line %0d released a line with no request outstanding (id %02h flags %02h)",
                     channel, line_id[channel], line_flags[channel]));
      return;
    end
    line = line_expected[channel].pop_front();
    lines_checked[channel]++;
    if (line.may_poison && line_flags[channel] === 8'hFF) begin
      line.poisoned = 1;
    end
    last_progress_cycle = core_cycles;
    data = line.data();
    if (line_id[channel] !== line.id || line_meta[channel] !== line.meta() || line_flags[channel] !== line.flags() ||
        line_data[channel] !== data) begin
      fail($sformatf("line %0d output %0d: seen id %02h meta %03h flags %02h data %h..%h, expected %s data %h..%h",
                     channel, lines_checked[channel] - 1, line_id[channel], line_meta[channel], line_flags[channel],
                     line_data[channel][511:480], line_data[channel][31:0], line_text(line),
                     data[511:480], data[31:0]));
    end
    if (line.poisoned) begin
      poisoned_checked++;
    end
    line_bits_seen |= {line.meta(), data};

    // An idle line crosses R1..R4 (limit five lane cycles), the FIFO synchronizer and C1,
    // the bank write, the SRAM read and the output buffer: twelve core cycles with margin.
    if (line.idle) begin
      idle_lines_timed++;
      limit = 5.0 * lane_period(line.lane) + 12.0 * CORE_PERIOD;
      if ($realtime - line.completed_at > limit) begin
        fail($sformatf("line %0d: idle line took %0.3f ns from its last half-burst to the output, limit %0.3f ns",
                       channel, $realtime - line.completed_at, limit));
      end
    end
  endtask

  // The reset synchronizers of the top, as the specification gives them: two flops, and the
  // logic a cycle after the second. Bit 2 is high in every cycle in which the logic is in reset,
  // and bit 3 from the edge at which the logic is reset.
  logic [2:0] core_reset_stages = 3'b111;
  logic [3:0] cfg_reset_stages = 4'b1111;

  // in-phase read window
  bit watch_tag_ready = 0;
  longint tag_ready_low [LANES];

  // the first cycle after a reset, and the edges until a lane reset closes the ports
  bit watch_first [LANES];
  bit first_edge_seen [LANES];
  real released_at [LANES];
  real first_write_wait [LANES];
  real first_tag_wait [LANES];
  int ready_fall_edges [LANES];
  int last_ready_fall [LANES];
  int worst_ready_fall = 0;

  task automatic watch_first_cycle(int lane);
    released_at[lane] = $realtime;
    first_edge_seen[lane] = 0;
    first_write_wait[lane] = -1.0;
    first_tag_wait[lane] = -1.0;
    watch_first[lane] = 1;
  endtask

  always @(posedge core_clk) begin
    core_cycles++;

    // no core port ready, and no line offered, while the top's core logic is in reset
    if (started && core_reset_stages[2]) begin
      for (int n = 0; n < LANES; n++) begin
        if (wr_ready[n] !== 1'b0 || tag_ready[n] !== 1'b0) begin
          fail($sformatf("lane %0d: write or tag port ready while the core logic is in reset", n));
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (line_valid[c] !== 1'b0) begin
          fail($sformatf("line%0d_valid high while the core logic is in reset", c));
        end
      end
    end
    core_reset_stages = {core_reset_stages[1:0], core_rst_n !== 1'b1};

    // after a reset of the lane or the core: the transfers offered in the first cycle, and
    // when the ports first take one
    for (int n = 0; n < LANES; n++) begin
      if (started && watch_first[n] && $realtime > released_at[n]) begin
        if (!first_edge_seen[n]) begin
          first_edge_seen[n] = 1;
          if (wr_valid[n] !== 1'b1 || tag_valid[n] !== 1'b1) begin
            fail($sformatf("lane %0d: no write and tag offered in the first cycle after the reset", n));
          end
        end
        if (first_write_wait[n] < 0.0 && wr_valid[n] && wr_ready[n] === 1'b1) begin
          first_write_wait[n] = $realtime - released_at[n];
        end
        if (first_tag_wait[n] < 0.0 && tag_valid[n] && tag_ready[n] === 1'b1) begin
          first_tag_wait[n] = $realtime - released_at[n];
        end
      end

      // a lane reset closes the lane's write and tag ports within a bounded number of edges
      if (started && lane_rst_n[n] === 1'b0 && ready_fall_edges[n] < 0 &&
          wr_ready[n] === 1'b0 && tag_ready[n] === 1'b0) begin
        ready_fall_edges[n] = lane_reset_cycles[n];
        last_ready_fall[n] = ready_fall_edges[n];
        if (ready_fall_edges[n] > worst_ready_fall) begin
          worst_ready_fall = ready_fall_edges[n];
        end
      end
      if (lane_rst_n[n] === 1'b1) begin
        ready_fall_edges[n] = -1;
      end
    end

    if (watch_tag_ready) begin
      for (int n = 0; n < LANES; n++) begin
        if (tag_ready[n] !== 1'b1) begin
          tag_ready_low[n]++;
        end
      end
    end

    // reset ages, in core cycles
    if (core_rst_n === 1'b0) begin
      core_reset_cycles++;
      last_core_reset = $realtime;
    end else begin
      core_reset_cycles = 0;
    end
    for (int n = 0; n < LANES; n++) begin
      if (lane_rst_n[n] === 1'b0) begin
        lane_reset_cycles[n]++;
      end else begin
        lane_reset_cycles[n] = 0;
      end
    end

    if (started) begin
      // accepted writes and tags; the even lane of a channel is taken first
      for (int n = 0; n < LANES; n++) begin
        if (wr_valid[n] && wr_ready[n] === 1'b1) begin
          record_write(n);
        end
      end
      for (int n = 0; n < LANES; n++) begin
        if (tag_valid[n] && tag_ready[n] === 1'b1) begin
          record_tag(n);
        end
      end
      if (paired_tags) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (tag_valid[2 * c] && tag_ready[2 * c] && tag_valid[2 * c + 1] && tag_ready[2 * c + 1]) begin
            paired_same_cycle++;
          end
        end
      end

      // no port moves while the logic behind it is in reset, nor while the PHY runs at another rate
      for (int n = 0; n < LANES; n++) begin
        if (wr_ready[n] !== 1'b0 && wr_ready[n] !== 1'b1) begin
          fail($sformatf("wr%0d_ready is %b", n, wr_ready[n]));
        end
        if (tag_ready[n] !== 1'b0 && tag_ready[n] !== 1'b1) begin
          fail($sformatf("tag%0d_ready is %b", n, tag_ready[n]));
        end
        if (core_reset_cycles >= 4 && (wr_ready[n] || tag_ready[n])) begin
          fail($sformatf("lane %0d: write or tag port ready during a core reset", n));
        end
        if (lane_reset_cycles[n] > LANE_RESET_READY_EDGES && (wr_ready[n] || tag_ready[n])) begin
          fail($sformatf("lane %0d: write or tag port ready during the lane's reset", n));
        end
        // a lane reset takes the PHY to lane_hi at once and the lane two lane cycles later
        if (lane_rate_lo[n] !== phy_lo[n] && lane_rst_n[n] === 1'b1 && lane_reset_cycles[n] == 0 &&
            ((wr_valid[n] && wr_ready[n]) || (tag_valid[n] && tag_ready[n]))) begin
          fail($sformatf("lane %0d: port accepted a transfer before the PHY acknowledged rate %b",
                         n, lane_rate_lo[n]));
        end
      end

      // line outputs
      for (int c = 0; c < CHANNELS; c++) begin
        if (line_valid[c] !== 1'b0 && line_valid[c] !== 1'b1) begin
          fail($sformatf("line%0d_valid is %b", c, line_valid[c]));
        end
        if (core_reset_cycles >= 4 && line_valid[c] === 1'b1) begin
          fail($sformatf("line%0d_valid high during a core reset", c));
        end
        if (prev_line_valid[c] === 1'b1 && prev_line_ready[c] === 1'b0 && core_reset_cycles == 0) begin
          if (line_valid[c] !== 1'b1 || line_data[c] !== prev_line_data[c] || line_id[c] !== prev_line_id[c] ||
              line_flags[c] !== prev_line_flags[c]) begin
            fail($sformatf("line %0d dropped or changed a line while ready was low", c));
          end
        end
        if (measure_lines && line_ready[c] && line_expected[c].size() > 0) begin
          line_wait_cycles[c]++;
          if (line_valid[c]) begin
            line_moves[c]++;
          end
        end
        if (line_valid[c] === 1'b1 && line_ready[c]) begin
          check_line(c);
        end
        prev_line_valid[c] = line_valid[c];
        prev_line_ready[c] = line_ready[c];
        prev_line_data[c] = line_data[c];
        prev_line_id[c] = line_id[c];
        prev_line_flags[c] = line_flags[c];
      end

      if (irq === 1'b1) begin
        irq_seen_high = 1;
      end
    end

    drive_ports();
  end

  // Reads the PHY owes for tags of the current link; stale ones do not hold back new tags
  function automatic int fresh_pending(int lane);
    int count;
    count = 0;
    foreach (phy_pending[lane][k]) begin
      if (!phy_pending[lane][k].stale) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic drive_ports();
    bit free;
    bit first_free;
    bit second_free;
    logic [7:0] id;
    for (int n = 0; n < LANES; n++) begin
      // writes are held until taken
      free = !wr_valid[n] || wr_ready[n] === 1'b1;
      if (free) begin
        if (started && write_enable[n] && write_budget[n] != 0) begin
          wr_valid[n] <= 1'b1;
          wr_data[n] <= {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
          wr_meta[n] <= 6'(rand32());
          if (write_budget[n] > 0) begin
            write_budget[n]--;
          end
        end else begin
          wr_valid[n] <= 1'b0;
        end
      end
    end

    if (paired_tags) begin
      // both lanes of a channel offer one ID in the same cycle
      for (int c = 0; c < CHANNELS; c++) begin
        first_free = !tag_valid[2 * c] || tag_ready[2 * c] === 1'b1;
        second_free = !tag_valid[2 * c + 1] || tag_ready[2 * c + 1] === 1'b1;
        if (first_free && second_free) begin
          if (started && tag_enable[2 * c] && fresh_pending(2 * c) < tag_cap) begin
            id = 8'(rand32());
            tag_valid[2 * c] <= 1'b1;
            tag_valid[2 * c + 1] <= 1'b1;
            tag_id[2 * c] <= id;
            tag_id[2 * c + 1] <= id;
          end else begin
            tag_valid[2 * c] <= 1'b0;
            tag_valid[2 * c + 1] <= 1'b0;
          end
        end else if (first_free) begin
          tag_valid[2 * c] <= 1'b0;
        end else if (second_free) begin
          tag_valid[2 * c + 1] <= 1'b0;
        end
      end
    end else begin
      // a tag not yet taken may be withdrawn when its lane stops reading
      for (int n = 0; n < LANES; n++) begin
        free = !tag_valid[n] || tag_ready[n] === 1'b1 || !tag_enable[n];
        if (free) begin
          if (started && tag_enable[n] && tag_budget[n] != 0 && fresh_pending(n) < tag_cap) begin
            tag_valid[n] <= 1'b1;
            tag_id[n] <= 8'(rand32());
            if (tag_budget[n] > 0) begin
              tag_budget[n]--;
            end
          end else begin
            tag_valid[n] <= 1'b0;
          end
        end
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      case (line_ready_mode[c])
        0: line_ready[c] <= 1'b0;
        1: line_ready[c] <= 1'b1;
        default: line_ready[c] <= rand_below(100) < line_ready_percent;
      endcase
    end
  endtask

  // AXI4-Lite master

  // The ready and response outputs are sampled on each cfg_clk edge, and the master acts
  // on the following falling edge. A task resumed by the rising edge itself may already see
  // the values launched by that edge in Verilator, so no decision is taken there.
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  real cfg_rise_at = 0.0;

  always @(posedge cfg_clk) begin
    cfg_rise_at = $realtime;
    seen_awready <= axil_awready;
    seen_wready <= axil_wready;
    seen_bvalid <= axil_bvalid;
    seen_bresp <= axil_bresp;
    seen_arready <= axil_arready;
    seen_rvalid <= axil_rvalid;
    seen_rdata <= axil_rdata;
    seen_rresp <= axil_rresp;
  end

  // No AXI4-Lite ready while the cfg logic is in reset, and no response or irq from the first
  // edge of its reset on
  int cfg_falls = 0;

  always @(negedge cfg_clk) begin
    cfg_falls++;
  end

  always @(posedge cfg_clk) begin
    if (started && cfg_reset_stages[2]) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) begin
        fail("AXI4-Lite ready high while the cfg logic is in reset");
      end
    end
    if (started && cfg_reset_stages[3]) begin
      if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("AXI4-Lite response or irq high while the cfg logic is in reset: bvalid %b rvalid %b irq %b",
                       axil_bvalid, axil_rvalid, irq));
      end
    end
    cfg_reset_stages = {cfg_reset_stages[2:0], cfg_rst_n !== 1'b1};
  end

  // cfg cycles from the last address or data handshake to the response, of the last access,
  // and the cfg_clk edges of its handshakes
  int write_cycles;
  int read_cycles;
  real write_taken_at;
  real write_response_at;
  real read_taken_at;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    int taken_at;
    @(negedge cfg_clk);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    response = 2'bxx;
    taken_at = 0;
    write_cycles = -1;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (seen_bvalid === 1'b1 && axil_bready) begin
        if (!(address_done && data_done)) begin
          fail($sformatf("AXI write to %03h: response before address and data were taken", address));
        end
        response = seen_bresp;
        axil_bready = 1'b0;
        write_cycles = waited - taken_at;
        write_response_at = cfg_rise_at;
        break;
      end
      if (axil_awvalid && seen_awready === 1'b1) begin
        address_done = 1;
        axil_awvalid = 1'b0;
        taken_at = waited;
        write_taken_at = cfg_rise_at;
      end
      if (axil_wvalid && seen_wready === 1'b1) begin
        data_done = 1;
        axil_wvalid = 1'b0;
        taken_at = waited;
        write_taken_at = cfg_rise_at;
      end
      if (waited > 400) begin
        fail($sformatf("AXI write to %03h got no response", address));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        break;
      end
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           input bit at_once = 0);
    bit address_done;
    int waited;
    int taken_at;
    if (!at_once) begin
      @(negedge cfg_clk);
    end
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    address_done = 0;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    taken_at = 0;
    read_cycles = -1;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (axil_arvalid && seen_arready === 1'b1) begin
        address_done = 1;
        axil_arvalid = 1'b0;
        taken_at = waited;
        read_taken_at = cfg_rise_at;
      end
      if (seen_rvalid === 1'b1 && axil_rready) begin
        if (!address_done) begin
          fail($sformatf("AXI read of %03h: data before the address was taken", address));
        end
        data = seen_rdata;
        response = seen_rresp;
        axil_rready = 1'b0;
        read_cycles = waited - taken_at;
        break;
      end
      if (waited > 400) begin
        fail($sformatf("AXI read of %03h got no response", address));
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        break;
      end
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("AXI write to %03h: response %b, expected OKAY", address, response));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("AXI read of %03h: response %b, expected OKAY", address, response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%03h): read %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  function automatic logic [11:0] lane_register(int lane, int index);
    return 12'(12'h100 + 12'h40 * lane + 4 * index);
  endfunction

  // Sequences

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link_up();
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      read_ok(12'h00C, status);
      if (status[31:24] == 8'hFF) begin
        return;
      end
      core_wait(20);
    end
    fail($sformatf("links not up: RATE_STATUS %h", status));
  endtask

  task automatic switch_rate(logic [7:0] lanes, logic [7:0] targets, output bit seen_in_progress);
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        switch_requested[n] = 1;
      end
    end
    write_ok(12'h010, {16'h0, targets, lanes});
    finish_switch(lanes, targets, seen_in_progress);
  endtask

  // Polls RATE_STATUS until the switches started are over
  task automatic finish_switch(logic [7:0] lanes, logic [7:0] targets, output bit seen_in_progress);
    logic [31:0] status;
    bit done;
    seen_in_progress = 0;
    done = 0;
    for (int tries = 0; tries < 300 && !done; tries++) begin
      read_ok(12'h00C, status);
      if ((status[15:8] & lanes) != 0) begin
        seen_in_progress = 1;
      end
      done = (status[15:8] & lanes) == 0 && (status[7:0] & lanes) == (targets & lanes) &&
             (status[23:16] & lanes) == (targets & lanes);
    end
    if (!done) begin
      fail($sformatf("rate switch of lanes %02h to %02h not finished: RATE_STATUS %h", lanes, targets, status));
    end
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        switch_requested[n] = 0;
        rate_expected[n] = targets[n];
        if (lane_rate_lo[n] !== targets[n] || phy_lo[n] !== targets[n]) begin
          fail($sformatf("lane %0d after the switch: rate_lo %b, PHY %b, expected %b",
                         n, lane_rate_lo[n], phy_lo[n], targets[n]));
        end
      end
    end
  endtask

  task automatic traffic(bit writes, bit tags);
    for (int n = 0; n < LANES; n++) begin
      write_enable[n] = writes;
      write_budget[n] = -1;
      tag_enable[n] = tags;
      tag_budget[n] = -1;
    end
  endtask

  task automatic wait_tags_started();
    for (int tries = 0; tries < 3000; tries++) begin
      bit all_started;
      all_started = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (lines_checked[c] + line_expected[c].size() < 8) begin
          all_started = 0;
        end
      end
      if (all_started) begin
        return;
      end
      core_wait(1);
    end
    fail("read traffic did not start");
  endtask

  task automatic start_window();
    for (int n = 0; n < LANES; n++) begin
      phy_cycles[n] = 0;
      write_halves[n] = 0;
      read_halves[n] = 0;
    end
    measure_dfi = 1;
  endtask

  function automatic int window_rate(bit reads, logic [7:0] lanes);
    int lowest;
    int rate;
    lowest = 100;
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n] && phy_cycles[n] > 0) begin
        rate = int'((write_halves[n] * 100) / phy_cycles[n]);
        if (rate < lowest) begin
          lowest = rate;
        end
        $display("  lane %0d: %0d lane cycles, %0d write and %0d read half-bursts", n, phy_cycles[n],
                 write_halves[n], read_halves[n]);
        if (reads) begin
          rate = int'((read_halves[n] * 100) / phy_cycles[n]);
          if (rate < lowest) begin
            lowest = rate;
          end
        end
      end
    end
    return lowest;
  endfunction

  task automatic fill_line_buffers(output int fewest);
    int quiet;
    longint last_count;
    for (int c = 0; c < CHANNELS; c++) begin
      line_ready_mode[c] = 0;
    end
    wait_tags_started();
    quiet = 0;
    last_count = line_sequence;
    while (quiet < 150) begin
      core_wait(1);
      if (line_sequence != last_count) begin
        quiet = 0;
        last_count = line_sequence;
      end else begin
        quiet++;
      end
    end
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 0;
    end
    for (int tries = 0; tries < 2000; tries++) begin
      bit empty;
      empty = 1;
      for (int n = 0; n < LANES; n++) begin
        if (phy_pending[n].size() > 0) begin
          empty = 0;
        end
      end
      if (empty) begin
        break;
      end
      core_wait(1);
    end
    core_wait(40);
    fewest = 1 << 30;
    for (int c = 0; c < CHANNELS; c++) begin
      if (line_expected[c].size() < fewest) begin
        fewest = line_expected[c].size();
      end
    end
  endtask

  task automatic measure_drain(output int rate);
    int lowest;
    bit waiting;
    for (int c = 0; c < CHANNELS; c++) begin
      line_wait_cycles[c] = 0;
      line_moves[c] = 0;
      line_ready_mode[c] = 1;
    end
    measure_lines = 1;
    for (int tries = 0; tries < 2000; tries++) begin
      core_wait(1);
      waiting = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (line_expected[c].size() > 0) begin
          waiting = 1;
        end
      end
      if (!waiting) begin
        break;
      end
    end
    measure_lines = 0;
    lowest = 100;
    for (int c = 0; c < CHANNELS; c++) begin
      $display("  line %0d: %0d lines in %0d cycles with lines waiting", c, line_moves[c], line_wait_cycles[c]);
      if (line_wait_cycles[c] > 0 && int'((line_moves[c] * 100) / line_wait_cycles[c]) < lowest) begin
        lowest = int'((line_moves[c] * 100) / line_wait_cycles[c]);
      end
    end
    rate = lowest;
  endtask

  task automatic check_counters(logic [7:0] lanes);
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        read_expect(lane_register(n, 0), '1, 32'(expect_crc[n]), $sformatf("lane %0d CRC_ERRORS", n));
        read_expect(lane_register(n, 1), '1, 32'(expect_corrected[n]), $sformatf("lane %0d ECC_CORRECTED", n));
        read_expect(lane_register(n, 2), '1, 32'(expect_uncorrectable[n]), $sformatf("lane %0d ECC_UNCORRECTABLE", n));
        read_expect(lane_register(n, 3), '1, 32'(expect_unexpected[n]), $sformatf("lane %0d UNEXPECTED", n));
      end
    end
  endtask

  task automatic finish_traffic();
    bit busy;
    traffic(0, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      line_ready_mode[c] = 1;
    end
    for (int tries = 0; tries < 4000; tries++) begin
      core_wait(1);
      busy = 0;
      for (int n = 0; n < LANES; n++) begin
        if (phy_pending[n].size() > 0 || write_half_pending[n] || wr_valid[n]) begin
          busy = 1;
        end
        foreach (write_expected[n][k]) begin
          if (write_expected[n][k].epoch == write_epoch[n]) begin
            busy = 1;
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (line_expected[c].size() > 0) begin
          busy = 1;
        end
      end
      if (!busy) begin
        break;
      end
    end
    core_wait(50);
    for (int n = 0; n < LANES; n++) begin
      foreach (write_expected[n][k]) begin
        if (write_expected[n][k].epoch == write_epoch[n]) begin
          fail($sformatf("lane %0d: %0d accepted writes never reached DFI", n, write_expected[n].size() - k));
          break;
        end
      end
      if (phy_pending[n].size() > 0) begin
        fail($sformatf("lane %0d: PHY still holds %0d reads", n, phy_pending[n].size()));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (line_expected[c].size() > 0) begin
        fail($sformatf("line %0d: %0d lines never released, first %s", c, line_expected[c].size(),
                       line_text(line_expected[c][0])));
      end
    end
  endtask

  // Core reset: the PHY keeps the reads it owes and returns them once the reset is over
  task automatic pulse_core_reset(int cycles, bit cut_lane_access);
    logic [31:0] data;
    logic [1:0] response;
    for (int n = 0; n < LANES; n++) begin
      phy_hold[n] = 1;
    end
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    if (cut_lane_access) begin
      // taken before the cfg side sees the reset, answered after
      axil_read(lane_register(3, 0), data, response);
      if (response !== SLVERR || data !== 32'h0) begin
        fail($sformatf("lane register read cut by a core reset: response %b data %h, expected SLVERR and 0",
                       response, data));
      end
      axil_read(lane_register(6, 4), data, response);
      if (response !== SLVERR || data !== 32'h0) begin
        fail($sformatf("lane register read during a core reset: response %b data %h, expected SLVERR and 0",
                       response, data));
      end
      axil_write(lane_register(6, 4), 32'h40, response);
      if (response !== SLVERR) begin
        fail($sformatf("lane register write during a core reset: response %b, expected SLVERR", response));
      end
      // a switch asked for during the reset is ignored
      write_ok(12'h010, 32'h0000_4040);
    end
    while (core_reset_cycles < cycles) begin
      @(posedge core_clk);
    end
    core_rst_n <= 1'b1;

    // everything owed before the reset is now stale
    for (int n = 0; n < LANES; n++) begin
      write_epoch[n]++;
      foreach (phy_pending[n][k]) begin
        phy_pending[n][k].stale = 1;
      end
      expect_crc[n] = 0;
      expect_corrected[n] = 0;
      expect_uncorrectable[n] = 0;
      expect_unexpected[n] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      line_expected[c].delete();
    end
  endtask

  // Runs

  task automatic run_workload();
    int rate;
    int fewest;
    traffic(1, 1);
    wait_tags_started();
    core_wait(300);
    start_window();
    core_wait(700);
    // move every lane clock's phase against core_clk halfway through
    for (int n = 0; n < LANES; n++) begin
      hi_stretch[n] = 0.05 + 0.045 * n;
    end
    core_wait(700);
    measure_dfi = 0;
    rate = window_rate(1, 8'hFF);
    $display("FIGURE dfi_rate_pct %0d", rate);
    if (rate < 100) begin
      fail($sformatf("DFI moved %0d%% of a half-burst per lane clock, expected 100%%", rate));
    end

    fill_line_buffers(fewest);
    $display("  fewest lines held in a channel: %0d", fewest);
    if (fewest < 128) begin
      fail($sformatf("a channel held only %0d lines with its output stopped, expected 128", fewest));
    end
    measure_drain(rate);
    $display("FIGURE line_rate_pct %0d", rate);
    if (rate < 100) begin
      fail($sformatf("line outputs moved %0d%% of a line per cycle while lines waited, expected 100%%", rate));
    end
  endtask

  task automatic run_lane_lo();
    int rate;
    bit seen;
    switch_rate(8'hFF, 8'hFF, seen);
    read_expect(12'h00C, 32'hFFFFFFFF, 32'hFFFF00FF, "RATE_STATUS at lane_lo");
    traffic(1, 1);
    wait_tags_started();
    core_wait(300);
    start_window();
    core_wait(1200);
    measure_dfi = 0;
    rate = window_rate(1, 8'hFF);
    $display("lane_lo dfi_rate_pct %0d", rate);
    if (rate < 100) begin
      fail($sformatf("DFI at lane_lo moved %0d%% of a half-burst per lane clock, expected 100%%", rate));
    end
  endtask

  task automatic run_rate_switch();
    bit seen;
    int rate;
    traffic(1, 1);
    wait_tags_started();
    core_wait(200);
    switch_rate(8'h0F, 8'h0F, seen);
    if (!seen) begin
      fail("RATE_STATUS never showed the switch to lane_lo in progress");
    end
    core_wait(300);
    start_window();
    core_wait(300);
    measure_dfi = 0;
    rate = window_rate(0, 8'h0F);
    $display("  lanes 0-3 at lane_lo after the switch: %0d%%", rate);

    // both directions at once: lanes 0-3 back to lane_hi, lanes 4-7 to lane_lo
    switch_rate(8'hFF, 8'hF0, seen);
    core_wait(300);
    switch_rate(8'hF0, 8'h00, seen);
    core_wait(300);
    read_expect(12'h00C, 32'h00FFFFFF, 32'h00000000, "RATE_STATUS back at lane_hi");
  endtask

  // A RATE_STATUS read issued in the cfg cycle after the RATE_SWITCH response is taken must
  // show each switch that the write started, or show it already over at its target.
  task automatic status_after_switch(logic [7:0] lanes, logic [7:0] targets);
    logic [31:0] status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int response_cycles;
    int read_cycles_after;
    bit seen;
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        switch_requested[n] = 1;
      end
    end
    axil_write(12'h010, {16'h0, targets, lanes}, write_response);
    axil_read(12'h00C, status, read_response, 1);
    response_cycles = int'((write_response_at - write_taken_at) / 2.0);
    read_cycles_after = int'((read_taken_at - write_taken_at) / 2.0);
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("RATE_SWITCH write and RATE_STATUS read after it: responses %b and %b, expected OKAY",
                     write_response, read_response));
    end
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n] && !(status[8 + n] === 1'b1 ||
                        (status[n] === targets[n] && status[16 + n] === targets[n] && status[24 + n] === 1'b1))) begin
        fail($sformatf("lane %0d: RATE_STATUS %h read at H+%0d after RATE_SWITCH %h taken at H (response at H+%0d), bit %0d clear and the lane not yet at rate %b",
                       n, status, read_cycles_after, {16'h0, targets, lanes}, response_cycles, 8 + n, targets[n]));
      end
    end
    $display("  RATE_SWITCH %h: response at H+%0d, RATE_STATUS %h read at H+%0d", {16'h0, targets, lanes},
             response_cycles, status, read_cycles_after);
    finish_switch(lanes, targets, seen);
  endtask

  task automatic run_rate_status_poll();
    // idle lanes, quiet window passed
    core_wait(300);
    for (int n = 0; n < LANES; n++) begin
      status_after_switch(8'(1 << n), 8'(1 << n));
    end
    for (int n = 0; n < LANES; n++) begin
      status_after_switch(8'(1 << n), 8'h00);
    end
    status_after_switch(8'hFF, 8'hFF);
    status_after_switch(8'hFF, 8'h00);
    read_expect(12'h00C, '1, 32'hFF00_0000, "RATE_STATUS after the switches");
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit seen;
    longint stale;
    switch_rate(8'hAA, 8'hAA, seen);
    traffic(1, 1);
    wait_tags_started();
    core_wait(400);

    // lane 0 starts a switch that cannot drain while its reads are held, and the reset ends it
    phy_hold[0] = 1;
    switch_requested[0] = 1;
    write_ok(12'h010, 32'h0000_0101);
    core_wait(20);
    read_expect(12'h00C, 32'h0000_0100, 32'h0000_0100, "RATE_STATUS with lane 0 switching");

    // lines wait at every output when the reset comes
    for (int c = 0; c < CHANNELS; c++) begin
      line_ready_mode[c] = 0;
    end
    core_wait(20);
    tag_cap = 64;
    pulse_core_reset(16, 1);
    core_reset_release = $realtime;
    for (int c = 0; c < CHANNELS; c++) begin
      line_ready_mode[c] = 1;
    end

    // The PHY returns the stale reads as soon as each lane's link is up again (its write port
    // opens), so that they meet the quiet window and all of them are counted.
    fork
      begin
        for (int tries = 0; tries < 2000; tries++) begin
          @(posedge core_clk);
          for (int n = 0; n < LANES; n++) begin
            if (wr_ready[n] === 1'b1) begin
              phy_hold[n] = 0;
            end
          end
        end
      end
    join_none

    // First cycle after the reset: writes and tags are still offered on every lane, and a lane
    // register read is refused at once, since the register bus is not up yet.
    for (int n = 0; n < LANES; n++) begin
      watch_first_cycle(n);
    end
    axil_read(lane_register(0, 5), data, response, cfg_clk === 1'b0);
    if (response !== SLVERR || data !== 32'h0 || read_cycles != LOCAL_CYCLES) begin
      fail($sformatf("lane register read right after a core reset: response %b data %h after %0d cycles, expected SLVERR and 0 after %0d",
                     response, data, read_cycles, LOCAL_CYCLES));
    end
    tag_cap = 16;
    read_expect(12'h00C, 32'h000000FF, 32'h000000AA, "RATE_STATUS right after a core reset");
    core_wait(360);
    switch_requested[0] = 0;
    core_wait(1200);
    for (int n = 0; n < LANES; n++) begin
      watch_first[n] = 0;
      if (first_write_wait[n] < 0.0 || first_tag_wait[n] < 0.0) begin
        fail($sformatf("lane %0d: the write or tag offered from the first cycle after the core reset was never taken", n));
      end
    end
    $display("  lane 0: first write taken %0.1f ns, first tag %0.1f ns after the core reset",
             first_write_wait[0], first_tag_wait[0]);
    for (int n = 0; n < LANES; n++) begin
      if (lane_rate_lo[n] !== rate_expected[n]) begin
        fail($sformatf("lane %0d rate_lo %b after a core reset, expected %b", n, lane_rate_lo[n], rate_expected[n]));
      end
    end
    finish_traffic();
    stale = 0;
    for (int n = 0; n < LANES; n++) begin
      stale += expect_unexpected[n];
    end
    $display("  stale read bursts after the core reset: %0d", stale);
    for (int n = 0; n < LANES; n++) begin
      $display("  lane %0d: stale bursts from %0.1f to %0.1f ns after the core reset, first new tag at %0.1f ns",
               n, stale_first[n], stale_last[n], first_tag_after_reset[n]);
    end
    if (stale == 0) begin
      fail("no read was outstanding at the core reset, so the run proved nothing");
    end
    check_counters(8'hFF);
    read_expect(12'h004, '1, irq_expected, "IRQ_STATUS after a core reset");
    read_expect(12'h00C, '1, 32'hFF0000AA | 32'h00AA0000, "RATE_STATUS after a core reset");
    run_switch_reset_race();
    run_quiet_window_reset();
  endtask

  // true when no edge of the lane's clock falls within 0.1 ns of the time given
  function automatic bit edge_clear(int lane, real at);
    real period;
    real since;
    period = lane_period(lane);
    since = at - last_phy_rise[lane];
    since = since - period * $floor(since / period);
    return since > 0.1 && period - since > 0.1;
  endfunction

  // Every lane is asked to change rate while stale reads keep its read pipeline busy, and a
  // core reset ends the switches. The lane's core side drops the request at the reset's third
  // core edge, and the lane side can act on it for two more lane edges through its
  // synchronizer. Each judged lane's pipeline empties just after that, so no rate may move.
  task automatic run_switch_reset_race();
    logic [7:0] rates;
    int lead;
    int judged;
    for (int n = 0; n < LANES; n++) begin
      rates[n] = lane_rate_lo[n];
      race_half[n] = 0;
      race_judged[n] = 0;
      rate_moves[n] = 0;
      race_active[n] = 1;
    end
    race_core_edge = 0.0;
    core_wait(10);
    for (int n = 0; n < LANES; n++) begin
      switch_requested[n] = 1;
      irq_expected[4 * n + 3] = 1'b1;
    end
    write_ok(12'h010, {16'h0, ~rates, 8'hFF});
    core_wait(20);
    read_expect(12'h00C, 32'h0000_FFFF, {16'h0, 8'hFF, rates}, "RATE_STATUS with every switch held by reads");

    // the reset's third edge clear of lane 0's clock edges
    @(posedge core_clk);
    lead = 12;
    while (!edge_clear(0, $realtime + lead + 3.0) && lead < 40) begin
      lead++;
    end
    judged = 0;
    for (int n = 0; n < LANES; n++) begin
      race_judged[n] = edge_clear(n, $realtime + lead + 3.0);
      judged += race_judged[n];
    end
    race_core_edge = $realtime + lead + 3.0;

    // The pin falls a quarter cycle after a core edge, away from any sampling edge
    core_wait(lead);
    for (int n = 0; n < LANES; n++) begin
      phy_hold[n] = 1;
    end
    #0.25;
    core_rst_n = 1'b0;
    core_wait(16);
    #0.25;
    core_rst_n = 1'b1;
    core_reset_release = $realtime;
    for (int n = 0; n < LANES; n++) begin
      write_epoch[n]++;
      expect_crc[n] = 0;
      expect_corrected[n] = 0;
      expect_uncorrectable[n] = 0;
      expect_unexpected[n] = 0;
    end

    wait_link_up();
    for (int n = 0; n < LANES; n++) begin
      race_active[n] = 0;
      phy_hold[n] = 0;
    end
    core_wait(50);
    for (int n = 0; n < LANES; n++) begin
      switch_requested[n] = 0;
      if (rate_moves[n] != 0 || lane_rate_lo[n] !== rates[n]) begin
        fail($sformatf("lane %0d: rate_lo moved %0d times to %b, although a core reset ended the switch (reads ended %0s)",
                       n, rate_moves[n], lane_rate_lo[n], race_judged[n] ? "at the reset" : "after the reset"));
      end
    end
    read_expect(12'h00C, 32'h0000_FFFF, {16'h0, 8'h00, rates}, "RATE_STATUS after a core reset ended the switches");
    race_core_edge = 0.0;
    $display("  switch held by reads and ended by a core reset: %0d lanes with reads ending at the reset", judged);
  endtask

  // A core reset returns every lane's QUIET_WINDOW to 256, also when the last lane register
  // access before it was a write to QUIET_WINDOW. The write to lane 7 passes every channel's
  // request stage, so each lane's register input still holds that write through the reset.
  task automatic run_quiet_window_reset();
    for (int n = 0; n < LANES; n++) begin
      write_ok(lane_register(n, 4), 32'h0000_0120 + 32'(n));
    end
    for (int n = 0; n < LANES; n++) begin
      read_expect(lane_register(n, 4), '1, 32'h0000_0120 + 32'(n), $sformatf("lane %0d QUIET_WINDOW before a core reset", n));
    end
    write_ok(lane_register(7, 4), 32'h0000_0140);
    core_wait(10);
    @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b0;
    core_wait(16);
    #0.25;
    core_rst_n = 1'b1;
    core_reset_release = $realtime;
    for (int n = 0; n < LANES; n++) begin
      write_epoch[n]++;
      foreach (phy_pending[n][k]) begin
        phy_pending[n][k].stale = 1;
      end
      expect_crc[n] = 0;
      expect_corrected[n] = 0;
      expect_uncorrectable[n] = 0;
      expect_unexpected[n] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      line_expected[c].delete();
    end
    wait_link_up();
    for (int n = 0; n < LANES; n++) begin
      read_expect(lane_register(n, 4), '1, 32'd256,
                  $sformatf("lane %0d QUIET_WINDOW after a core reset that followed a write to it", n));
    end
    $display("  QUIET_WINDOW of every lane back at 256 after a core reset that followed a write to lane 7's");
  endtask

  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [1:0] response;
    bit seen;
    int writes_before;
    int lines_before;
    switch_rate(8'hF0, 8'hF0, seen);
    write_ok(12'h008, 32'hFFFFFFFF);
    inject_single = 10;
    inject_double = 5;
    inject_crc = 5;
    traffic(1, 1);
    wait_tags_started();
    core_wait(300);
    inject_single = 0;
    inject_double = 0;
    inject_crc = 0;
    core_wait(200);
    if (irq !== 1'b1) begin
      fail("irq low with events enabled and pending");
    end
    read_expect(12'h004, '1, irq_expected, "IRQ_STATUS before the cfg reset");

    // a lane register read taken just before the cfg reset is dropped, and its late
    // response must not answer the first read after the reset
    write_ok(lane_register(4, 4), 32'h77);
    @(negedge cfg_clk);
    axil_arvalid = 1'b1;
    axil_araddr = lane_register(4, 4);
    axil_rready = 1'b1;
    do begin
      @(negedge cfg_clk);
    end while (seen_arready !== 1'b1);
    axil_arvalid = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    axil_rready = 1'b0;
    cfg_rst_n = 1'b1;
    irq_expected = '0;
    // first cycle after the reset
    axil_read(12'h000, data, response, 1);
    if (response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("ID right after a cfg reset: %h response %b", data, response));
    end
    read_expect(12'h008, '1, 32'h0, "IRQ_ENABLE after a cfg reset");
    read_expect(12'h004, '1, 32'h0, "IRQ_STATUS after a cfg reset");
    if (irq !== 1'b0) begin
      fail("irq high after a cfg reset");
    end
    read_expect(12'h00C, '1, 32'hFFF0_00F0, "RATE_STATUS after a cfg reset");
    read_expect(lane_register(1, 4), '1, 32'd256, "lane 1 QUIET_WINDOW after a cfg reset");
    write_ok(lane_register(4, 4), 32'd256);

    // A write offered while the block is in reset is not taken, and its valids stay high
    // into the first cycle after the reset, where it is taken. Traffic goes on meanwhile.
    writes_before = 0;
    lines_before = 0;
    for (int n = 0; n < LANES; n++) begin
      writes_before += writes_checked[n];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      lines_before += lines_checked[c];
    end
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    fork
      axil_write(12'h008, 32'h0000_0F00, response);
      begin
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    if (response !== OKAY || write_cycles != LOCAL_CYCLES) begin
      fail($sformatf("IRQ_ENABLE write offered during a cfg reset: response %b after %0d cycles", response,
                     write_cycles));
    end
    read_expect(12'h008, '1, 32'h0000_0F00, "IRQ_ENABLE written by an access offered during a cfg reset");
    write_ok(12'h008, 32'h0);
    for (int n = 0; n < LANES; n++) begin
      writes_before -= writes_checked[n];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      lines_before -= lines_checked[c];
    end
    if (writes_before >= 0 || lines_before >= 0) begin
      fail("writes or lines stopped during a cfg reset");
    end
    core_wait(600);
    finish_traffic();
    check_counters(8'hFF);
  endtask

  // Each lane's reset alone, in mid-traffic, one lane after the other. Writes and tags stay
  // offered on every lane, so the reset lane's valids are high in the first cycle after its
  // pin rises, and its register window is read in the first cfg cycle after.
  task automatic reset_each_lane();
    logic [31:0] data;
    logic [1:0] response;
    int writes_before [LANES];
    real window_ns;
    for (int n = 0; n < LANES; n++) begin
      for (int tries = 0; tries < 300 && (phy_pending[n].size() == 0 || wr_valid[n] !== 1'b1); tries++) begin
        core_wait(1);
      end
      if (phy_pending[n].size() == 0) begin
        fail($sformatf("lane %0d had no read outstanding at its reset", n));
      end
      for (int m = 0; m < LANES; m++) begin
        writes_before[m] = writes_checked[m];
      end

      // A line whose last half-burst arrived shortly before the reset may still be inside the
      // lane, and then its tag is outstanding and the line comes back poisoned.
      #(0.05 + 0.001 * rand_below(900));
      lane_rst_n[n] = 1'b0;
      foreach (line_expected[n / 2][k]) begin
        if (line_expected[n / 2][k].lane == n && line_expected[n / 2][k].halves_sent == 4 &&
            line_expected[n / 2][k].completed_at > $realtime - 12.0) begin
          line_expected[n / 2][k].may_poison = 1;
        end
      end
      core_wait(20);
      for (int m = 0; m < LANES; m++) begin
        if (m != n && writes_checked[m] == writes_before[m]) begin
          fail($sformatf("lane %0d wrote nothing while lane %0d alone was in reset", m, n));
        end
      end
      if (wr_ready[n] !== 1'b0 || tag_ready[n] !== 1'b0 || dfi_wrdata_en[n] !== 1'b0) begin
        fail($sformatf("lane %0d: a port still open at the end of its reset", n));
      end

      // a start for a lane whose link is down is ignored
      write_ok(12'h010, 32'h0000_0101 << n);
      read_expect(12'h00C, 32'h0101_0101 << n, 32'h0, $sformatf("RATE_STATUS after a start for lane %0d in reset", n));

      #(0.05 + 0.001 * rand_below(900));
      lane_rst_n[n] = 1'b1;
      write_epoch[n]++;
      rate_expected[n] = 1'b0;
      watch_first_cycle(n);
      axil_read(lane_register(n, 5), data, response, 1);
      if (response !== OKAY || read_cycles != LANE_CYCLES + n / 2 || data[0] !== 1'b0) begin
        fail($sformatf("lane %0d STATUS read in the first cfg cycle after its reset: %h response %b after %0d cycles",
                       n, data, response, read_cycles));
      end
      core_wait(30);
    end

    // The first tag waits for the quiet window, counted after the reset handshake and seen at
    // the port through two synchronizer stages and two registers, for which we allow 100 ns.
    window_ns = 256.0 * HI_PERIOD;
    core_wait(360);
    for (int n = 0; n < LANES; n++) begin
      watch_first[n] = 0;
      $display("  lane %0d reset alone: ports closed %0d edges after the pin fell; first write taken %0.1f ns, first tag %0.1f ns after release",
               n, last_ready_fall[n], first_write_wait[n], first_tag_wait[n]);
      if (first_write_wait[n] < 0.0 || first_write_wait[n] > 40.0) begin
        fail($sformatf("lane %0d: the write offered from the first cycle after its reset taken after %0.1f ns",
                       n, first_write_wait[n]));
      end
      if (first_tag_wait[n] < window_ns || first_tag_wait[n] > window_ns + 100.0) begin
        fail($sformatf("lane %0d: the tag offered from the first cycle after its reset taken after %0.1f ns, expected %0.1f to %0.1f",
                       n, first_tag_wait[n], window_ns, window_ns + 100.0));
      end
    end
    $display("  slowest close of the ports after a lane reset pin fell: %0d core edges", worst_ready_fall);
  endtask

  task automatic run_reset_lane();
    logic [31:0] data;
    logic [1:0] response;
    bit seen;
    int rate;
    switch_rate(8'hA0, 8'hA0, seen);
    traffic(1, 1);
    wait_tags_started();
    core_wait(300);

    // stop lanes 2 and 5 between the two bursts of a line, then reset them
    phy_paused_mid_line[2] = 0;
    phy_paused_mid_line[5] = 0;
    phy_hold_after_first[2] = 1;
    phy_hold_after_first[5] = 1;
    for (int tries = 0; tries < 500 && !(phy_paused_mid_line[2] && phy_paused_mid_line[5]); tries++) begin
      core_wait(1);
    end
    if (!(phy_paused_mid_line[2] && phy_paused_mid_line[5])) begin
      fail("PHY of lane 2 or 5 never stopped inside a line");
    end
    tag_enable[2] = 0;
    tag_enable[5] = 0;
    switch_requested[2] = 1;
    write_ok(12'h010, 32'h0000_0404);
    core_wait(30);
    read_expect(12'h00C, 32'h0000_0400, 32'h0000_0400, "RATE_STATUS with lane 2 switching");
    lane_rst_n[2] = 1'b0;
    lane_rst_n[5] = 1'b0;
    core_wait(30);
    if (lane_rate_lo[5] !== 1'b0) begin
      fail($sformatf("lane 5 rate_lo %b during its reset, expected lane_hi", lane_rate_lo[5]));
    end
    @(posedge core_clk);
    lane_rst_n[2] = 1'b1;
    lane_rst_n[5] = 1'b1;
    write_epoch[2]++;
    write_epoch[5]++;
    rate_expected[5] = 1'b0;
    tag_enable[2] = 1;
    tag_enable[5] = 1;
    // first cycle after the reset
    axil_read(lane_register(2, 5), data, response);
    if (response !== OKAY) begin
      fail($sformatf("lane 2 STATUS right after its reset: response %b", response));
    end
    core_wait(600);
    read_expect(12'h00C, 32'hFFFFFFFF, 32'hFF80_0080, "RATE_STATUS after lane resets");
    switch_requested[2] = 0;

    // the restored credits must carry full write rate again
    start_window();
    core_wait(600);
    measure_dfi = 0;
    rate = window_rate(0, 8'h24);
    $display("  write rate of the reset lanes: %0d%%", rate);
    if (rate < 100) begin
      fail($sformatf("lanes 2 and 5 write at %0d%% after their reset, expected 100%%", rate));
    end
    reset_each_lane();
    read_expect(12'h00C, 32'hFFFFFFFF, 32'hFF00_0000, "RATE_STATUS after each lane's reset");
    finish_traffic();
    $display("  poisoned lines checked: %0d", poisoned_checked);
    if (poisoned_checked < 2) begin
      fail("the lane resets left no poisoned line to check");
    end
  endtask

  // Lane reset inside a run of back-to-back read bursts

  real cut_release_phase [LANES];
  int cut_lanes_done;
  bit cut_request [LANES];
  int cut_step;

  // The pin falls a set fraction of a lane cycle after a burst starts on DFI, and the PHY goes on
  // with every read it owes, back to back through the reset and past its release.
  task automatic cut_read_run(int lane, int step);
    line_item line;
    real burst_start;
    bit found;
    found = 0;
    for (int tries = 0; tries < 2000 && !found; tries++) begin
      @(negedge phy_clk[lane]);
      #0.01;
      found = phy_current[lane] != null && phy_pending[lane].size() >= 8 &&
              $realtime - burst_start_time[lane] < 0.02;
    end
    if (!found) begin
      fail($sformatf("lane %0d: no run of read bursts to cut", lane));
      cut_lanes_done++;
      return;
    end
    burst_start = burst_start_time[lane];
    #(0.09 + step * HI_PERIOD / 8.0);
    lane_rst_n[lane] = 1'b0;
    foreach (line_expected[lane / 2][k]) begin
      if (line_expected[lane / 2][k].lane == lane && line_expected[lane / 2][k].halves_sent == 4 &&
          line_expected[lane / 2][k].completed_at > $realtime - 12.0) begin
        line_expected[lane / 2][k].may_poison = 1;
      end
    end

    // every read still owed, from the half after the one on the pins now
    while (phy_pending[lane].size() > 0) begin
      line = phy_pending[lane].pop_front();
      line.poisoned = 1;
      for (int h = line.halves_sent; h < 4; h++) begin
        stream_halves[lane].push_back(line.bursts[h / 2].halves[h % 2]);
      end
    end
    phy_current[lane] = null;
    while (stream_halves[lane].size() < 64) begin
      read_burst extra;
      extra = make_burst(1);
      stream_halves[lane].push_back(extra.halves[0]);
      stream_halves[lane].push_back(extra.halves[1]);
    end

    stream_release[lane] = 0;
    stream_after_release[lane] = 0;
    #18.1;
    lane_rst_n[lane] = 1'b1;
    write_epoch[lane]++;
    rate_expected[lane] = 1'b0;
    cut_release_phase[lane] = ($realtime - burst_start) / HI_PERIOD;
    cut_release_phase[lane] -= 2.0 * $floor(cut_release_phase[lane] / 2.0);
    wait (stream_halves[lane].size() == 0);
    stream_release[lane] = 0;
    cut_lanes_done++;
  endtask

  // Clean reads at a DRAM latency of 60 lane cycles, and eight lane resets on every lane, each
  // released an eighth of a lane cycle later against the bursts. A half left alone by the reset
  // must not pair with the next burst's first half, so no CRC or ECC event may follow. The rest
  // of the cut run is dropped uncounted, or paired as sent and counted as unexpected.
  task automatic run_reset_lane_stream();
    logic [31:0] counts [4];
    logic [31:0] status;
    int whole_bursts;
    for (int n = 0; n < LANES; n++) begin
      read_latency_ns[n] = 60.0 * HI_PERIOD;
    end
    tag_cap = 24;
    write_ok(12'h008, 32'h7777_7777);
    traffic(0, 1);
    wait_tags_started();
    irq_seen_high = 0;

    for (int step = 0; step < 8; step++) begin
      cut_lanes_done = 0;
      cut_step = step;
      for (int n = 0; n < LANES; n++) begin
        cut_request[n] = 1;
      end
      wait (cut_lanes_done == LANES);
      core_wait(60);

      read_ok(12'h004, status);
      for (int n = 0; n < LANES; n++) begin
        for (int a = 0; a < 4; a++) begin
          read_ok(lane_register(n, a), counts[a]);
        end
        whole_bursts = stream_after_release[n] / 2;
        $display("  lane %0d reset %0d: released %0.3f lane cycles after half 0, %0d halves after release, CRC %0d, corrected %0d, uncorrectable %0d, unexpected %0d",
                 n, step, cut_release_phase[n], stream_after_release[n], counts[0], counts[1], counts[2], counts[3]);
        if (counts[0] != 0 || counts[1] != 0 || counts[2] != 0 || status[4 * n +: 3] != 3'b000) begin
          fail($sformatf("lane %0d reset %0d, released %0.3f lane cycles after half 0 of a burst: CRC_ERRORS %0d, ECC_CORRECTED %0d, ECC_UNCORRECTABLE %0d, events %b, on clean data",
                         n, step, cut_release_phase[n], counts[0], counts[1], counts[2], status[4 * n +: 3]));
        end
        if (counts[3] > whole_bursts) begin
          fail($sformatf("lane %0d reset %0d: UNEXPECTED %0d, but only %0d whole bursts arrived after the release",
                         n, step, counts[3], whole_bursts));
        end
        for (int a = 0; a < 4; a++) begin
          if (counts[a] != 0) begin
            write_ok(lane_register(n, a), 32'h0);
          end
        end
      end
      write_ok(12'h004, '1);
      if (irq_seen_high) begin
        fail($sformatf("irq rose with only CRC and ECC events enabled, around lane reset %0d", step));
        irq_seen_high = 0;
      end
    end
    write_ok(12'h008, 32'h0);
    write_ok(12'h004, '1);
  endtask

  // one process a lane, since a fork in a loop does not keep the lane index in Verilator
  for (genvar n = 0; n < LANES; n++) begin : g_cut
    initial begin
      cut_request[n] = 0;
      forever begin
        wait (cut_request[n]);
        cut_read_run(n, cut_step);
        cut_request[n] = 0;
      end
    end
  end

  // Lane reset near a rate flip

  // Every lane switches, and each lane's reset pin falls a set time after the RATE_SWITCH
  // handshake. The write and tag ports must be closed from the ninth core edge after the fall.
  task automatic flip_reset_trial(logic [7:0] targets, real delay, inout int late, inout int trials);
    real taken;
    real fell_at;
    int edges;
    int wr_open [LANES];
    int tag_open [LANES];
    real flipped_at;
    bit ready;
    for (int n = 0; n < LANES; n++) begin
      switch_requested[n] = 1;
      wr_open[n] = 0;
      tag_open[n] = 0;
    end
    write_ok(12'h010, {16'h0, targets, 8'hFF});
    taken = write_taken_at;

    // 1 ps late, so that the fall never meets a core_clk edge
    #(taken + delay + 0.001 - $realtime);
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b0;
    end
    fell_at = $realtime;

    // a ready launched by edge k is read at the falling edge after it
    edges = 0;
    while (edges < 20) begin
      @(posedge core_clk);
      if ($realtime <= fell_at) begin
        continue;
      end
      edges++;
      @(negedge core_clk);
      for (int n = 0; n < LANES; n++) begin
        if (edges >= LANE_RESET_READY_EDGES && (wr_ready[n] !== 1'b0 || tag_ready[n] !== 1'b0) &&
            wr_open[n] < LANE_RESET_READY_EDGES && tag_open[n] < LANE_RESET_READY_EDGES) begin
          late++;
          flipped_at = targets[n] ? rate_rose_at[n] : rate_fell_at[n];
          fail($sformatf("lane %0d: wr%0d_ready %b and tag%0d_ready %b after core edge %0d from lane%0d_rst_n falling %0.1f ns after the RATE_SWITCH handshake (rate_lo to %b %0s), expected both low from edge %0d",
                         n, n, wr_ready[n], n, tag_ready[n], edges, n, delay, targets[n],
                         flipped_at > taken ? $sformatf("%0.3f ns after it", flipped_at - taken) : "not yet",
                         LANE_RESET_READY_EDGES));
        end
        if (wr_ready[n] !== 1'b0) begin
          wr_open[n] = edges;
        end
        if (tag_ready[n] !== 1'b0) begin
          tag_open[n] = edges;
        end
      end
    end
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b1;
      write_epoch[n]++;
      rate_expected[n] = 1'b0;
      trials++;
      if (wr_open[n] >= LANE_RESET_READY_EDGES || tag_open[n] >= LANE_RESET_READY_EDGES) begin
        $display("  lane %0d, pin low at %0.3f ns: wr%0d_ready last high after edge %0d, tag%0d_ready after edge %0d",
                 n, fell_at, n, wr_open[n], n, tag_open[n]);
      end
    end

    // the lane comes back on lane_hi, with its quiet window passed
    for (int tries = 0; tries < 1000; tries++) begin
      ready = 1;
      for (int n = 0; n < LANES; n++) begin
        if (wr_ready[n] !== 1'b1 || tag_ready[n] !== 1'b1) begin
          ready = 0;
        end
      end
      if (ready) begin
        break;
      end
      core_wait(1);
    end
    if (!ready) begin
      fail("the ports did not reopen after a lane reset near a rate flip");
    end
    read_expect(12'h00C, '1, 32'hFF00_0000, $sformatf("RATE_STATUS after lane resets %0.1f ns after a switch to %02h",
                                                     delay, targets));
    for (int n = 0; n < LANES; n++) begin
      switch_requested[n] = 0;
    end
  endtask

  // Lane clocks, acknowledgements and read latency back at their defaults after a sequence
  task automatic settle_after_flips();
    for (int n = 0; n < LANES; n++) begin
      ack_delay_ns[n] = 20.0 + 3.0 * n;
      hi_stretch[n] = 0.0;
      lo_stretch[n] = 0.0;
    end
    core_wait(300);
  endtask

  task automatic settle_after_stream();
    tag_cap = 16;
    for (int n = 0; n < LANES; n++) begin
      read_latency_ns[n] = 20.0;
      for (int a = 0; a < 4; a++) begin
        write_ok(lane_register(n, a), 32'h0);
      end
      expect_crc[n] = 0;
      expect_corrected[n] = 0;
      expect_uncorrectable[n] = 0;
      expect_unexpected[n] = 0;
    end
    core_wait(300);
  endtask

  task automatic run_reset_lane_flip();
    int late;
    int trials;
    bit seen;
    late = 0;
    trials = 0;
    for (int n = 0; n < LANES; n++) begin
      ack_delay_ns[n] = 0.0;
    end
    core_wait(300);
    for (int round = 0; round < 3; round++) begin
      // move every lane clock against core_clk between rounds
      for (int n = 0; n < LANES; n++) begin
        hi_stretch[n] = 0.13 * round + 0.05 * n;
        lo_stretch[n] = 0.17 * round + 0.07 * n;
      end
      core_wait(4);
      for (int step = 0; step < 6; step++) begin
        flip_reset_trial(8'hFF, 14.0 + 0.5 * step, late, trials);
      end
      for (int step = 0; step < 6; step++) begin
        switch_rate(8'hFF, 8'hFF, seen);
        flip_reset_trial(8'h00, 14.0 + 0.5 * step, late, trials);
      end
    end
    $display("  lane resets near a rate flip: ports open at or past core edge %0d in %0d of %0d trials",
             LANE_RESET_READY_EDGES, late, trials);
  endtask

  task automatic run_errors();
    logic [31:0] status;
    bit any_crc;
    bit any_corrected;
    bit any_uncorrectable;
    write_ok(12'h008, 32'hFFFFFFFF);
    inject_single = 12;
    inject_double = 6;
    inject_crc = 6;
    inject_link = 6;
    inject_crc_both = 4;
    traffic(1, 1);
    wait_tags_started();
    core_wait(1000);
    inject_single = 0;
    inject_double = 0;
    inject_crc = 0;
    inject_link = 0;
    inject_crc_both = 0;

    // unexpected bursts once every lane is idle
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 0;
    end
    for (int tries = 0; tries < 2000; tries++) begin
      bit idle;
      idle = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (line_expected[c].size() > 0) begin
          idle = 0;
        end
      end
      if (idle) begin
        break;
      end
      core_wait(1);
    end
    core_wait(20);
    for (int n = 0; n < LANES; n++) begin
      for (int k = 0; k <= n % 3; k++) begin
        read_burst extra;
        extra = make_burst(1);
        phy_extra[n].push_back(extra);
      end
    end
    core_wait(200);
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 1;
    end
    core_wait(300);
    finish_traffic();

    any_crc = 0;
    any_corrected = 0;
    any_uncorrectable = 0;
    for (int n = 0; n < LANES; n++) begin
      any_crc |= expect_crc[n] > 0;
      any_corrected |= expect_corrected[n] > 0;
      any_uncorrectable |= expect_uncorrectable[n] > 0;
    end
    for (int n = 0; n < LANES; n++) begin
      $display("  lane %0d expects %0d CRC, %0d corrected, %0d uncorrectable, %0d unexpected", n, expect_crc[n],
               expect_corrected[n], expect_uncorrectable[n], expect_unexpected[n]);
    end
    if (!(any_crc && any_corrected && any_uncorrectable)) begin
      fail("error injection did not reach every counter");
    end
    check_counters(8'hFF);
    if (!irq_seen_high) begin
      fail("irq never rose with every event enabled");
    end
    read_ok(12'h004, status);
    if (status !== irq_expected) begin
      fail($sformatf("IRQ_STATUS %h, expected %h", status, irq_expected));
    end
    write_ok(12'h004, status);
    read_expect(12'h004, '1, 32'h0, "IRQ_STATUS after clearing");
    core_wait(4);
    if (irq !== 1'b0) begin
      fail("irq still high after IRQ_STATUS was cleared");
    end

    // counters clear on write
    write_ok(lane_register(3, 0), 32'h0);
    write_ok(lane_register(3, 1), 32'h0);
    write_ok(lane_register(3, 2), 32'h0);
    write_ok(lane_register(3, 3), 32'h0);
    expect_crc[3] = 0;
    expect_corrected[3] = 0;
    expect_uncorrectable[3] = 0;
    expect_unexpected[3] = 0;
    check_counters(8'h08);
    requests_meeting_events();

    // Every counter of every lane past 256, with bursts that have no tag. Each counter is read
    // while its second byte holds 1, since a fault in that byte's adder can give back the right
    // value at 512 and again at every second carry after it.
    push_unexpected(300, INJECT_SINGLE);
    check_second_byte(0, 1, 0, 1);
    check_counters(8'hFF);

    // CRC_ERRORS cleared first, so that 150 bursts with both CRC fields wrong bring it to 300
    for (int n = 0; n < LANES; n++) begin
      write_ok(lane_register(n, 0), 32'h0);
      expect_crc[n] = 0;
    end
    push_unexpected(300, INJECT_DOUBLE);
    push_unexpected(150, INJECT_CRC_BOTH);
    check_second_byte(1, 0, 1, 0);
    check_counters(8'hFF);
  endtask

  task automatic push_unexpected(int count, inject_t inject);
    for (int n = 0; n < LANES; n++) begin
      for (int k = 0; k < count; k++) begin
        read_burst burst;
        payload_t payload;
        int where_a;
        payload = rand_payload();
        where_a = rand_below(CODEWORD_BITS);
        burst = new(payload, inject, where_a, (where_a + 1 + rand_below(CODEWORD_BITS - 1)) % CODEWORD_BITS,
                    rand_below(2));
        phy_extra[n].push_back(burst);
      end
    end
    for (int tries = 0; tries < 2000; tries++) begin
      bit sent;
      sent = 1;
      for (int n = 0; n < LANES; n++) begin
        if (phy_extra[n].size() > 0) begin
          sent = 0;
        end
      end
      if (sent) begin
        break;
      end
      core_wait(1);
    end
    core_wait(40);
  endtask

  // the counters named must hold 256 to 511 on every lane before they are read
  task automatic check_second_byte(bit crc, bit corrected, bit uncorrectable, bit unexpected);
    for (int n = 0; n < LANES; n++) begin
      if ((crc && expect_crc[n] / 256 != 1) || (corrected && expect_corrected[n] / 256 != 1) ||
          (uncorrectable && expect_uncorrectable[n] / 256 != 1) || (unexpected && expect_unexpected[n] / 256 != 1)) begin
        fail($sformatf("lane %0d counters expected at %0d, %0d, %0d and %0d, not all between 256 and 511 where needed",
                       n, expect_crc[n], expect_corrected[n], expect_uncorrectable[n], expect_unexpected[n]));
      end
    end
  endtask

  // Requests that meet an event in one cycle. A read returns the state before the event of its
  // own cycle, and a clear acts before that event, so a read and a clear issued at the same
  // offset from an event split it between them: exactly one of the two sees it. Each trial
  // starts on the same phase of the lane clock against cfg_clk, which repeats every 10 ns,
  // on the lane whose clock edges lie farthest from core_clk's.
  function automatic int quietest_lane();
    int best;
    real best_margin;
    real margin;
    best = 0;
    best_margin = -1.0;
    for (int n = 0; n < LANES; n++) begin
      margin = (hi_phase[n] - 0.5) * 6.0;
      margin = margin - $floor(margin);
      margin = (margin < 0.5 ? margin : 1.0 - margin) / 6.0;
      if (margin > best_margin) begin
        best_margin = margin;
        best = n;
      end
    end
    return best;
  endfunction

  // One trial: the access is offered a number of cfg cycles after the start, and the burst
  // is pushed to the PHY after a number of lane cycles
  task automatic event_trial(int lane, int access_delay, int event_delay, bit clear, logic [11:0] address,
                             logic [31:0] clear_value, output logic [31:0] result);
    read_burst burst;
    payload_t payload;
    logic [31:0] data;
    do begin
      @(negedge cfg_clk);
    end while (cfg_falls % 5 != 0);
    payload = rand_payload();
    burst = new(payload, INJECT_CRC_BOTH, 3, 5, 0);
    fork
      begin
        repeat (event_delay) @(posedge phy_clk[lane]);
        phy_extra[lane].push_back(burst);
      end
      begin
        repeat (access_delay) @(negedge cfg_clk);
        if (clear) begin
          write_ok(address, clear_value);
        end else begin
          read_ok(address, data);
        end
      end
    join
    core_wait(40);
    if (clear) begin
      read_ok(address, data);
    end
    result = data;
  endtask

  task automatic requests_meeting_events();
    int lane;
    logic [31:0] seen [12];
    logic [31:0] kept [12];
    logic [31:0] bit_mask;
    lane = quietest_lane();

    // CRC_ERRORS: a burst with both CRC fields wrong and no tag adds 2. The burst moves by
    // one lane cycle a trial, so that it reaches the counter in core cycles of either parity
    // against the access, which the register bus delivers on every second core cycle only.
    for (int k = 0; k < 12; k++) begin
      write_ok(lane_register(lane, 0), 32'h0);
      event_trial(lane, 2, k, 0, lane_register(lane, 0), 32'h0, seen[k]);
      write_ok(lane_register(lane, 0), 32'h0);
      event_trial(lane, 2, k, 1, lane_register(lane, 0), 32'h0, kept[k]);
    end
    for (int k = 0; k < 12; k++) begin
      $display("  lane %0d CRC_ERRORS, event %0d lane cycles after the start: read %0d, kept by a clear %0d",
               lane, k, seen[k], kept[k]);
      if (!((seen[k] == 0 && kept[k] == 2) || (seen[k] == 2 && kept[k] == 0))) begin
        fail($sformatf("lane %0d CRC_ERRORS with the event %0d lane cycles after the start: read %0d and a clear kept %0d, expected one of them 2",
                       lane, k, seen[k], kept[k]));
      end
    end
    if (seen[0] != 2 || seen[11] != 0) begin
      fail("the counter trials did not span the cycle in which the event is counted");
    end

    // IRQ_STATUS: the same bursts raise events 0 and 3 of the lane, and a W1C clears them
    bit_mask = 32'h9 << (4 * lane);
    for (int k = 0; k < 8; k++) begin
      write_ok(12'h004, '1);
      event_trial(lane, k, 0, 0, 12'h004, 32'h0, seen[k]);
      write_ok(12'h004, '1);
      event_trial(lane, k, 0, 1, 12'h004, bit_mask, kept[k]);
    end
    for (int k = 0; k < 8; k++) begin
      $display("  IRQ_STATUS, access %0d cfg cycles after lane %0d's event: read %h, left by a W1C %h",
               k, lane, seen[k], kept[k]);
      if (!((seen[k] == 0 && kept[k] == bit_mask) || (seen[k] == bit_mask && kept[k] == 0))) begin
        fail($sformatf("IRQ_STATUS %0d cfg cycles after lane %0d's event: read %h and a W1C left %h, expected one of them %h",
                       k, lane, seen[k], kept[k], bit_mask));
      end
    end
    if (seen[0] != 0 || seen[7] != bit_mask) begin
      fail("the IRQ_STATUS trials did not span the cycle in which the event is taken");
    end

    write_ok(12'h004, '1);
    irq_expected = '0;
    for (int a = 0; a < 4; a++) begin
      write_ok(lane_register(lane, a), 32'h0);
    end
    expect_crc[lane] = 0;
    expect_corrected[lane] = 0;
    expect_uncorrectable[lane] = 0;
    expect_unexpected[lane] = 0;
    check_counters(8'(1 << lane));
  endtask

  task automatic run_backpressure();
    int fewest;
    int rate;
    real window_ns;
    real release_time;
    real opened;
    traffic(0, 1);
    fill_line_buffers(fewest);
    $display("  fewest lines held in a channel: %0d", fewest);
    line_ready_percent = 40;
    for (int c = 0; c < CHANNELS; c++) begin
      line_ready_mode[c] = 2;
    end
    core_wait(200);
    for (int c = 0; c < CHANNELS; c++) begin
      line_ready_mode[c] = 1;
    end
    core_wait(4);
    measure_drain(rate);
    $display("backpressure line_rate_pct %0d", rate);
    if (rate < 100) begin
      fail($sformatf("with ready high the lines left at %0d%% of one a cycle, expected 100%%", rate));
    end

    // The longest window, 0xFFFF lane cycles, on lane 0 after its reset. The count stops
    // at all ones, which is where this window passes.
    traffic(0, 0);
    core_wait(50);

    // Meanwhile CRC_ERRORS of the other lanes goes past 65,536 on bursts with both CRC
    // fields wrong and no tag. It is read while its third byte holds 1, as in the errors run.
    for (int n = 1; n < LANES; n++) begin
      write_ok(lane_register(n, 0), 32'h0);
      expect_crc[n] = 0;
    end
    queue_crc_bursts(8'hFE, 32800);

    window_ns = 65535.0 * HI_PERIOD;
    write_ok(lane_register(0, 4), 32'h0000_FFFF);
    lane_rst_n[0] = 1'b0;
    core_wait(20);
    lane_rst_n[0] = 1'b1;
    write_epoch[0]++;
    release_time = $realtime;
    opened = -1.0;
    tag_enable[0] = 1;
    tag_budget[0] = 2;
    while (opened < 0.0 && $realtime - release_time < window_ns + 200.0) begin
      core_wait(1);
      if (tag_ready[0] === 1'b1) begin
        opened = $realtime - release_time;
      end
    end
    if (opened < window_ns || opened > window_ns + 100.0) begin
      fail($sformatf("lane 0 took tags %0.1f ns after its reset with QUIET_WINDOW 0xFFFF, expected %0.1f to %0.1f",
                     opened, window_ns, window_ns + 100.0));
    end
    $display("  lane 0 took tags %0.1f ns after its reset with a window of %0.1f ns", opened, window_ns);
    core_wait(100);
    write_ok(lane_register(0, 4), 32'd256);

    for (int tries = 0; tries < 100 && phy_extra[LANES - 1].size() > 0; tries++) begin
      core_wait(100);
    end
    core_wait(40);
    for (int n = 1; n < LANES; n++) begin
      if (expect_crc[n] / 65536 != 1) begin
        fail($sformatf("lane %0d CRC_ERRORS expected at %0d, not between 65,536 and 131,071", n, expect_crc[n]));
      end
    end
    $display("  lanes 1 to 7 read with CRC_ERRORS expected at %0d to %0d", expect_crc[1], expect_crc[LANES - 1]);
    check_counters(8'hFE);
  endtask

  // A few bursts reused, since building tens of thousands of them costs more than simulating them
  task automatic queue_crc_bursts(logic [7:0] lanes, int count);
    read_burst bursts [8];
    for (int k = 0; k < 8; k++) begin
      payload_t payload;
      payload = rand_payload();
      bursts[k] = new(payload, INJECT_CRC_BOTH, k, k + 40, 0);
    end
    for (int n = 0; n < LANES; n++) begin
      for (int k = 0; k < count && lanes[n]; k++) begin
        phy_extra[n].push_back(bursts[k % 8]);
      end
    end
  endtask

  // DR-2: both lanes of each channel stream reads in phase with lineC_ready high. The channel
  // must release one line per two lane clocks (0.6 lines a core cycle at lane_hi, 0.44 at
  // lane_lo), and every tag port stays open.
  task automatic inphase_window(string rate_name, string figure);
    int rate;
    int line_rate;
    int lines_before [CHANNELS];
    longint window_start;
    longint window_cycles;
    real lane_clock;
    lane_clock = lane_period(0);

    // Both lanes of a channel start their lines on one edge: every PHY finishes its line and
    // waits, and all start again together. Back to back, they then stay in step.
    for (int n = 0; n < LANES; n++) begin
      phy_line_hold[n] = 1;
    end
    core_wait(12);
    for (int n = 0; n < LANES; n++) begin
      phy_line_hold[n] = 0;
    end
    core_wait(100);
    start_window();
    for (int c = 0; c < CHANNELS; c++) begin
      lines_before[c] = lines_checked[c];
    end
    for (int n = 0; n < LANES; n++) begin
      tag_ready_low[n] = 0;
      bursts_started[n] = 0;
      bursts_in_step[n] = 0;
    end
    window_start = core_cycles;
    watch_tag_ready = 1;
    count_burst_starts = 1;
    core_wait(900);
    measure_dfi = 0;
    watch_tag_ready = 0;
    count_burst_starts = 0;
    window_cycles = core_cycles - window_start;
    rate = window_rate(1, 8'hFF);
    $display("  in-phase read and write rate at %s: %0d%%", rate_name, rate);
    if (rate < 100) begin
      fail($sformatf("in-phase lanes at %s moved %0d%% of a half-burst per lane clock, expected 100%%",
                     rate_name, rate));
    end

    // one line per two lane clocks is 100%, rounded to the nearest percent
    line_rate = 100;
    for (int c = 0; c < CHANNELS; c++) begin
      longint lines;
      int channel_rate;
      lines = lines_checked[c] - lines_before[c];
      channel_rate = int'(200.0 * real'(lines) * lane_clock / (real'(window_cycles) * CORE_PERIOD));
      $display("  line %0d at %s: %0d lines in %0d core cycles (%0d%% of %0.3f a cycle), bursts in step %0d of %0d",
               c, rate_name, lines, window_cycles, channel_rate, CORE_PERIOD / (2.0 * lane_clock),
               bursts_in_step[2 * c + 1], bursts_started[2 * c + 1]);
      if (channel_rate < line_rate) begin
        line_rate = channel_rate;
      end
      if (bursts_in_step[2 * c + 1] * 10 < bursts_started[2 * c + 1] * 9) begin
        fail($sformatf("lanes %0d and %0d at %s started only %0d of %0d bursts on the same lane clock edge",
                       2 * c, 2 * c + 1, rate_name, bursts_in_step[2 * c + 1], bursts_started[2 * c + 1]));
      end
    end
    $display("FIGURE %s %0d", figure, line_rate);
    if (line_rate < 100) begin
      fail($sformatf("in-phase lanes at %s: a channel released %0d%% of one line per two lane clocks, expected 100%%",
                     rate_name, line_rate));
    end
    for (int n = 0; n < LANES; n++) begin
      if (tag_ready_low[n] != 0) begin
        fail($sformatf("in-phase lanes at %s: tag%0d_ready low in %0d cycles after warm-up", rate_name, n,
                       tag_ready_low[n]));
      end
    end
  endtask

  task automatic run_ordering();
    bit seen;
    // odd lanes answer much sooner, yet the even lane's line leaves first
    for (int n = 0; n < LANES; n++) begin
      read_latency_ns[n] = (n % 2 == 0) ? 60.0 : 8.0;
    end
    paired_tags = 1;
    traffic(0, 1);
    core_wait(900);
    paired_tags = 0;
    $display("  same-cycle tag pairs: %0d", paired_same_cycle);
    if (paired_same_cycle < 40) begin
      fail($sformatf("only %0d tag pairs were taken in one cycle", paired_same_cycle));
    end
    for (int n = 0; n < LANES; n++) begin
      read_latency_ns[n] = 20.0;
    end

    // in phase at lane_hi
    traffic(1, 1);
    core_wait(300);
    inphase_window("lane_hi", "inphase_line_rate_pct");

    // in phase at lane_lo, where both lanes of a channel share their lo clock's phase too
    switch_rate(8'hFF, 8'hFF, seen);
    core_wait(300);
    inphase_window("lane_lo", "inphase_lo_line_rate_pct");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit seen;
    read_expect(12'h000, '1, ID_VALUE, "ID");
    write_ok(12'h000, 32'h0);
    read_expect(12'h000, '1, ID_VALUE, "ID after a write");
    read_expect(12'h004, '1, 32'h0, "IRQ_STATUS at reset");
    read_expect(12'h008, '1, 32'h0, "IRQ_ENABLE at reset");
    write_ok(12'h008, 32'hA5C3_0F69);
    read_expect(12'h008, '1, 32'hA5C3_0F69, "IRQ_ENABLE");
    write_ok(12'h008, 32'h0);
    read_expect(12'h008, '1, 32'h0, "IRQ_ENABLE cleared");
    read_expect(12'h00C, '1, 32'hFF00_0000, "RATE_STATUS at reset");
    read_expect(12'h010, '1, 32'h0, "RATE_SWITCH");
    write_ok(12'h014, 32'hFFFF_FFFF);
    read_expect(12'h014, '1, 32'h0, "unmapped 014");
    read_expect(12'h0FC, '1, 32'h0, "unmapped 0FC");
    read_expect(12'h300, '1, 32'h0, "unmapped 300");
    read_expect(12'hFFC, '1, 32'h0, "unmapped FFC");

    // response times: a local register answers in the next cycle, and a lane register in
    // channel C takes 4 + C cycles on the register bus
    read_expect(12'h000, '1, ID_VALUE, "ID");
    if (read_cycles != LOCAL_CYCLES) begin
      fail($sformatf("ID read answered %0d cfg cycles after its address, expected %0d", read_cycles, LOCAL_CYCLES));
    end
    write_ok(12'h008, 32'h0);
    if (write_cycles != LOCAL_CYCLES) begin
      fail($sformatf("IRQ_ENABLE write answered %0d cfg cycles after its address and data, expected %0d",
                     write_cycles, LOCAL_CYCLES));
    end
    for (int n = 0; n < LANES; n++) begin
      read_expect(lane_register(n, 4), '1, 32'd256, $sformatf("lane %0d QUIET_WINDOW", n));
      if (read_cycles != LANE_CYCLES + n / 2) begin
        fail($sformatf("lane %0d register read answered %0d cfg cycles after its address, expected %0d",
                       n, read_cycles, LANE_CYCLES + n / 2));
      end
      write_ok(lane_register(n, 4), 32'd256);
      if (write_cycles != LANE_CYCLES + n / 2) begin
        fail($sformatf("lane %0d register write answered %0d cfg cycles after its address and data, expected %0d",
                       n, write_cycles, LANE_CYCLES + n / 2));
      end
      $display("  lane %0d register read %0d, write %0d cfg cycles", n, read_cycles, write_cycles);
    end

    for (int n = 0; n < LANES; n++) begin
      for (int a = 0; a < 4; a++) begin
        read_expect(lane_register(n, a), '1, 32'h0, $sformatf("lane %0d counter %0d at reset", n, a));
      end
      read_expect(lane_register(n, 4), '1, 32'd256, $sformatf("lane %0d QUIET_WINDOW at reset", n));
      read_expect(lane_register(n, 5), 32'h0000_3F1F, 32'h0000_001C, $sformatf("lane %0d STATUS", n));
    end
    write_ok(lane_register(4, 4), 32'hFFFF_0040);
    read_expect(lane_register(4, 4), '1, 32'h0040, "lane 4 QUIET_WINDOW");
    write_ok(lane_register(4, 4), 32'd256);
    read_expect(lane_register(7, 6), '1, 32'h0, "lane 7 register 6");
    read_expect(lane_register(7, 15), '1, 32'h0, "lane 7 register 15");
    write_ok(lane_register(7, 9), 32'h1234_5678);
    read_expect(lane_register(7, 9), '1, 32'h0, "lane 7 register 9 after a write");

    // writes to read-only and unmapped addresses change nothing, also where an address
    // decoded on too few bits would alias a register
    write_ok(12'h00C, 32'h00FF_FFFF);
    write_ok(lane_register(2, 5), 32'hFFFF_FFFF);
    write_ok(12'h300, 32'hFFFF_FFFF);
    write_ok(12'h408, 32'hFFFF_FFFF);
    write_ok(12'h510, 32'h0000_FFFF);
    write_ok(12'h904, 32'hFFFF_FFFF);
    write_ok(12'hF00, 32'h0000_FFFF);
    read_expect(12'h00C, '1, 32'hFF00_0000, "RATE_STATUS after writes to read-only and unmapped addresses");
    read_expect(12'h008, '1, 32'h0, "IRQ_ENABLE after writes to unmapped addresses");
    read_expect(lane_register(2, 5), 32'h0000_3F1F, 32'h0000_001C, "lane 2 STATUS after a write");
    read_expect(lane_register(0, 4), '1, 32'd256, "lane 0 QUIET_WINDOW after writes to unmapped addresses");

    // a write to any other word of a lane leaves its QUIET_WINDOW
    write_ok(lane_register(5, 1), 32'h0000_0077);
    read_expect(lane_register(2, 4), '1, 32'd256, "lane 2 QUIET_WINDOW after a write to its STATUS");
    read_expect(lane_register(5, 4), '1, 32'd256, "lane 5 QUIET_WINDOW after a write to its ECC_CORRECTED");
    read_expect(lane_register(7, 4), '1, 32'd256, "lane 7 QUIET_WINDOW after a write to its word 9");
    read_expect(12'h300, '1, 32'h0, "unmapped 300 after a write");
    read_expect(12'h408, '1, 32'h0, "unmapped 408 after a write");

    // outstanding tags counted by the lane
    phy_hold[1] = 1;
    tag_enable[1] = 1;
    tag_budget[1] = 5;
    core_wait(60);
    read_expect(lane_register(1, 5), 32'h0000_3F00, 32'h0000_0500, "lane 1 STATUS with five tags outstanding");
    phy_hold[1] = 0;
    core_wait(60);
    read_expect(lane_register(1, 5), 32'h0000_3F00, 32'h0, "lane 1 STATUS after its lines");

    // single writes and reads on idle lanes, for the latency checks
    for (int n = 0; n < LANES; n++) begin
      write_enable[n] = 1;
      write_budget[n] = 1;
      tag_enable[n] = 1;
      tag_budget[n] = 1;
    end
    core_wait(80);
    for (int n = 0; n < LANES; n++) begin
      write_budget[n] = 3;
      tag_budget[n] = 2;
    end
    core_wait(80);
    $display("  idle writes timed %0d, idle lines timed %0d", idle_writes_timed, idle_lines_timed);
    if (idle_writes_timed < 8 || idle_lines_timed < 8) begin
      fail("the idle latency checks did not run on every lane");
    end

    // A start for a lane already switching is ignored for that lane, even with another target,
    // and a start for another lane in the same write is taken
    switch_requested[0] = 1;
    switch_requested[1] = 1;
    write_ok(12'h010, 32'h0000_0101);
    read_expect(12'h00C, 32'h0000_0300, 32'h0000_0100, "RATE_STATUS with lane 0 switching");
    write_ok(12'h010, 32'h0000_0203);
    for (int tries = 0; tries < 300; tries++) begin
      read_ok(12'h00C, data);
      if (data[15:8] == 8'h00) begin
        break;
      end
    end
    read_expect(12'h00C, '1, 32'hFF03_0003, "RATE_STATUS after a second start for lane 0 during its switch");
    switch_requested[0] = 0;
    switch_requested[1] = 0;
    rate_expected[0] = 1'b1;
    rate_expected[1] = 1'b1;
    switch_rate(8'h02, 8'h00, seen);
    read_expect(12'h00C, '1, 32'hFF01_0001, "RATE_STATUS with lane 0 at lane_lo");
    read_expect(lane_register(0, 5), 32'h0000_0007, 32'h0000_0007, "lane 0 STATUS at lane_lo");
    switch_rate(8'h01, 8'h00, seen);
    read_expect(12'h00C, '1, 32'hFF00_0000, "RATE_STATUS back at lane_hi");

    // a switch to the rate the lane already runs drains and reopens it, and its clock stays
    write_ok(12'h010, 32'h0000_0008);
    for (int tries = 0; tries < 100; tries++) begin
      read_ok(12'h00C, data);
      if (data[11] == 1'b0) begin
        break;
      end
    end
    read_expect(12'h00C, '1, 32'hFF00_0000, "RATE_STATUS after a switch of lane 3 to lane_hi");
    write_budget[3] = 4;
    tag_budget[3] = 2;
    core_wait(100);
  endtask

  // Protocol cases and limits

  // held reads and stale bursts go out once the lane's link is back, seen as its write port opening
  always @(posedge core_clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (wr_ready[n] === 1'b1 && release_on_link[n]) begin
        release_on_link[n] = 0;
        phy_hold[n] = 0;
      end
      if (wr_ready[n] === 1'b1 && stale_on_link[n] > 0) begin
        for (int k = 0; k < stale_on_link[n]; k++) begin
          read_burst extra;
          extra = make_burst(1);
          phy_extra[n].push_back(extra);
        end
        stale_on_link[n] = 0;
        phy_hold[n] = 0;
      end
      if (closed_until_ack[n] && (wr_ready[n] !== 1'b0 || tag_ready[n] !== 1'b0)) begin
        fail($sformatf("lane %0d: write or tag port open before the PHY acknowledged the rate", n));
      end
    end
  end

  // After a core reset the rate may flip only once the read bus has been quiet for the window
  for (genvar n = 0; n < LANES; n++) begin : g_quiet_watch
    always @(lane_rate_lo[n]) begin
      if (watch_quiet && lane_rst_n[n] === 1'b1 && $realtime - last_read_valid[n] < 255.0 * HI_PERIOD) begin
        fail($sformatf("lane %0d: rate_lo moved to %b %0.1f ns after the last read half-burst, inside the quiet window",
                       n, lane_rate_lo[n], $realtime - last_read_valid[n]));
      end
    end
  end

  function automatic bit lanes_at(logic [7:0] lanes, logic rate);
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n] && lane_rate_lo[n] !== rate) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic set_quiet_window(logic [31:0] value);
    for (int n = 0; n < LANES; n++) begin
      write_ok(lane_register(n, 4), value);
    end
    read_expect(lane_register(7, 4), '1, value, "lane 7 QUIET_WINDOW");
  endtask

  // The lane reset of every lane, released together
  task automatic pulse_lane_resets(int cycles);
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b0;
    end
    core_wait(cycles);
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b1;
      write_epoch[n]++;
      rate_expected[n] = 1'b0;
    end
  endtask

  // AXI4-Lite access with each channel raised on its own cfg cycle. With both a write and a
  // read, all three channels may be offered in one cycle.
  task automatic axil_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] data,
                             input int address_delay, input int data_delay,
                             input bit do_read, input logic [11:0] read_address, input int read_delay,
                             output logic [1:0] write_response, output logic [31:0] read_data,
                             output logic [1:0] read_response);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_finished;
    bit read_finished;
    int cycle;
    address_done = !do_write;
    data_done = !do_write;
    read_done = !do_read;
    write_finished = !do_write;
    read_finished = !do_read;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    cycle = 0;
    @(negedge cfg_clk);
    axil_bready = do_write;
    axil_rready = do_read;
    forever begin
      if (do_write && !address_done && cycle == address_delay) begin
        axil_awvalid = 1'b1;
        axil_awaddr = write_address;
      end
      if (do_write && !data_done && cycle == data_delay) begin
        axil_wvalid = 1'b1;
        axil_wdata = data;
        axil_wstrb = 4'hF;
      end
      if (do_read && !read_done && cycle == read_delay) begin
        axil_arvalid = 1'b1;
        axil_araddr = read_address;
      end
      @(negedge cfg_clk);
      cycle++;
      if (seen_bvalid === 1'b1 && axil_bready) begin
        if (!(address_done && data_done)) begin
          fail($sformatf("AXI write to %03h: response before address and data were taken", write_address));
        end
        write_response = seen_bresp;
        axil_bready = 1'b0;
        write_finished = 1;
      end
      if (seen_rvalid === 1'b1 && axil_rready) begin
        if (!read_done) begin
          fail($sformatf("AXI read of %03h: data before the address was taken", read_address));
        end
        read_data = seen_rdata;
        read_response = seen_rresp;
        axil_rready = 1'b0;
        read_finished = 1;
      end
      if (axil_awvalid && seen_awready === 1'b1) begin
        address_done = 1;
        axil_awvalid = 1'b0;
      end
      if (axil_wvalid && seen_wready === 1'b1) begin
        data_done = 1;
        axil_wvalid = 1'b0;
      end
      if (axil_arvalid && seen_arready === 1'b1) begin
        read_done = 1;
        axil_arvalid = 1'b0;
      end
      if (write_finished && read_finished) begin
        break;
      end
      if (cycle > 400) begin
        fail($sformatf("AXI access to %03h and %03h got no response", write_address, read_address));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
        axil_bready = 1'b0;
        axil_rready = 1'b0;
        break;
      end
    end
  endtask

  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, input logic [31:0] expected, input string what);
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    axil_access(1, write_address, data, 0, 0, 1, read_address, 0, write_response, read_data, read_response);
    if (write_response !== OKAY || read_response !== OKAY || read_data !== expected) begin
      fail($sformatf("%s: write %03h response %b, read %03h response %b data %h, expected OKAY, OKAY and %h",
                     what, write_address, write_response, read_address, read_response, read_data, expected));
    end
  endtask

  task automatic split_write(input logic [11:0] address, input logic [31:0] data, input int address_delay,
                             input int data_delay);
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    axil_access(1, address, data, address_delay, data_delay, 0, 12'h0, 0, write_response, read_data,
                read_response);
    if (write_response !== OKAY) begin
      fail($sformatf("AXI write to %03h with address after %0d and data after %0d cycles: response %b",
                     address, address_delay, data_delay, write_response));
    end
    read_expect(address, '1, data, $sformatf("%03h written with address after %0d and data after %0d cycles",
                                             address, address_delay, data_delay));
  endtask

  // A core reset pin low across exactly one core_clk edge, with the bench's own state moved as
  // for any core reset
  task automatic short_core_reset();
    @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      write_epoch[n]++;
      foreach (phy_pending[n][k]) begin
        phy_pending[n][k].stale = 1;
      end
      expect_crc[n] = 0;
      expect_corrected[n] = 0;
      expect_uncorrectable[n] = 0;
      expect_unexpected[n] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      line_expected[c].delete();
    end
  endtask

  task automatic run_protocol();
    logic [31:0] status;
    bit done;
    write_item item;
    line_item held [LANES];
    int lines_before [CHANNELS];

    // CE4: the shortest lane reset in the cycle after a write is accepted
    traffic(1, 0);
    core_wait(100);
    for (int n = 0; n < LANES; n++) begin
      done = 0;
      for (int tries = 0; tries < 200 && !done; tries++) begin
        @(posedge core_clk);
        #0.1;
        done = last_write_cycle[n] == core_cycles && write_expected[n].size() > 0;
      end
      if (!done) begin
        fail($sformatf("lane %0d accepted no write before its reset", n));
        continue;
      end
      item = write_expected[n][write_expected[n].size() - 1];
      item.must_drop = 1;
      lane_rst_n[n] = 1'b0;
      #18.0;
      lane_rst_n[n] = 1'b1;
      write_epoch[n]++;
      core_wait(60);
    end
    core_wait(300);

    // CE2: the PHY finishes a read across each lane's reset and goes on with stale bursts. The
    // reset of an even lane ends between the two halves of a burst, that of an odd lane between
    // bursts, so that the lane side starts pairing on either half.
    traffic(1, 1);
    wait_tags_started();
    core_wait(100);
    for (int n = 0; n < LANES; n++) begin
      phy_hold[n] = 1;
      tag_enable[n] = 0;
    end
    core_wait(30);
    for (int n = 0; n < LANES; n++) begin
      held[n] = null;
      if (phy_pending[n].size() == 0) begin
        fail($sformatf("lane %0d had no read outstanding at its reset", n));
      end else begin
        held[n] = phy_pending[n][0];
      end
    end
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b0;
    end
    #25.0;
    for (int n = 0; n < LANES; n++) begin
      if (held[n] != null) begin
        stream_halves[n].push_back(held[n].bursts[0].halves[0]);
        stream_halves[n].push_back(held[n].bursts[0].halves[1]);
        stream_halves[n].push_back(held[n].bursts[1].halves[0]);
        stream_halves[n].push_back(held[n].bursts[1].halves[1]);
        for (int k = 0; k < 18 + n; k++) begin
          read_burst extra;
          extra = make_burst(1);
          stream_halves[n].push_back(extra.halves[0]);
          stream_halves[n].push_back(extra.halves[1]);
        end
        stream_release[n] = 1 + n % 2;
      end
    end
    for (int tries = 0; tries < 50; tries++) begin
      core_wait(1);
    end
    for (int n = 0; n < LANES; n++) begin
      if (lane_rst_n[n] !== 1'b1) begin
        fail($sformatf("lane %0d reset was never released by the PHY model", n));
        lane_rst_n[n] = 1'b1;
      end
      tag_enable[n] = 1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      lines_before[c] = lines_checked[c];
    end
    core_wait(900);
    for (int c = 0; c < CHANNELS; c++) begin
      if (lines_checked[c] - lines_before[c] < 8) begin
        fail($sformatf("line %0d released only %0d lines after the lane resets inside a read",
                       c, lines_checked[c] - lines_before[c]));
      end
    end

    // CE1: a core reset between the rate flip of lanes 0-3 and the PHY's acknowledgement
    for (int n = 0; n < 4; n++) begin
      ack_hold[n] = 1;
      switch_requested[n] = 1;
    end
    write_ok(12'h010, 32'h0000_0F0F);
    for (int tries = 0; tries < 3000 && !lanes_at(8'h0F, 1'b1); tries++) begin
      core_wait(1);
    end
    if (!lanes_at(8'h0F, 1'b1)) begin
      fail("lanes 0-3 never flipped to lane_lo");
    end
    core_wait(2);
    pulse_core_reset(16, 0);
    for (int n = 0; n < LANES; n++) begin
      closed_until_ack[n] = n < 4;
      release_on_link[n] = 1;
    end
    core_wait(100);
    read_expect(12'h00C, 32'h0F0F_0F0F, 32'h0000_000F, "RATE_STATUS with lanes 0-3 waiting for the PHY");
    read_expect(lane_register(2, 5), 32'h0000_000F, 32'h0000_0001, "lane 2 STATUS waiting for the PHY");
    core_wait(400);
    read_expect(12'h00C, 32'hFF0F_0F0F, 32'hF000_000F, "RATE_STATUS still waiting for the PHY");
    for (int n = 0; n < 4; n++) begin
      ack_hold[n] = 0;
    end
    for (int tries = 0; tries < 200; tries++) begin
      done = 1;
      for (int n = 0; n < 4; n++) begin
        if (phy_lo[n] !== 1'b1) begin
          done = 0;
        end else begin
          closed_until_ack[n] = 0;
        end
      end
      if (done) begin
        break;
      end
      core_wait(1);
    end
    wait_link_up();
    for (int n = 0; n < 4; n++) begin
      switch_requested[n] = 0;
      rate_expected[n] = 1'b1;
    end
    read_expect(12'h00C, 32'hFFFF_FFFF, 32'hFF0F_000F, "RATE_STATUS after the PHY acknowledged lanes 0-3");
    for (int c = 0; c < CHANNELS; c++) begin
      lines_before[c] = lines_checked[c];
    end
    core_wait(700);
    for (int c = 0; c < 2; c++) begin
      if (lines_checked[c] - lines_before[c] < 8) begin
        fail($sformatf("line %0d released only %0d lines at lane_lo after the core reset",
                       c, lines_checked[c] - lines_before[c]));
      end
    end

    // CE3: a core reset with reads outstanding, and RATE_SWITCH for lanes 4-7 as soon as it is taken
    for (int n = 4; n < LANES; n++) begin
      if (fresh_pending(n) == 0) begin
        core_wait(20);
      end
    end
    pulse_core_reset(16, 0);
    watch_quiet = 1;
    for (int n = 0; n < LANES; n++) begin
      switch_requested[n] = n >= 4;
      release_on_link[n] = n < 4;
    end
    done = 0;
    for (int tries = 0; tries < 40 && !done; tries++) begin
      write_ok(12'h010, 32'h0000_F0F0);
      read_ok(12'h00C, status);
      for (int n = 4; n < LANES; n++) begin
        if (status[8 + n]) begin
          phy_hold[n] = 0;
        end
      end
      done = status[15:12] == 4'hF;
    end
    if (!done) begin
      fail($sformatf("RATE_SWITCH after the core reset never started on lanes 4-7: RATE_STATUS %h", status));
    end
    for (int n = 4; n < LANES; n++) begin
      phy_hold[n] = 0;
    end
    for (int tries = 0; tries < 300; tries++) begin
      read_ok(12'h00C, status);
      if (status[15:12] == 4'h0 && status[7:4] == 4'hF && status[23:20] == 4'hF) begin
        break;
      end
    end
    watch_quiet = 0;
    if (!(status[15:12] == 4'h0 && status[7:4] == 4'hF && status[23:20] == 4'hF)) begin
      fail($sformatf("switch of lanes 4-7 after the core reset not finished: RATE_STATUS %h", status));
    end
    for (int n = 4; n < LANES; n++) begin
      switch_requested[n] = 0;
      rate_expected[n] = 1'b1;
      if (expect_unexpected[n] == 0) begin
        fail($sformatf("lane %0d had no stale read after the core reset, so the switch was not tested", n));
      end
    end
    core_wait(500);
    read_expect(12'h00C, 32'hFFFF_FFFF, 32'hFFFF_00FF, "RATE_STATUS with every lane at lane_lo");

    // every lane reset at lane_lo, once the lines already on DFI are in
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 0;
      phy_hold[n] = 1;
    end
    core_wait(40);
    pulse_lane_resets(20);
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 1;
    end
    wait_link_up();
    read_expect(12'h00C, 32'hFFFF_FFFF, 32'hFF00_0000, "RATE_STATUS after lane resets at lane_lo");
  endtask

  // The access right after one cut by a core reset is refused at once while the register
  // bus is down, and otherwise takes the usual time, since nothing of the cut one is left.
  task automatic read_after_cut(int lane, logic [31:0] written);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(lane_register(lane, 4), data, response);
    if (response === SLVERR) begin
      if (data !== 32'h0 || read_cycles != LOCAL_CYCLES) begin
        fail($sformatf("lane %0d read after a cut access: SLVERR with data %h after %0d cfg cycles, expected 0 after %0d",
                       lane, data, read_cycles, LOCAL_CYCLES));
      end
    end else if (response !== OKAY || (data !== 32'd256 && data !== written) ||
                 read_cycles != LANE_CYCLES + lane / 2) begin
      fail($sformatf("lane %0d read after a cut access: response %b data %h after %0d cfg cycles, expected OKAY after %0d",
                     lane, response, data, read_cycles, LANE_CYCLES + lane / 2));
    end
  endtask

  task automatic run_limits();
    real lowered_at;
    logic [31:0] data;
    logic [1:0] response;
    int writes_landed_after_error;
    int reads_cut;
    real release_time;
    real opened [LANES];
    real window_ns;
    bit cut;

    // three-bit errors whose syndrome names no column
    write_ok(12'h008, 32'hFFFFFFFF);
    inject_triple = 12;
    traffic(1, 1);
    wait_tags_started();
    core_wait(500);
    inject_triple = 0;
    finish_traffic();
    for (int n = 0; n < LANES; n++) begin
      if (triples_seen[n] == 0) begin
        fail($sformatf("lane %0d received no three-bit error beyond the last column", n));
      end
    end
    $display("  three-bit errors per lane: %0d %0d %0d %0d %0d %0d %0d %0d", triples_seen[0], triples_seen[1],
             triples_seen[2], triples_seen[3], triples_seen[4], triples_seen[5], triples_seen[6], triples_seen[7]);
    check_counters(8'hFF);

    // more than 256 CRC errors on every lane, so that each counter carries into its second byte
    inject_crc_both = 100;
    traffic(0, 1);
    core_wait(400);
    inject_crc_both = 0;
    finish_traffic();
    for (int n = 0; n < LANES; n++) begin
      if (expect_crc[n] < 300) begin
        fail($sformatf("lane %0d saw only %0d CRC errors, expected more than 300", n, expect_crc[n]));
      end
    end
    check_counters(8'hFF);

    // write and read waiting together, then address and data apart
    write_ok(12'h008, 32'h0);
    write_and_read(12'h008, 32'hA5A5_0001, 12'h000, ID_VALUE, "ID read beside an IRQ_ENABLE write");
    write_and_read(12'h008, 32'h5A5A_0002, 12'h008, 32'h5A5A_0002, "IRQ_ENABLE read beside its own write");
    write_and_read(lane_register(2, 4), 32'h0000_0300, lane_register(2, 4), 32'h0000_0300,
                   "lane 2 QUIET_WINDOW read beside its own write");
    write_and_read(lane_register(5, 4), 32'h0000_0280, lane_register(6, 4), 32'd256,
                   "lane 6 QUIET_WINDOW read beside a lane 5 write");
    write_and_read(12'h008, 32'h0, lane_register(5, 4), 32'h0000_0280, "lane 5 QUIET_WINDOW read beside a local write");
    for (int gap = 1; gap <= 3; gap++) begin
      split_write(lane_register(gap, 4), 32'h0000_0200 + gap, gap, 0);
      split_write(lane_register(gap + 4, 4), 32'h0000_0210 + gap, 0, gap);
      split_write(12'h008, 32'h0101_0000 << gap, gap + 1, 0);
      split_write(12'h008, 32'h0202_0000 >> gap, 0, gap + 1);
    end
    write_ok(12'h008, 32'h0);
    set_quiet_window(32'd256);

    // lane register writes cut by a one-edge core reset at each core cycle after the address is
    // taken; a write answered with SLVERR must leave the register at its reset value
    for (int delay = 0; delay < 8; delay++) begin
      int lane;
      logic [31:0] value;
      lane = delay;
      value = 32'h0000_0140 + delay;
      fork
        begin
          axil_write(lane_register(lane, 4), value, response);
        end
        begin
          wait (axil_awvalid === 1'b1);
          @(posedge cfg_clk);
          repeat (delay) @(posedge core_clk);
          short_core_reset();
        end
      join
      if (response !== OKAY && response !== SLVERR) begin
        fail($sformatf("lane %0d QUIET_WINDOW write cut by a core reset: response %b", lane, response));
      end
      read_after_cut(lane, value);
      wait_link_up();

      // The interface does not say whether a write answered with SLVERR may still land after
      // the lane leaves reset, and it does at some phases, so either value is taken here.
      read_ok(lane_register(lane, 4), data);
      if (data !== 32'd256 && data !== value) begin
        fail($sformatf("lane %0d QUIET_WINDOW %h after a write answered %b and a core reset, expected 00000100 or %h",
                       lane, data, response, value));
      end
      if (data === value && response === SLVERR) begin
        writes_landed_after_error++;
      end
      write_ok(lane_register(lane, 4), 32'd256);
    end
    $display("  writes answered SLVERR that still landed: %0d of 8", writes_landed_after_error);

    // the same for reads, which return the value with OKAY or 0 with SLVERR
    for (int delay = 0; delay < 8; delay++) begin
      int lane;
      lane = 7 - delay;
      fork
        begin
          axil_read(lane_register(lane, 4), data, response);
        end
        begin
          wait (axil_arvalid === 1'b1);
          @(posedge cfg_clk);
          repeat (delay) @(posedge core_clk);
          short_core_reset();
        end
      join
      if (!((response === OKAY && data === 32'd256) || (response === SLVERR && data === 32'h0))) begin
        fail($sformatf("lane %0d QUIET_WINDOW read cut by a core reset: response %b data %h, expected OKAY and 00000100 or SLVERR and 0",
                       lane, response, data));
      end
      if (response === SLVERR) begin
        reads_cut++;
      end
      read_after_cut(lane, 32'd256);
      wait_link_up();
    end
    $display("  reads answered SLVERR: %0d of 8", reads_cut);
    core_wait(400);

    // 32 tags back to back on every lane while the PHY holds its reads
    for (int n = 0; n < LANES; n++) begin
      phy_hold[n] = 1;
      tag_accepts[n] = 0;
    end
    tag_cap = 64;
    count_tags = 1;
    traffic(1, 1);
    core_wait(80);
    count_tags = 0;
    for (int n = 0; n < LANES; n++) begin
      if (tag_accepts[n] != 32 || tag_last_cycle[n] - tag_first_cycle[n] != 31) begin
        fail($sformatf("lane %0d took %0d tags over %0d cycles with none outstanding, expected 32 back to back",
                       n, tag_accepts[n], tag_last_cycle[n] - tag_first_cycle[n] + 1));
      end
    end
    read_expect(lane_register(3, 5), 32'h0000_3F00, 32'h0000_2000, "lane 3 STATUS with 32 tags outstanding");

    // lane resets with 32 tags outstanding; stale bursts arrive while the poisoned tags drain
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 0;
    end
    core_wait(2);
    pulse_lane_resets(20);
    for (int n = 0; n < LANES; n++) begin
      stale_on_link[n] = 6;
    end
    core_wait(120);
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 1;
    end
    core_wait(400);
    traffic(1, 0);
    core_wait(200);
    check_counters(8'hFF);

    // the same with no quiet window, and tags offered from the first cycle after the resets
    set_quiet_window(32'd0);
    for (int n = 0; n < LANES; n++) begin
      phy_hold[n] = 1;
    end
    traffic(1, 1);
    core_wait(80);
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 0;
    end
    core_wait(2);
    pulse_lane_resets(20);
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 1;
    end
    core_wait(400);
    traffic(1, 0);
    core_wait(200);
    tag_cap = 16;

    // a window above 4096 lane cycles keeps tags out until it has passed
    window_ns = 4352.0 * HI_PERIOD;
    set_quiet_window(32'h0000_1100);
    traffic(1, 1);
    core_wait(100);

    // lines already on DFI finish before the resets, which would poison them inside the lane
    for (int n = 0; n < LANES; n++) begin
      tag_enable[n] = 0;
      phy_hold[n] = 1;
    end
    core_wait(40);
    pulse_lane_resets(20);
    release_time = $realtime;
    for (int n = 0; n < LANES; n++) begin
      opened[n] = -1.0;
      tag_enable[n] = 1;
    end

    // lane 0's window is lowered while it runs, below the count already reached
    lowered_at = -1.0;
    fork
      begin
        #1000.0;
        write_ok(lane_register(0, 4), 32'h0000_0100);
        lowered_at = $realtime;
      end
    join_none
    while ($realtime - release_time < window_ns + 200.0) begin
      core_wait(1);
      for (int n = 0; n < LANES; n++) begin
        if (opened[n] < 0.0 && tag_ready[n] === 1'b1) begin
          opened[n] = $realtime - release_time;
        end
      end
    end
    // The window is counted after the reset handshake and reaches the port through two
    // synchronizer stages and two registers, which we allow 100 ns.
    for (int n = 1; n < LANES; n++) begin
      if (opened[n] < window_ns || opened[n] > window_ns + 100.0) begin
        fail($sformatf("lane %0d took tags %0.1f ns after its reset with QUIET_WINDOW 0x1100, expected %0.1f to %0.1f",
                       n, opened[n], window_ns, window_ns + 100.0));
      end
    end
    $display("  lane 0 took tags %0.1f ns after its window was lowered to 0x100 while it ran",
             opened[0] + release_time - lowered_at);
    if (lowered_at < 0.0 || opened[0] + release_time < lowered_at - 15.0 ||
        opened[0] + release_time > lowered_at + 100.0) begin
      fail($sformatf("lane 0 took tags %0.1f ns after its reset, with its window lowered at %0.1f ns",
                     opened[0], lowered_at - release_time));
    end
    $display("  tags taken %0.1f to %0.1f ns after the lane resets with a window of %0.1f ns",
             opened[0], opened[7], window_ns);
    set_quiet_window(32'd256);
  endtask

  int first_reads_late = 0;

  task automatic test_mode_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask)) begin
      first_reads_late++;
    end
    read_expect(address, mask, expected, {"test mode: ", what});
  endtask

  // Test mode with scan_en low: the test muxes hand every clock root of the top and the lanes
  // to scan_clk, so the register path to each lane must still answer. Ends with every reset low.
  task automatic run_test_mode();
    logic [31:0] status;
    bit up;
    test_mode = 1'b1;
    test_clocks = 1;
    #40;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b1;
    end
    core_wait(10);

    up = 0;
    for (int tries = 0; tries < 20 && !up; tries++) begin
      read_ok(12'h00C, status);
      up = status === 32'hFF00_0000;
      core_wait(10);
    end
    if (!up) begin
      fail($sformatf("test mode: RATE_STATUS %h, expected every link up at lane_hi", status));
    end

    // Every lane's window, written first and read back after. Each register is read twice and
    // only the second answer is judged. The register bridge counts on cfg_clk at half of core_clk,
    // and in test mode both roots run on scan_clk, so a first read can return the previous lane
    // access's answer.
    for (int n = 0; n < LANES; n++) begin
      write_ok(lane_register(n, 4), 32'hFFFF_5A00 | 32'(n * 8'h13));
    end
    for (int n = 0; n < LANES; n++) begin
      test_mode_read(lane_register(n, 4), '1, 32'h0000_5A00 | 32'(n * 8'h13), $sformatf("lane %0d QUIET_WINDOW", n));
      test_mode_read(lane_register(n, 5), 32'hFFFF_FF07, 32'h0000_0004, $sformatf("lane %0d STATUS", n));
      test_mode_read(lane_register(n, 0), '1, 32'h0, $sformatf("lane %0d CRC_ERRORS", n));
    end
    if (first_reads_late > 0) begin
      $display("  test mode: %0d first reads returned the previous lane access's answer", first_reads_late);
    end

    // back to function under reset
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b0;
    end
    #20;
    test_mode = 1'b0;
    test_clocks = 0;
  endtask

  // Main

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    scan_clk_parked = test_name == "lane_lo" || test_name == "rate_switch";
    rng_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end

    // lane clock phases: the two lanes of a channel in phase for ordering, spread otherwise
    for (int n = 0; n < LANES; n++) begin
      if (test_name == "ordering") begin
        hi_phase[n] = 0.11 * (n / 2) + 0.05;
        lo_phase[n] = 0.13 * (n / 2) + 0.07;
      end else begin
        hi_phase[n] = 0.001 * rand_below(833) + 0.01;
        lo_phase[n] = 0.001 * rand_below(1125) + 0.01;
      end
      hi_stretch[n] = 0.0;
      lo_stretch[n] = 0.0;
      lane_rst_n[n] = 1'b0;
      dfi_rddata_valid[n] = 1'b0;
      dfi_rddata[n] = '0;
      wr_valid[n] = 1'b0;
      wr_data[n] = '0;
      wr_meta[n] = '0;
      tag_valid[n] = 1'b0;
      tag_id[n] = '0;
      read_latency_ns[n] = 20.0;
      rate_expected[n] = 1'b0;
      switch_requested[n] = 0;
      ack_hold[n] = 0;
      ack_delay_ns[n] = 20.0 + 3.0 * n;
      stream_release[n] = 0;
      stream_after_release[n] = 0;
      rate_rose_at[n] = 0.0;
      rate_fell_at[n] = 0.0;
      closed_until_ack[n] = 0;
      release_on_link[n] = 0;
      stale_on_link[n] = 0;
      watch_first[n] = 0;
      ready_fall_edges[n] = -1;
      burst_start_time[n] = -1.0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      line_ready[c] = 1'b1;
      line_ready_mode[c] = 1;
    end
    clocks_configured = 1;
    if (test_name == "registers") begin
      run_test_mode();
    end

    // all resets together, released at different times
    #20;
    cfg_rst_n = 1'b1;
    #3;
    core_rst_n = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      #0.7;
      lane_rst_n[n] = 1'b1;
    end
    core_wait(10);
    started = 1;
    wait_link_up();

    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "lane_lo": run_lane_lo();
      // Sign-off takes at most twelve runs, so the later sequences share a run with the
      // nearest one, each starting from idle lanes at lane_hi
      "rate_switch": begin
        run_rate_status_poll();
        run_reset_lane_flip();
        settle_after_flips();
        run_rate_switch();
      end
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_lane": begin
        run_reset_lane_stream();
        finish_traffic();
        settle_after_stream();
        run_reset_lane();
      end
      "errors": run_errors();
      "backpressure": run_backpressure();
      "ordering": run_ordering();
      "registers": run_registers();
      "protocol": run_protocol();
      "limits": run_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_traffic();

    // the stimulus must reach every data and meta bit
    if (write_bits_seen !== '1 && writes_checked[0] + writes_checked[7] > 50) begin
      fail($sformatf("write payload bits never set: %h", ~write_bits_seen));
    end
    if (line_bits_seen !== '1 && lines_checked[0] + lines_checked[3] > 50) begin
      fail($sformatf("line bits never set: %h", ~line_bits_seen));
    end

    $display("FIGURE cycles %0d", core_cycles);
    for (int n = 0; n < LANES; n++) begin
      if (writes_dropped[n] > 0 || halves_dropped[n] > 0) begin
        $display("  lane %0d: %0d writes taken by a reset, %0d write bursts cut after half 0", n,
                 writes_dropped[n], halves_dropped[n]);
      end
    end
    $display("  writes checked %0d %0d %0d %0d %0d %0d %0d %0d, lines checked %0d %0d %0d %0d",
             writes_checked[0], writes_checked[1], writes_checked[2], writes_checked[3], writes_checked[4],
             writes_checked[5], writes_checked[6], writes_checked[7],
             lines_checked[0], lines_checked[1], lines_checked[2], lines_checked[3]);
    finishing = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
      $error("bench failed");
    end
    $finish;
  end

  // Watchdogs

  // the backpressure run waits out the longest quiet window, 55 us at lane_hi
  initial begin
    #30000;
    if (test_name == "backpressure") begin
      #60000;
    end
    if (test_name inside {"rate_switch", "reset_lane"}) begin
      #60000;
    end
    fail("watchdog: run did not end in time");
    $fatal(1, "watchdog");
  end

  always @(posedge core_clk) begin
    if (started && !finishing && core_cycles - last_progress_cycle > 3000) begin
      bit owed;
      owed = 0;
      for (int n = 0; n < LANES; n++) begin
        if (write_expected[n].size() > 0 || phy_pending[n].size() > 0) begin
          owed = 1;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (line_expected[c].size() > 0) begin
          owed = 1;
        end
      end
      if (owed) begin
        fail("watchdog: no transfer for 3000 core cycles with work outstanding");
        $fatal(1, "watchdog");
      end
    end
  end

  // Reference model self-check
  initial begin
    payload_t payload;
    codeword_t codeword;
    decode_t result;
    half_t half;
    half = '0;
    half[71:0] = 72'h31_32_33_34_35_36_37_38_39;
    if (crc8(half) !== 8'hF4) begin
      fail($sformatf("model: CRC-8 of the check string is %02h, expected F4", crc8(half)));
    end
    if (column(0) != 9'd3 || column(4) != 9'd9 || column(261) != 9'd271 || column_index(271) != 261) begin
      fail("model: SEC-DED column table wrong");
    end
    for (int k = 0; k < 50; k++) begin
      payload = rand_payload();
      codeword = encode(payload);
      if (^codeword !== 1'b0) begin
        fail("model: codeword parity odd");
      end
      result = decode(codeword);
      if (result.payload !== payload || result.corrected || result.uncorrectable) begin
        fail("model: clean codeword not clean");
      end
      codeword[k * 5] = ~codeword[k * 5];
      result = decode(codeword);
      if (result.payload !== payload || !result.corrected || result.uncorrectable) begin
        fail($sformatf("model: single error at bit %0d not corrected", k * 5));
      end
      codeword[k * 5 + 1] = ~codeword[k * 5 + 1];
      result = decode(codeword);
      if (!result.uncorrectable || result.corrected) begin
        fail($sformatf("model: double error at bits %0d and %0d not flagged", k * 5, k * 5 + 1));
      end
    end
  end

endmodule
