// Firing sequencer

module fire_sequencer
  import ivus_pkg::*;
#(
  parameter int MIN_PERIOD = 1850,
  parameter int LATE_LIMIT = 2147,
  parameter int HIGH_DELAY = 977
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        por_rst,

  // Encoder and safety
  input  logic        tick,
  input  logic        index,
  input  logic        enable,
  input  logic        stop_request,
  output logic        encoder_late,

  // Active banks and time
  input  logic        hcode_bank,
  input  logic        lcode_bank,
  input  logic        weight_bank,
  input  logic [31:0] ctrl_time,

  // Firing table read
  output logic        table_rd_en,
  output logic [8:0]  table_rd_addr,
  input  logic [5:0]  table_rd_data,

  // Command link
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [7:0]  cmd_opcode,
  output logic [7:0]  cmd_line,
  output logic [7:0]  cmd_rev,

  // Firing records
  output logic        rec_valid,
  input  logic        rec_ready,
  output record_t     rec_data,

  // Status
  output logic [31:0] ticks_skipped,
  output logic [31:0] records_dropped,
  output logic [8:0]  last_line,
  output logic [15:0] last_rev
);

  logic [11:0] since_tick;
  logic        have_tick;
  logic        line_valid;
  logic [8:0]  line;
  logic [15:0] rev;
  logic        accept;
  logic        table_wait;
  logic        armed;
  logic        pending_low, pending_high, pending_stop;
  logic [8:0]  fire_line;
  logic [15:0] fire_rev;
  logic [2:0]  high_code, low_code;
  logic        high_bank, low_bank, fire_weight_bank;
  logic        send_stop, send_low;
  logic        fire_start;
  logic [15:0] line_tag;
  record_t     rec_hold;

  // Accept a tick unless it comes before the minimum period
  assign accept = tick && (!have_tick || since_tick >= 12'(MIN_PERIOD));

  assign encoder_late = have_tick && (since_tick >= 12'(LATE_LIMIT));

  // Read the table entry of the new line, once an index tick has numbered it
  assign table_rd_en   = accept && enable && (line_valid || index);
  assign table_rd_addr = index ? 9'd0 : line + 9'd1;

  // Choose the next command, a stop first
  assign send_stop  = pending_stop;
  assign send_low   = !pending_stop && pending_low;
  assign cmd_valid  = pending_stop || (enable && (pending_low || pending_high));
  assign cmd_opcode = send_stop ? 8'h80 :
                      {2'b01, !send_low, send_low ? low_code : high_code, 1'b0, fire_line[8]};
  assign cmd_line   = send_stop ? 8'h00 : fire_line[7:0];
  assign cmd_rev    = send_stop ? 8'h00 : fire_rev[7:0];

  // Track the encoder position and the time since the last accepted tick
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      since_tick    <= '0;
      have_tick     <= 1'b0;
      line_valid    <= 1'b0;
      line          <= '0;
      rev           <= '0;
      ticks_skipped <= '0;
    end else begin
      if (since_tick != '1) since_tick <= since_tick + 12'd1;
      if (tick) begin
        line <= index ? 9'd0 : line + 9'd1;
        if (index) begin
          rev        <= rev + 16'd1;
          line_valid <= 1'b1;
        end
      end
      if (accept) begin
        since_tick <= 12'd1;
        have_tick  <= 1'b1;
      end else if (tick) begin
        ticks_skipped <= ticks_skipped + 32'd1;
      end
    end

  // Latch the line's codes and banks, then queue its two firings
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_wait       <= 1'b0;
      armed            <= 1'b0;
      pending_low      <= 1'b0;
      pending_high     <= 1'b0;
      pending_stop     <= 1'b1;
      fire_line        <= '0;
      fire_rev         <= '0;
      high_code        <= '0;
      low_code         <= '0;
      high_bank        <= 1'b0;
      low_bank         <= 1'b0;
      fire_weight_bank <= 1'b0;
    end else begin
      table_wait <= table_rd_en;
      if (table_rd_en) begin
        fire_line        <= table_rd_addr;
        fire_rev         <= index ? rev + 16'd1 : rev;
        high_bank        <= hcode_bank;
        low_bank         <= lcode_bank;
        fire_weight_bank <= weight_bank;
        armed            <= 1'b1;
        pending_high     <= 1'b0;
      end
      if (table_wait) begin
        high_code   <= table_rd_data[2:0];
        low_code    <= table_rd_data[5:3];
        pending_low <= 1'b1;
      end
      if (armed && since_tick == 12'(HIGH_DELAY)) begin
        armed        <= 1'b0;
        pending_high <= 1'b1;
      end

      // Drop queued firings while firing is stopped
      if (stop_request) pending_stop <= 1'b1;
      if (!enable) begin
        armed        <= 1'b0;
        table_wait   <= 1'b0;
        pending_low  <= 1'b0;
        pending_high <= 1'b0;
      end

      if (cmd_valid && cmd_ready) begin
        if (send_stop)     pending_stop <= 1'b0;
        else if (send_low) pending_low  <= 1'b0;
        else               pending_high <= 1'b0;
      end
    end

  // Number the lines armed since power-on, so that the two records of a line share a
  // tag. At most one line is armed a cycle, so a tag recurs only after 65,536 cycles,
  // and the tracker releases a low-band result well before that.
  always_ff @(posedge clk or posedge por_rst)
    if (por_rst)          line_tag <= '0;
    else if (table_rd_en) line_tag <= line_tag + 16'd1;

  // Take the record in the cycle in which its command starts on the line, and push it
  // from registers that only power-on clears. The command link finishes a command
  // through a ctrl reset, so its record is pushed too when that reset starts with it.
  assign fire_start = cmd_valid && cmd_ready && !send_stop;

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) begin
      rec_valid <= 1'b0;
      rec_hold  <= '0;
    end else begin
      rec_valid <= fire_start;
      if (fire_start) begin
        rec_hold.line        <= fire_line;
        rec_hold.rev         <= fire_rev;
        rec_hold.band        <= !send_low;
        rec_hold.code        <= send_low ? low_code : high_code;
        rec_hold.code_bank   <= send_low ? low_bank : high_bank;
        rec_hold.weight_bank <= fire_weight_bank;
        rec_hold.tag         <= line_tag;
      end
    end

  // Stamp the record with the time of the first cycle of its command
  always_comb begin
    rec_data           = rec_hold;
    rec_data.fire_time = ctrl_time;
  end

  // Count records that find the crossing full, and keep the last line fired
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      records_dropped <= '0;
      last_line       <= '0;
      last_rev        <= '0;
    end else begin
      if (fire_start) begin
        last_line <= fire_line;
        last_rev  <= fire_rev;
      end
      if (rec_valid && !rec_ready) records_dropped <= records_dropped + 32'd1;
    end

endmodule
