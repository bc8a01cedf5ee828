// High-band compression array

module hc_array #(
  parameter int    HC_TAPS       = ivus_const_pkg::HC_TAPS,
  parameter int    TAPS_PER_PASS = (HC_TAPS + 2) / 3,
  parameter int    SEGMENTS      = 3,
  parameter int    MULT_IN_REGS  = 1,
  parameter int    MULT_OUT_REGS = 1,
  parameter bit    DSP_REGS      = 1'b1,
  parameter bit    PRIMITIVE     = 1'b1,
  parameter int    POINTS        = ivus_pkg::POINTS,
  parameter int    SHIFT         = ivus_const_pkg::HC_SHIFT,
  parameter        CODE_INIT     = "rtl/gen/hcode_default.hex"
) (
  input  logic             clk,
  input  logic             rst,

  // Code memory write port
  input  logic             ctrl_clk,
  input  logic             code_wr_en,
  input  logic             code_wr_both,
  input  logic [10:0]      code_wr_addr,
  input  logic [31:0]      code_wr_data,

  // Filtered samples, two per beat
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_first,
  input  logic             in_last,
  input  ivus_pkg::record_t in_record,
  input  ivus_pkg::wflags_t in_flags,
  input  logic [1:0][15:0] in_samples,

  // Compressed points
  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_first,
  output logic             out_last,
  output ivus_pkg::record_t out_record,
  output ivus_pkg::wflags_t out_flags,
  output logic [17:0]      out_real,
  output logic [17:0]      out_imag
);

  localparam int DATA_W     = 16;
  localparam int TAP_W      = 16;
  localparam int OUT_W      = 18;
  localparam int NPASS      = (HC_TAPS + TAPS_PER_PASS - 1) / TAPS_PER_PASS;
  localparam int CHAIN      = NPASS * TAPS_PER_PASS;
  localparam int SPAN       = NPASS * (TAPS_PER_PASS - 1) + 1;
  localparam int HIST       = SPAN + SPAN % 2;
  localparam int FILL_BEATS = HIST / 2;
  localparam int PROD_W     = DATA_W + TAP_W;
  localparam int SEG_BASE   = TAPS_PER_PASS / SEGMENTS;
  localparam int SEG_EXTRA  = TAPS_PER_PASS % SEGMENTS;
  localparam int SEG_DEPTH  = $clog2(SEG_BASE + (SEG_EXTRA > 0 ? 1 : 0));
  localparam int SEG_W      = PROD_W + SEG_DEPTH;
  localparam int SUM_W      = SEG_W + $clog2(SEGMENTS);
  localparam int ACC_W      = SUM_W + $clog2(NPASS) + 1;
  localparam int MULT_LAT   = DSP_REGS ? 3 : 1;
  localparam int ALIGN      = MULT_IN_REGS + MULT_LAT + MULT_OUT_REGS + SEG_DEPTH + 1 - 1;
  localparam int FIFO_LOG2  = 4;
  localparam int PHASE_W    = $clog2(NPASS);
  localparam int POINT_W    = $clog2(POINTS);
  localparam int LOAD_W     = $clog2(CHAIN);
  localparam int LOAD_START = (2 * NPASS - 3) % NPASS;

  // Two samples arrive per point, so the history must advance one sample in
  // each of the first two passes and stand still in any later one.
  if (NPASS < 2 || NPASS > 3) begin : check_passes
    $error("hc_array: %0d passes per point are not supported", NPASS);
  end
  if (HC_TAPS > 128) begin : check_taps
    $error("hc_array: a code holds at most 128 taps");
  end
  if (SEGMENTS < 1 || SEG_BASE < 2) begin : check_segments
    $error("hc_array: %0d taps per pass do not fill %0d segments", TAPS_PER_PASS, SEGMENTS);
  end

  typedef enum logic [1:0] {IDLE, PREP, RUN, DRAIN} state_t;

  typedef struct packed {
    logic valid;
    logic first_pass;
    logic last_pass;
    logic first_point;
    logic last_point;
  } tag_t;

  state_t                      state;
  logic [PHASE_W-1:0]          phase;
  logic [POINT_W-1:0]          point;
  logic [POINT_W:0]            beats_in;
  logic                        beats_open;
  logic                        in_fire;
  logic                        in_enable;
  ivus_pkg::record_t           record_q;
  ivus_pkg::wflags_t           flags_q;

  // Beat register and history head
  logic                        beat_valid;
  logic [1:0][DATA_W-1:0]      beat;
  logic                        half;
  logic [$clog2(HIST+1)-1:0]   fill_count;
  logic                        fill_shift;
  logic                        fill_next;
  logic                        shift_next;
  logic                        run_shift;
  logic                        beat_load;
  logic                        hist_shift;
  logic                        tail_zero;
  logic                        take_second;

  // Code load
  logic                        load_started;
  logic                        load_read;
  logic                        load_fetched;
  logic                        load_zero;
  logic                        load_fetched_last;
  logic                        load_last;
  logic                        load_shift;
  logic                        load_done;
  logic [LOAD_W-1:0]           load_count;
  logic [1:0][31:0]            code_read;
  logic [2*TAP_W-1:0]          load_word;
  logic [2*TAP_W-1:0]          load_entry;
  logic [DATA_W-1:0]           head;

  // Links between segments, the history and the ring chain entering from above
  logic [DATA_W-1:0]           history_link [SEGMENTS+1];
  logic [2*TAP_W-1:0]          ring_link [SEGMENTS+1];

  // Pass control
  logic [NPASS-1:0]            pass_active;
  logic                        point_flush;
  logic                        point_first;
  logic                        point_last;
  logic                        flush_next;
  logic                        flush_after;
  logic                        beat_next;
  logic                        issue;
  logic [FIFO_LOG2:0]          reserved;
  tag_t [ALIGN:0]              tag;

  // Segment sums and results
  logic [SEGMENTS-1:0][SEG_W-1:0] segment_real;
  logic [SEGMENTS-1:0][SEG_W-1:0] segment_imag;
  logic signed [SUM_W-1:0]     sum_real;
  logic signed [SUM_W-1:0]     sum_imag;
  logic signed [ACC_W-1:0]     acc_real;
  logic signed [ACC_W-1:0]     acc_imag;
  logic                        done;
  logic                        done_first;
  logic                        done_last;
  logic                        fifo_valid;
  logic                        fifo_pop;
  logic                        credit_back;
  logic [2*OUT_W+1:0]          fifo_data;

  localparam logic signed [ACC_W-1:0] ROUND = ACC_W'(1) <<< (SHIFT - 1);

  function automatic logic [OUT_W-1:0] saturate(input logic signed [ACC_W-1:0] value);
    logic signed [ACC_W-1:0] shifted;
    shifted = value >>> SHIFT;
    if (shifted > ACC_W'((1 << (OUT_W - 1)) - 1)) return {1'b0, {(OUT_W-1){1'b1}}};
    if (shifted < -ACC_W'(1 << (OUT_W - 1))) return {1'b1, {(OUT_W-1){1'b0}}};
    return shifted[OUT_W-1:0];
  endfunction

  // Accept beats while the line still owes any, and none in reset
  assign in_enable = !rst && (state == IDLE || ((state == PREP || state == RUN) && beats_open));
  assign in_ready  = in_enable && (!beat_valid || take_second);
  assign in_fire   = in_valid && in_ready;

  // Decide each history shift one cycle ahead, because its enable reaches every
  // history flop. The fill count never passes HIST, so equal compares stand in
  // for the sum and its carry chains on the way to the segments.
  assign beat_load  = in_fire && (state != IDLE || in_first);
  assign fill_next  = ((state == IDLE && in_fire && in_first) || state == PREP)
                      && (beat_load || (beat_valid && !take_second))
                      && (state == IDLE || (fill_count != ($bits(fill_count))'(HIST)
                                            && !(fill_shift && fill_count == ($bits(fill_count))'(HIST - 1))));
  assign shift_next = fill_next || issue || pass_active[0];

  always_ff @(posedge clk) begin
    if (rst) hist_shift <= 1'b0;
    else hist_shift <= shift_next;
  end

  // Shift the history during the fill and in the first two passes
  assign fill_shift  = hist_shift && state == PREP;
  assign run_shift   = hist_shift && state != PREP;
  assign tail_zero   = run_shift && point_flush;
  assign take_second = hist_shift && !tail_zero && half;

  // Register the sample for the history head. Every input of a segment comes
  // from a flop and reaches it a cycle late, so that no path from the control
  // logic to a multiplier row has logic after its route. The segments run a
  // cycle behind the control as a whole, and the tags wait one more cycle.
  always_ff @(posedge clk) begin
    if (in_fire) beat <= in_samples;
    head <= tail_zero ? DATA_W'(0) : beat[half];
  end

  assign history_link[SEGMENTS] = head;

  // Track the beat register and the sample half
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      half       <= 1'b0;
    end else begin
      if (beat_load) beat_valid <= 1'b1;
      else if (take_second) beat_valid <= 1'b0;
      if (hist_shift && !tail_zero) half <= !half;
    end
  end

  // Step the pass phase freely so that the tap rings need no enable
  always_ff @(posedge clk) begin
    if (rst) phase <= '0;
    else if (phase == PHASE_W'(NPASS - 1)) phase <= '0;
    else phase <= phase + 1'b1;
  end

  // Hold one RAM per bank so that the one-bank image initialises both
  for (genvar b = 0; b < 2; b++) begin : bank
    dp_ram #(.WIDTH(32), .DEPTH(1024), .INIT_FILE(CODE_INIT)) u_code (
      .wr_clk(ctrl_clk), .wr_en(code_wr_en && (code_wr_both || code_wr_addr[10] == 1'(b))),
      .wr_addr(code_wr_addr[9:0]), .wr_data(code_wr_data),
      .rd_clk(clk), .rd_en(load_read),
      .rd_addr({record_q.code, 7'(load_count)}),
      .rd_data(code_read[b]));
  end

  // Read the code so that its first word reaches the rings in the segments'
  // phase zero. Each word is registered after the block RAM, whose output
  // alone takes most of the cycle.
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
    load_zero  <= load_count >= LOAD_W'(HC_TAPS);
    load_word  <= load_zero ? '0 : code_read[record_q.code_bank];
    load_entry <= load_word;
  end

  assign ring_link[SEGMENTS] = load_entry;

  // Sequence the line, with the tail flag of the next point registered
  assign flush_after = point >= POINT_W'(POINTS - FILL_BEATS - 1);
  assign beat_next  = (beat_valid && !take_second) || in_fire;
  assign issue      = state == RUN && phase == PHASE_W'(NPASS - 1) && reserved < (FIFO_LOG2+1)'(1 << FIFO_LOG2)
                      && (flush_next || beat_next);
  assign fifo_pop   = fifo_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      beats_in     <= '0;
      beats_open   <= 1'b0;
      flush_next   <= 1'b0;
      fill_count   <= '0;
      load_started <= 1'b0;
      load_done    <= 1'b0;
      point        <= '0;
      pass_active  <= '0;
      reserved     <= '0;
      credit_back  <= 1'b0;
    end else begin
      if (in_fire && (state != IDLE || in_first)) begin
        beats_in   <= beats_in + 1'b1;
        beats_open <= beats_in < (POINT_W+1)'(POINTS - 1);
      end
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
          beats_open   <= 1'b1;
          fill_count   <= '0;
          load_started <= 1'b0;
          load_done    <= 1'b0;
        end
        PREP: if (load_done && fill_count == ($bits(fill_count))'(HIST)) begin
          state      <= RUN;
          point      <= '0;
          flush_next <= 1'b0;
        end
        RUN: if (issue) begin
          point      <= point + 1'b1;
          flush_next <= flush_after;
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

  // Split the taps into segments of contiguous multipliers, the first
  // SEG_EXTRA one tap longer. Every segment tree has SEG_DEPTH levels, so
  // the combine stage adds sums of the same pass.
  for (genvar k = 0; k < SEGMENTS; k++) begin : segment
    localparam int FIRST = k * SEG_BASE + (k < SEG_EXTRA ? k : SEG_EXTRA);
    localparam int SIZE  = SEG_BASE + (k < SEG_EXTRA ? 1 : 0);
    localparam int LOW   = NPASS * FIRST;
    localparam int HIGH  = k == SEGMENTS - 1 ? HIST : NPASS * (FIRST + SIZE);

    logic shift;
    logic load;
    logic [HIGH-LOW-1:0][DATA_W-1:0]      history;
    logic [SIZE-1:0][NPASS-1:0][2*TAP_W-1:0] ring;
    logic [SIZE-1:0][PROD_W-1:0]          prod_real;
    logic [SIZE-1:0][PROD_W-1:0]          prod_imag;
    logic signed [SEG_W-1:0]              tree_real;
    logic signed [SEG_W-1:0]              tree_imag;

    // Give each segment its own copies of the shift and load enables, so
    // that no enable crosses from one multiplier row to another. The keep
    // stops synthesis from merging the copies.
    (* keep *) always_ff @(posedge clk) begin
      if (rst) shift <= 1'b0;
      else shift <= hist_shift;
      load <= load_shift;
    end

    // Shift this part of the history
    always_ff @(posedge clk)
      if (shift) history <= {history_link[k+1], history[HIGH-LOW-1:1]};

    assign history_link[k] = history[0];

    // Rotate each ring every cycle, or pass the chain along while loading
    for (genvar m = 0; m < SIZE; m++) begin : ring_row
      logic [2*TAP_W-1:0] chain;

      if (m == SIZE - 1) begin : from_above
        assign chain = ring_link[k+1];
      end else begin : from_next
        assign chain = ring[m+1][0];
      end

      always_ff @(posedge clk) begin
        for (int p = 0; p < NPASS - 1; p++) ring[m][p] <= ring[m][p+1];
        ring[m][NPASS-1] <= load ? chain : ring[m][0];
      end
    end

    assign ring_link[k] = ring[0][0];

    // Multiply each history tap by its ring head. Registers on both sides of a
    // multiplier let the placer put one flop next to it wherever its site is,
    // and the multiplier cell's own input, pipeline and output registers are
    // those flops by default.
    for (genvar m = 0; m < SIZE; m++) begin : mult
      logic signed [DATA_W-1:0] sample;
      logic signed [TAP_W-1:0]  tap_real;
      logic signed [TAP_W-1:0]  tap_imag;
      logic [PROD_W-1:0]        first_real;
      logic [PROD_W-1:0]        first_imag;

      logic [MULT_IN_REGS:0][DATA_W+2*TAP_W-1:0] operands;

      assign operands[0] = {history[NPASS*m], ring[m][0]};

      for (genvar r = 1; r <= MULT_IN_REGS; r++) begin : input_reg
        always_ff @(posedge clk) operands[r] <= operands[r-1];
      end

      assign {sample, tap_real, tap_imag} = operands[MULT_IN_REGS];

      if (DSP_REGS) begin : dsp
        // The top four product bits only repeat the sign of a 16 x 16 product
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] full_real, full_imag;
        /* verilator lint_on UNUSEDSIGNAL */

        mult_dsp #(.PRIMITIVE(PRIMITIVE)) u_real (
          .clk(clk), .a(18'(sample)), .b(18'(tap_real)), .p(full_real));
        mult_dsp #(.PRIMITIVE(PRIMITIVE)) u_imag (
          .clk(clk), .a(18'(sample)), .b(18'(tap_imag)), .p(full_imag));

        assign first_real = full_real[PROD_W-1:0];
        assign first_imag = full_imag[PROD_W-1:0];
      end else begin : inferred
        always_ff @(posedge clk) begin
          first_real <= sample * tap_real;
          first_imag <= sample * tap_imag;
        end
      end

      // Delay the products in a separate array, because Icarus refuses a
      // variable driven both by an assignment and by a process
      if (MULT_OUT_REGS > 1) begin : output_reg
        logic [MULT_OUT_REGS-2:0][PROD_W-1:0] pipe_real;
        logic [MULT_OUT_REGS-2:0][PROD_W-1:0] pipe_imag;

        always_ff @(posedge clk) begin
          pipe_real[0] <= first_real;
          pipe_imag[0] <= first_imag;
          for (int r = 1; r < MULT_OUT_REGS - 1; r++) begin
            pipe_real[r] <= pipe_real[r-1];
            pipe_imag[r] <= pipe_imag[r-1];
          end
        end

        assign prod_real[m] = pipe_real[MULT_OUT_REGS-2];
        assign prod_imag[m] = pipe_imag[MULT_OUT_REGS-2];
      end else begin : direct
        assign prod_real[m] = first_real;
        assign prod_imag[m] = first_imag;
      end
    end

    // Sum the segment beside its multipliers
    adder_tree #(.N(SIZE), .IN_W(PROD_W), .DEPTH(SEG_DEPTH)) u_tree_real (
      .clk(clk), .en(1'b1), .terms(prod_real), .sum(tree_real));

    adder_tree #(.N(SIZE), .IN_W(PROD_W), .DEPTH(SEG_DEPTH)) u_tree_imag (
      .clk(clk), .en(1'b1), .terms(prod_imag), .sum(tree_imag));

    assign segment_real[k] = tree_real;
    assign segment_imag[k] = tree_imag;
  end

  // Combine the segments of one pass
  always_ff @(posedge clk) begin
    logic signed [SUM_W-1:0] total_real, total_imag;
    total_real = '0;
    total_imag = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      total_real = total_real + SUM_W'($signed(segment_real[k]));
      total_imag = total_imag + SUM_W'($signed(segment_imag[k]));
    end
    sum_real <= total_real;
    sum_imag <= total_imag;
  end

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
