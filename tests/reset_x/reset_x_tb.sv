`timescale 1ns/1ps
// Four-state reset test of mlp_top, in which no control output may stay unknown after reset
module reset_x_tb;

  localparam int LANES = 8;
  localparam real HI_PERIOD = 0.833333;
  localparam real LO_PERIOD = 1.125;
  localparam real CORE_PERIOD = 1.0;

  // Shortest reset pulses that the interface allows, in ns
  localparam real CORE_RESET = 4 * CORE_PERIOD;
  localparam real CFG_RESET = 4 * 2 * CORE_PERIOD;
  localparam real LANE_RESET = 16 * LO_PERIOD;
  localparam real RELEASE_OFFSET = 0.3;
  localparam real LAST_RELEASE = LANE_RESET + RELEASE_OFFSET;

  // Control outputs must be known from this many core cycles after the last release
  localparam int SETTLE_CYCLES = 20;
  localparam int IDLE_CYCLES = 600;
  localparam real SAMPLE_STEP = 0.1;

  // Ports by name, connected with .*
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [207:0] scan_in = '0;
  logic [207:0] scan_out;

  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b1;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic irq;

`define LANE_PORTS(N) \
  logic [143:0] dfi``N``_wrdata; \
  logic dfi``N``_wrdata_en; \
  logic [143:0] dfi``N``_rddata = '0; \
  logic dfi``N``_rddata_valid = 1'b0; \
  logic lane``N``_hi_clk = 1'b0; \
  logic lane``N``_lo_clk = 1'b0; \
  logic lane``N``_rst_n = 1'b0; \
  logic lane``N``_rate_lo; \
  logic lane``N``_rate_ack = 1'b0; \
  logic wr``N``_valid = 1'b0; \
  logic wr``N``_ready; \
  logic [255:0] wr``N``_data = '0; \
  logic [5:0] wr``N``_meta = '0; \
  logic tag``N``_valid = 1'b0; \
  logic tag``N``_ready; \
  logic [7:0] tag``N``_id = '0;

