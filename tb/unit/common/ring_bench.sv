// Line memory ring reset bench

`timescale 1ns/1fs

module ring_bench
  import eth_pkg::*;
#(
  parameter      NAME       = "ring",
  parameter real SRC_PERIOD = 10.0,
  parameter real DST_PERIOD = 8.0,
  parameter real SRC_PHASE  = 0.0,
  parameter real DST_PHASE  = 0.0,
  parameter int  POINTS     = 24,
  parameter int  SEED       = 1,
  parameter int  RESETS     = 16
) (
  output logic done,
  output int   errors,
  output int   checks
);

  `include "bench_domains.svh"

  // Ring under test
  logic         lm_ready, lm_valid, lm_commit, lm_discard;
  logic [9:0]   lm_addr;
  logic [15:0]  lm_data;
  line_header_t lm_header, rd_header;
  logic [15:0]  lines_committed, lines_dropped_full, lines_flushed, lines_lost_reset;
  logic         rd_available, rd_flush, rd_en, rd_release;
  logic [9:0]   rd_addr;
  logic [15:0]  rd_data;

  line_ring u_dut (
    .proc_clk(src_clk), .proc_rst(src_rst), .lm_ready(lm_ready),
    .lm_valid(lm_valid), .lm_addr(lm_addr), .lm_data(lm_data),
    .lm_commit(lm_commit), .lm_discard(lm_discard), .lm_header(lm_header),
    .lines_committed(lines_committed), .lines_dropped_full(lines_dropped_full),
    .lines_flushed(lines_flushed), .lines_lost_reset(lines_lost_reset),
    .tx_clk(dst_clk), .tx_rst(dst_rst),
    .rd_available(rd_available), .rd_header(rd_header), .rd_flush(rd_flush),
    .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data), .rd_release(rd_release));

  function automatic logic [15:0] point(input logic [31:0] serial, input int index);
    return {serial[7:0] ^ 8'h5a, 8'(index)};
  endfunction

  // Scoreboard of committed lines by serial
  `include "bench_scoreboard.svh"

  always @(posedge both_view) flush_expected(1);

  // Write side: lines of POINTS points and a commit
  int          point_index = -1;
  logic [31:0] line_serial = 0;
  logic [31:0] next_serial = 1;
  int          write_rate = 40;
  bit          line_first, discard_pending, reset_seen;
  bit          commit_pending, commit_first;
  logic [31:0] commit_serial;
  logic [15:0] committed_before, dropped_before;
  int          full_drops;

  assign lm_valid   = !src_rst && point_index >= 0 && point_index < POINTS;
  assign lm_addr    = 10'(point_index);
  assign lm_data    = point(line_serial, point_index);
  assign lm_commit  = !src_rst && point_index == POINTS;
  assign lm_discard = !src_rst && discard_pending;

  always_comb begin
    lm_header           = '0;
    lm_header.fire_time = line_serial;
  end

  // Discard the line in progress when a reset starts, then start a fresh
  // line whose first point lands in the first cycle after the reset ends
  always @(posedge src_view) begin
    discard_pending = !src_rst && point_index >= 0;
    point_index     = -1;
    reset_seen      = 1;
  end

  always @(negedge src_view) begin
    point_index = 0;
    line_serial = next_serial;
    next_serial = next_serial + 1;
    line_first  = 1;
  end

  always @(posedge src_clk) begin

    // Take the verdict on the line committed at the last edge from the counter
    if (commit_pending && !reset_seen) begin
      if (lines_committed != committed_before) begin
        expected.push_back(commit_serial);
        accepted++;
      end else if (commit_first) begin
        first_refused++;
        void'(first_serial.pop_back());
      end
    end
    commit_pending = 0;
    reset_seen     = 0;
    if (lines_dropped_full > dropped_before) full_drops++;
    dropped_before = lines_dropped_full;
    discard_pending <= 1'b0;

    // Step through the line, or start one at random
    if (!src_view) begin
      if (point_index == POINTS) begin
        commit_pending   = 1;
        commit_serial    = line_serial;
        commit_first     = line_first;
        committed_before = lines_committed;
        point_index     <= -1;
      end else if (point_index >= 0) begin
        point_index <= point_index + 1;
      end else if (random_range(0, 99) < write_rate) begin
        point_index <= 0;
        line_serial <= next_serial;
        line_first  <= 0;
        next_serial  = next_serial + 1;
      end
    end
  end

  // Read side: read each offered line, check its header and points, then
  // release it once the last point is back
  int          read_index = -1;
  int          read_rate = 15;
  logic [31:0] read_serial;
  logic [9:0]  read_pipe [3];
  logic [2:0]  read_valid_pipe = 0;
  bit          read_bad;

  assign rd_en      = read_index >= 0 && read_index < POINTS;
  assign rd_addr    = 10'(read_index);
  assign rd_release = read_index == POINTS + 3;

  always @(posedge dst_clk) begin
    if (read_valid_pipe[2] && !rd_flush) begin
      checks++;
      if (rd_data !== point(read_serial, read_pipe[2])) read_bad = 1;
    end
    read_valid_pipe <= {read_valid_pipe[1:0], rd_en && !rd_flush};
    read_pipe[2]    <= read_pipe[1];
    read_pipe[1]    <= read_pipe[0];
    read_pipe[0]    <= rd_addr;

    if (dst_rst || rd_flush) begin
      read_index <= -1;
    end else if (read_index < 0) begin
      if (rd_available && random_range(0, 99) < read_rate) begin
        checks++;
        delivered++;
        read_serial = rd_header.fire_time;
        read_bad    = 0;
        if (expected.size() == 0) begin
          if (rd_header.fire_time <= flushed_last)
            error($sformatf("line %0d from before a reset offered", rd_header.fire_time));
          else
            error($sformatf("line %0d offered with none outstanding", rd_header.fire_time));
        end else if (rd_header.fire_time != expected[0]) begin
          error($sformatf("line %0d offered, expected line %0d", rd_header.fire_time, expected[0]));
          void'(expected.pop_front());
        end else begin
          retire_expected();
        end
        read_index <= 0;
      end
    end else if (read_index < POINTS + 3) begin
      read_index <= read_index + 1;
    end else begin
      if (read_bad) error($sformatf("line %0d read with wrong points", read_serial));
      read_index <= -1;
    end
  end

  // Check the write side in reset and in the two cycles after it, and note
  // the latest cycle after a reset at which it became ready
  int ready_cycle;
  bit ready_seen;

  always @(negedge src_view) ready_seen = 0;

  always @(posedge src_clk) begin
    if (src_view) begin
      checks++;
      if (lm_ready) error("write side ready while a side is in reset");
    end else if (src_after < 2) begin
      checks++;
      if (src_after == 0 && lm_valid && lm_addr == 0) begin
        first_offers++;
        first_serial.push_back(line_serial);
      end
      if (lm_ready) error($sformatf("write side ready in cycle %0d after a reset ended", src_after + 1));
    end
    if (!src_view && lm_ready && !ready_seen) begin
      ready_seen = 1;
      if (src_after + 1 > ready_cycle) ready_cycle = src_after + 1;
    end
    if (!src_view && src_after < 99) src_after++;
  end

  // Check the read side in reset and in the two cycles after it
  always @(posedge dst_clk) begin
    if (dst_view) begin
      checks++;
      if (rd_available) error("line offered while a side is in reset");
      if (!rd_flush) error("read side not flushing while a side is in reset");
    end else if (dst_after < 2) begin
      checks++;
      if (rd_available) error($sformatf("line offered in cycle %0d after a reset ended", dst_after + 1));
    end
    if (!dst_view && dst_after < 99) dst_after++;
  end

  // Reset one side in mid-traffic
  task automatic reset_episode(input bit write_side);
    #(random_range(20, 300) * SLOW_PERIOD);
    reset_side(write_side);
    #(60 * SLOW_PERIOD);
    read_rate = 15;
  endtask

  initial begin
    power_on();
    #(300 * SLOW_PERIOD);

    // Resets of each side alone in mid-traffic
    repeat (RESETS) reset_episode(1);
    repeat (RESETS) reset_episode(0);

    // Resets of each side alone with the ring full
    read_rate = 0;
    #(1200 * SLOW_PERIOD);
    reset_episode(1);
    read_rate = 0;
    #(1200 * SLOW_PERIOD);
    reset_episode(0);

    // Drain and check that every committed line was read
    write_rate = 0;
    read_rate = 100;
    #(600 * SLOW_PERIOD);
    if (expected.size() != 0) error($sformatf("%0d committed lines never offered", expected.size()));
    if (first_offers < 2 * RESETS) error($sformatf("only %0d lines started in the first cycle after a reset", first_offers));
    if (resets_in_flight < RESETS) error($sformatf("only %0d resets found lines in the ring", resets_in_flight));
    if (full_drops == 0) error("the ring never filled");
    $display("%s: %0d lines committed, %0d offered, %0d flushed by %0d resets in flight, %0d dropped on a full ring, first-cycle lines %0d refused of %0d and %0d offered, write side ready by cycle %0d after a reset, %0d errors",
             NAME, accepted, delivered, flushed, resets_in_flight, full_drops, first_refused, first_offers,
             first_delivered, ready_cycle, errors);
    done = 1;
  end

endmodule
