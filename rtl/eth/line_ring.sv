// Line memory ring

module line_ring
  import eth_pkg::*;
#(
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  // Write side
  input  logic               proc_clk,
  input  logic               proc_rst,
  output logic               lm_ready,
  input  logic               lm_valid,
  input  logic [9:0]         lm_addr,
  input  logic [15:0]        lm_data,
  input  logic               lm_commit,
  input  logic               lm_discard,
  input  line_header_t       lm_header,
  output logic [15:0]        lines_committed,
  output logic [15:0]        lines_dropped_full,
  output logic [15:0]        lines_flushed,

  // Read side
  input  logic               tx_clk,
  input  logic               tx_rst,
  output logic [15:0]        lines_lost_reset,
  output logic               rd_available,
  output line_header_t       rd_header,
  output logic               rd_flush,
  input  logic               rd_en,
  input  logic [9:0]         rd_addr,
  output logic [15:0]        rd_data,
  input  logic               rd_release
);

  localparam int BANKS = 16;

  logic             write_hold, write_halt, write_ready_last, read_hold, read_halt;
  logic [2:0]       write_settle, read_settle;
  logic             write_ready, read_ready;
  logic [4:0]       write_pointer, read_pointer_at_write;
  logic [4:0]       read_pointer, write_pointer_at_read;
  logic [4:0]       queued, queued_last;
  logic             line_open, line_kept, line_full, line_full_seen;
  logic             accept, accept_full, dropped_full;
  logic [BANKS-1:0] bank_write;
  logic [15:0]      bank_last [BANKS];
  logic [BANKS-1:0] bank_selected, bank_chosen;
  logic [15:0]      selected_data;
  logic             available_raw, available_settled, available_offered;
  logic             open_at_read, open_before, ready_last;
  logic [4:0]       queued_before;

  // Hold both sides while either domain is in reset
  reset_hold u_write_hold (.clk(proc_clk), .rst(proc_rst), .far_rst(tx_rst), .hold(write_hold),
                           .halt(write_halt));
  reset_hold u_read_hold  (.clk(tx_clk), .rst(tx_rst), .far_rst(proc_rst), .hold(read_hold),
                           .halt(read_halt));

  // Let the pointer crossings settle after a hold ends, because the Gray
  // source registers carry no reset and may jump at the reset.
  always_ff @(posedge proc_clk or posedge write_hold)
    if (write_hold) write_settle <= '0;
    else if (!write_settle[2]) write_settle <= write_settle + 1'b1;

  always_ff @(posedge tx_clk or posedge read_hold)
    if (read_hold) read_settle <= '0;
    else if (!read_settle[2]) read_settle <= read_settle + 1'b1;

  assign write_ready = write_settle[2] && !write_halt;
  assign read_ready  = read_settle[2] && !read_halt;
  assign lm_ready    = write_ready;
  assign rd_flush    = !read_ready;

  // Cross the ring pointers
  gray_sync #(.WIDTH(5)) u_read_to_write (
    .src_clk(tx_clk), .src_rst(tx_rst), .src_count(read_pointer),
    .dst_clk(proc_clk), .dst_rst(write_hold), .dst_count(read_pointer_at_write));

  gray_sync #(.WIDTH(5)) u_write_to_read (
    .src_clk(proc_clk), .src_rst(proc_rst), .src_count(write_pointer),
    .dst_clk(tx_clk), .dst_rst(read_hold), .dst_count(write_pointer_at_read));

  // Decide on the first point whether the line has a bank
  assign queued      = write_pointer - read_pointer_at_write;
  assign line_full   = queued[4];
  assign accept_full = write_ready && line_full;
  assign accept      = write_ready && (line_open ? line_kept : !line_full);

  // Keep a line open through a hold, so that its remaining points are not
  // taken for a new line.
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      line_open <= 1'b0;
      line_kept <= 1'b0;
      line_full_seen <= 1'b0;
    end else if (lm_commit || lm_discard) begin
      line_open <= 1'b0;
      line_kept <= 1'b0;
      line_full_seen <= 1'b0;
    end else if (lm_valid && !line_open) begin
      line_open <= 1'b1;
      line_kept <= accept;
      line_full_seen <= accept_full;
    end else if (!write_ready) begin
      line_kept <= 1'b0;
    end

  always_ff @(posedge proc_clk or posedge write_hold)
    if (write_hold)                write_pointer <= '0;
    else if (lm_commit && accept)  write_pointer <= write_pointer + 1'b1;

  // Count lines committed, dropped on a full ring and lost to a reset
  assign dropped_full = lm_commit && !accept && (line_open ? line_full_seen : accept_full);

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      lines_committed    <= '0;
      lines_dropped_full <= '0;
      lines_flushed      <= '0;
      queued_last        <= '0;
      write_ready_last   <= 1'b0;
    end else begin
      write_ready_last <= write_ready;
      queued_last      <= write_ready ? queued : 5'd0;
      if (lm_commit && accept)
        lines_committed <= lines_committed + 1'b1;
      if (dropped_full)
        lines_dropped_full <= lines_dropped_full + 1'b1;
      if (write_ready_last && !write_ready)
        lines_flushed <= lines_flushed + {11'd0, queued_last};
      else if (lm_commit && !accept && !dropped_full)
        lines_flushed <= lines_flushed + 1'b1;
    end

  // Bank and header memories
  always_comb
    for (int b = 0; b < BANKS; b++)
      bank_write[b] = lm_valid && accept && (write_pointer[3:0] == 4'(b));

  // Register each bank's output before the bank select, because the block
  // RAM's own clock-to-output leaves no time for the multiplexer
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    block_ram #(.WIDTH(16), .DEPTH(1024), .OUTPUT_REGISTER(OUTPUT_REGISTER)) u_bank (
      .wr_clk(proc_clk), .wr_en(bank_write[b]), .wr_addr(lm_addr), .wr_data(lm_data),
      .rd_clk(tx_clk), .rd_rst(1'b0), .rd_en(rd_en && bank_selected[b]), .out_en(1'b1),
      .rd_addr(rd_addr), .rd_data(bank_last[b]));
  end

  dp_ram #(.WIDTH(LINE_HEADER_BITS), .DEPTH(BANKS)) u_header (
    .wr_clk(proc_clk), .wr_en(lm_commit && accept), .wr_addr(write_pointer[3:0]), .wr_data(lm_header),
    .rd_clk(tx_clk), .rd_en(1'b1), .rd_addr(read_pointer[3:0]), .rd_data(rd_header));

  // Select the bank with a one-hot AND-OR, three LUTs deep
  always_ff @(posedge tx_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_selected[b] <= read_pointer[3:0] == 4'(b);
      bank_chosen[b]   <= bank_selected[b];
    end
    rd_data <= selected_data;
  end

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < BANKS; b++) selected_data |= bank_last[b] & {16{bank_chosen[b]}};
  end

  // Count on the read side the lines that a proc_clk reset loses, the
  // queued ones and the one being written, because the write side's own
  // counters clear with that reset. A line committed within a cycle or two
  // of the reset can be missed, as its commit is still crossing.
  sync_bit u_open_sync (.clk(tx_clk), .d(line_open), .q(open_at_read));

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      ready_last       <= 1'b0;
      open_before      <= 1'b0;
      queued_before    <= '0;
      lines_lost_reset <= '0;
    end else begin
      ready_last <= read_ready;
      if (read_ready) begin
        open_before   <= open_at_read;
        queued_before <= write_pointer_at_read - read_pointer;
      end
      if (ready_last && !read_ready)
        lines_lost_reset <= lines_lost_reset + {11'd0, queued_before} + {15'd0, open_before};
    end

  // Offer the oldest line once its header has been read
  assign available_raw = read_ready && (write_pointer_at_read != read_pointer);

  always_ff @(posedge tx_clk or posedge read_hold)
    if (read_hold) begin
      read_pointer      <= '0;
      available_settled <= 1'b0;
      available_offered <= 1'b0;
    end else begin
      available_settled <= available_raw && !rd_release;
      available_offered <= available_settled && available_raw && !rd_release;
      if (rd_release && rd_available) read_pointer <= read_pointer + 1'b1;
    end

  assign rd_available = available_offered && !read_halt;

endmodule
