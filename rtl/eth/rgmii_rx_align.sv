// RGMII receive delay and pairing training

module rgmii_rx_align
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rxd,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,
  output logic        cross_cycle,
  output logic [4:0]  setting,
  output logic        aligned,
  output logic [5:0]  run_length,
  output logic [15:0] scans,
  output logic [31:0] good_map
);

  localparam int SETTLE_CYCLES = 16;
  localparam int BAD_FRAMES    = 8;
  localparam int TAPS_PER_STEP = 8;

  // Input byte and its decode
  logic       in_dv, in_er, in_preamble, in_sfd;
  logic [7:0] in_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_dv       <= 1'b0;
      in_er       <= 1'b0;
      in_byte     <= '0;
      in_preamble <= 1'b0;
      in_sfd      <= 1'b0;
    end else begin
      in_dv       <= rx_dv;
      in_er       <= rx_er;
      in_byte     <= rxd;
      in_preamble <= rxd == 8'h55;
      in_sfd      <= rxd == 8'hD5;
    end

  // Frame phase and checks, restarted by the first byte of every frame
  logic        active, frame_first, in_preamble_phase, in_body, errored, counted, armed;
  logic [2:0]  preamble_count;
  logic [6:0]  body_length;
  logic [31:0] crc;
  logic        crc_ok, frame_end, judged, judged_good;

  assign frame_first = in_dv && !active;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active            <= 1'b0;
      in_preamble_phase <= 1'b0;
      in_body           <= 1'b0;
      preamble_count    <= '0;
      errored           <= 1'b0;
      body_length       <= '0;
      crc               <= '1;
    end else begin
      active <= in_dv;
      if (frame_first) begin
        in_preamble_phase <= in_preamble;
        in_body           <= 1'b0;
        preamble_count    <= '0;
        errored           <= in_er;
        body_length       <= '0;
        crc               <= '1;
      end else if (in_dv) begin
        if (in_er) errored <= 1'b1;

        // Take one to seven preamble bytes, then the delimiter
        if (in_preamble_phase) begin
          if (in_sfd) begin
            in_preamble_phase <= 1'b0;
            in_body           <= 1'b1;
          end else if (!in_preamble || preamble_count == 3'd6) begin
            in_preamble_phase <= 1'b0;
          end else begin
            preamble_count <= preamble_count + 3'd1;
          end
        end

        // Fold the FCS and count the bytes after the delimiter up to 64
        if (in_body) begin
          crc <= crc32_next(crc, in_byte);
          if (!body_length[6]) body_length <= body_length + 7'd1;
        end
      end
    end

  // Count a frame only if it started while the setting was settled. Leaving
  // the armed state clears the mark of a frame in progress, because that
  // frame started under the setting being left.
  always_ff @(posedge clk or posedge rst)
    if (rst)              counted <= 1'b0;
    else if (frame_first) counted <= armed;
    else if (!armed)      counted <= 1'b0;

  // Judge the frame in the cycle after its end, once the FCS compare is
  // registered
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_ok      <= 1'b0;
      frame_end   <= 1'b0;
      judged      <= 1'b0;
      judged_good <= 1'b0;
    end else begin
      crc_ok      <= crc == CRC_RESIDUE;
      frame_end   <= active && !in_dv;
      judged      <= frame_end && counted;
      judged_good <= frame_end && counted && in_body && !errored && body_length[6] && crc_ok;
    end

  // Training steps
  typedef enum logic [3:0] {
    START,
    LOAD,
    MOVE,
    SETTLE,
    JUDGE,
    RECORD,
    FINISH,
    APPLY,
    TRACK
  } state_t;

  state_t      state;
  logic        training, scans_full, first_done, first_good, setting_good;
  logic [1:0]  pulse_phase;
  logic [3:0]  wait_count;
  logic [6:0]  taps_left;
  logic [2:0]  bad_count;
  logic [31:0] scan_map;
  logic [5:0]  run_now, best_length;
  logic [4:0]  run_start, best_start, best_half;

  assign delay_direction = 1'b0;

  // Flag a full scan count a cycle ahead, since scans start far apart
  always_ff @(posedge clk or posedge rst)
    if (rst) scans_full <= 1'b0;
    else     scans_full <= &scans;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= START;
      training     <= 1'b0;
      armed        <= 1'b0;
      delay_loadn  <= 1'b0;
      delay_move   <= 1'b0;
      cross_cycle  <= 1'b1;
      setting      <= '0;
      aligned      <= 1'b0;
      run_length   <= '0;
      scans        <= '0;
      good_map     <= '0;
      pulse_phase  <= '0;
      wait_count   <= '0;
      taps_left    <= '0;
      first_done   <= 1'b0;
      first_good   <= 1'b0;
      setting_good <= 1'b0;
      bad_count    <= '0;
      scan_map     <= '0;
      run_now      <= '0;
      run_start    <= '0;
      best_length  <= '0;
      best_start   <= '0;
      best_half    <= '0;
    end else begin
      unique case (state)
        // Begin a scan at setting 0, cross-cycle pairing and tap 0
        START: begin
          training    <= 1'b1;
          aligned     <= 1'b0;
          setting     <= '0;
          cross_cycle <= 1'b1;
          if (!scans_full) scans <= scans + 16'd1;
          run_now     <= '0;
          best_length <= '0;
          taps_left   <= '0;
          delay_loadn <= 1'b0;
          wait_count  <= '0;
          state       <= LOAD;
        end

        // Hold LOADN low for two cycles
        LOAD: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count[0]) begin
            delay_loadn <= 1'b1;
            wait_count  <= '0;
            pulse_phase <= '0;
            if (taps_left == '0) state <= SETTLE;
            else                 state <= MOVE;
          end
        end

        // Step one tap per four cycles, MOVE low for two and high for two
        MOVE: begin
          pulse_phase <= pulse_phase + 2'd1;
          delay_move  <= pulse_phase == 2'd1 || pulse_phase == 2'd2;
          if (pulse_phase == 2'd3) begin
            taps_left <= taps_left - 7'd1;
            if (taps_left == 7'd1) state <= SETTLE;
          end
        end

        // Let the delay settle before a frame start counts
        SETTLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(SETTLE_CYCLES - 1)) begin
            wait_count <= '0;
            armed      <= 1'b1;
            first_done <= 1'b0;
            bad_count  <= '0;
            aligned    <= !training;
            if (training) state <= JUDGE;
            else          state <= TRACK;
          end
        end

        // Take two judged frames for the setting
        JUDGE:
          if (judged) begin
            first_done <= 1'b1;
            first_good <= judged_good;
            if (first_done) begin
              setting_good <= first_good && judged_good;
              armed        <= 1'b0;
              state        <= RECORD;
            end
          end

        // Extend the current run of good settings and keep the first longest
        RECORD: begin
          scan_map <= {setting_good, scan_map[31:1]};
          if (setting_good) begin
            run_now <= run_now + 6'd1;
            if (run_now == '0) run_start <= setting;
            if (run_now >= best_length) begin
              best_length <= run_now + 6'd1;
              best_start  <= run_now == '0 ? setting : run_start;
              best_half   <= run_now[5:1];
            end
          end else begin
            run_now <= '0;
          end

          if (setting == 5'd31) begin
            state <= FINISH;
          end else if (setting == 5'd15) begin
            setting     <= 5'd16;
            cross_cycle <= 1'b0;
            taps_left   <= '0;
            delay_loadn <= 1'b0;
            wait_count  <= '0;
            state       <= LOAD;
          end else begin
            setting     <= setting + 5'd1;
            taps_left   <= 7'(TAPS_PER_STEP);
            pulse_phase <= '0;
            state       <= MOVE;
          end
        end

        // Publish the scan, then take the middle of the longest run or scan again
        FINISH: begin
          good_map   <= scan_map;
          run_length <= best_length;
          if (best_length == '0) begin
            state <= START;
          end else begin
            training <= 1'b0;
            setting  <= best_start + best_half;
            state    <= APPLY;
          end
        end

        // Load tap 0 and step to the trained setting
        APPLY: begin
          cross_cycle <= !setting[4];
          taps_left   <= {setting[3:0], 3'b000};
          delay_loadn <= 1'b0;
          wait_count  <= '0;
          state       <= LOAD;
        end

        // Scan again after a run of bad frames
        TRACK:
          if (judged) begin
            if (judged_good) begin
              bad_count <= '0;
            end else if (bad_count == 3'(BAD_FRAMES - 1)) begin
              armed <= 1'b0;
              state <= START;
            end else begin
              bad_count <= bad_count + 3'd1;
            end
          end

        default: state <= START;
      endcase
    end

endmodule
