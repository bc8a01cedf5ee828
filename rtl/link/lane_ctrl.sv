// Lane tap store and training control

module lane_ctrl
  import link_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           por_rst,
  input  logic           train_write,
  input  logic [7:0]     train_lanes,
  input  logic           status_request,
  input  logic [2:0]     status_lane,
  output logic           status_done,
  output logic           status_error,
  output logic [31:0]    status_word,
  output logic [7:0]     lane_locked,
  output logic [7:0]     lane_training,
  output lane_request_t  lane_request,
  input  lane_response_t lane_response
);

  localparam int STATUS_TIMEOUT = 100;

  logic       command_valid, command_train, snapshot_valid;
  logic [2:0] command_lane, snapshot_lane;
  logic [6:0] command_tap;
  logic [1:0] snapshot_tag;

  // Drive the request fields
  assign lane_request.command_valid  = command_valid;
  assign lane_request.command_lane   = command_lane;
  assign lane_request.command_train  = command_train;
  assign lane_request.command_tap    = command_tap;
  assign lane_request.snapshot_valid = snapshot_valid;
  assign lane_request.snapshot_lane  = snapshot_lane;
  assign lane_request.snapshot_tag   = snapshot_tag;

  // Mask the lock with training here as well, because training rises a link cycle
  // before the lane lock falls and the two flags cross in separate synchronisers
  assign lane_locked   = lane_response.locked & ~lane_response.training;
  assign lane_training = lane_response.training;

  logic link_up;

  assign link_up = !lane_response.link_in_reset && lane_response.link_clock_running;

  // Trained taps survive every reset but power-on
  logic [7:0][6:0] stored_tap;
  logic [7:0]      trained;

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) begin
      stored_tap <= '0;
      trained    <= '0;
    end else if (lane_response.result_valid) begin
      if (lane_response.result_code == RESULT_TRAINED)
        stored_tap[lane_response.result_lane] <= lane_response.result_tap;
      if (lane_response.result_code == RESULT_TRAINED || lane_response.result_code == RESULT_NO_EYE)
        trained[lane_response.result_lane] <= 1'b1;
    end

  // Reload the tap after every link reset or clock loss
  logic [7:0] loaded;

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst)
      loaded <= '0;
    else if (!link_up)
      loaded <= '0;
    else if (lane_response.result_valid && lane_response.result_code == RESULT_LOADED)
      loaded[lane_response.result_lane] <= 1'b1;

  // Choose the next lane that needs a load or a sweep
  logic [7:0] waiting, train_pending, need_load, need_train;
  logic [2:0] next_lane;
  logic       next_found, command_sent;

  always_comb begin
    need_load  = ~loaded & ~waiting;
    need_train = loaded & ~waiting & ~lane_response.training &
                 (train_pending | (~trained & lane_response.active) | lane_response.relock_failed);
    next_lane  = '0;
    next_found = 1'b0;
    for (int k = 7; k >= 0; k--)
      if (need_load[k] || need_train[k]) begin
        next_lane  = 3'(k);
        next_found = 1'b1;
      end
  end

  assign command_sent = command_valid && lane_response.command_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_valid <= 1'b0;
      command_lane  <= '0;
      command_train <= 1'b0;
      command_tap   <= '0;
      waiting       <= '0;
      train_pending <= '0;
    end else begin
      if (train_write) train_pending <= train_pending | train_lanes;

      // A result or a link reset ends the wait
      if (lane_response.result_valid) waiting[lane_response.result_lane] <= 1'b0;
      if (!link_up) waiting <= '0;

      if (command_sent) begin
        command_valid <= 1'b0;
        waiting[command_lane] <= 1'b1;
        if (command_train) train_pending[command_lane] <= 1'b0;
      end else if (!command_valid && link_up && next_found) begin
        command_valid <= 1'b1;
        command_lane  <= next_lane;
        command_train <= !need_load[next_lane];
        command_tap   <= stored_tap[next_lane];
      end else if (!link_up) begin
        command_valid <= 1'b0;
      end
    end

  // Snapshot a lane's status, or give up after 2 us
  logic [6:0] status_timer;
  logic       status_busy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snapshot_valid <= 1'b0;
      snapshot_lane  <= '0;
      snapshot_tag   <= '0;
      status_busy    <= 1'b0;
      status_timer   <= '0;
      status_done    <= 1'b0;
      status_error   <= 1'b0;
      status_word    <= '0;
    end else begin
      status_done <= 1'b0;
      if (snapshot_valid && lane_response.snapshot_ready) snapshot_valid <= 1'b0;

      if (!status_busy) begin
        if (status_request) begin
          status_busy    <= 1'b1;
          status_timer   <= '0;
          snapshot_valid <= 1'b1;
          snapshot_lane  <= status_lane;
          snapshot_tag   <= snapshot_tag + 1'b1;
        end
      end else if (lane_response.reply_valid && lane_response.reply_tag == snapshot_tag) begin
        status_busy  <= 1'b0;
        status_done  <= 1'b1;
        status_error <= 1'b0;
        status_word  <= lane_response.reply_word;
      end else if (status_timer == 7'(STATUS_TIMEOUT - 2)) begin
        status_busy    <= 1'b0;
        status_done    <= 1'b1;
        status_error   <= 1'b1;
        status_word    <= '0;
        snapshot_valid <= 1'b0;
      end else begin
        status_timer <= status_timer + 1'b1;
      end
    end

endmodule
