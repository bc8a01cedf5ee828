// Patient interface module model
`timescale 1ps/1fs

module pim_model (
  output logic       link_clk,
  output logic [7:0] link_data,
  input  logic       command
);
  import tb_pkg::*;

  localparam int Lanes = 8;
  localparam int FrameBits = 128;
  localparam int GroupsPerWindow = 32;
  localparam int FrameRing = 8;
  localparam real NominalUnitInterval = 2500.0;
  localparam real CommandBit = 20000.0;
  localparam real FireToWindow = 1.0e6;

  // Link settings
  real link_ppm;
  real ppm_ramp_per_ms;
  real jitter_ps;
  real skew_ps [Lanes];
  real start_time;
  real command_bit_ps;

  // Clock dropout window, set by the scenario
  real dropout_start = -1.0;
  real dropout_end = -1.0;

  // Lane hold, set by the scenario: whole frames of one lane held low from a time on
  int hold_lane = -1;
  int hold_frames;
  real hold_request = -1.0;
  longint hold_first = -1;
  real hold_from = -1.0;
  real hold_to = -1.0;

  // Faults: line:band for dropped windows, tick:band for a window dropped in one firing only,
  // line:band:group:lane:packet for the others
  int drop_list[$];
  int drop_tick_list[$];
  int flip_list[$];
  int parity_list[$];

  // Pending window requests
  int request_window[$];
  real request_start[$];
  int active_window = -1;
  int active_group = 0;

  // Built frames, one ring slot per frame index
  bit [127:0] frame_ring [FrameRing][Lanes];
  longint frame_ring_index [FrameRing] = '{default: -1};
  bit [57:0] scrambler_state [Lanes];

  // Counters
  int fires_low;
  int fires_high;
  int stops;
  int crc_errors;
  int symbol_errors;
  int disparity_errors;
  int realigns;

  // Count of command stream restarts, after each of which the receiver aligns again
  int command_restarts;
  int windows_sent;
  int windows_dropped;
  int unmatched_fires;
  int idle_frames;
  int data_frames;


  // Start values are set where declared, so that the testbench may change them at time zero.
  // The scrambler state is set here instead, because Verilator 5.046 misses its writes
  // through a ref argument when it has a declaration initialiser.
  initial begin
    link_clk = 0;
    link_data = '0;
    for (int lane = 0; lane < Lanes; lane++) scrambler_state[lane] = '1;
  end

  // Read settings once the configuration is loaded
  task automatic configure();
    link_ppm = cfg_real("link_ppm", 0.0);
    ppm_ramp_per_ms = cfg_real("link_ppm_ramp", 0.0);
    jitter_ps = cfg_real("jitter_ps", 0.0);
    for (int lane = 0; lane < Lanes; lane++)
      skew_ps[lane] = cfg_real($sformatf("skew_ps_%0d", lane), 0.0);
    command_bit_ps = CommandBit / (1.0 + cfg_real("osc_ppm", 0.0) * 1.0e-6);
    parse_list(cfg_string("drop_window", "none"), 2, drop_list);
    parse_list(cfg_string("drop_window_tick", "none"), 2, drop_tick_list);
    parse_list(cfg_string("flip_band", "none"), 5, flip_list);
    parse_list(cfg_string("parity_error", "none"), 5, parity_list);
    if (drop_list.size() + drop_tick_list.size() + flip_list.size() + parity_list.size() > 0)
      note($sformatf("PIM faults: drop_window %s, drop_window_tick %s, flip_band %s, parity_error %s",
                     cfg_string("drop_window", "none"), cfg_string("drop_window_tick", "none"),
                     cfg_string("flip_band", "none"), cfg_string("parity_error", "none")));
    note($sformatf("PIM link %0.1f ppm, ramp %0.1f ppm/ms, jitter %0.0f ps p-p, skew %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f ps",
                   link_ppm, ppm_ramp_per_ms, jitter_ps, skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3],
                   skew_ps[4], skew_ps[5], skew_ps[6], skew_ps[7]));
  endtask

  // Give the bit period at a time, drift clamped to the link's 200 ppm
  function automatic real unit_interval(real now);
    real ppm;
    ppm = link_ppm + ppm_ramp_per_ms * (now / 1.0e9);
    if (ppm > 200.0) ppm = 200.0;
    if (ppm < -200.0) ppm = -200.0;
    return NominalUnitInterval / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic real jitter();
    if (jitter_ps <= 0.0) return 0.0;
    return jitter_ps * (real'($urandom_range(0, 1000000)) / 1.0e6 - 0.5);
  endfunction

  function automatic bit in_dropout(real when);
    return when >= dropout_start && when < dropout_end;
  endfunction

  // Wait until an absolute time
  task automatic wait_until(real when);
    real delay;
    delay = when - $realtime;
    if (delay > 0.0) #(delay);
  endtask

  function automatic bit window_dropped(int line, int band, int tick);
    for (int i = 0; i + 1 < drop_list.size(); i += 2)
      if (drop_list[i] == line && drop_list[i + 1] == band) return 1;
    for (int i = 0; i + 1 < drop_tick_list.size(); i += 2)
      if (drop_tick_list[i] == tick && drop_tick_list[i + 1] == band) return 1;
    return 0;
  endfunction

  // Tell whether a packet of the current window carries a fault
  function automatic bit packet_fault(int list[$], int window, int group, int lane, int packet);
    for (int i = 0; i + 4 < list.size(); i += 5)
      if (list[i] == window_line[window] && list[i + 1] == window_band[window] && list[i + 2] == group &&
          list[i + 3] == lane && list[i + 4] == packet) return 1;
    return 0;
  endfunction

  // Build the group for a frame index on first use
  function automatic void build_group(longint frame_index, real frame_time);
    int slot;
    int sample_index;
    int window;
    bit idle;
    bit band;
    bit [29:0] packet [4];
    bit [127:0] plain;
    slot = int'(frame_index % longint'(FrameRing));
    if (frame_ring_index[slot] == frame_index) return;

    // Start a requested window on the first frame after its start time
    if (active_window < 0 && request_window.size() > 0 && frame_time >= request_start[0]) begin
      active_window = request_window.pop_front();
      void'(request_start.pop_front());
      active_group = 0;
      windows_sent++;
      if (verbose)
        note($sformatf("PIM window %0d line %0d band %0d starts", active_window,
                       window_line[active_window], window_band[active_window]));
    end

    window = active_window;
    idle = (window < 0);
    band = idle ? 1'b0 : window_band[window][0];
    for (int lane = 0; lane < Lanes; lane++) begin
      for (int j = 0; j < 4; j++) begin
        if (idle) begin
          packet[j] = '0;
        end else begin
          sample_index = window * WindowSamples + active_group * 64 + lane * 8 + j * 2;
          packet[j] = {1'b0, band, 14'(window_samples[sample_index]), 14'(window_samples[sample_index + 1])};
        end
      end
      if (!idle && active_group == 0 && lane == 0) packet[0][29] = 1'b1;

      // Flip a band bit before the parity is formed
      if (!idle)
        for (int j = 0; j < 4; j++)
          if (packet_fault(flip_list, window, active_group, lane, j)) packet[j][28] = ~packet[j][28];
      plain = make_frame(idle, packet);

      // Invert a sent parity bit
      if (!idle)
        for (int j = 0; j < 4; j++)
          if (packet_fault(parity_list, window, active_group, lane, j)) plain[123 - j] = ~plain[123 - j];
      frame_ring[slot][lane] = scramble_frame(plain, scrambler_state[lane]);
    end
    frame_ring_index[slot] = frame_index;
    if (idle) idle_frames++;
    else data_frames++;

    if (!idle) begin
      active_group++;
      if (active_group == GroupsPerWindow) active_window = -1;
    end
  endfunction

  // Serialise the forwarded clock, its edges fall in the middle of each bit
  task automatic run_clock();
    real bit_start;
    real edge_time;
    logic level;
    bit_start = start_time;
    level = 0;
    forever begin
      edge_time = bit_start + unit_interval(bit_start) / 2.0 + jitter();
      wait_until(edge_time);
      if (in_dropout(edge_time)) begin
        link_clk = 0;
      end else begin
        level = ~level;
        link_clk = level;
      end
      bit_start += unit_interval(bit_start);
    end
  endtask

  // Serialise one lane, waking only where its level changes
  task automatic run_lane(int lane);
    real bit_start;
    real edge_time;
    longint bit_index;
    longint frame_index;
    logic level;
    logic value;
    int slot;
    bit held;
    held = 0;
    bit_start = start_time;
    bit_index = 0;
    level = 0;
    forever begin
      frame_index = bit_index / longint'(FrameBits);
      slot = int'(frame_index % longint'(FrameRing));

      // Hold the lane back at each frame so windows start from current requests
      if (bit_index % longint'(FrameBits) == 0) begin
        wait_until(bit_start - NominalUnitInterval / 2.0);
        build_group(frame_index, bit_start);

        // Hold this lane's frames from the first frame after the requested time
        if (lane == hold_lane && hold_first < 0 && hold_request >= 0.0 && bit_start >= hold_request) begin
          hold_first = frame_index;
          hold_from = bit_start + skew_ps[lane];
          note($sformatf("PIM holds lane %0d low for %0d frames", lane, hold_frames));
        end
        held = lane == hold_lane && hold_first >= 0 && frame_index >= hold_first &&
               frame_index < hold_first + longint'(hold_frames);
        if (lane == hold_lane && hold_first >= 0 && frame_index == hold_first + longint'(hold_frames))
          hold_to = bit_start + skew_ps[lane];
      end

      value = frame_ring[slot][lane][FrameBits - 1 - int'(bit_index % longint'(FrameBits))];
      if (held) value = 0;
      if (in_dropout(bit_start + skew_ps[lane])) value = 0;
      if (value !== level) begin
        edge_time = bit_start + skew_ps[lane] + jitter();
        wait_until(edge_time);
        link_data[lane] = value;
        level = value;
      end
      bit_start += unit_interval(bit_start);
      bit_index++;
    end
  endtask

  // Queue the window of a FIRE
  function automatic void answer_fire(int line, int band, int rev8, int code, real end_time);
    int found;
    found = -1;
    for (int i = 0; i < window_line.size(); i++)
      if (window_line[i] == line && window_band[i] == band && (window_rev[i] & 255) == rev8 &&
          window_tick[i] == last_tick) found = i;
    if (window_dropped(line, band, last_tick)) begin
      windows_dropped++;
      note($sformatf("PIM drops the window of line %0d band %0d of tick %0d as the scenario asks", line, band,
                     last_tick));
      return;
    end
    if (found < 0) begin
      unmatched_fires++;
      fail($sformatf("PIM FIRE line %0d band %0d rev %0d has no window in the vectors", line, band, rev8));
      return;
    end
    if (window_code[found] != code)
      fail($sformatf("PIM FIRE line %0d band %0d carries code %0d, the vectors give %0d",
                     line, band, code, window_code[found]));
    request_window.push_back(found);
    request_start.push_back(end_time + FireToWindow);
  endfunction

  // Act on one decoded command
  function automatic void take_command(byte unsigned bytes [4], real start, real finish);
    byte unsigned body[$];
    int line;
    int band;
    int code;
    int tick;
    body = '{bytes[0], bytes[1], bytes[2]};
    if (crc8(body) != bytes[3]) begin
      crc_errors++;
      fail($sformatf("PIM command %02h %02h %02h has CRC %02h, expected %02h",
                     bytes[0], bytes[1], bytes[2], bytes[3], crc8(body)));
      return;
    end
    case (bytes[0][7:6])
      2'b01: begin
        band = int'(bytes[0][5]);
        code = int'(bytes[0][4:2]);
        line = int'({bytes[0][0], bytes[1]});
        if (bytes[0][1] != 0) fail($sformatf("PIM FIRE opcode %02h has bit 1 set", bytes[0]));
        if (band != 0) fires_high++;
        else fires_low++;
        tick = last_tick;
        if (tick < 0 || tick % index_every != line) begin
          fail($sformatf("PIM FIRE line %0d band %0d does not match the last encoder tick %0d", line, band, tick));
        end else begin
          if (band != 0) begin
            fire_start[tick] = start;
            fire_end[tick] = finish;
          end
          if (index_every == LinesPerRev && ((tick / LinesPerRev) + 1) % 256 != int'(bytes[2]))
            fail($sformatf("PIM FIRE line %0d carries revolution %0d, the encoder is in %0d",
                           line, bytes[2], (tick / LinesPerRev) + 1));
        end
        fire_band_log.push_back(band);
        fire_tick_log.push_back(tick);
        fire_time_log.push_back(start);
        if (verbose)
          note($sformatf("PIM FIRE line %0d band %0d code %0d rev %0d", line, band, code, bytes[2]));
        mark_progress();
        answer_fire(line, band, int'(bytes[2]), code, finish);
      end
      2'b10: begin
        stops++;
        stop_time_log.push_back(start);
        if (bytes[0] != 8'h80 || bytes[1] != 0 || bytes[2] != 0)
          fail($sformatf("PIM STOP command %02h %02h %02h is malformed", bytes[0], bytes[1], bytes[2]));
        note($sformatf("PIM STOP command %0d", stops));
      end
      default: fail($sformatf("PIM command opcode %02h is unknown", bytes[0]));
    endcase
  endfunction

  // Decode the command stream from its edge times, one bit every 20 ns
  task automatic run_command_receiver();
    bit [9:0] history;
    int bits_seen;
    int phase;
    bit aligned;
    bit rd;
    bit [9:0] symbol;
    int data_count;
    byte unsigned bytes [4];
    real last_edge;
    real edge_time;
    real bit_time;
    real symbol_start;
    real command_start;
    logic level;
    int run;
    int restarts_seen;
    aligned = 0;
    data_count = -1;
    bits_seen = 0;
    history = '0;
    phase = 0;
    rd = 0;
    level = command;
    last_edge = $realtime;
    forever begin
      @(command);
      edge_time = $realtime;

      // Drop the alignment when the image restarts its command stream
      if (restarts_seen != command_restarts) begin
        restarts_seen = command_restarts;
        aligned = 0;
        data_count = -1;
      end
      if (command !== 1'b0 && command !== 1'b1) continue;
      run = $rtoi((edge_time - last_edge) / command_bit_ps + 0.5);
      if (run > 40) run = 40;

      // Shift in the bits of the finished run
      for (int i = 0; i < run; i++) begin
        bit_time = last_edge + i * command_bit_ps;
        history = {history[8:0], level};
        bits_seen++;
        phase++;

        // Align on K28.5 at any offset
        if (history == 10'b0011111010 || history == 10'b1100000101) begin
          if (aligned && phase == 10 && rd != (history == 10'b1100000101)) begin
            disparity_errors++;
            fail("PIM command comma breaks the running disparity");
          end
          if (aligned && phase != 10) begin
            realigns++;
            fail($sformatf("PIM command stream realigned by %0d bits", phase % 10));
          end
          if (!aligned) note("PIM command stream aligned on K28.5");
          aligned = 1;
          phase = 0;
          if (data_count > 0 && data_count < 4) begin
            symbol_errors++;
            fail($sformatf("PIM command cut after %0d data bytes", data_count));
          end
          rd = (history == 10'b0011111010);
          data_count = 0;
          command_start = bit_time - 9 * command_bit_ps;
          continue;
        end
        if (!aligned || phase != 10) continue;
        phase = 0;
        symbol = history;

        // Decode one data symbol
        if (!decode_legal[0][symbol] && !decode_legal[1][symbol]) begin
          symbol_errors++;
          fail($sformatf("PIM command symbol %b is not a code word", symbol));
          data_count = -1;
          continue;
        end
        if (!decode_legal[rd][symbol]) begin
          disparity_errors++;
          fail($sformatf("PIM command symbol %b breaks the running disparity", symbol));
          rd = decode_rd_after[!rd][symbol];
        end else begin
          rd = decode_rd_after[rd][symbol];
        end
        if (data_count < 0 || data_count >= 4) begin
          symbol_errors++;
          fail($sformatf("PIM data symbol %02h outside a command", decode_byte[symbol]));
          data_count = -1;
          continue;
        end
        bytes[data_count] = decode_byte[symbol];
        data_count++;
        if (data_count == 4) begin
          take_command(bytes, command_start, bit_time + command_bit_ps);
          data_count = -1;
        end
      end
      level = command;
      last_edge = edge_time;
    end
  endtask

  // Start the link and the command receiver
  task automatic start(real at_time);
    start_time = at_time;
    if (!decode_ready) build_decoder();
    fork
      run_clock();
      run_command_receiver();
    join_none
    for (int lane = 0; lane < Lanes; lane++) begin
      fork
        automatic int this_lane = lane;
        run_lane(this_lane);
      join_none
    end
  endtask

  function automatic string summary();
    return $sformatf("PIM commands FIRE low %0d high %0d, STOP %0d, CRC errors %0d, symbol errors %0d, disparity errors %0d, realigns %0d; windows sent %0d, dropped %0d, unmatched FIRE %0d",
                     fires_low, fires_high, stops, crc_errors, symbol_errors, disparity_errors, realigns,
                     windows_sent, windows_dropped, unmatched_fires);
  endfunction

endmodule
