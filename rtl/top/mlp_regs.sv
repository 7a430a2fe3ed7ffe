// AXI4-Lite register block in cfg_clk. It serves one access at a time, writes before
// reads. Local registers answer in the next cycle, except RATE_SWITCH, which answers once
// its switches can show in RATE_STATUS. A lane register access goes out on the core_clk
// register bus and waits for the lane's response, and it ends with SLVERR when the core
// side is, or goes, into reset before the response arrives.
module mlp_regs
  import mlp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     port_reset,

  // AXI4-Lite
  input  logic                     axil_awvalid,
  output logic                     axil_awready,
  input  logic [11:0]              axil_awaddr,
  input  logic                     axil_wvalid,
  output logic                     axil_wready,
  input  logic [31:0]              axil_wdata,
  output logic                     axil_bvalid,
  input  logic                     axil_bready,
  output logic [1:0]               axil_bresp,
  input  logic                     axil_arvalid,
  output logic                     axil_arready,
  input  logic [11:0]              axil_araddr,
  output logic                     axil_rvalid,
  input  logic                     axil_rready,
  output logic [31:0]              axil_rdata,
  output logic [1:0]               axil_rresp,
  output logic                     irq,

  // To the core side of the register bus
  output logic                     cfg_tick,
  output logic                     bus_request,
  output logic                     bus_write,
  output logic [2:0]               bus_lane,
  output logic [CTL_ADDR_BITS-1:0] bus_addr,
  output logic [31:0]              bus_wdata,
  output logic                     rate_request,

  // From the core side (core_clk registers, see mlp_ctl_bridge)
  input  logic                     core_up,
  input  logic                     bus_busy,
  input  logic                     rsp_valid,
  input  logic [31:0]              rsp_rdata,
  input  logic [31:0]              event_now,
  input  logic [31:0]              event_last,
  input  logic [31:0]              rate_status
);

  localparam logic [31:0] ID_VALUE = 32'h4D4C_5001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic [9:0]  aw_word;
  logic [9:0]  ar_word;
  logic [31:0] w_data;
  logic        waiting;
  logic        waiting_write;
  logic        idle;
  logic        write_pending;
  logic [9:0]  word;
  logic        lane_access;
  logic        lane_hold;
  logic        write_ready;
  logic        read_ready;
  logic        write_start;
  logic        read_start;
  logic        start;
  logic        issue;
  logic        refuse;
  logic        local_write;
  logic        local_read;
  logic        rate_write;
  logic        rate_waiting;
  logic [1:0]  rate_count;
  logic        respond_write;
  logic        core_seen_up;
  logic        finish;
  logic        write_error;
  logic        read_error;
  logic [31:0] irq_status;
  logic [31:0] irq_enable;
  logic [31:0] irq_clear;
  logic [31:0] local_data;

  // Address and data capture. The readies also fall on the synchronizer's reset, a
  // cycle ahead of the logic's, so that none is high in the first cycle of reset.
  assign aw_full_next = (aw_full & ~write_start) | (axil_awvalid & axil_awready);
  assign w_full_next = (w_full & ~write_start) | (axil_wvalid & axil_wready);
  assign ar_full_next = (ar_full & ~read_start) | (axil_arvalid & axil_arready);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      axil_awready <= ~port_reset & ~aw_full_next;
      axil_wready <= ~port_reset & ~w_full_next;
      axil_arready <= ~port_reset & ~ar_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awvalid && axil_awready) begin
      aw_word <= axil_awaddr[11:2];
    end
    if (axil_wvalid && axil_wready) begin
      w_data <= axil_wdata;
    end
    if (axil_arvalid && axil_arready) begin
      ar_word <= axil_araddr[11:2];
    end
  end

  // Access start and decode. Lane windows lie at 0x100 to 0x2FF, 0x40 bytes a lane.
  assign idle = ~waiting & ~rate_waiting & ~axil_bvalid & ~axil_rvalid;
  assign write_pending = aw_full & w_full;
  assign word = write_pending ? aw_word : ar_word;
  assign lane_access = (word[9:8] == 2'b00) & (word[7] ^ word[6]);

  // A lane access waits while the register bus is still busy. That happens only after a
  // cfg reset alone, which can drop a lane access whose response is still on its way,
  // and the next one must not take that response as its own. A response shows to the
  // cfg side at exactly one edge, no later than the one at which the bus is seen free.
  // The local accesses are decoded without the core signals, which then reach only the
  // lane access terms and the capture registers, not the enables of the local registers.
  assign write_ready = idle & write_pending;
  assign read_ready = idle & ~write_pending & ar_full;
  assign lane_hold = lane_access & core_up & bus_busy;
  assign write_start = write_ready & ~lane_hold;
  assign read_start = read_ready & ~lane_hold;
  assign start = write_start | read_start;
  assign issue = start & lane_access & core_up;
  assign refuse = start & lane_access & ~core_up;
  assign local_write = write_ready & ~lane_access;
  assign local_read = read_ready & ~lane_access;
  assign rate_write = local_write & (word == 10'h004);

  // Lane access in flight. The response side acts on a registered copy of core_up to
  // keep the core_clk path short. The copy is taken on the edge that issues a request,
  // and any core reset that drops or cuts the request shows on a later edge.
  assign finish = waiting & (~core_seen_up | rsp_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      waiting_write <= 1'b0;
      bus_request <= 1'b0;
      rate_request <= 1'b0;
      cfg_tick <= 1'b0;
      core_seen_up <= 1'b0;
    end else begin
      cfg_tick <= ~cfg_tick;
      core_seen_up <= core_up;
      bus_request <= issue;
      rate_request <= rate_write;
      if (issue) begin
        waiting <= 1'b1;
        waiting_write <= write_start;
      end else if (finish) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bus_write <= write_start;
      bus_lane <= {word[7], word[5:4]};
      bus_addr <= word[3:0];
    end
    if (write_ready) begin
      bus_wdata <= w_data;
    end
  end

  // RATE_SWITCH response. The command travels east one channel a core cycle and the
  // switch state comes back west the same way, so lane 7's state reaches RATE_STATUS
  // three cfg cycles after the command leaves. The response waits that long, so that
  // a read issued after it sees every switch that the write started.
  always_ff @(posedge clk) begin
    if (reset) begin
      rate_waiting <= 1'b0;
      rate_count <= '0;
    end else if (rate_write) begin
      rate_waiting <= 1'b1;
      rate_count <= 2'(CHANNELS - 2);
    end else if (rate_count != '0) begin
      rate_count <= rate_count - 1'b1;
    end else begin
      rate_waiting <= 1'b0;
    end
  end

  assign respond_write = (local_write & ~rate_write) | (rate_waiting & (rate_count == '0));

  // Write response
  always_ff @(posedge clk) begin
    if (reset) begin
      axil_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (respond_write) begin
      axil_bvalid <= 1'b1;
      write_error <= 1'b0;
    end else if (refuse && write_start) begin
      axil_bvalid <= 1'b1;
      write_error <= 1'b1;
    end else if (finish && waiting_write) begin
      axil_bvalid <= 1'b1;
      write_error <= ~core_seen_up;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  assign axil_bresp = write_error ? SLVERR : OKAY;

  // Read response
  always_comb begin
    case (word)
      10'h000: local_data = ID_VALUE;
      10'h001: local_data = irq_status;
      10'h002: local_data = irq_enable;
      10'h003: local_data = rate_status;
      default: local_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axil_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else if (local_read) begin
      axil_rvalid <= 1'b1;
      read_error <= 1'b0;
    end else if (refuse && read_start) begin
      axil_rvalid <= 1'b1;
      read_error <= 1'b1;
    end else if (finish && !waiting_write) begin
      axil_rvalid <= 1'b1;
      read_error <= ~core_seen_up;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  assign axil_rresp = read_error ? SLVERR : OKAY;

  always_ff @(posedge clk) begin
    if (local_read) begin
      axil_rdata <= local_data;
    end else if (refuse && read_start) begin
      axil_rdata <= '0;
    end else if (finish && !waiting_write) begin
      axil_rdata <= core_seen_up ? rsp_rdata : '0;
    end
  end

  // Interrupts. An event in the cycle of a clearing write sets its bit again.
  assign irq_clear = (local_write && word == 10'h001) ? w_data : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_now | event_last;
      irq <= |(irq_status & irq_enable);
      if (local_write && word == 10'h002) begin
        irq_enable <= w_data;
      end
    end
  end

endmodule
