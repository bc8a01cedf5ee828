// Lag tracker and fractional delay

module tracker
  import ivus_pkg::*;
  import ivus_const_pkg::*;
#(
  parameter string CUBIC_FILE = "rtl/gen/cubic.hex",
  parameter bit    PRIMITIVE  = 1'b1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               hi_valid,
  output logic               hi_ready,
  input  logic               hi_first,
  input  logic               hi_last,
  input  logic [15:0]        hi_env,
  input  record_t            hi_record,
  input  wflags_t            hi_flags,

  input  logic               lo_valid,
  output logic               lo_ready,
  input  logic               lo_first,
  input  logic               lo_last,
  input  logic [15:0]        lo_env,
  input  record_t            lo_record,
  input  wflags_t            lo_flags,

  input  logic signed [15:0] lag_init,
  input  logic [15:0]        loop_kp,
  input  logic [15:0]        loop_ki,

  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [9:0]         out_depth,
  output logic [15:0]        out_high,
  output logic [15:0]        out_low,
  output record_t            out_record,

  output logic               done_valid,
  output logic               done_discard,
  output logic               done_unpaired,
  output logic [3:0]         done_flags,
  output logic signed [15:0] done_lag0,
  output logic [2:0]         done_low_code
);

  // Lag and position formats. A lag takes 16 bits, because blocks 0 and 1 of a
  // restarted line use LAG_INIT as written, beyond the lag range too.
  localparam int LAG_BITS   = 16;
  localparam int GRID_SHIFT = LAG_FRAC + 2;
  localparam int POS_BITS   = 10 + GRID_SHIFT + 1;
  localparam int INDEX_BITS = POS_BITS - GRID_SHIFT;
  localparam int PHASE_LSB  = GRID_SHIFT - PHASE_BITS;
  localparam int HALF_POINT = 2 ** (LAG_FRAC - 1);
  localparam int GRID_SPAN  = 2 ** GRID_SHIFT;

  // Loop formats
  localparam int N_BITS      = NORM_BITS + 2;
  localparam int E_BITS      = 36;
  localparam int P_BITS      = 35;
  localparam int WIDE        = 48;

  // Hold the restart loop sums in 26 bits. Both gain products stay below 2^33,
  // so every sum fits, and the adds and clamps use carry chains half as long.
  localparam int SUM_BITS    = 26;

  // Knot formats
  localparam int KNOT_SPAN    = 2 ** KNOT_SHIFT;
  localparam int GRADIENT_BITS = 32;
  localparam int AHEAD_BITS   = 28;
  localparam int AHEAD_RATE_BITS = 26;
  localparam int BEND_BITS    = AHEAD_BITS + 2;
  localparam int BEND_RATE_BITS = AHEAD_RATE_BITS + 2;
  localparam int DIFF_BITS    = KNOT_BITS + 1;
  localparam int SPAN_BITS    = DIFF_BITS + KNOT_SHIFT;
  localparam int TARGET_BITS  = 28;
  localparam int SHIFT_REACH  = N_BITS;
  localparam int SHIFT_TOP    = E_BITS + SHIFT_REACH;

  // Limits of the integrator, and of a lag sum before its knot fraction is dropped
  localparam int INTEG_HIGH   = 2 ** (INTEG_BITS - 1) - 1;
  localparam int KNOT_TOP     = (LAG_LIMIT + 1) * 2 ** KNOT_FRAC;
  localparam int KNOT_BOTTOM  = LAG_LIMIT * 2 ** KNOT_FRAC;

  // Pipeline stages after the point is taken
  localparam int READ_LATENCY = 2;
  localparam int OUT_STAGE    = READ_LATENCY + 5;
  localparam int NORM_STAGE   = OUT_STAGE + 2;

  typedef enum logic [1:0] {IDLE, RUN, DRAIN, REFIT} phase_t;

  phase_t                      phase;
  logic [9:0]                  depth;
  logic                        accept;
  logic                        run_open, run_next;
  logic [1:0]                  depth_low_next, count_next;
  logic                        block_first;
  logic                        block_last;
  logic                        line_end, depth_top;
  logic [2:0]                  pending;
  logic                        block_done;

  logic [1:0]                  held_full, held_writing, lock_next, pair_lock, buffer_lock;
  record_t [1:0]               held_record;
  wflags_t [1:0]               held_flags;
  logic [1:0][5:0]             held_top;
  logic [1:0]                  held_small;
  logic [1:0]                  full_next, writing_next;
  logic [1:0]                  match_now, match, match_full, match_writing, low_used;
  logic                        pair_ok;
  logic                        pair_ready;
  logic                        first_seen;
  logic                        carry_on;

  logic signed [LAG_BITS-1:0]  lag0, block_lag, lag_pick;
  logic signed [LAG_BITS-1:0]  state_lag;
  logic signed [INTEG_BITS-1:0] state_integ;
  logic [15:0]                 kp, ki;
  logic                        have_prev, prev_ok;
  logic [8:0]                  prev_line;
  record_t                     line_record;
  logic                        line_paired, line_select, line_restarted, line_saturated;
  logic                        line_tracking, line_malformed;
  wflags_t                     line_high_flags;

  logic [GRID_SHIFT-1:0]       depth_pos, pos_next, pos;
  logic signed [POS_BITS-1:0]  depth_read, depth_even, read_next, even_next;
  logic [NORM_STAGE:0]         pt_valid, pt_block_last;
  logic [NORM_STAGE-1:0]       pt_block_first;
  logic [OUT_STAGE:0]          pt_line_first, pt_line_last;
  logic [9:0]                  pt_depth [OUT_STAGE+1];
  logic [15:0]                 pt_high [OUT_STAGE+1];

  logic signed [INDEX_BITS-1:0] read_index;
  logic [4:0]                  read_even;
  logic [PHASE_BITS-1:0]       phase_wait;
  logic [7:0][3:0][15:0]       candidate;
  logic [1:0]                  step_wait;
  logic [3:0][15:0]            taps_e, taps_p, taps_l;
  logic [2:0][3:0][15:0]       coefs;
  logic [3:0][15:0]            coef_e, coef_p, coef_l;
  logic [15:0]                 low_e, low_p, low_l;

  logic signed [16:0]          diff;
  logic [15:0]                 prompt;
  logic signed [E_BITS-1:0]    product_e, acc_e;
  logic [31:0]                 product_p;
  logic [P_BITS-1:0]           acc_p;
  logic [7:0]                  block_count;

  logic [5:0]                  line_top;
  logic                        line_small;
  logic [3:0]                  norm_shift;
  logic [E_BITS-1:0]           above;
  logic [15:0]                 gain_p, gain_i;
  logic signed [N_BITS-1:0]    norm_value, norm;
  logic                        norm_over, norm_negative;
  logic signed [SUM_BITS-1:0]  kp_step, ki_step;
  logic signed [SUM_BITS-1:0]  integ_top, integ_bottom, lag_top, lag_bottom;
  logic signed [INTEG_BITS-1:0] integ_sum;
  logic signed [SUM_BITS-1:0]  lag_step, lag_step_high, lag_step_low;
  logic                        integ_high, integ_low;
  logic signed [SUM_BITS-1:0]  integ_term, lag_over, lag_under;
  logic signed [LAG_BITS-1:0]  lag_sum;
  logic signed [INTEG_BITS-1:0] integ_new;
  logic [4:0]                  restart_valid;
  logic [4:0][7:0]             restart_index;
  logic                        restart_push, restart_write;
  logic                        update_valid;
  logic signed [LAG_BITS-1:0]  restart_lag;
  logic                        restart_clip, restart_clipped;

  logic [3:0]                  trk_valid;
  logic [3:0][7:0]             trk_index;
  logic [6:0]                  block_scale;
  logic signed [8:0]           block_scale_top;
  logic [2:0][4:0]             trk_groups_p, trk_groups_e;
  logic [5:0]                  trk_msb_p;
  logic [5:0]                  trk_sign_bits;
  logic                        trk_nonzero_e, trk_nonzero_hold;
  logic [2:0]                  trk_zero;
  logic [2:0]                  trk_negative;
  logic                        trk_overflow;
  logic signed [E_BITS-1:0]    trk_error [2];
  logic [6:0]                  trk_scale, trk_scale_hold;
  logic signed [8:0]           trk_scale_top;
  // Only the sign and the low six bits of the reach are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [7:0]           trk_reach;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        trk_reach_low, trk_reach_high;
  logic [6:0]                  trk_bits;
  logic [5:0]                  trk_shift;
  logic [6:0]                  shift_coarse;
  logic [7:0]                  shift_fine;
  logic [SHIFT_TOP-1:0]        trk_source;
  logic [N_BITS+6:0]           trk_middle;
  logic signed [N_BITS-1:0]    trk_spread, trk_shifted;
  logic signed [CORR_BITS:0]   trk_leaked [2];
  logic signed [TARGET_BITS-1:0] trk_target, trk_target_top, trk_target_bottom;
  logic signed [N_BITS-1:0]    trk_weight, weight;
  logic signed [N_BITS-6:0]    weight_step;
  logic signed [TARGET_BITS-1:0] trk_sum;
  logic                        trk_high, trk_low;
  logic signed [CORR_BITS:0]   corr_sum;
  logic signed [CORR_BITS-1:0] correction;
  logic signed [KNOT_BITS-1:0] head_knot, head_next;
  logic signed [DIFF_BITS-1:0] head_diff;
  logic signed [KNOT_BITS:0]   head_top, head_bottom;
  logic signed [TARGET_BITS-1:0] head_sum [2];
  logic [1:0]                  head_high, head_low;
  logic signed [LAG_BITS-1:0]  head_value [2];
  logic signed [LAG_BITS-1:0]  head_lag [2];
  logic [1:0]                  head_clip;

  logic [2:0]                  gen_index;
  logic [KNOT_SHIFT-1:0]       gen_offset;
  logic signed [SPAN_BITS-1:0] gen_acc;
  logic signed [DIFF_BITS-1:0] gen_diff, gen_next_diff;
  logic signed [KNOT_BITS-1:0] gen_knot, gen_near, gen_far, gen_next;
  logic                        gen_far_ok;
  logic signed [KNOT_BITS:0]   gen_top, gen_bottom, gen_next_top, gen_next_bottom;
  logic signed [KNOT_BITS:0]   base;
  logic signed [TARGET_BITS-1:0] base_top, base_bottom;

  logic [2:0]                  grad_valid;
  logic [2:0][1:0]             grad_knot;
  logic [KNOT_SHIFT-1:0]       grad_offset;
  logic signed [N_BITS-1:0]    grad_weight, grad_weight_hold;
  logic signed [N_BITS+KNOT_SHIFT:0] grad_pair [3];
  logic signed [N_BITS+KNOT_SHIFT:0] grad_near, grad_far;
  logic signed [GRADIENT_BITS-1:0] gradient [KNOTS];

  logic signed [KNOT_BITS-1:0] knot_pred [KNOTS];
  logic signed [RATE_BITS-1:0] knot_rate [KNOTS];
  logic [1:0]                  knot_age;
  logic                        knot_pass;
  logic [2:0]                  knot_index, knot_sub, knot_last_sub;
  logic [2:0]                  knot_x, knot_y, knot_z;
  logic                        knot_end;
  logic signed [GRADIENT_BITS-1:0] op_gradient;
  logic signed [KNOT_BITS-1:0] op_pred;
  logic signed [RATE_BITS-1:0] op_rate;
  logic signed [AHEAD_BITS-1:0] op_step;
  logic signed [AHEAD_BITS-1:0] ahead [KNOTS];
  logic signed [AHEAD_RATE_BITS-1:0] ahead_rate [KNOTS];
  logic signed [AHEAD_BITS-1:0] op_x, op_y, op_z, op_own;
  logic signed [AHEAD_RATE_BITS-1:0] op_rx, op_ry, op_rz, op_rown;
  logic signed [BEND_BITS-1:0] bend, pull;
  logic signed [BEND_RATE_BITS-1:0] bend_rate, pull_rate;
  logic signed [BEND_BITS-1:0] smooth_lag;
  logic signed [BEND_RATE_BITS-1:0] smooth_rate;
  logic signed [KNOT_BITS-1:0] new_lag;
  logic signed [RATE_BITS-1:0] new_rate;
  logic signed [KNOT_BITS:0]   next_pred;

  logic signed [LAG_BITS-1:0]  lag_entry [2];
  logic [1:0]                  lag_entry_clip, lag_entry_high, lag_entry_low;
  logic [1:0]                  lag_count;
  logic                        lag_push, lag_pop;
  logic signed [LAG_BITS-1:0]  push_lag;
  logic                        push_clip, push_high, push_low;
  logic [1:0]                  to_entry;
  logic [1:0][LAG_BITS+2:0]    entry_next;

  // Drop the knot fraction and clamp to the lag range, flagging a clamp
  function automatic logic [LAG_BITS:0] clamp_lag(logic signed [TARGET_BITS-1:0] sum);
    logic signed [TARGET_BITS-1:0] lag;
    lag = sum >>> KNOT_FRAC;
    if (lag > TARGET_BITS'(LAG_LIMIT))
      return {1'b1, LAG_BITS'(LAG_LIMIT)};
    else if (lag < -TARGET_BITS'(LAG_LIMIT))
      return {1'b1, -LAG_BITS'(LAG_LIMIT)};
    else
      return {1'b0, LAG_BITS'(lag)};
  endfunction

  // Find the leading one of each 16-bit group with a tree of two-way picks, so
  // the depth grows with the log of the width. The groups are joined in the next stage.
  function automatic logic [2:0][4:0] group_ones(logic [47:0] value);
    logic [2:0][4:0] result;
    for (int g = 0; g < 3; g++) begin
      logic [15:0] found [5];
      logic [3:0]  place [5][16];
      found[0] = value[16*g +: 16];
      for (int i = 0; i < 16; i++)
        place[0][i] = '0;
      for (int l = 1; l < 5; l++) begin
        found[l] = '0;
        for (int i = 0; i < (16 >> l); i++) begin
          found[l][i] = found[l-1][2*i+1] | found[l-1][2*i];
          place[l][i] = found[l-1][2*i+1] ? place[l-1][2*i+1] | 4'(1 << (l - 1)) : place[l-1][2*i];
        end
        for (int i = 16 >> l; i < 16; i++)
          place[l][i] = '0;
      end
      result[g] = {found[4][0], place[4][0]};
    end
    return result;
  endfunction

  function automatic logic [5:0] join_ones(logic [2:0][4:0] groups);
    if (groups[2][4])
      return {2'd2, groups[2][3:0]};
    else if (groups[1][4])
      return {2'd1, groups[1][3:0]};
    else
      return {2'd0, groups[0][3:0]};
  endfunction

  (* rom_style = "logic" *)
  logic [15:0]                 cubic [4 * 2 ** PHASE_BITS];

  initial $readmemh(CUBIC_FILE, cubic);

  // Pair the high line with the low line of the same number and tag, comparing a
  // cycle ahead. The test of the held lines is registered from their next state.
  // The tag tells apart the lines that share a number and revolution across ctrl
  // resets, because it recurs only long after the buffer has let a low line go.
  always_comb
    for (int b = 0; b < 2; b++)
      match_now[b] = held_record[b].line == hi_record.line && held_record[b].rev == hi_record.rev
                  && held_record[b].tag == hi_record.tag;

  always_ff @(posedge clk) begin
    first_seen <= phase == IDLE && hi_valid && hi_first;
    carry_on   <= have_prev && prev_ok && hi_record.line == prev_line + 9'd1;
    match      <= match_now;
    pair_ok    <= (full_next & match_now) != 0 || (writing_next & match_now) == 0;
  end

  assign match_full    = held_full & match;
  assign match_writing = held_writing & match;
  assign pair_ready    = phase == IDLE && hi_valid && hi_first && first_seen && !rst && pair_ok;

  // Release the low line before the knot update, which does not read it
  assign pair_lock[0]  = ((phase == RUN || phase == DRAIN) && line_paired && !line_select)
                      || (pair_ready && match_full[0]);
  assign pair_lock[1]  = ((phase == RUN || phase == DRAIN) && line_paired && line_select)
                      || (pair_ready && !match_full[0] && match_full[1]);

  // Mark the low line that a pairing takes as used in the next cycle, so that it
  // never pairs again. No other pairing can come before the line ends.
  always_ff @(posedge clk)
    low_used <= {2{pair_ready}} & {!match_full[0] && match_full[1], match_full[0]};

  // Lock from the next cycle on, so that the low input's ready depends on flops
  // only. A pairing needs a first high point seen in the cycle before, so lock
  // both buffers from then on until the pairing has chosen one.
  assign lock_next = rst ? 2'b00 : pair_lock | {2{phase == IDLE && hi_valid && hi_first}};

  always_ff @(posedge clk)
    buffer_lock <= lock_next;

  // Accept points, holding the first point of a block until its lag is known
  assign block_first = depth[1:0] == 2'd0;
  assign block_last  = depth[1:0] == 2'd3;
  assign line_end    = hi_last || depth_top;

  // Decide a cycle ahead whether the next point can be taken, so that the take
  // decision is one level of logic on flops. A point waits while the line is not
  // running or while its block is the first of a block whose lag is not queued.
  assign depth_low_next = accept ? (line_end ? 2'd0 : depth[1:0] + 2'd1) : pair_ready ? 2'd0 : depth[1:0];
  assign count_next     = pair_ready ? 2'd2 : lag_count + 2'(lag_push) - 2'(lag_pop);
  assign run_next       = phase == IDLE ? pair_ready : phase == RUN && !(accept && line_end);

  always_ff @(posedge clk)
    if (rst) run_open <= 1'b0;
    else     run_open <= run_next && !(depth_low_next == 2'd0 && count_next == 2'd0);

  // Drop points that arrive between lines without a first point
  assign hi_ready = !rst && (phase == IDLE ? !hi_first : run_open);
  assign accept   = hi_valid && !rst && run_open;

  // Count blocks whose update is still running; a line ends once none is left
  assign block_done = line_tracking ? grad_valid[2] : restart_write;

  always_ff @(posedge clk)
    if (rst) begin
      phase     <= IDLE;
      have_prev <= 1'b0;
      pending   <= '0;
    end else begin
      pending <= pending + 3'(accept && (block_last || line_end)) - 3'(block_done);
      case (phase)
        IDLE:
          if (pair_ready)
            phase <= RUN;
        RUN:
          if (accept && line_end)
            phase <= DRAIN;
        DRAIN:
          if (pending == 0) begin
            if (line_tracking)
              phase <= REFIT;
            else
              phase <= IDLE;
            have_prev <= 1'b1;
          end
        default:
          if (knot_pass && knot_index == 3'(KNOTS - 1) && knot_sub == knot_last_sub)
            phase <= IDLE;
      endcase
    end

  // Start a line from the knot memory or from the initial lag
  always_ff @(posedge clk)
    if (pair_ready) begin
      line_record    <= hi_record;
      line_paired    <= match_full != 0;
      line_select    <= !match_full[0];
      line_restarted <= !carry_on;
      line_tracking  <= carry_on;
      line_top       <= match_full[0] ? held_top[0] : held_top[1];
      line_small     <= match_full[0] ? held_small[0] : match_full[1] ? held_small[1] : 1'b1;
      kp             <= loop_kp;
      ki             <= loop_ki;
    end

  // Count the points, marking the last depth a point ahead
  always_ff @(posedge clk)
    if (accept) begin
      depth     <= line_end ? 10'd0 : depth + 10'd1;
      depth_top <= !line_end && depth == 10'd1022;
      if (line_end) begin
        line_high_flags <= hi_flags;
        line_malformed  <= hi_last != depth_top;
      end
    end else if (pair_ready) begin
      depth     <= 10'd0;
      depth_top <= 1'b0;
    end

  // Take the lag of each block from the queue, which holds the next two. An
  // entry keeps the lag before its clamp, with the flags of the compares that ran
  // beside its add, and is clamped as the block takes it.
  assign lag_pop  = accept && block_first;
  assign lag_pick = !block_first      ? block_lag
                  : lag_entry_high[0] ? LAG_BITS'(LAG_LIMIT)
                  : lag_entry_low[0]  ? -LAG_BITS'(LAG_LIMIT)
                  :                     lag_entry[0];

  assign lag_push  = line_tracking ? trk_valid[3] : restart_push;
  assign push_lag  = line_tracking ? LAG_BITS'(trk_sum >>> KNOT_FRAC) : lag_sum;
  assign push_high = line_tracking ? trk_high : !lag_over[SUM_BITS-1];
  assign push_low  = line_tracking ? trk_low : lag_under[SUM_BITS-1];
  assign push_clip = line_tracking && (trk_high || trk_low);

  always_ff @(posedge clk)
    if (rst) begin
      lag_count <= '0;
    end else if (pair_ready) begin
      lag_count <= 2'd2;
    end else begin
      lag_count <= lag_count + 2'(lag_push) - 2'(lag_pop);
    end

  // Select each entry's next value so that a lag of the restart loop, which
  // comes straight from its adder, passes only the last level of logic
  always_comb begin
    to_entry[0] = !pair_ready && lag_push && (lag_count == 2'd0 || (lag_count == 2'd1 && lag_pop));
    to_entry[1] = !pair_ready && lag_push && !to_entry[0];
    for (int e = 0; e < 2; e++) begin
      if (pair_ready)
        entry_next[e] = {carry_on ? head_lag[e] : lag_init, carry_on && head_clip[e], 2'b00};
      else if (to_entry[e])
        entry_next[e] = {push_lag, push_clip, push_high, push_low};
      else if (e == 0 && lag_pop)
        entry_next[e] = {lag_entry[1], lag_entry_clip[1], lag_entry_high[1], lag_entry_low[1]};
      else
        entry_next[e] = {lag_entry[e], lag_entry_clip[e], lag_entry_high[e], lag_entry_low[e]};
    end
  end

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++)
      {lag_entry[e], lag_entry_clip[e], lag_entry_high[e], lag_entry_low[e]} <= entry_next[e];

  // Keep the position of the point less half a point, and the same plus the two
  // read offsets, one point ahead, so that each of them is one subtraction of the lag
  always_ff @(posedge clk)
    if ((accept && line_end) || (!accept && pair_ready)) begin
      depth_pos  <= -GRID_SHIFT'(HALF_POINT);
      depth_read <= -POS_BITS'(HALF_POINT + GRID_SPAN);
      depth_even <= POS_BITS'(3 * GRID_SPAN - HALF_POINT);
    end else if (accept) begin
      depth_pos  <= depth_pos + GRID_SHIFT'(2 ** LAG_FRAC);
      depth_read <= depth_read + POS_BITS'(2 ** LAG_FRAC);
      depth_even <= depth_even + POS_BITS'(2 ** LAG_FRAC);
    end

  assign pos_next  = depth_pos - GRID_SHIFT'(lag_pick);
  assign read_next = depth_read - POS_BITS'(lag_pick);
  assign even_next = depth_even - POS_BITS'(lag_pick);

  always_ff @(posedge clk)
    if (accept) begin
      block_lag  <= lag_pick;
      pos        <= pos_next;
      read_index <= INDEX_BITS'(read_next >>> GRID_SHIFT);
      read_even  <= 5'(even_next >>> (GRID_SHIFT + 3));
      if (depth == 10'd0)
        lag0 <= lag_pick;
    end

  // Carry point flags along the pipeline
  always_ff @(posedge clk)
    if (rst) begin
      pt_valid <= '0;
    end else begin
      pt_valid <= {pt_valid[NORM_STAGE-1:0], accept};
    end

  always_ff @(posedge clk) begin
    pt_line_first  <= {pt_line_first[OUT_STAGE-1:0], depth == 10'd0};
    pt_line_last   <= {pt_line_last[OUT_STAGE-1:0], line_end};
    pt_block_first <= {pt_block_first[NORM_STAGE-2:0], block_first};
    pt_block_last  <= {pt_block_last[NORM_STAGE-1:0], block_last || line_end};
    pt_depth[0]    <= depth;
    pt_high[0]     <= hi_env;
    for (int k = 1; k <= OUT_STAGE; k++) begin
      pt_depth[k] <= pt_depth[k-1];
      pt_high[k]  <= pt_high[k-1];
    end
  end

  // Read five low points around the early position

  low_line_buffer #(
    .INDEX_BITS (INDEX_BITS)
  ) line_buffer (
    .clk          (clk),
    .rst          (rst),
    .lo_valid     (lo_valid),
    .lo_ready     (lo_ready),
    .lo_first     (lo_first),
    .lo_last      (lo_last),
    .lo_env       (lo_env),
    .lo_record    (lo_record),
    .lo_flags     (lo_flags),
    .held_full    (held_full),
    .held_writing (held_writing),
    .full_next    (full_next),
    .writing_next (writing_next),
    .held_record  (held_record),
    .held_flags   (held_flags),
    .held_top     (held_top),
    .held_small   (held_small),
    .lock         (buffer_lock),
    .used         (low_used),
    .rd_enable    (line_paired),
    .rd_select    (line_select),
    .rd_index     (read_index),
    .rd_even      (read_even),
    .rd_step      (step_wait),
    .rd_taps      ({taps_l, taps_p, taps_e})
  );

  // Delay the phase and tap steps to meet the points
  always_ff @(posedge clk) begin
    phase_wait <= pos[GRID_SHIFT-1:PHASE_LSB];
    step_wait  <= {int'(pos) >= GRID_SPAN - 2 * HALF_POINT, int'(pos) >= GRID_SPAN - HALF_POINT};
  end

  // Read the eight rows that share the low phase bits, since the early, prompt
  // and late phases differ by exactly one eighth of the table. Pick each set's
  // row by a one-hot select, so that the coefficients reach their multiplier
  // cells through two levels of logic.
  for (genvar h = 0; h < 8; h++) begin : g_row
    logic [3:0][15:0] row;

    always_ff @(posedge clk)
      for (int t = 0; t < 4; t++)
        row[t] <= phase_wait[PHASE_BITS-4] ? cubic[{3'(h), 1'b1, phase_wait[PHASE_BITS-5:0], 2'(t)}]
                                           : cubic[{3'(h), 1'b0, phase_wait[PHASE_BITS-5:0], 2'(t)}];

    assign candidate[h] = row;
  end

  for (genvar x = 0; x < 3; x++) begin : g_set
    logic [7:0]       pick;
    logic [3:0][15:0] coef;

    always_ff @(posedge clk)
      for (int h = 0; h < 8; h++)
        pick[h] <= phase_wait[PHASE_BITS-1 -: 3] + 3'(x) == 3'(h);

    always_comb begin
      coef = '0;
      for (int h = 0; h < 8; h++)
        coef |= pick[h] ? candidate[h] : '0;
    end

    assign coefs[x] = coef;
  end

  assign {coef_l, coef_p, coef_e} = coefs;

  cubic_interp #(.PRIMITIVE(PRIMITIVE)) interp_early  (.clk(clk), .taps(taps_e), .coefs(coef_e), .value(low_e));
  cubic_interp #(.PRIMITIVE(PRIMITIVE)) interp_prompt (.clk(clk), .taps(taps_p), .coefs(coef_p), .value(low_p));
  cubic_interp #(.PRIMITIVE(PRIMITIVE)) interp_late   (.clk(clk), .taps(taps_l), .coefs(coef_l), .value(low_l));

  // Form the discriminator input and send the aligned pair on
  assign diff = $signed({1'b0, low_e}) - $signed({1'b0, low_l});

  always_ff @(posedge clk)
    prompt <= low_p;

  assign out_valid  = pt_valid[OUT_STAGE];
  assign out_first  = pt_line_first[OUT_STAGE];
  assign out_last   = pt_line_last[OUT_STAGE];
  assign out_depth  = pt_depth[OUT_STAGE];
  assign out_high   = pt_high[OUT_STAGE];
  assign out_low    = prompt;
  assign out_record = line_record;

  // Multiply by the high band and sum the block error and energy. The products
  // come from the input and output registers of the multiplier cells, which take
  // the operands a cycle before the output stage, as the flops they replace did.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] full_e, full_p;
  /* verilator lint_on UNUSEDSIGNAL */

  mult_dsp #(.PRIMITIVE(PRIMITIVE), .PIPELINE(1'b0)) u_product_e (
    .clk(clk), .a(18'({1'b0, pt_high[OUT_STAGE-1]})), .b(18'(diff)), .p(full_e));
  mult_dsp #(.PRIMITIVE(PRIMITIVE), .PIPELINE(1'b0)) u_product_p (
    .clk(clk), .a(18'({1'b0, pt_high[OUT_STAGE-1]})), .b(18'({1'b0, low_p})), .p(full_p));

  assign product_e = E_BITS'($signed(full_e));
  assign product_p = full_p[31:0];

  always_ff @(posedge clk)
    if (pt_valid[OUT_STAGE+1]) begin
      acc_e <= pt_block_first[OUT_STAGE+1] ? product_e : acc_e + product_e;
      acc_p <= pt_block_first[OUT_STAGE+1] ? P_BITS'(product_p) : acc_p + P_BITS'(product_p);
    end

  // Number the blocks as their sums complete
  always_ff @(posedge clk)
    if (pair_ready)
      block_count <= '0;
    else if (pt_valid[NORM_STAGE] && pt_block_last[NORM_STAGE])
      block_count <= block_count + 8'd1;

  // Restarted line: normalise by the line reference and run the second-order loop.
  // A line whose reference is too small gets zero gains instead of a zero error,
  // which gives the same zero products, so the shift of a small line is left as is.
  always_ff @(posedge clk) begin
    norm_shift <= 4'(line_top - 6'(NORM_BITS));
    for (int k = 0; k < E_BITS; k++)
      above[k] <= k > int'(line_top);
    gain_p <= line_small ? '0 : kp;
    gain_i <= line_small ? '0 : ki;
  end

  // Register the shifted error and its overflow apart, then saturate on the way to the multipliers
  always_ff @(posedge clk) begin
    norm_value    <= N_BITS'(acc_e >>> norm_shift);
    norm_over     <= ((acc_e ^ {E_BITS{acc_e[E_BITS-1]}}) & above) != 0;
    norm_negative <= acc_e[E_BITS-1];
  end

  assign norm = !norm_over    ? norm_value
              : norm_negative ? {1'b1, {(N_BITS-1){1'b0}}}
              :                 {1'b0, {(N_BITS-1){1'b1}}};

  // Apply both gains in the input and output registers of the multiplier cells
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] full_kp, full_ki;
  /* verilator lint_on UNUSEDSIGNAL */

  mult_dsp #(.PRIMITIVE(PRIMITIVE), .PIPELINE(1'b0)) u_kp (
    .clk(clk), .a(18'({1'b0, gain_p})), .b(18'(norm)), .p(full_kp));
  mult_dsp #(.PRIMITIVE(PRIMITIVE), .PIPELINE(1'b0)) u_ki (
    .clk(clk), .a(18'({1'b0, gain_i})), .b(18'(norm)), .p(full_ki));

  assign kp_step = SUM_BITS'(WIDE'($signed(full_kp)) >>> KP_SHIFT);
  assign ki_step = SUM_BITS'(WIDE'($signed(full_ki)) >>> KI_SHIFT);

  // Keep each state less its upper limit and plus its lower one, a cycle behind the state
  always_ff @(posedge clk) begin
    integ_top    <= SUM_BITS'(state_integ) - SUM_BITS'(INTEG_HIGH + 1);
    integ_bottom <= SUM_BITS'(state_integ) + SUM_BITS'(INTEG_HIGH + 1);
    lag_top      <= SUM_BITS'(state_lag) - SUM_BITS'(LAG_LIMIT + 1);
    lag_bottom   <= SUM_BITS'(state_lag) + SUM_BITS'(LAG_LIMIT);
  end

  // Add both steps, and beside each add the same step to the state less its limits
  always_ff @(posedge clk) begin
    integ_sum     <= INTEG_BITS'(SUM_BITS'(state_integ) + ki_step);
    integ_high    <= !(integ_top + ki_step < 0);
    integ_low     <= integ_bottom + ki_step < 0;
    lag_step      <= SUM_BITS'(state_lag) + kp_step;
    lag_step_high <= lag_top + kp_step;
    lag_step_low  <= lag_bottom + kp_step;
  end

  // Clamp the integrator, add its term to the lag and clamp the lag by the signs of the side sums
  always_comb begin
    if (integ_high)
      integ_new = INTEG_BITS'(INTEG_HIGH);
    else if (integ_low)
      integ_new = INTEG_BITS'(-INTEG_HIGH - 1);
    else
      integ_new = INTEG_BITS'(integ_sum);
    integ_term   = SUM_BITS'(integ_new >>> INTEG_FRAC);
    lag_sum      = LAG_BITS'(lag_step + integ_term);
    lag_over     = lag_step_high + integ_term;
    lag_under    = lag_step_low + integ_term;
    restart_clip = !lag_over[SUM_BITS-1] || lag_under[SUM_BITS-1];
    if (!lag_over[SUM_BITS-1])
      restart_lag = LAG_BITS'(LAG_LIMIT);
    else if (lag_under[SUM_BITS-1])
      restart_lag = -LAG_BITS'(LAG_LIMIT);
    else
      restart_lag = lag_sum;
  end

  // Update the restart loop once per block, on restarted lines only
  always_ff @(posedge clk)
    if (rst) begin
      restart_valid <= '0;
    end else begin
      restart_valid <= {restart_valid[3:0],
                        pt_valid[NORM_STAGE] && pt_block_last[NORM_STAGE] && !line_tracking};
    end

  always_ff @(posedge clk)
    restart_index <= {restart_index[3:0], block_count};

  // Queue the new lag in the update cycle, in time for block m + 2, and write it
  // to the knot memory and its clamp to the line flag from registers a cycle later
  assign update_valid  = restart_valid[3];
  assign restart_push  = restart_valid[3];
  assign restart_write = restart_valid[4];

  always_ff @(posedge clk)
    if (pair_ready) begin
      state_lag       <= lag_init;
      state_integ     <= '0;
      restart_clipped <= 1'b0;
      line_saturated  <= 1'b0;
    end else begin
      if (update_valid) begin
        state_lag   <= restart_lag;
        state_integ <= integ_new;
      end
      restart_clipped <= update_valid && restart_clip;
      if (restart_clipped || (lag_pop && lag_entry_clip[0]))
        line_saturated <= 1'b1;
    end

  // Tracking line, stage 1: leading ones of the energy and of the error, in 16-bit groups
  always_ff @(posedge clk)
    if (rst) begin
      trk_valid <= '0;
    end else begin
      trk_valid <= {trk_valid[2:0],
                    pt_valid[NORM_STAGE] && pt_block_last[NORM_STAGE] && line_tracking};
    end

  // Scale each block by the line reference and its depth, a block ahead
  always_ff @(posedge clk) begin
    block_scale     <= 7'({line_top - 6'(block_count[7:KNOT_SHIFT]), 1'b0}) + 7'(N_BITS - NORM_BITS);
    block_scale_top <= $signed({2'b0, block_scale}) - 9'(SHIFT_TOP);
  end

  always_ff @(posedge clk) begin
    trk_index[0]     <= block_count;
    trk_error[0]     <= acc_e;
    trk_zero[0]      <= line_small;
    trk_negative[0]  <= acc_e[E_BITS-1];
    trk_nonzero_e    <= acc_e != 0;
    trk_scale        <= block_scale;
    trk_scale_top    <= block_scale_top;
    trk_groups_p     <= group_ones(48'(acc_p));
    trk_groups_e     <= group_ones(48'({acc_e[E_BITS-2:0] ^ {(E_BITS-1){acc_e[E_BITS-1]}}, 1'b1}));
  end

  // Stage 2: join the leading ones, shift amount and the leaked correction.
  // The weighted error is E shifted right by s = trk_scale - N_BITS - msb(P), left for a
  // negative s, and it overflows when E has more than s + N_BITS - 1 bits beside its sign.
  // The shift is limited to the range that still changes the kept bits, by compares
  // that run beside the subtraction.
  assign trk_msb_p      = join_ones(trk_groups_p);
  assign trk_sign_bits  = join_ones(trk_groups_e);
  assign trk_reach      = $signed({1'b0, trk_scale}) - $signed({2'b0, trk_msb_p});
  assign trk_reach_low  = trk_reach < 0;
  assign trk_reach_high = trk_scale_top - $signed({3'b0, trk_msb_p}) >= 0;

  always_ff @(posedge clk) begin
    trk_index[1]    <= trk_index[0];
    trk_error[1]    <= trk_error[0];
    trk_zero[1]     <= trk_zero[0] || !(trk_groups_p[0][4] || trk_groups_p[1][4] || trk_groups_p[2][4]);
    trk_negative[1] <= trk_negative[0];
    trk_nonzero_hold <= trk_nonzero_e;
    trk_scale_hold  <= trk_scale;
    trk_bits        <= 7'(trk_sign_bits) + 7'(trk_msb_p);
    for (int k = 0; k < 7; k++)
      shift_coarse[k] <= trk_shift[5:3] == 3'(k);
    for (int k = 0; k < 8; k++)
      shift_fine[k] <= trk_shift[2:0] == 3'(k);
    trk_leaked[0] <= (CORR_BITS+1)'(correction) - (CORR_BITS+1)'(correction >>> CORR_LEAK_SHIFT);
  end

  always_comb
    if (trk_reach_low)
      trk_shift = '0;
    else if (trk_reach_high)
      trk_shift = 6'(SHIFT_TOP - 1);
    else
      trk_shift = 6'(trk_reach);

  // Stage 3: shift the error, test its overflow, and add the leaked correction to the
  // knot profile and to the profile less either lag limit. The shift takes eight
  // bits at a time and then single bits, each by a one-hot select, so that it
  // is four levels of logic instead of six.
  assign trk_source = {trk_error[1], {SHIFT_REACH{1'b0}}};

  always_comb begin
    for (int i = 0; i < N_BITS + 7; i++) begin
      trk_middle[i] = 1'b0;
      for (int k = 0; k < 7; k++)
        trk_middle[i] |= shift_coarse[k]
                       && (i + 8 * k < SHIFT_TOP ? trk_source[i + 8 * k] : trk_source[SHIFT_TOP - 1]);
    end
    for (int j = 0; j < N_BITS; j++) begin
      trk_spread[j] = 1'b0;
      for (int k = 0; k < 8; k++)
        trk_spread[j] |= shift_fine[k] && trk_middle[j + k];
    end
  end

  always_ff @(posedge clk) begin
    trk_index[2]    <= trk_index[1];
    trk_zero[2]     <= trk_zero[1];
    trk_negative[2] <= trk_negative[1];
    trk_overflow    <= trk_nonzero_hold && trk_bits >= trk_scale_hold;
    trk_shifted     <= trk_spread;
    trk_leaked[1]   <= trk_leaked[0];
    trk_target      <= TARGET_BITS'(base) + TARGET_BITS'(trk_leaked[0]);
    trk_target_top  <= base_top + TARGET_BITS'(trk_leaked[0]);
    trk_target_bottom <= base_bottom + TARGET_BITS'(trk_leaked[0]);
  end

  // Stage 4: saturate the weighted error, add its step to the three targets and close the correction loop
  always_comb
    if (trk_zero[2])
      weight = '0;
    else if (trk_overflow)
      weight = trk_negative[2] ? {1'b1, {(N_BITS-1){1'b0}}} : {1'b0, {(N_BITS-1){1'b1}}};
    else
      weight = trk_shifted;

  assign weight_step = (N_BITS-5)'(weight >>> CORR_GAIN_SHIFT);
  assign corr_sum    = trk_leaked[1] + (CORR_BITS+1)'(weight_step);

  always_ff @(posedge clk) begin
    trk_index[3] <= trk_index[2];
    trk_weight   <= weight;
    trk_sum      <= trk_target + TARGET_BITS'(weight_step);
    trk_high     <= !(trk_target_top + TARGET_BITS'(weight_step) < 0);
    trk_low      <= trk_target_bottom + TARGET_BITS'(weight_step) < 0;
  end

  // Take the correction without its 24-bit clamp, which it never reaches: from zero,
  // a leak of a sixteenth and a step within plus or minus 2^12 hold it within plus or minus 2^16.
  always_ff @(posedge clk)
    if (pair_ready)
      correction <= '0;
    else if (trk_valid[2])
      correction <= CORR_BITS'(corr_sum);

  // Stage 5: queue the lag of block m + 2 with its flags
  // Prepare the lags of blocks 0 and 1 from the first two knots, which hold still
  // between lines. Each step holds one carry chain.
  always_ff @(posedge clk) begin
    head_knot   <= knot_pred[0];
    head_next   <= knot_pred[1];
    head_diff   <= DIFF_BITS'(head_next) - DIFF_BITS'(head_knot);
    head_top    <= (KNOT_BITS+1)'(head_knot) - (KNOT_BITS+1)'(KNOT_TOP);
    head_bottom <= (KNOT_BITS+1)'(head_knot) + (KNOT_BITS+1)'(KNOT_BOTTOM);
    head_sum[0] <= TARGET_BITS'(head_knot);
    head_sum[1] <= TARGET_BITS'(head_knot) + TARGET_BITS'(head_diff >>> KNOT_SHIFT);
    for (int b = 0; b < 2; b++) begin
      head_high[b] <= !(head_sum[b] - TARGET_BITS'(KNOT_TOP) < 0);
      head_low[b]  <= head_sum[b] + TARGET_BITS'(KNOT_BOTTOM) < 0;
      head_value[b] <= LAG_BITS'(head_sum[b] >>> KNOT_FRAC);
      head_clip[b] <= head_high[b] || head_low[b];
      head_lag[b]  <= head_high[b] ? LAG_BITS'(LAG_LIMIT)
                    : head_low[b]  ? -LAG_BITS'(LAG_LIMIT)
                    :                head_value[b];
    end
  end

  // Step along the knot profile, one block per token. The next knot and its
  // difference are looked up ahead, since a step to a new knot comes once in 64 blocks.
  always_ff @(posedge clk) begin
    gen_near     <= gen_index + 3'd1 < 3'(KNOTS) ? knot_pred[gen_index + 3'd1] : gen_knot;
    gen_far      <= knot_pred[gen_index + 3'd2 < 3'(KNOTS) ? gen_index + 3'd2 : 3'(KNOTS - 1)];
    gen_far_ok   <= gen_index + 3'd2 < 3'(KNOTS);
    gen_next     <= gen_near;
    gen_next_top <= (KNOT_BITS+1)'(gen_near) - (KNOT_BITS+1)'(KNOT_TOP);
    gen_next_bottom <= (KNOT_BITS+1)'(gen_near) + (KNOT_BITS+1)'(KNOT_BOTTOM);
    gen_next_diff <= gen_far_ok ? DIFF_BITS'(gen_far) - DIFF_BITS'(gen_near) : '0;
  end

  always_ff @(posedge clk)
    if (pair_ready) begin
      gen_index  <= '0;
      gen_offset <= KNOT_SHIFT'(2);
      gen_acc    <= SPAN_BITS'(head_diff) <<< 1;
      gen_knot   <= head_knot;
      gen_top    <= head_top;
      gen_bottom <= head_bottom;
      gen_diff   <= head_diff;
    end else if (trk_valid[1]) begin
      if (gen_offset == KNOT_SHIFT'(KNOT_SPAN - 1)) begin
        gen_index  <= gen_index + 3'd1;
        gen_offset <= '0;
        gen_acc    <= '0;
        gen_knot   <= gen_next;
        gen_top    <= gen_next_top;
        gen_bottom <= gen_next_bottom;
        gen_diff   <= gen_next_diff;
      end else begin
        gen_offset <= gen_offset + 1'b1;
        gen_acc    <= gen_acc + SPAN_BITS'(gen_diff);
      end
    end

  always_ff @(posedge clk) begin
    base        <= (KNOT_BITS+1)'(gen_knot) + (KNOT_BITS+1)'(gen_acc >>> KNOT_SHIFT);
    base_top    <= TARGET_BITS'(gen_top) + TARGET_BITS'(gen_acc >>> KNOT_SHIFT);
    base_bottom <= TARGET_BITS'(gen_bottom) + TARGET_BITS'(gen_acc >>> KNOT_SHIFT);
  end

  // Spread each weighted error over the two knots around its block with shifts and adds
  always_ff @(posedge clk)
    if (rst)
      grad_valid <= '0;
    else
      grad_valid <= {grad_valid[1:0], trk_valid[3]};

  always_ff @(posedge clk) begin
    grad_knot        <= {grad_knot[1:0], trk_index[3][7:KNOT_SHIFT]};
    grad_offset      <= trk_index[3][KNOT_SHIFT-1:0];
    grad_weight      <= trk_weight;
    grad_weight_hold <= grad_weight;
    for (int p = 0; p < 3; p++)
      grad_pair[p] <= (grad_offset[2*p] ? (N_BITS+KNOT_SHIFT+1)'(grad_weight) <<< (2 * p) : '0)
                    + (grad_offset[2*p+1] ? (N_BITS+KNOT_SHIFT+1)'(grad_weight) <<< (2 * p + 1) : '0);
    grad_far  <= grad_pair[0] + grad_pair[1] + grad_pair[2];
    grad_near <= (N_BITS+KNOT_SHIFT+1)'(grad_weight_hold) <<< KNOT_SHIFT;
  end

  always_ff @(posedge clk)
    if (pair_ready) begin
      for (int j = 0; j < KNOTS; j++)
        gradient[j] <= '0;
    end else if (grad_valid[2]) begin
      for (int j = 0; j < KNOTS; j++)
        if (j == int'(grad_knot[2]))
          gradient[j] <= gradient[j] + GRADIENT_BITS'(grad_near) - GRADIENT_BITS'(grad_far);
        else if (j == int'(grad_knot[2]) + 1)
          gradient[j] <= gradient[j] + GRADIENT_BITS'(grad_far);
    end

  // Update the knots after a tracking line in two passes over the five knots
  assign knot_last_sub = knot_pass ? 3'd6 : 3'd2;

  always_ff @(posedge clk)
    if (phase != REFIT) begin
      knot_pass  <= 1'b0;
      knot_index <= '0;
      knot_sub   <= '0;
    end else if (knot_sub != knot_last_sub) begin
      knot_sub <= knot_sub + 3'd1;
    end else begin
      knot_sub <= '0;
      if (knot_index == 3'(KNOTS - 1)) begin
        knot_index <= '0;
        knot_pass  <= 1'b1;
      end else begin
        knot_index <= knot_index + 3'd1;
      end
    end

  // Take the neighbours of each knot; an end knot uses the next two. They are
  // registered with the knot index, from the index that it steps to.
  function automatic logic [9:0] neighbours(logic [2:0] index);
    logic [2:0] middle;
    middle = index == 3'd0 ? 3'd1 : index == 3'(KNOTS - 1) ? 3'(KNOTS - 2) : index;
    return {index == 3'd0 || index == 3'(KNOTS - 1), middle - 3'd1, middle, middle + 3'd1};
  endfunction

  always_ff @(posedge clk)
    if (phase != REFIT)
      {knot_end, knot_x, knot_y, knot_z} <= neighbours(3'd0);
    else if (knot_sub == knot_last_sub)
      {knot_end, knot_x, knot_y, knot_z} <= neighbours(knot_index == 3'(KNOTS - 1) ? 3'd0 : knot_index + 3'd1);

  always_ff @(posedge clk)
    if (phase == REFIT)
      case ({knot_pass, knot_sub})
        // Step each knot by its gradient, with the boost after a restart
        {1'b0, 3'd0}: begin
          op_gradient <= gradient[knot_index];
          op_pred     <= knot_pred[knot_index];
          op_rate     <= knot_rate[knot_index];
        end
        {1'b0, 3'd1}:
          op_step <= AHEAD_BITS'((GRADIENT_BITS+2)'(op_gradient) <<< (2'(KNOT_BOOST) - knot_age)
                                 >>> KNOT_GAIN_SHIFT);
        {1'b0, 3'd2}: begin
          ahead[knot_index]      <= AHEAD_BITS'(op_pred) + op_step;
          ahead_rate[knot_index] <= AHEAD_RATE_BITS'(op_rate) - AHEAD_RATE_BITS'(op_rate >>> RATE_LEAK_SHIFT)
                                  + AHEAD_RATE_BITS'(op_step >>> RATE_GAIN_SHIFT);
        end

        // Smooth the stepped knots and rates towards their neighbours
        {1'b1, 3'd0}: begin
          op_x    <= ahead[knot_x];
          op_y    <= ahead[knot_y];
          op_z    <= ahead[knot_z];
          op_own  <= ahead[knot_index];
          op_rx   <= ahead_rate[knot_x];
          op_ry   <= ahead_rate[knot_y];
          op_rz   <= ahead_rate[knot_z];
          op_rown <= ahead_rate[knot_index];
        end
        {1'b1, 3'd1}: begin
          bend      <= BEND_BITS'(op_x) + BEND_BITS'(op_z) - (BEND_BITS'(op_y) <<< 1);
          bend_rate <= BEND_RATE_BITS'(op_rx) + BEND_RATE_BITS'(op_rz) - (BEND_RATE_BITS'(op_ry) <<< 1);
        end
        {1'b1, 3'd2}: begin
          pull      <= knot_end ? -bend : bend >>> 1;
          pull_rate <= knot_end ? -bend_rate : bend_rate >>> 1;
        end
        {1'b1, 3'd3}: begin
          smooth_lag  <= BEND_BITS'(op_own) + (pull >>> KNOT_SMOOTH_SHIFT);
          smooth_rate <= BEND_RATE_BITS'(op_rown) + (pull_rate >>> KNOT_SMOOTH_SHIFT);
        end
        {1'b1, 3'd4}: begin
          if (smooth_lag > BEND_BITS'(KNOT_LIMIT))
            new_lag <= KNOT_BITS'(KNOT_LIMIT);
          else if (smooth_lag < -BEND_BITS'(KNOT_LIMIT))
            new_lag <= -KNOT_BITS'(KNOT_LIMIT);
          else
            new_lag <= KNOT_BITS'(smooth_lag);
          if (smooth_rate > BEND_RATE_BITS'(2 ** (RATE_BITS - 1) - 1))
            new_rate <= RATE_BITS'(2 ** (RATE_BITS - 1) - 1);
          else if (smooth_rate < -BEND_RATE_BITS'(2 ** (RATE_BITS - 1)))
            new_rate <= RATE_BITS'(-(2 ** (RATE_BITS - 1)));
          else
            new_rate <= RATE_BITS'(smooth_rate);
        end
        {1'b1, 3'd5}: begin
          knot_rate[knot_index] <= new_rate;
          next_pred             <= (KNOT_BITS+1)'(new_lag) + (KNOT_BITS+1)'(new_rate);
        end

        // Advance each knot by its rate for the next line
        {1'b1, 3'd6}:
          if (next_pred > (KNOT_BITS+1)'(KNOT_LIMIT))
            knot_pred[knot_index] <= KNOT_BITS'(KNOT_LIMIT);
          else if (next_pred < -(KNOT_BITS+1)'(KNOT_LIMIT))
            knot_pred[knot_index] <= -KNOT_BITS'(KNOT_LIMIT);
          else
            knot_pred[knot_index] <= KNOT_BITS'(next_pred);
        default: ;
      endcase
    else begin
      if (restart_write && restart_index[4][KNOT_SHIFT-1:0] == '0)
        knot_pred[3'(restart_index[4][7:KNOT_SHIFT])] <= KNOT_BITS'(state_lag) <<< KNOT_FRAC;
      else if (restart_write && restart_index[4] == 8'hff)
        knot_pred[KNOTS-1] <= KNOT_BITS'(state_lag) <<< KNOT_FRAC;
      if (phase == DRAIN && pending == 0 && !line_tracking)
        for (int j = 0; j < KNOTS; j++)
          knot_rate[j] <= '0;
    end

  // Count tracking lines since the restart
  always_ff @(posedge clk)
    if (rst)
      knot_age <= '0;
    else if (phase == DRAIN && pending == 0 && !line_tracking)
      knot_age <= '0;
    else if (phase == REFIT && knot_pass && knot_index == 3'(KNOTS - 1) && knot_sub == knot_last_sub
             && knot_age != 2'(KNOT_BOOST))
      knot_age <= knot_age + 2'd1;

  // Report the line once its last update is done
  always_ff @(posedge clk)
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= phase == DRAIN && pending == 0;
    end

  always_ff @(posedge clk)
    if (phase == DRAIN && pending == 0) begin
      prev_line     <= line_record.line;
      prev_ok       <= line_paired && !held_flags[line_select].aborted
                    && !line_high_flags.aborted && !line_malformed;
      done_discard  <= !line_paired || held_flags[line_select].aborted
                    || line_high_flags.aborted || line_malformed;
      done_unpaired <= !line_paired;
      done_flags    <= {line_restarted, line_saturated,
                        line_paired && held_flags[line_select].parity_error,
                        line_high_flags.parity_error};
      done_lag0     <= 16'(lag0);
      done_low_code <= line_paired ? held_record[line_select].code : 3'd0;
    end

`ifndef SYNTHESIS
  // Check that every value prepared ahead is current when it is read, and that
  // the correction stays far inside the clamp that it skips. The checks start
  // after the first reset, since the state before it is arbitrary.
  bit reset_seen;

  always @(posedge clk)
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (restart_valid[2] && (integ_top != SUM_BITS'(state_integ) - SUM_BITS'(INTEG_HIGH + 1)
                               || integ_bottom != SUM_BITS'(state_integ) + SUM_BITS'(INTEG_HIGH + 1)
                               || lag_top != SUM_BITS'(state_lag) - SUM_BITS'(LAG_LIMIT + 1)
                               || lag_bottom != SUM_BITS'(state_lag) + SUM_BITS'(LAG_LIMIT)))
        $error("tracker: restart limits read before they follow the state");
      if (trk_valid[0] && trk_scale != 7'({line_top - 6'(trk_index[0][7:KNOT_SHIFT]), 1'b0})
                                       + 7'(N_BITS - NORM_BITS))
        $error("tracker: block scale read before it follows the block count");
      if (trk_valid[1] && gen_offset == KNOT_SHIFT'(KNOT_SPAN - 1)
          && (gen_next != (gen_index + 3'd1 < 3'(KNOTS) ? knot_pred[gen_index + 3'd1] : gen_knot)
              || gen_next_top != (KNOT_BITS+1)'(gen_next) - (KNOT_BITS+1)'(KNOT_TOP)
              || gen_next_bottom != (KNOT_BITS+1)'(gen_next) + (KNOT_BITS+1)'(KNOT_BOTTOM)
              || gen_next_diff != (gen_index + 3'd2 < 3'(KNOTS)
                                   ? DIFF_BITS'(knot_pred[gen_index + 3'd2]) - DIFF_BITS'(knot_pred[gen_index + 3'd1])
                                   : '0)))
        $error("tracker: next knot read before it follows the knot index");
      if (pair_ready && carry_on
          && ({head_clip[0], head_lag[0]} != clamp_lag(TARGET_BITS'(knot_pred[0]))
              || {head_clip[1], head_lag[1]} != clamp_lag(TARGET_BITS'(knot_pred[0])
                   + TARGET_BITS'(((KNOT_BITS+1)'(knot_pred[1]) - (KNOT_BITS+1)'(knot_pred[0])) >>> KNOT_SHIFT))))
        $error("tracker: head lags read before they follow the first two knots");
      if (pair_ready && carry_on
          && (head_knot != knot_pred[0]
              || head_diff != DIFF_BITS'(knot_pred[1]) - DIFF_BITS'(knot_pred[0])
              || head_top != (KNOT_BITS+1)'(knot_pred[0]) - (KNOT_BITS+1)'(KNOT_TOP)
              || head_bottom != (KNOT_BITS+1)'(knot_pred[0]) + (KNOT_BITS+1)'(KNOT_BOTTOM)))
        $error("tracker: knot profile start read before it follows the first two knots");
      if (phase == RUN && depth_top != (depth == 10'd1023))
        $error("tracker: last depth marked out of step with the depth");
      if (pair_ok != (match_full != 0 || match_writing == 0))
        $error("tracker: pairing test %b out of step with the held lines (full %b, writing %b, match %b)",
               pair_ok, held_full, held_writing, match);
      if (run_open != (phase == RUN && !(block_first && lag_count == 0)))
        $error("tracker: point taken against the line state");
      if (trk_valid[2] && (corr_sum > (CORR_BITS+1)'(2 ** 16) || corr_sum < -(CORR_BITS+1)'(2 ** 16)))
        $error("tracker: correction %0d beyond plus or minus 2^16", corr_sum);
    end
`endif

endmodule
