// Lane control and status crossing

module lane_cdc
  import link_pkg::*;
(
  input  logic             link_clk,
  input  logic             link_rst,
  output logic [7:0]       command_valid,
  output logic             command_train,
  output logic [6:0]       command_tap,
  input  logic [7:0]       result_valid,
  input  logic [7:0][1:0]  result_code,
  input  logic [7:0][6:0]  result_tap,
  input  logic [7:0]       locked,
  input  logic [7:0]       active,
  input  logic [7:0]       relock_failed,
  input  logic [7:0]       training,
  input  logic [7:0][6:0]  tap,
  input  logic [7:0][15:0] header_errors,
  output logic             link_alive,
  input  logic             ctrl_clk,
  input  logic             ctrl_rst,
  input  lane_request_t    lane_request,
  output lane_response_t   lane_response
);

  // Toggle the activity flop every eight cycles
  logic [2:0] alive_count;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      alive_count <= '0;
      link_alive  <= 1'b0;
    end else begin
      alive_count <= alive_count + 1'b1;
      if (alive_count == 3'd7) link_alive <= !link_alive;
    end

  // Commands to the lanes
  logic        command_arrived;
  logic [10:0] command_word;

  cdc_handshake #(.WIDTH(11)) u_command (
    .src_clk  (ctrl_clk),
    .src_rst  (ctrl_rst),
    .src_valid(lane_request.command_valid),
    .src_ready(lane_response.command_ready),
    .src_data ({lane_request.command_lane, lane_request.command_train, lane_request.command_tap}),
    .dst_clk  (link_clk),
    .dst_rst  (link_rst),
    .dst_valid(command_arrived),
    .dst_data (command_word)
  );

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      command_valid <= '0;
      command_train <= 1'b0;
      command_tap   <= '0;
    end else begin
      command_valid <= '0;
      if (command_arrived) begin
        command_valid[command_word[10:8]] <= 1'b1;
        command_train <= command_word[7];
        command_tap   <= command_word[6:0];
      end
    end

  // Hold each lane's result until the crossing takes it
  logic [7:0]       result_pending;
  logic [7:0][8:0]  result_held;
  logic [2:0]       result_lane;
  logic             result_ready, result_send;

  always_comb begin
    result_lane = '0;
    for (int k = 7; k >= 0; k--)
      if (result_pending[k]) result_lane = 3'(k);
  end

  assign result_send = |result_pending && result_ready;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      result_pending <= '0;
      result_held    <= '0;
    end else begin
      if (result_send) result_pending[result_lane] <= 1'b0;
      for (int k = 0; k < 8; k++)
        if (result_valid[k]) begin
          result_pending[k] <= 1'b1;
          result_held[k]    <= {result_code[k], result_tap[k]};
        end
    end

  logic [11:0] result_word;

  cdc_handshake #(.WIDTH(12)) u_result (
    .src_clk  (link_clk),
    .src_rst  (link_rst),
    .src_valid(|result_pending),
    .src_ready(result_ready),
    .src_data ({result_lane, result_held[result_lane]}),
    .dst_clk  (ctrl_clk),
    .dst_rst  (ctrl_rst),
    .dst_valid(lane_response.result_valid),
    .dst_data (result_word)
  );

  assign lane_response.result_lane = result_word[11:9];
  assign lane_response.result_code = result_word[8:7];
  assign lane_response.result_tap  = result_word[6:0];

  // Snapshot one lane's status on request
  logic       snapshot_arrived, reply_pending, reply_ready;
  logic [4:0] snapshot_word;
  logic [1:0] reply_tag;
  logic [2:0] reply_lane;
  logic [31:0] reply_word;

  cdc_handshake #(.WIDTH(5)) u_snapshot (
    .src_clk  (ctrl_clk),
    .src_rst  (ctrl_rst),
    .src_valid(lane_request.snapshot_valid),
    .src_ready(lane_response.snapshot_ready),
    .src_data ({lane_request.snapshot_lane, lane_request.snapshot_tag}),
    .dst_clk  (link_clk),
    .dst_rst  (link_rst),
    .dst_valid(snapshot_arrived),
    .dst_data (snapshot_word)
  );

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      reply_pending <= 1'b0;
      reply_tag     <= '0;
      reply_lane    <= '0;
    end else if (snapshot_arrived) begin
      reply_pending <= 1'b1;
      reply_lane    <= snapshot_word[4:2];
      reply_tag     <= snapshot_word[1:0];
    end else if (reply_ready) begin
      reply_pending <= 1'b0;
    end

  // Mask the lock with training, which rises a cycle before the lane lock falls
  assign reply_word = {header_errors[reply_lane], 6'd0, training[reply_lane],
                       locked[reply_lane] && !training[reply_lane], 1'b0, tap[reply_lane]};

  cdc_handshake #(.WIDTH(34)) u_reply (
    .src_clk  (link_clk),
    .src_rst  (link_rst),
    .src_valid(reply_pending),
    .src_ready(reply_ready),
    .src_data ({reply_tag, reply_word}),
    .dst_clk  (ctrl_clk),
    .dst_rst  (ctrl_rst),
    .dst_valid(lane_response.reply_valid),
    .dst_data ({lane_response.reply_tag, lane_response.reply_word})
  );

  // Pass the lane levels through two-flop synchronisers. The activity and
  // relock flags are counter compares, which can glitch while the counter
  // steps, so each is registered before it crosses.
  for (genvar k = 0; k < 8; k++) begin : g_levels
    logic active_held, relock_failed_held;

    always_ff @(posedge link_clk or posedge link_rst)
      if (link_rst) begin
        active_held        <= 1'b0;
        relock_failed_held <= 1'b0;
      end else begin
        active_held        <= active[k];
        relock_failed_held <= relock_failed[k];
      end

    sync_bit u_locked   (.clk(ctrl_clk), .d(locked[k]),          .q(lane_response.locked[k]));
    sync_bit u_active   (.clk(ctrl_clk), .d(active_held),        .q(lane_response.active[k]));
    sync_bit u_relock   (.clk(ctrl_clk), .d(relock_failed_held), .q(lane_response.relock_failed[k]));
    sync_bit u_training (.clk(ctrl_clk), .d(training[k]),        .q(lane_response.training[k]));
  end

  // Show the link reset in the control domain, short pulses included
  reset_sync u_link_reset (.clk(ctrl_clk), .arst(link_rst), .rst(lane_response.link_in_reset));

  // Declare the link clock stopped after 1 us without a toggle
  logic       alive_sync, alive_last;
  logic [5:0] alive_quiet;

  sync_bit u_alive (.clk(ctrl_clk), .d(link_alive), .q(alive_sync));

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      alive_last  <= 1'b0;
      alive_quiet <= 6'd50;
    end else begin
      alive_last <= alive_sync;
      if (alive_sync != alive_last)  alive_quiet <= '0;
      else if (alive_quiet != 6'd50) alive_quiet <= alive_quiet + 1'b1;
    end

  assign lane_response.link_clock_running = alive_quiet != 6'd50;

endmodule
