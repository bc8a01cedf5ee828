// PIM link receiver

module link_rx
  import link_pkg::*;
#(
  parameter int TAP_STEP      = 4,
  parameter int DWELL_FRAMES  = 32,
  parameter int RELOCK_CYCLES = 100_000
) (
  input  logic             link_clk,
  input  logic             link_rst,
  input  logic [7:0][3:0]  lane_bits,
  output logic [7:0]       delay_loadn,
  output logic [7:0]       delay_move,
  output logic [7:0]       delay_direction,
  output logic             link_alive,
  input  logic             ctrl_clk,
  input  logic             ctrl_rst,
  input  lane_request_t    lane_request,
  output lane_response_t   lane_response,
  input  logic             proc_clk,
  input  logic             proc_rst,
  input  window_request_t  window_request,
  output window_response_t window_response
);

  logic [7:0]       locked, lane_locked, active, header_miss, hold, training, relock_failed;
  logic [7:0][15:0] header_errors;
  logic [7:0]       frame_valid, frame_idle, frame_data;
  logic [7:0][3:0]  frame_parity_ok;
  logic [7:0]       packet_valid, packet_first, packet_parity_ok;
  logic [7:0][29:0] packet_data;
  logic [7:0]       command_valid, result_valid;
  logic             command_train;
  logic [6:0]       command_tap;
  logic [7:0][1:0]  result_code;
  logic [7:0][6:0]  result_tap, tap;

  // Lanes
  for (genvar k = 0; k < 8; k++) begin : g_lane
    lane_rx u_rx (
      .clk             (link_clk),
      .rst             (link_rst),
      .lane_bits       (lane_bits[k]),
      .hold            (hold[k]),
      .locked          (locked[k]),
      .active          (active[k]),
      .header_miss     (header_miss[k]),
      .header_errors   (header_errors[k]),
      .frame_valid     (frame_valid[k]),
      .frame_idle      (frame_idle[k]),
      .frame_data      (frame_data[k]),
      .frame_parity_ok (frame_parity_ok[k]),
      .packet_valid    (packet_valid[k]),
      .packet_first    (packet_first[k]),
      .packet_parity_ok(packet_parity_ok[k]),
      .packet_data     (packet_data[k])
    );

    lane_train #(
      .TAP_STEP     (TAP_STEP),
      .DWELL_FRAMES (DWELL_FRAMES),
      .RELOCK_CYCLES(RELOCK_CYCLES)
    ) u_train (
      .clk            (link_clk),
      .rst            (link_rst),
      .command_valid  (command_valid[k]),
      .command_train  (command_train),
      .command_tap    (command_tap),
      .locked         (locked[k]),
      .active         (active[k]),
      .header_miss    (header_miss[k]),
      .frame_valid    (frame_valid[k]),
      .frame_parity_ok(frame_parity_ok[k]),
      .framer_hold    (hold[k]),
      .delay_loadn    (delay_loadn[k]),
      .delay_move     (delay_move[k]),
      .delay_direction(delay_direction[k]),
      .tap            (tap[k]),
      .training       (training[k]),
      .lane_locked    (lane_locked[k]),
      .relock_failed  (relock_failed[k]),
      .result_valid   (result_valid[k]),
      .result_code    (result_code[k]),
      .result_tap     (result_tap[k])
    );
  end

  // Control and status crossing
  lane_cdc u_cdc (
    .link_clk     (link_clk),
    .link_rst     (link_rst),
    .command_valid(command_valid),
    .command_train(command_train),
    .command_tap  (command_tap),
    .result_valid (result_valid),
    .result_code  (result_code),
    .result_tap   (result_tap),
    .locked       (lane_locked),
    .active       (active),
    .relock_failed(relock_failed),
    .training     (training),
    .tap          (tap),
    .header_errors(header_errors),
    .link_alive   (link_alive),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .lane_request (lane_request),
    .lane_response(lane_response)
  );

  // Deskew and window buffers
  link_window u_window (
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .locked          (lane_locked),
    .frame_valid     (frame_valid),
    .frame_idle      (frame_idle),
    .frame_data      (frame_data),
    .packet_valid    (packet_valid),
    .packet_first    (packet_first),
    .packet_parity_ok(packet_parity_ok),
    .packet_data     (packet_data),
    .proc_clk        (proc_clk),
    .proc_rst        (proc_rst),
    .window_request  (window_request),
    .window_response (window_response)
  );

endmodule
