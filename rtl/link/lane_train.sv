// Lane delay training

module lane_train
  import link_pkg::*;
#(
  parameter int TAP_STEP      = 4,
  parameter int DWELL_FRAMES  = 32,
  parameter int RELOCK_CYCLES = 100_000
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       command_valid,
  input  logic       command_train,
  input  logic [6:0] command_tap,
  input  logic       locked,
  input  logic       active,
  input  logic       header_miss,
  input  logic       frame_valid,
  input  logic [3:0] frame_parity_ok,
  output logic       framer_hold,
  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction,
  output logic [6:0] tap,
  output logic       training,
  output logic       lane_locked,
  output logic       relock_failed,
  output logic       result_valid,
  output logic [1:0] result_code,
  output logic [6:0] result_tap
);

  localparam int SETTINGS     = 128 / TAP_STEP;
  localparam int DWELL_CYCLES = DWELL_FRAMES * 32;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    MOVE,
    DWELL,
    FINISH,
    REPORT
  } state_t;

  state_t state, after_move;

  logic [6:0]  stored_tap, target, finish_tap;
  logic [1:0]  move_cycle;
  logic [1:0]  pending_code;
  logic        sweeping, loaded_once, setting_good, dwell_last;
  logic [5:0]  setting;
  logic [10:0] dwell;
  logic        dwell_errors;
  logic [5:0]  run_start, run_length, best_start, best_length;
  logic [6:0]  centre;

  // Place the centre of the widest error-free run
  assign centre       = 7'(10'(TAP_STEP) * (10'(best_start) * 10'd2 + 10'(best_length) - 10'd1) / 10'd2);
  assign finish_tap   = pending_code == RESULT_TRAINED ? centre : stored_tap;
  assign setting_good = locked && !dwell_errors;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= CLEAR;
      after_move      <= IDLE;
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      tap             <= '0;
      stored_tap      <= '0;
      target          <= '0;
      move_cycle      <= '0;
      pending_code    <= RESULT_LOADED;
      sweeping        <= 1'b0;
      loaded_once     <= 1'b0;
      setting         <= '0;
      dwell           <= '0;
      dwell_last      <= 1'b0;
      dwell_errors    <= 1'b0;
      run_start       <= '0;
      run_length      <= '0;
      best_start      <= '0;
      best_length     <= '0;
      result_valid    <= 1'b0;
      result_code     <= RESULT_LOADED;
      result_tap      <= '0;
    end else begin
      result_valid <= 1'b0;

      // Take a command at any time; a load also ends a sweep
      if (command_valid && state != CLEAR) begin
        stored_tap   <= command_tap;
        target       <= command_train ? 7'd0 : command_tap;
        sweeping     <= command_train;
        setting      <= '0;
        run_length   <= '0;
        best_length  <= '0;
        pending_code <= RESULT_LOADED;
        move_cycle   <= '0;
        delay_move   <= 1'b0;

        // Count a step whose pulse has already risen
        if (delay_move) tap <= delay_direction ? tap - 1'b1 : tap + 1'b1;
        after_move   <= state_t'(command_train ? DWELL : REPORT);
        state        <= MOVE;

      // Restore the stored tap when the lane goes quiet during a sweep
      end else if (sweeping && !active && state != CLEAR) begin
        sweeping     <= 1'b0;
        pending_code <= RESULT_ABORTED;
        move_cycle   <= '0;
        delay_move   <= 1'b0;

        // Count a step whose pulse has already risen
        if (delay_move) tap <= delay_direction ? tap - 1'b1 : tap + 1'b1;
        state        <= FINISH;

      end else begin
        case (state)
          // Hold the delay at tap 0 for two cycles after reset
          CLEAR: begin
            move_cycle <= move_cycle + 1'b1;
            if (move_cycle == 2'd1) begin
              delay_loadn <= 1'b1;
              move_cycle  <= '0;
              state       <= IDLE;
            end
          end

          IDLE: ;

          // Step one tap every four cycles, direction first, then a two-cycle pulse
          MOVE: begin
            move_cycle <= move_cycle + 1'b1;
            case (move_cycle)
              2'd0: begin
                if (target == tap) begin
                  dwell        <= '0;
                  dwell_last   <= 1'b0;
                  dwell_errors <= 1'b0;
                  state        <= after_move;
                end
                delay_direction <= target < tap;
              end
              2'd1: delay_move <= 1'b1;
              2'd3: begin
                delay_move <= 1'b0;
                tap        <= delay_direction ? tap - 1'b1 : tap + 1'b1;
              end
              default: ;
            endcase
          end

          // Score one setting over the dwell, with its last cycle flagged a cycle ahead
          DWELL: begin
            dwell      <= dwell + 1'b1;
            dwell_last <= dwell == 11'(DWELL_CYCLES - 2);
            if (header_miss || (frame_valid && frame_parity_ok != 4'hF)) dwell_errors <= 1'b1;
            if (dwell_last) begin
              if (setting_good) begin
                if (run_length == 0) run_start <= setting;
                run_length <= run_length + 1'b1;
                if (run_length >= best_length) begin
                  best_length <= run_length + 1'b1;
                  best_start  <= run_length == 0 ? setting : run_start;
                end
              end else begin
                run_length <= '0;
              end

              move_cycle <= '0;
              if (setting == 6'(SETTINGS - 1)) begin
                sweeping     <= 1'b0;
                pending_code <= (setting_good || best_length != 0) ? RESULT_TRAINED : RESULT_NO_EYE;
                state        <= FINISH;
              end else begin
                setting <= setting + 1'b1;
                target  <= tap + 7'(TAP_STEP);
                state   <= MOVE;
              end
            end
          end

          // Move to the centre or back to the stored tap. MOVE makes the tap compare, to
          // keep it out of the enables here.
          FINISH: begin
            target     <= finish_tap;
            after_move <= REPORT;
            move_cycle <= '0;
            state      <= MOVE;
          end

          // Keep the tap and report
          REPORT: begin
            stored_tap   <= tap;
            loaded_once  <= 1'b1;
            result_valid <= 1'b1;
            result_code  <= pending_code;
            result_tap   <= tap;
            state        <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end

  // Keep the framer searching while the delay moves or before the first load
  assign framer_hold = state == CLEAR || (state == MOVE && target != tap) || !loaded_once;
  assign training    = sweeping;

  // Keep the lane out of lock from the start of a sweep until its result, so that the
  // relocks of the dwells and the lock at the last setting, which holds until the move
  // to the centre begins, never show
  logic lock_allowed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lock_allowed <= 1'b1;
      lane_locked  <= 1'b0;
    end else begin
      if (sweeping)          lock_allowed <= 1'b0;
      else if (result_valid) lock_allowed <= 1'b1;
      lane_locked <= locked && lock_allowed && !sweeping;
    end

  // Ask for retraining after 1 ms of failed relock with a live lane
  logic [16:0] relock_count;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      relock_count <= '0;
    else if (locked || sweeping || command_valid)
      relock_count <= '0;
    else if (loaded_once && active && relock_count != 17'(RELOCK_CYCLES))
      relock_count <= relock_count + 1'b1;

  assign relock_failed = relock_count == 17'(RELOCK_CYCLES);

endmodule
