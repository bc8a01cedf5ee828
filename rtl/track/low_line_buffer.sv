// Low-band envelope line buffer

module low_line_buffer
  import ivus_pkg::*;
  import ivus_const_pkg::*;
#(
  parameter int INDEX_BITS = 10
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          lo_valid,
  output logic                          lo_ready,
  input  logic                          lo_first,
  input  logic                          lo_last,
  input  logic [15:0]                   lo_env,
  input  record_t                       lo_record,
  input  wflags_t                       lo_flags,

  output logic [1:0]                    held_full,
  output logic [1:0]                    held_writing,
  output logic [1:0]                    full_next,
  output logic [1:0]                    writing_next,
  output record_t [1:0]                 held_record,
  output wflags_t [1:0]                 held_flags,
  output logic [1:0][5:0]               held_top,
  output logic [1:0]                    held_small,
  input  logic [1:0]                    lock,
  input  logic [1:0]                    used,

  input  logic                          rd_enable,
  input  logic                          rd_select,
  input  logic signed [INDEX_BITS-1:0]  rd_index,
  input  logic [4:0]                    rd_even,
  input  logic [1:0]                    rd_step,
  output logic [2:0][3:0][15:0]         rd_taps
);

  // Four points per word, even and odd words in separate banks
  localparam int ENTRIES    = 256;
  localparam int WORD_BITS  = 64;
  localparam int BANK_DEPTH = 2 * ENTRIES / 8;
  localparam int AGE_BITS   = 15;

  logic                          writing;
  logic [1:0][AGE_BITS:0]        held_age;
  logic [1:0]                    expired;
  logic                          write_select;
  logic [7:0]                    write_index;
  logic [47:0]                   write_hold;
  logic                          write_word;
  logic [$clog2(BANK_DEPTH)-1:0] write_addr;
  logic [WORD_BITS-1:0]          write_data;
  logic                          take;
  logic                          take_first;
  logic                          take_end;
  logic [15:0]                   peak, peak_hold;
  logic [3:0]                    peak_msb;
  logic [5:0]                    reference_top;
  logic                          reference_small;
  logic [1:0]                    finish;
  logic [1:0]                    finish_select;
  logic                          start_locked;
  logic                          beat_take, beat_first, beat_end, beat_select, beat_writing;
  logic [15:0]                   beat_env;
  wflags_t                       beat_flags;

  logic [5:0]                    word;
  logic [$clog2(BANK_DEPTH)-1:0] even_addr, odd_addr;
  logic [WORD_BITS-1:0]          even_data, odd_data;
  logic [WORD_BITS-1:0]          even_word_q, odd_word_q;
  logic [1:0]                    span_offset;
  logic                          span_swap;
  logic [4:0]                    span_valid;
  logic [2:0]                    set_step;
  logic [7:0][15:0]              lanes;

  // Accept a new line only into a buffer that the tracker has released. The
  // tracker registers both locks, so the ready and the take decision are two
  // levels of logic on flops.
  assign start_locked = lock[write_select];
  assign take_first   = lo_valid && lo_first && !writing;
  assign lo_ready     = !rst && !(take_first && start_locked);
  assign take         = lo_valid && lo_ready;
  assign take_end     = take && lo_last && (writing || lo_first);

  // Register each taken point before it is packed and written, so that the take
  // decision reaches only the line state and not the whole write path
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_take <= 1'b0;
      beat_end  <= 1'b0;
    end else begin
      beat_take <= take;
      beat_end  <= take_end;
    end
    beat_first   <= lo_first;
    beat_select  <= write_select;
    beat_writing <= writing;
    beat_env     <= lo_env;
    beat_flags   <= lo_flags;
  end

  // Age each full line
  for (genvar b = 0; b < 2; b++) begin : g_age
    always_ff @(posedge clk)
      if (rst || !held_full[b])         held_age[b] <= '0;
      else if (!held_age[b][AGE_BITS]) held_age[b] <= held_age[b] + 1'b1;

    assign expired[b] = held_age[b][AGE_BITS];
  end

  // Mark a line full three cycles after its last point, once its reference is
  // known. Clear the mark once a pairing has used the line, or once the line has
  // waited 32,768 cycles, long after its own high line would have paired. The next
  // state of both marks is an output, so that the tracker can register its pairing
  // test a cycle ahead.
  always_comb begin
    full_next    = held_full;
    writing_next = held_writing;
    if (rst) begin
      full_next    = '0;
      writing_next = '0;
    end else begin
      full_next = held_full & ~used & ~expired;
      if (take && lo_first) begin
        full_next[write_select]    = 1'b0;
        writing_next[write_select] = 1'b1;
      end
      if (finish[1]) begin
        full_next[finish_select[1]]    = 1'b1;
        writing_next[finish_select[1]] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_full    <= full_next;
    held_writing <= writing_next;
  end

  always_ff @(posedge clk)
    if (rst) begin
      writing      <= 1'b0;
      write_select <= 1'b0;
      finish       <= '0;
    end else begin
      finish <= {finish[0], beat_end};
      if (take && lo_first)
        writing <= !lo_last;
      if (take_end) begin
        writing      <= 1'b0;
        write_select <= !write_select;
      end
    end

  always_ff @(posedge clk) begin
    finish_select <= {finish_select[0], beat_select};
    if (take && lo_first) held_record[write_select] <= lo_record;
    if (beat_end)         held_flags[beat_select]   <= beat_flags;
    if (finish[1]) begin
      held_top[finish_select[1]]   <= reference_top;
      held_small[finish_select[1]] <= reference_small;
    end
  end

  // Smallest point whose square reaches a value
  function automatic logic [16:0] root_ceiling(longint value);
    longint low, high, middle;
    low  = 0;
    high = 65536;
    while (low < high) begin
      middle = (low + high) / 2;
      if (middle * middle >= value) high = middle;
      else low = middle + 1;
    end
    return 17'(low);
  endfunction

  // Peaks whose square reaches the next odd power of two
  logic [16:0] odd_root [16];

  for (genvar k = 0; k < 16; k++) begin : g_root
    localparam logic [16:0] ROOT = root_ceiling(longint'(1) << (2 * k + 1));
    assign odd_root[k] = ROOT;
  end

  localparam logic [16:0] ROOT_MIN = root_ceiling(longint'(P_MIN));

  // Track the peak of the line
  always_ff @(posedge clk)
    if (beat_take)
      peak <= beat_first || beat_env > peak ? beat_env : peak;

  // Take the leading one of the squared peak from the peak, without a multiplier.
  // A peak in [2^k, 2^(k+1)) squares to 2k, or 2k+1 from the odd root upwards.
  always_ff @(posedge clk) begin
    peak_hold <= peak;
    peak_msb  <= '0;
    for (int b = 0; b < 16; b++)
      if (peak[b]) peak_msb <= 4'(b);
  end

  assign reference_top   = {1'b0, peak_msb, 1'b0} + 6'({1'b0, peak_hold} >= odd_root[peak_msb]);
  assign reference_small = {1'b0, peak_hold} < ROOT_MIN;

  // Pack four points into a word and write it with the fourth
  always_ff @(posedge clk)
    if (beat_take) begin
      write_index <= beat_first ? 8'd1 : write_index + 8'd1;
      case (beat_first ? 2'd0 : write_index[1:0])
        2'd0:    write_hold[15:0]  <= beat_env;
        2'd1:    write_hold[31:16] <= beat_env;
        default: write_hold[47:32] <= beat_env;
      endcase
    end

  assign write_word = beat_take && !beat_first && (beat_writing && write_index[1:0] == 2'd3);
  assign write_addr = {beat_select, write_index[7:3]};
  assign write_data = {beat_env, write_hold};

  dp_ram #(.WIDTH(WORD_BITS), .DEPTH(BANK_DEPTH)) even_bank (
    .wr_clk  (clk),
    .wr_en   (write_word && !write_index[2]),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (even_addr),
    .rd_data (even_data)
  );

  dp_ram #(.WIDTH(WORD_BITS), .DEPTH(BANK_DEPTH)) odd_bank (
    .wr_clk  (clk),
    .wr_en   (write_word && write_index[2]),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (odd_addr),
    .rd_data (odd_data)
  );

  // Address the word that holds the first point and the word after it. The
  // tracker gives the even word, which is (word + 1) / 2, from its own subtraction.
  assign word      = rd_index[7:2];
  assign odd_addr  = {rd_select, word[5:1]};
  assign even_addr = {rd_select, rd_even};

  always_ff @(posedge clk) begin
    span_offset <= rd_index[1:0];
    span_swap   <= word[0];
    for (int k = 0; k < 5; k++)
      span_valid[k] <= rd_enable && (int'(rd_index) >= -k) && (int'(rd_index) < ENTRIES - k);
  end

  assign set_step = {rd_step, 1'b0};

  // Pick the lane of each tap of the early, prompt and late sets one cycle ahead
  // of the data, as one-hot selects that are all zero for a point outside the
  // line. Tap k of the span starts at entry offset + k, and an entry from 4 up
  // lies in the second word, which is the even word when the first is odd.
  function automatic logic [7:0] lane_of(logic [2:0] tap);
    logic [2:0] entry;
    entry = 3'(span_offset) + tap;
    return span_valid[tap] ? 8'(1) << {entry[2] ^ span_swap, entry[1:0]} : 8'd0;
  endfunction

  // Register the block RAM outputs, whose clock-to-output delay fills most of a cycle
  always_ff @(posedge clk) begin
    even_word_q <= even_data;
    odd_word_q  <= odd_data;
  end

  // Select the taps from the eight lanes, even word first
  assign lanes = {odd_word_q, even_word_q};

  function automatic logic [15:0] lane_value(logic [7:0] pick, logic [7:0][15:0] words);
    logic [15:0] value;
    value = '0;
    for (int j = 0; j < 8; j++)
      value |= pick[j] ? words[j] : 16'd0;
    return value;
  endfunction

  for (genvar x = 0; x < 3; x++) begin : g_set
    logic [3:0][7:0]  pick;
    logic [3:0][15:0] taps;

    always_ff @(posedge clk)
      for (int t = 0; t < 4; t++)
        pick[t] <= lane_of(3'(t) + 3'(set_step[x]));

    always_comb
      for (int t = 0; t < 4; t++)
        taps[t] = lane_value(pick[t], lanes);

    assign rd_taps[x] = taps;
  end

endmodule
