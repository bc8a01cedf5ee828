// Asynchronous FIFO reset bench

`timescale 1ns/1fs

module fifo_bench #(
  parameter      NAME       = "fifo",
  parameter real SRC_PERIOD = 10.0,
  parameter real DST_PERIOD = 10.0,
  parameter real SRC_PHASE  = 0.0,
  parameter real DST_PHASE  = 0.0,
  parameter int  WIDTH      = 16,
  parameter int  DEPTH_LOG2 = 2,
  parameter int  SEED       = 1,
  parameter int  RESETS     = 16
) (
  output logic done,
  output int   errors,
  output int   checks
);

  // Side names in the reports
  localparam SOURCE_SIDE      = "write side";
  localparam DESTINATION_SIDE = "read side";

  `include "bench_domains.svh"

  // FIFO under test
  logic             src_valid, src_ready, dst_valid, dst_ready;
  logic [WIDTH-1:0] src_data, dst_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_dut (
    .wr_clk(src_clk), .wr_rst(src_rst), .wr_valid(src_valid), .wr_ready(src_ready), .wr_data(src_data),
    .rd_clk(dst_clk), .rd_rst(dst_rst), .rd_valid(dst_valid), .rd_ready(dst_ready), .rd_data(dst_data));

  // Tell whether the read side is still held after a reset
  function automatic bit destination_held();
    return u_dut.rd_hold;
  endfunction

  `include "bench_scoreboard.svh"

  // Flush the scoreboard once both sides see a reset. A first-cycle word
  // still queued behind a stalled reader is flushed with the rest.
  always @(posedge both_view) flush_expected(1);

  `include "bench_offers.svh"

  // Read side: take at a random rate, check each word against the scoreboard
  logic dst_want = 0;
  int   read_rate = 70;
  bit   accept_always = 0;

  assign dst_ready = !dst_rst && dst_want;

  always @(posedge dst_clk) begin
    if (dst_valid && dst_ready) check_word(dst_data);
    dst_want <= accept_always || (random_range(0, 99) < read_rate);
  end

  // Reset one side in mid-traffic, offering on both sides through the end of the reset
  task automatic reset_episode(input bit write_side, input bit stall_reader);
    #(random_range(20, 120) * SLOW_PERIOD / 10.0);
    offer_always  = 1;
    accept_always = !stall_reader;
    if (stall_reader) read_rate = 0;
    reset_side(write_side);
    #(6 * SLOW_PERIOD);
    offer_always  = 0;
    accept_always = 0;
    read_rate     = 70;
  endtask

  initial begin
    power_on();
    #(30 * SLOW_PERIOD);

    // Resets of each side alone in mid-traffic
    repeat (RESETS) reset_episode(1, 0);
    repeat (RESETS) reset_episode(0, 0);

    // Resets of each side alone with the FIFO full
    read_rate = 0;
    #(40 * SLOW_PERIOD);
    reset_episode(1, 1);
    read_rate = 0;
    #(40 * SLOW_PERIOD);
    reset_episode(0, 1);

    // Drain and check that every accepted word arrived
    #(20 * SLOW_PERIOD);
    offer_rate = 0;
    accept_always = 1;
    #(40 * SLOW_PERIOD);
    check_drained(2 * RESETS, RESETS);
    if (first_delivered < 2 * RESETS) error($sformatf("only %0d first-cycle words delivered", first_delivered));
    $display("%s: %0d accepted, %0d delivered, %0d flushed by %0d resets in flight, first-cycle offers %0d refused of %0d, %0d delivered and %0d flushed, %0d accepted while the read side was held, %0d errors",
             NAME, accepted, delivered, flushed, resets_in_flight, first_refused, first_offers,
             first_delivered, first_flushed, accepted_other_held, errors);
    done = 1;
  end

endmodule
