// Handshake crossing reset bench

`timescale 1ns/1fs

module handshake_bench #(
  parameter      NAME       = "handshake",
  parameter real SRC_PERIOD = 10.0,
  parameter real DST_PERIOD = 10.0,
  parameter real SRC_PHASE  = 0.0,
  parameter real DST_PHASE  = 0.0,
  parameter int  WIDTH      = 16,
  parameter int  SEED       = 1,
  parameter int  RESETS     = 16
) (
  output logic done,
  output int   errors,
  output int   checks
);

  // Side names in the reports
  localparam SOURCE_SIDE      = "source side";
  localparam DESTINATION_SIDE = "destination side";

  `include "bench_domains.svh"

  // Handshake under test
  logic             src_valid, src_ready, dst_valid;
  logic [WIDTH-1:0] src_data, dst_data;

  cdc_handshake #(.WIDTH(WIDTH)) u_dut (
    .src_clk(src_clk), .src_rst(src_rst), .src_valid(src_valid), .src_ready(src_ready), .src_data(src_data),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid), .dst_data(dst_data));

  // Tell whether the destination side is still held after a reset
  function automatic bit destination_held();
    return u_dut.dst_hold;
  endfunction

  `include "bench_scoreboard.svh"

  // Flush the scoreboard once both sides see a reset
  always @(posedge both_view) flush_expected(0);

  `include "bench_offers.svh"

  // Destination side: check each arrival against the scoreboard
  always @(posedge dst_clk)
    if (dst_valid) check_word(dst_data);

  // Reset one side in mid-traffic, offering through the end of the reset
  task automatic reset_episode(input bit source_side);
    #(random_range(20, 120) * SLOW_PERIOD / 10.0);
    offer_always = 1;
    reset_side(source_side);
    #(8 * SLOW_PERIOD);
    offer_always = 0;
  endtask

  initial begin
    power_on();
    #(30 * SLOW_PERIOD);

    // Resets of each side alone in mid-traffic, then with an offer every cycle
    repeat (RESETS) reset_episode(1);
    repeat (RESETS) reset_episode(0);
    offer_rate = 100;
    repeat (RESETS / 2) reset_episode(1);
    repeat (RESETS / 2) reset_episode(0);

    // Drain and check that every accepted word arrived
    offer_rate = 0;
    #(40 * SLOW_PERIOD);
    check_drained(3 * RESETS, RESETS / 2);
    $display("%s: %0d accepted, %0d delivered, %0d flushed by %0d resets in flight, first-cycle offers %0d refused of %0d and %0d delivered, %0d accepted while the destination was held, %0d errors",
             NAME, accepted, delivered, flushed, resets_in_flight, first_refused, first_offers,
             first_delivered, accepted_other_held, errors);
    done = 1;
  end

endmodule
