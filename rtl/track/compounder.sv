// Compounder and line memory writer

module compounder
  import ivus_pkg::*;
  import ivus_const_pkg::*;
  import eth_pkg::*;
#(
  parameter string WEIGHT_FILE = "rtl/gen/weight_default.hex",
  parameter bit    PRIMITIVE   = 1'b1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               ctrl_clk,
  input  logic               wt_wr_en,
  input  logic               wt_wr_both,
  input  logic [10:0]        wt_wr_addr,
  input  logic [31:0]        wt_wr_data,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [9:0]         in_depth,
  input  logic [15:0]        in_high,
  input  logic [15:0]        in_low,
  input  record_t            in_record,

  input  logic               done_valid,
  input  logic               done_discard,
  input  logic [3:0]         done_flags,
  input  logic signed [15:0] done_lag0,
  input  logic [2:0]         done_low_code,

  output logic               lm_valid,
  output logic [9:0]         lm_addr,
  output logic [15:0]        lm_data,
  output logic               lm_commit,
  output logic               lm_discard,
  output line_header_t       lm_header
);

  localparam int SUM_BITS = 34;
  localparam int STAGES   = 6;

  logic [1:0][31:0]     weight_word;
  logic                 weight_bank;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t              line_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 line_complete;

  logic [STAGES-1:1]    stage_valid, stage_last;
  logic [9:0]           stage_depth [1:STAGES-1];
  logic [15:0]          high_1, low_1, high_2, low_2;
  logic                 bank_1;
  logic [15:0]          weight_high, weight_low;
  logic [31:0]          product_high, product_low;
  logic [SUM_BITS-1:0]  sum;
  logic [SUM_BITS-1:0]  scaled;

  logic [STAGES-1:0]    done_delay;
  logic                 done_drop;
  logic [3:0]           done_flags_held;
  logic [15:0]          done_lag0_held;
  logic [2:0]           done_low_code_held;

  // Hold both weight banks, written from the control clock
  for (genvar b = 0; b < 2; b++) begin : g_bank
    dp_ram #(.WIDTH(32), .DEPTH(1024), .INIT_FILE(WEIGHT_FILE)) weights (
      .wr_clk  (ctrl_clk),
      .wr_en   (wt_wr_en && (wt_wr_both || wt_wr_addr[10] == 1'(b))),
      .wr_addr (wt_wr_addr[9:0]),
      .wr_data (wt_wr_data),
      .rd_clk  (clk),
      .rd_en   (in_valid),
      .rd_addr (in_depth),
      .rd_data (weight_word[b])
    );
  end

  // Take the bank and header fields from the first point
  assign weight_bank = in_first ? in_record.weight_bank : line_record.weight_bank;

  always_ff @(posedge clk)
    if (in_valid && in_first)
      line_record <= in_record;

  // Carry the points beside the weight read
  always_ff @(posedge clk)
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], in_valid};
    end

  always_ff @(posedge clk) begin
    stage_last     <= {stage_last[STAGES-2:1], in_valid && in_last};
    stage_depth[1] <= in_depth;
    for (int k = 2; k < STAGES; k++)
      stage_depth[k] <= stage_depth[k-1];
    high_1 <= in_high;
    low_1  <= in_low;
    bank_1 <= weight_bank;
  end

  // Select the bank of the line. The word is picked outside the process,
  // because Icarus takes no variable index followed by a part-select there.
  logic [31:0] bank_word;

  assign bank_word = weight_word[bank_1];

  always_ff @(posedge clk) begin
    weight_high <= bank_word[31:16];
    weight_low  <= bank_word[15:0];
    high_2      <= high_1;
    low_2       <= low_1;
  end

  // Weight both bands in the input and output registers of the multiplier
  // cells, so that a distant cell costs two plain routes between flops
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] full_high, full_low;
  /* verilator lint_on UNUSEDSIGNAL */

  mult_dsp #(.PRIMITIVE(PRIMITIVE), .PIPELINE(1'b0)) u_high (
    .clk(clk), .a(18'(weight_high)), .b(18'(high_2)), .p(full_high));
  mult_dsp #(.PRIMITIVE(PRIMITIVE), .PIPELINE(1'b0)) u_low (
    .clk(clk), .a(18'(weight_low)), .b(18'(low_2)), .p(full_low));

  assign product_high = full_high[31:0];
  assign product_low  = full_low[31:0];

  // Round the weighted sum
  always_ff @(posedge clk)
    sum <= SUM_BITS'(product_high) + SUM_BITS'(product_low) + SUM_BITS'(2 ** (COMP_SHIFT - 1));

  assign scaled = sum >> COMP_SHIFT;

  always_ff @(posedge clk) begin
    lm_data <= scaled > SUM_BITS'(16'hffff) ? 16'hffff : scaled[15:0];
    lm_addr <= stage_depth[STAGES-1];
  end

  always_ff @(posedge clk)
    if (rst) lm_valid <= 1'b0;
    else     lm_valid <= stage_valid[STAGES-1];

  // Close the line after its last point has been written
  always_ff @(posedge clk)
    if (rst) begin
      done_delay    <= '0;
      line_complete <= 1'b0;
    end else begin
      done_delay <= {done_delay[STAGES-2:0], done_valid};
      if (lm_commit || lm_discard)
        line_complete <= 1'b0;
      else if (stage_valid[STAGES-1] && stage_last[STAGES-1])
        line_complete <= 1'b1;
    end

  always_ff @(posedge clk)
    if (done_valid) begin
      done_drop          <= done_discard;
      done_flags_held    <= done_flags;
      done_lag0_held     <= done_lag0;
      done_low_code_held <= done_low_code;
    end

  always_ff @(posedge clk)
    if (rst) begin
      lm_commit  <= 1'b0;
      lm_discard <= 1'b0;
    end else begin
      lm_commit  <= done_delay[STAGES-1] && line_complete && !done_drop;
      lm_discard <= done_delay[STAGES-1] && !(line_complete && !done_drop);
    end

  always_ff @(posedge clk)
    if (done_delay[STAGES-1]) begin
      lm_header.line        <= line_record.line;
      lm_header.rev         <= line_record.rev;
      lm_header.flags       <= done_flags_held;
      lm_header.lag0        <= done_lag0_held;
      lm_header.high_code   <= line_record.code;
      lm_header.low_code    <= done_low_code_held;
      lm_header.code_bank   <= line_record.code_bank;
      lm_header.weight_bank <= line_record.weight_bank;
      lm_header.fire_time   <= line_record.fire_time;
    end

endmodule
