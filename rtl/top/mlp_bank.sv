// One bank of a channel: a ring of 64 lines held in two data SRAMs and a metadata SRAM.
// The first burst of a line waits in the holding register, and the whole line is written
// in one cycle when the second burst arrives. A write always takes the SRAMs, so a read
// requested in the same cycle is not issued and the channel offers it again.
module mlp_bank
  import mlp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       rd_valid,
  input  logic [DATA_BITS-1:0]       rd_data,
  input  logic [META_BITS-1:0]       rd_meta,
  input  logic [ID_BITS-1:0]         rd_id,
  input  logic [BURST_FLAG_BITS-1:0] rd_flags,
  input  logic                       rd_last,

  input  logic                       read_request,
  output logic                       read_issued,
  output logic                       line_waiting,
  output logic [2*DATA_BITS-1:0]     read_data,
  output logic [27:0]                read_word
);

  localparam int SLOT_BITS = $clog2(BANK_LINES);

  logic                       line_write;
  logic [DATA_BITS-1:0]       hold_data;
  logic [META_BITS-1:0]       hold_meta;
  logic [BURST_FLAG_BITS-1:0] hold_flags;
  logic [LINE_FLAG_BITS-1:0]  write_flags;
  logic [27:0]                write_word;
  logic [SLOT_BITS-1:0]       write_slot;
  logic [SLOT_BITS-1:0]       read_slot;
  logic [SLOT_BITS:0]         lines;
  logic [SLOT_BITS:0]         lines_kept;
  logic [SLOT_BITS:0]         lines_read;
  logic [SLOT_BITS-1:0]       read_slot_next;
  logic                       sram_enable;
  logic [SLOT_BITS-1:0]       sram_address;

  assign line_write = rd_valid & rd_last;

  // Holding register
  always_ff @(posedge clk) begin
    if (rd_valid && !rd_last) begin
      hold_data <= rd_data;
      hold_meta <= rd_meta;
      hold_flags <= rd_flags;
    end
  end

  // A poisoned burst marks its whole line with all eight flags set, a value that no
  // other line can have. The channel clears the data and metadata as the line is read.
  always_comb begin
    if (&hold_flags || &rd_flags) begin
      write_flags = '1;
    end else begin
      write_flags = {rd_flags[3], hold_flags[3], rd_flags[2], hold_flags[2], rd_flags[1:0], hold_flags[1:0]};
    end
  end

  assign write_word = {rd_id, rd_meta, hold_meta, write_flags};

  // Ring pointers. read_issued comes late, from the line buffer's room through the
  // channel's read decision, so it only selects between counts worked out ahead.
  assign lines_kept = lines + (SLOT_BITS + 1)'(line_write);
  assign lines_read = lines_kept - 1'b1;
  assign read_slot_next = read_slot + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      read_slot <= '0;
      lines <= '0;
    end else begin
      write_slot <= write_slot + SLOT_BITS'(line_write);
      read_slot <= read_issued ? read_slot_next : read_slot;
      lines <= read_issued ? lines_read : lines_kept;
    end
  end

  assign line_waiting = (lines != '0);

  // SRAM access, write first
  assign read_issued = read_request & ~line_write;
  assign sram_enable = line_write | read_issued;
  assign sram_address = line_write ? write_slot : read_slot;

  sram_64x256 u_data0 (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (line_write),
    .address   (sram_address),
    .write_data(hold_data),
    .read_data (read_data[DATA_BITS-1:0])
  );

  sram_64x256 u_data1 (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (line_write),
    .address   (sram_address),
    .write_data(rd_data),
    .read_data (read_data[2*DATA_BITS-1:DATA_BITS])
  );

  sram_64x28 u_meta (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (line_write),
    .address   (sram_address),
    .write_data(write_word),
    .read_data (read_word)
  );

endmodule
