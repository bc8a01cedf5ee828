// Low-band compression array

module lc_array #(
  parameter int    LC_TAPS   = ivus_const_pkg::LC_TAPS,
  parameter int    SLOTS     = 4,
  parameter bit    PRIMITIVE = 1'b1,
  parameter int    POINTS    = ivus_pkg::LOW_POINTS,
  parameter int    SHIFT     = ivus_const_pkg::LC_SHIFT,
  parameter        CODE_INIT = "rtl/gen/lcode_default.hex"
) (
  input  logic              clk,
  input  logic              rst,

  // Code memory write port
  input  logic              ctrl_clk,
  input  logic              code_wr_en,
  input  logic              code_wr_both,
  input  logic [8:0]        code_wr_addr,
  input  logic [31:0]       code_wr_data,

  // Baseband points, I in word 0 and Q in word 1
  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_first,
  input  logic              in_last,
  input  ivus_pkg::record_t in_record,
  input  ivus_pkg::wflags_t in_flags,
  input  logic [1:0][15:0]  in_samples,

  // Compressed points
  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_first,
  output logic              out_last,
  output ivus_pkg::record_t out_record,
  output ivus_pkg::wflags_t out_flags,
  output logic [17:0]       out_real,
  output logic [17:0]       out_imag
);

  localparam int DATA_W    = 16;
  localparam int TAP_W     = 16;
  localparam int OUT_W     = 18;
  localparam int NPASS     = (LC_TAPS + SLOTS - 1) / SLOTS;
  localparam int CHAIN     = NPASS * SLOTS;
  localparam int HIST      = LC_TAPS;
  localparam int PROD_W    = DATA_W + TAP_W;
  localparam int PAIR_W    = PROD_W + 1;
  localparam int SUM_LAT   = $clog2(SLOTS);
  localparam int SUM_W     = PAIR_W + SUM_LAT;
  localparam int ACC_W     = SUM_W + $clog2(NPASS) + 1;
  localparam int MULT_LAT  = 3;
  localparam int ALIGN     = MULT_LAT + 1 + SUM_LAT;
  localparam int FIFO_LOG2 = 4;
  localparam int PHASE_W   = $clog2(NPASS);
  localparam int POINT_W   = $clog2(POINTS);
  localparam int LOAD_W    = $clog2(CHAIN);
  localparam int LOAD_START = (2 * NPASS - 3) % NPASS;

  if (NPASS < 2 || CHAIN > 32) begin : check_taps
    $error("lc_array: %0d taps in %0d slots do not fit the schedule", LC_TAPS, SLOTS);
  end

  typedef enum logic [1:0] {IDLE, PREP, RUN, DRAIN} state_t;

  typedef struct packed {
    logic valid;
    logic first_pass;
    logic last_pass;
    logic first_point;
    logic last_point;
  } tag_t;

  state_t                        state;
  logic [PHASE_W-1:0]            phase;
  logic [POINT_W-1:0]            point;
  logic [POINT_W:0]              beats_in;
  logic                          in_fire;
  logic                          in_enable;
  ivus_pkg::record_t             record_q;
  ivus_pkg::wflags_t             flags_q;

  // Beat register and sample history
  logic                          beat_valid;
  logic [2*DATA_W-1:0]           beat;
  logic [HIST-1:0][2*DATA_W-1:0] hist;
  logic [$clog2(HIST+1)-1:0]     fill_count;
  logic                          fill_shift;
  logic                          fill_next;
  logic                          beat_load;
  logic                          hist_shift;
  logic                          tail_zero;
  logic                          take;

  // Tap rings
  logic [SLOTS-1:0][NPASS-1:0][2*TAP_W-1:0] ring;
  logic                          load_started;
  logic                          load_read;
  logic                          load_fetched;
  logic                          load_shift;
  logic                          load_zero;
  logic                          load_fetched_last;
  logic                          load_last;
  logic                          load_done;
  logic [LOAD_W-1:0]             load_count;
  logic [1:0][31:0]              code_read;
  logic [2*TAP_W-1:0]            load_word;

  // Pass control
  logic [NPASS-1:0]              pass_active;
  logic                          point_flush;
  logic                          point_first;
  logic                          point_last;
  logic                          flush_next;
  logic                          beat_next;
  logic                          issue;
  logic [FIFO_LOG2:0]            reserved;
  tag_t [ALIGN:0]                tag;

  // Operands, products, sums and results
  logic [SLOTS-1:0][2*DATA_W-1:0] operand;
  logic [SLOTS-1:0][2*TAP_W-1:0]  tap;
  logic [SLOTS-1:0][PAIR_W-1:0]   part_real;
  logic [SLOTS-1:0][PAIR_W-1:0]   part_imag;
  logic signed [SUM_W-1:0]        sum_real;
  logic signed [SUM_W-1:0]        sum_imag;
  logic signed [ACC_W-1:0]        acc_real;
  logic signed [ACC_W-1:0]        acc_imag;
  logic                           done;
  logic                           done_first;
  logic                           done_last;
  logic                           fifo_valid;
  logic                           fifo_pop;
  logic                           credit_back;
  logic [2*OUT_W+1:0]             fifo_data;

  localparam logic signed [ACC_W-1:0] ROUND = ACC_W'(1) <<< (SHIFT - 1);

  function automatic logic [OUT_W-1:0] saturate(input logic signed [ACC_W-1:0] value);
    logic signed [ACC_W-1:0] shifted;
    shifted = value >>> SHIFT;
    if (shifted > ACC_W'((1 << (OUT_W - 1)) - 1)) return {1'b0, {(OUT_W-1){1'b1}}};
    if (shifted < -ACC_W'(1 << (OUT_W - 1))) return {1'b1, {(OUT_W-1){1'b0}}};
    return shifted[OUT_W-1:0];
  endfunction

  // Accept beats while the line still owes any, and none in reset
  assign in_enable = !rst && (state == IDLE || ((state == PREP || state == RUN) && beats_in < (POINT_W+1)'(POINTS)));
  assign in_ready  = in_enable && (!beat_valid || take);
  assign in_fire   = in_valid && in_ready;

  // Decide each history shift one cycle ahead, because its enable reaches every history flop
  assign beat_load = in_fire && (state != IDLE || in_first);
  assign fill_next = ((state == IDLE && in_fire && in_first) || state == PREP)
                     && (beat_load || (beat_valid && !take))
                     && (state == IDLE ? 1'b1 : fill_count + ($bits(fill_count))'(fill_shift) < ($bits(fill_count))'(HIST));

  always_ff @(posedge clk) begin
    if (rst) hist_shift <= 1'b0;
    else hist_shift <= fill_next || pass_active[NPASS-2];
  end

  // Shift the history during the fill and in the last pass of each point
  assign fill_shift = hist_shift && state == PREP;
  assign tail_zero  = hist_shift && state != PREP && point_flush;
  assign take       = hist_shift && !tail_zero;

  always_ff @(posedge clk) begin
    if (hist_shift) hist <= {tail_zero ? (2*DATA_W)'(0) : beat, hist[HIST-1:1]};
    if (in_fire) beat <= in_samples;
  end

  always_ff @(posedge clk) begin
    if (rst) beat_valid <= 1'b0;
    else if (beat_load) beat_valid <= 1'b1;
    else if (take) beat_valid <= 1'b0;
  end

  // Step the pass phase freely so that the tap rings need no enable
  always_ff @(posedge clk) begin
    if (rst) phase <= '0;
    else if (phase == PHASE_W'(NPASS - 1)) phase <= '0;
    else phase <= phase + 1'b1;
  end

  // Hold one RAM per bank so that the one-bank image initialises both
  for (genvar b = 0; b < 2; b++) begin : bank
    dp_ram #(.WIDTH(32), .DEPTH(256), .INIT_FILE(CODE_INIT)) u_code (
      .wr_clk(ctrl_clk), .wr_en(code_wr_en && (code_wr_both || code_wr_addr[8] == 1'(b))),
      .wr_addr(code_wr_addr[7:0]), .wr_data(code_wr_data),
      .rd_clk(clk), .rd_en(load_read),
      .rd_addr({record_q.code, 5'(load_count)}),
      .rd_data(code_read[b]));
  end

  // Read the code two cycles before phase zero, and register each word
  // before it enters the rings, because the block RAM output alone takes
  // most of the cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      load_read         <= 1'b0;
      load_fetched      <= 1'b0;
      load_fetched_last <= 1'b0;
      load_shift        <= 1'b0;
      load_last         <= 1'b0;
      load_count        <= '0;
    end else begin
      if (state == PREP && !load_started && phase == PHASE_W'(LOAD_START)) begin
        load_read  <= 1'b1;
        load_count <= '0;
      end else if (load_read) begin
        if (load_count == LOAD_W'(CHAIN - 1)) load_read <= 1'b0;
        load_count <= load_count + 1'b1;
      end
      load_fetched      <= load_read;
      load_fetched_last <= load_read && load_count == LOAD_W'(CHAIN - 1);
      load_shift        <= load_fetched;
      load_last         <= load_fetched_last;
    end
    load_zero <= load_count >= LOAD_W'(LC_TAPS);
    load_word <= load_zero ? '0 : code_read[record_q.code_bank];
  end

  // Rotate each ring every cycle, or pass the chain along while loading
  for (genvar s = 0; s < SLOTS; s++) begin : ring_row
    always_ff @(posedge clk) begin
      for (int p = 0; p < NPASS - 1; p++) ring[s][p] <= ring[s][p+1];
      if (!load_shift) ring[s][NPASS-1] <= ring[s][0];
      else if (s == SLOTS - 1) ring[s][NPASS-1] <= load_word;
      else ring[s][NPASS-1] <= ring[(s+1) % SLOTS][0];
    end
  end

  // Sequence the line
  assign flush_next = point >= POINT_W'(POINTS - HIST);
  assign beat_next  = (beat_valid && !take) || in_fire;
  assign issue      = state == RUN && phase == PHASE_W'(NPASS - 1) && reserved < (FIFO_LOG2+1)'(1 << FIFO_LOG2)
                      && (flush_next || beat_next);
  assign fifo_pop   = fifo_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      beats_in     <= '0;
      fill_count   <= '0;
      load_started <= 1'b0;
      load_done    <= 1'b0;
      point        <= '0;
      pass_active  <= '0;
      reserved     <= '0;
      credit_back  <= 1'b0;
    end else begin
      if (in_fire && (state != IDLE || in_first)) beats_in <= beats_in + 1'b1;
      if (fill_shift) fill_count <= fill_count + 1'b1;
      if (load_read) load_started <= 1'b1;
      if (load_last) load_done <= 1'b1;
      pass_active <= {pass_active[NPASS-2:0], issue};
      credit_back <= fifo_pop;
      reserved    <= reserved + (FIFO_LOG2+1)'(issue) - (FIFO_LOG2+1)'(credit_back);

      case (state)
        IDLE: if (in_fire && in_first) begin
          state        <= PREP;
          beats_in     <= 1;
          fill_count   <= '0;
          load_started <= 1'b0;
          load_done    <= 1'b0;
        end
        PREP: if (load_done && fill_count == ($bits(fill_count))'(HIST)) begin
          state <= RUN;
          point <= '0;
        end
        RUN: if (issue) begin
          point <= point + 1'b1;
          if (point == POINT_W'(POINTS - 1)) state <= DRAIN;
        end
        DRAIN: if (pass_active[NPASS-1]) state <= IDLE;
      endcase
    end
  end

  // Latch the record of the line a cycle after its first beat, from a copy taken
  // with that beat, so that the first-beat decode drives two flops and not the
  // whole record. The code read that uses it starts a cycle later still.
  ivus_pkg::record_t record_beat;
  logic              record_take;

  always_ff @(posedge clk) begin
    if (rst) record_take <= 1'b0;
    else     record_take <= state == IDLE && in_fire && in_first;
    record_beat <= in_record;
    if (record_take) record_q <= record_beat;
  end

  // Latch the flags of the line
  always_ff @(posedge clk) begin
    if (in_fire && in_last) flags_q <= in_flags;
    if (issue) begin
      point_flush <= flush_next;
      point_first <= point == '0;
      point_last  <= point == POINT_W'(POINTS - 1);
    end
  end

  // Select each slot's sample for this pass and register it with the tap
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic signed [DATA_W-1:0] data_real, data_imag, tap_real, tap_imag;
    logic signed [PROD_W-1:0] prod_rr, prod_ii, prod_ri, prod_ir;

    // The top four product bits only repeat the sign of a 16 x 16 product
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] full_rr, full_ii, full_ri, full_ir;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      operand[s] <= '0;
      for (int p = 0; p < NPASS; p++)
        if (NPASS * s + p < HIST && int'(phase) == p) operand[s] <= hist[NPASS*s+p];
      tap[s] <= ring[s][0];
    end

    assign data_real = operand[s][DATA_W-1:0];
    assign data_imag = operand[s][2*DATA_W-1:DATA_W];
    assign tap_real  = tap[s][2*TAP_W-1:TAP_W];
    assign tap_imag  = tap[s][TAP_W-1:0];

    // Form the four products of the complex tap in registered multiplier
    // cells, so that a distant multiplier site costs only plain routes
    mult_dsp #(.PRIMITIVE(PRIMITIVE)) u_rr (.clk(clk), .a(18'(tap_real)), .b(18'(data_real)), .p(full_rr));
    mult_dsp #(.PRIMITIVE(PRIMITIVE)) u_ii (.clk(clk), .a(18'(tap_imag)), .b(18'(data_imag)), .p(full_ii));
    mult_dsp #(.PRIMITIVE(PRIMITIVE)) u_ri (.clk(clk), .a(18'(tap_real)), .b(18'(data_imag)), .p(full_ri));
    mult_dsp #(.PRIMITIVE(PRIMITIVE)) u_ir (.clk(clk), .a(18'(tap_imag)), .b(18'(data_real)), .p(full_ir));

    assign prod_rr = full_rr[PROD_W-1:0];
    assign prod_ii = full_ii[PROD_W-1:0];
    assign prod_ri = full_ri[PROD_W-1:0];
    assign prod_ir = full_ir[PROD_W-1:0];

    always_ff @(posedge clk) begin
      part_real[s] <= PAIR_W'(prod_rr) - PAIR_W'(prod_ii);
      part_imag[s] <= PAIR_W'(prod_ri) + PAIR_W'(prod_ir);
    end
  end

  adder_tree #(.N(SLOTS), .IN_W(PAIR_W)) u_tree_real (
    .clk(clk), .en(1'b1), .terms(part_real), .sum(sum_real));

  adder_tree #(.N(SLOTS), .IN_W(PAIR_W)) u_tree_imag (
    .clk(clk), .en(1'b1), .terms(part_imag), .sum(sum_imag));

  // Carry the pass tags alongside the products
  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= '0;
    end else begin
      tag[0] <= {|pass_active, pass_active[0], pass_active[NPASS-1], point_first, point_last};
      for (int i = 1; i <= ALIGN; i++) tag[i] <= tag[i-1];
    end
  end

  // Accumulate the passes, with the rounding constant in the first
  always_ff @(posedge clk) begin
    if (tag[ALIGN].valid) begin
      if (tag[ALIGN].first_pass) begin
        acc_real <= ACC_W'(sum_real) + ROUND;
        acc_imag <= ACC_W'(sum_imag) + ROUND;
      end else begin
        acc_real <= acc_real + ACC_W'(sum_real);
        acc_imag <= acc_imag + ACC_W'(sum_imag);
      end
    end
    done_first <= tag[ALIGN].first_point;
    done_last  <= tag[ALIGN].last_point;
  end

  always_ff @(posedge clk) begin
    if (rst) done <= 1'b0;
    else done <= tag[ALIGN].valid && tag[ALIGN].last_pass;
  end

  // Queue the results against the credits taken at issue. A credit comes
  // back a cycle after its pop, because the queue sits beside the next unit
  // and the issue logic beside the array.
  stream_fifo #(.WIDTH(2*OUT_W+2), .DEPTH_LOG2(FIFO_LOG2)) u_fifo (
    .clk(clk), .rst(rst),
    .wr_en(done), .wr_data({saturate(acc_real), saturate(acc_imag), done_first, done_last}),
    .rd_valid(fifo_valid), .rd_ready(out_ready), .rd_data(fifo_data));

  assign out_valid  = fifo_valid;
  assign out_real   = fifo_data[2*OUT_W+1:OUT_W+2];
  assign out_imag   = fifo_data[OUT_W+1:2];
  assign out_first  = fifo_data[1];
  assign out_last   = fifo_data[0];
  assign out_record = record_q;
  assign out_flags  = flags_q;

endmodule