`define LINE_PORTS(C) \
  logic line``C``_valid; \
  logic line``C``_ready = 1'b1; \
  logic [511:0] line``C``_data; \
  logic [7:0] line``C``_id; \
  logic [11:0] line``C``_meta; \
  logic [7:0] line``C``_flags;

  `LANE_PORTS(0)
  `LANE_PORTS(1)
  `LANE_PORTS(2)
  `LANE_PORTS(3)
  `LANE_PORTS(4)
  `LANE_PORTS(5)
  `LANE_PORTS(6)
  `LANE_PORTS(7)
  `LINE_PORTS(0)
  `LINE_PORTS(1)
  `LINE_PORTS(2)
  `LINE_PORTS(3)

  mlp_top dut (.*);

  // Clocks. cfg_clk rises with every second core_clk edge; the PHY clocks of each
  // lane get their own phase, since they are asynchronous to core_clk.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

`define LANE_CLOCKS(N) \
  initial begin \
    #(0.071 * N + 0.013); \
    forever #(HI_PERIOD / 2) lane``N``_hi_clk = ~lane``N``_hi_clk; \
  end \
  initial begin \
    #(0.097 * N + 0.029); \
    forever #(LO_PERIOD / 2) lane``N``_lo_clk = ~lane``N``_lo_clk; \
  end

  `LANE_CLOCKS(0)
  `LANE_CLOCKS(1)
  `LANE_CLOCKS(2)
  `LANE_CLOCKS(3)
  `LANE_CLOCKS(4)
  `LANE_CLOCKS(5)
  `LANE_CLOCKS(6)
  `LANE_CLOCKS(7)

  // Every control output, one bit each
  logic [LANES-1:0] wr_ready;
  logic [LANES-1:0] tag_ready;
  logic [LANES-1:0] rate_lo;
  logic [LANES-1:0] wrdata_en;
  logic [3:0] line_valid;
  logic [5:0] axil_control;

  assign wr_ready = {wr7_ready, wr6_ready, wr5_ready, wr4_ready, wr3_ready, wr2_ready, wr1_ready, wr0_ready};
  assign tag_ready = {tag7_ready, tag6_ready, tag5_ready, tag4_ready, tag3_ready, tag2_ready, tag1_ready, tag0_ready};
  assign rate_lo = {lane7_rate_lo, lane6_rate_lo, lane5_rate_lo, lane4_rate_lo,
                    lane3_rate_lo, lane2_rate_lo, lane1_rate_lo, lane0_rate_lo};
  assign wrdata_en = {dfi7_wrdata_en, dfi6_wrdata_en, dfi5_wrdata_en, dfi4_wrdata_en,
                      dfi3_wrdata_en, dfi2_wrdata_en, dfi1_wrdata_en, dfi0_wrdata_en};
  assign line_valid = {line3_valid, line2_valid, line1_valid, line0_valid};
  assign axil_control = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq};

  function automatic string unknown_outputs();
    string names;
    names = "";
    for (int n = 0; n < LANES; n++) begin
      if ($isunknown(wr_ready[n])) names = {names, $sformatf(" wr%0d_ready", n)};
      if ($isunknown(tag_ready[n])) names = {names, $sformatf(" tag%0d_ready", n)};
      if ($isunknown(rate_lo[n])) names = {names, $sformatf(" lane%0d_rate_lo", n)};
      if ($isunknown(wrdata_en[n])) names = {names, $sformatf(" dfi%0d_wrdata_en", n)};
    end
    for (int c = 0; c < 4; c++) begin
      if ($isunknown(line_valid[c])) names = {names, $sformatf(" line%0d_valid", c)};
    end
    if ($isunknown(axil_awready)) names = {names, " axil_awready"};
    if ($isunknown(axil_wready)) names = {names, " axil_wready"};
    if ($isunknown(axil_bvalid)) names = {names, " axil_bvalid"};
    if ($isunknown(axil_arready)) names = {names, " axil_arready"};
    if ($isunknown(axil_rvalid)) names = {names, " axil_rvalid"};
    if ($isunknown(irq)) names = {names, " irq"};
    return names;
  endfunction

  // Resets, each held for its minimum and released between clock edges
  initial begin
    fork
      #(CORE_RESET + RELEASE_OFFSET) core_rst_n = 1'b1;
      #(CFG_RESET + RELEASE_OFFSET) cfg_rst_n = 1'b1;
      #(LANE_RESET + RELEASE_OFFSET) begin
        {lane7_rst_n, lane6_rst_n, lane5_rst_n, lane4_rst_n} = 4'hf;
        {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n} = 4'hf;
      end
    join_none
  end

  // Sample every output on a fine grid from the start, and judge only after the settle time
  real check_from;
  real known_from;
  string first_unknown;
  int misses;

  initial begin
    string names;
    check_from = LAST_RELEASE + SETTLE_CYCLES * CORE_PERIOD;
    known_from = 0.0;
    misses = 0;
    first_unknown = "";
    #0.007;
    while ($realtime < check_from + IDLE_CYCLES * CORE_PERIOD) begin
      names = unknown_outputs();
      if (names != "") begin
        known_from = $realtime + SAMPLE_STEP;
        if ($realtime >= check_from) begin
          if (misses == 0) begin
            first_unknown = names;
            $display("%t: unknown after reset:%s", $realtime, names);
          end
          misses++;
        end
      end
      #(SAMPLE_STEP);
    end

    $display("resets released by %.1f ns, checked from %.1f ns for %0d core cycles",
             LAST_RELEASE, check_from, IDLE_CYCLES);
    if (known_from < $realtime) begin
      $display("every control output known from %.1f ns on", known_from);
    end else begin
      $display("some control output still unknown at %.1f ns", $realtime);
    end
    $display("at the end: wr_ready %b, tag_ready %b, line_valid %b, wrdata_en %b, rate_lo %b, axil %b",
             wr_ready, tag_ready, line_valid, wrdata_en, rate_lo, axil_control);
    if (misses == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d samples with an unknown control output, first:%s", misses, first_unknown);
    end
    $finish;
  end

endmodule
