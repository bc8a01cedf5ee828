// Record matching and window readers

module rec_match
  import ivus_pkg::*;
  import link_pkg::*;
(
  input  logic                  ctrl_clk,
  input  logic                  ctrl_por_rst,
  input  logic                  record_valid,
  output logic                  record_ready,
  input  record_t               record,
  input  logic [31:0]           ctrl_time,
  input  logic                  proc_clk,
  input  logic                  proc_rst,
  output logic [31:0]           proc_time,
  output window_request_t       window_request,
  input  window_response_t      window_response,
  output logic [1:0]            window_valid,
  input  logic [1:0]            window_ready,
  output logic [1:0]            window_first,
  output logic [1:0]            window_last,
  output logic [1:0][1:0][13:0] window_samples,
  output record_t [1:0]         window_record,
  output wflags_t [1:0]         window_flags,
  output logic [15:0]           count_no_record,
  output logic [15:0]           count_stale,
  output logic [15:0]           count_busy,
  output logic [15:0]           count_aborted,
  output logic [15:0]           count_parity
);

  localparam int STALE_CYCLES = 925;
  localparam int QUEUE_DEPTH  = 8;

  // Follow the control time counter in two halves that share bit 15, to keep each Gray
  // conversion short. A cycle in which the halves disagree on that bit keeps the last time.
  logic [15:0] time_low;
  logic [16:0] time_high;

  gray_sync #(.WIDTH(16)) u_time_low (
    .src_clk  (ctrl_clk),
    .src_rst  (ctrl_por_rst),
    .src_count(ctrl_time[15:0]),
    .dst_clk  (proc_clk),
    .dst_rst  (proc_rst),
    .dst_count(time_low)
  );

  gray_sync #(.WIDTH(17)) u_time_high (
    .src_clk  (ctrl_clk),
    .src_rst  (ctrl_por_rst),
    .src_count(ctrl_time[31:15]),
    .dst_clk  (proc_clk),
    .dst_rst  (proc_rst),
    .dst_count(time_high)
  );

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)                        proc_time <= '0;
    else if (time_low[15] == time_high[0]) proc_time <= {time_high[16:1], time_low};

  // Firing records from the sequencer. Only power-on resets the write side, like the
  // sequencer's record register, so that a ctrl reset flushes no record of a line
  // that was fired before it.
  logic    record_head_valid, record_pop;
  record_t record_head;

  async_fifo #(.WIDTH(RECORD_BITS), .DEPTH_LOG2(3)) u_records (
    .wr_clk  (ctrl_clk),
    .wr_rst  (ctrl_por_rst),
    .wr_valid(record_valid),
    .wr_ready(record_ready),
    .wr_data (record),
    .rd_clk  (proc_clk),
    .rd_rst  (proc_rst),
    .rd_valid(record_head_valid),
    .rd_ready(record_pop),
    .rd_data (record_head)
  );

  // Take each record into a register before the match reads it, and pop the
  // crossing only into an empty register, so that its read starts and ends at a flop
  logic    incoming_valid, incoming_ready;
  record_t incoming;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      incoming_valid <= 1'b0;
      record_pop     <= 1'b0;
    end else begin
      if (record_pop && record_head_valid) incoming_valid <= 1'b1;
      else if (incoming_ready)             incoming_valid <= 1'b0;
      record_pop <= !((record_pop && record_head_valid) || (incoming_valid && !incoming_ready));
    end

  always_ff @(posedge proc_clk)
    if (record_pop) incoming <= record_head;

  // Match state
  typedef enum logic [2:0] {
    WAIT,
    LOAD,
    CHECK,
    PURGE,
    TAKE
  } match_t;

  match_t      match_state;
  logic        match_band, match_start;
  logic [10:0] match_base;

  // Registered descriptor from the crossing
  logic        descriptor_valid, descriptor_pop, descriptor_opens, descriptor_starts;
  descriptor_t descriptor;
  logic [1:0]  descriptor_kind;
  logic        descriptor_band, descriptor_take;
  logic [10:0] descriptor_pointer;

  // One record queue per band, oldest first
  logic [1:0][2:0] queue_head, queue_tail;
  logic [1:0][3:0] queue_count;
  logic [1:0]      queue_push, queue_pop, queue_full, head_stale;
  record_t [1:0]   queue_first;

  for (genvar b = 0; b < 2; b++) begin : g_queue
    record_t entries [QUEUE_DEPTH];

    always_ff @(posedge proc_clk)
      if (queue_push[b]) entries[queue_tail[b]] <= incoming;

    assign queue_first[b] = entries[queue_head[b]];
    assign queue_full[b]  = queue_count[b] == 4'(QUEUE_DEPTH);

    // Judge the head's age from registered copies two cycles before the purge acts on it,
    // to keep the queue read and the 32-bit subtraction apart and off the pointer update
    logic [31:0] head_time;
    logic        head_present;

    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        head_time     <= '0;
        head_present  <= 1'b0;
        head_stale[b] <= 1'b0;
      end else begin
        head_time     <= queue_first[b].fire_time;
        head_present  <= queue_count[b] != 0;
        head_stale[b] <= head_present && proc_time - head_time > 32'(STALE_CYCLES);
      end
  end

  // Leave a band's queue alone while it is being matched, from the cycle that takes the
  // descriptor on, so that a record arriving with its window start is not taken by it
  logic match_opens;

  assign match_opens    = descriptor_take && descriptor_opens;
  assign incoming_ready = !(match_state != WAIT && match_band == incoming.band) &&
                          !(match_opens && descriptor_band == incoming.band);

  // Push an accepted record in the next cycle, from a registered decision. The incoming
  // register still holds it then, because it reloads only at the end of that cycle. A
  // match that opens on the band in that cycle reads the queue only after the push.
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) queue_push <= '0;
    else          queue_push <= {2{incoming_valid && incoming_ready}} & {incoming.band, !incoming.band};

  // Drop the oldest record of a full queue as stale
  logic [1:0] stale_drop;

  always_comb begin
    queue_pop  = '0;
    stale_drop = queue_push & queue_full;
    if (match_state == PURGE) stale_drop[match_band] = head_stale[match_band];
    queue_pop = stale_drop;
    if (match_state == TAKE && queue_count[match_band] != 0) queue_pop[match_band] = 1'b1;
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (queue_push[b]) queue_tail[b] <= queue_tail[b] + 1'b1;
        if (queue_pop[b])  queue_head[b] <= queue_head[b] + 1'b1;
        queue_count[b] <= queue_count[b] + {3'd0, queue_push[b]} - {3'd0, queue_pop[b]};
      end
    end

  // Reader state per band
  logic [1:0]       reader_busy, reader_deliver, reader_ended, reader_aborted, reader_orphan;
  logic [1:0][10:0] reader_base, reader_real, reader_issued;
  logic [1:0]       reader_done, reader_start;
  record_t [1:0]    reader_record;

  // Take each descriptor into a register before it is decoded, and pop the
  // crossing only into an empty register. A link reset flushes the crossing,
  // so it drops the registered descriptor as well.
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      descriptor_valid <= 1'b0;
      descriptor_pop   <= 1'b0;
    end else begin
      if (window_response.link_hold)                            descriptor_valid <= 1'b0;
      else if (descriptor_pop && window_response.descriptor_valid) descriptor_valid <= 1'b1;
      else if (descriptor_take)                                   descriptor_valid <= 1'b0;
      descriptor_pop <= !window_response.link_hold &&
                        !((descriptor_pop && window_response.descriptor_valid) ||
                          (descriptor_valid && !descriptor_take));
    end

  always_ff @(posedge proc_clk)
    if (descriptor_pop) begin
      descriptor        <= window_response.descriptor;
      descriptor_starts <= window_response.descriptor.kind == DESCRIPTOR_START;
      descriptor_opens  <= window_response.descriptor.kind == DESCRIPTOR_START ||
                           window_response.descriptor.kind == DESCRIPTOR_DROP;
    end

  assign window_request.descriptor_ready = descriptor_pop;

  // Take descriptors one at a time
  assign descriptor_kind    = descriptor.kind;
  assign descriptor_band    = descriptor.band;
  assign descriptor_pointer = descriptor.pointer;
  assign descriptor_take = descriptor_valid && !window_response.link_hold && match_state == WAIT &&
                           !(descriptor_starts && reader_busy[descriptor_band]);

  assign reader_start = {2{match_state == TAKE && match_start}} & {match_band, !match_band};

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      match_state     <= WAIT;
      match_band      <= 1'b0;
      match_start     <= 1'b0;
      match_base      <= '0;
      count_stale     <= '0;
      count_no_record <= '0;
      count_busy      <= '0;
    end else begin
      count_stale <= count_stale + {15'd0, stale_drop[0]} + {15'd0, stale_drop[1]};

      case (match_state)
        WAIT:
          if (match_opens) begin
            match_state <= LOAD;
            match_band  <= descriptor_band;
            match_start <= descriptor_starts;
            match_base  <= descriptor_pointer;
            if (descriptor_kind == DESCRIPTOR_DROP) count_busy <= count_busy + 1'b1;
          end

        LOAD:  match_state <= CHECK;
        CHECK: match_state <= PURGE;

        // Discard the band's records older than half the minimum line period
        PURGE:
          if (head_stale[match_band]) match_state <= LOAD;
          else                        match_state <= TAKE;

        TAKE: begin
          if (queue_count[match_band] == 0 && match_start) count_no_record <= count_no_record + 1'b1;
          match_state <= WAIT;
        end

        default: match_state <= WAIT;
      endcase
    end

  // Read each band's buffer behind the write pointer
  logic [1:0]      issue, issue_zero, issue_first, issue_last;
  logic [1:0]      return_valid, return_zero, return_first, return_last, return_aborted;
  logic [1:0]      arrive_valid, arrive_zero, arrive_first, arrive_last, arrive_aborted;
  logic [1:0][28:0] arrive_data;
  logic [1:0][1:0] released;
  logic [1:0][2:0] out_count;
  logic [1:0]      out_pop;

  typedef struct packed {
    logic [27:0] samples;
    logic        parity_bad;
    logic        first;
    logic        last;
    logic        aborted;
  } beat_t;

  beat_t [1:0][3:0] out_beats;
  logic  [1:0]      parity_seen;

  assign window_request.released = released;

  for (genvar b = 0; b < 2; b++) begin : g_reader
    logic [10:0] available;
    logic [9:0]  position;
    logic        settled;
    logic [1:0]  in_flight;
    logic [10:0] issued_next;

    // Add before the issue decision, which then only selects
    assign issued_next = reader_issued[b] + 1'b1;

    // Count the written beats a cycle late, which only delays the read, and skip the first
    // cycle of a window, whose count still belongs to the last base
    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        available <= '0;
        settled   <= 1'b0;
      end else begin
        available <= window_response.write_pointer[b] - reader_base[b];
        settled   <= !reader_start[b];
      end

    // Keep the read address in a register of its own, the base plus the beats issued
    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst)             position <= '0;
      else if (reader_start[b]) position <= match_base[9:0];
      else if (issue[b])        position <= position + 1'b1;

    // Issue while the output queue has room for every beat still in the read pipeline
    assign in_flight = {1'b0, return_valid[b]} + {1'b0, arrive_valid[b]};

    always_comb begin
      issue[b]       = 1'b0;
      issue_zero[b]  = 1'b0;
      if (reader_busy[b] && reader_deliver[b] && reader_issued[b] != 11'd1024 &&
          {1'b0, out_count[b]} + {2'd0, in_flight} < 4'd4) begin
        if (reader_aborted[b] && reader_issued[b] >= reader_real[b]) begin
          issue[b]      = 1'b1;
          issue_zero[b] = 1'b1;
        end else if (settled && reader_issued[b] < available) begin
          issue[b] = 1'b1;
        end
      end
      issue_first[b] = reader_issued[b] == 11'd0;
      issue_last[b]  = reader_issued[b] == 11'd1023;
    end

    assign window_request.read_enable[b]  = issue[b] && !issue_zero[b];
    assign window_request.read_address[b] = position;

    // Finish once every beat has left and the writer has closed the window
    assign reader_done[b] = reader_busy[b] && (reader_ended[b] || reader_aborted[b]) &&
                            (!reader_deliver[b] ||
                             (reader_issued[b] == 11'd1024 && in_flight == 2'd0 && out_count[b] == 0));

    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        reader_busy[b]    <= 1'b0;
        reader_deliver[b] <= 1'b0;
        reader_ended[b]   <= 1'b0;
        reader_aborted[b] <= 1'b0;
        reader_orphan[b]  <= 1'b0;
        reader_base[b]    <= '0;
        reader_real[b]    <= '0;
        reader_issued[b]  <= '0;
        reader_record[b]  <= '0;
        released[b]       <= '0;
      end else begin
        if (issue[b]) reader_issued[b] <= issued_next;

        if (reader_start[b]) begin
          reader_busy[b]    <= 1'b1;
          reader_deliver[b] <= queue_count[b] != 0;
          reader_ended[b]   <= 1'b0;
          reader_aborted[b] <= 1'b0;
          reader_orphan[b]  <= 1'b0;
          reader_base[b]    <= match_base;
          reader_issued[b]  <= '0;
          reader_record[b]  <= queue_first[b];
        end

        if (descriptor_take && descriptor_band == 1'(b)) begin
          if (descriptor_kind == DESCRIPTOR_END) reader_ended[b] <= 1'b1;
          if (descriptor_kind == DESCRIPTOR_ABORT) begin
            reader_aborted[b] <= 1'b1;
            reader_real[b]    <= descriptor_pointer - reader_base[b];
          end
        end

        // Zero-fill after a link reset, and keep that window out of the count. Cut a reader
        // that an abort already cut as well, because the write pointers restart at zero and
        // its remaining valid beats would be read from the next window.
        if (window_response.link_hold) begin
          released[b] <= '0;
          if (reader_busy[b]) begin
            reader_aborted[b] <= 1'b1;
            reader_orphan[b]  <= 1'b1;
            reader_real[b]    <= window_request.read_enable[b] ? issued_next : reader_issued[b];
          end
        end else if (reader_done[b]) begin
          reader_busy[b] <= 1'b0;
          if (!reader_orphan[b]) released[b] <= released[b] + 1'b1;
        end
      end

    // Put returning beats in a four-entry output queue
    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        return_valid[b]   <= 1'b0;
        return_zero[b]    <= 1'b0;
        return_first[b]   <= 1'b0;
        return_last[b]    <= 1'b0;
        return_aborted[b] <= 1'b0;
      end else begin
        return_valid[b]   <= issue[b];
        return_zero[b]    <= issue_zero[b];
        return_first[b]   <= issue_first[b];
        return_last[b]    <= issue_last[b];
        return_aborted[b] <= reader_aborted[b] || (window_response.link_hold && reader_busy[b]);
      end

    // Register the read data beside its tags, because the block RAM's own
    // clock-to-output delay leaves no time for the route and the queue select
    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        arrive_valid[b]   <= 1'b0;
        arrive_zero[b]    <= 1'b0;
        arrive_first[b]   <= 1'b0;
        arrive_last[b]    <= 1'b0;
        arrive_aborted[b] <= 1'b0;
      end else begin
        arrive_valid[b]   <= return_valid[b];
        arrive_zero[b]    <= return_zero[b];
        arrive_first[b]   <= return_first[b];
        arrive_last[b]    <= return_last[b];
        arrive_aborted[b] <= return_aborted[b];
      end

    always_ff @(posedge proc_clk)
      arrive_data[b] <= window_response.read_data[b];

    beat_t arriving;

    // Pack in field order, because Icarus takes no named assignment pattern here
    assign arriving = {arrive_zero[b] ? 28'd0 : arrive_data[b][27:0],
                       !arrive_zero[b] && !arrive_data[b][28],
                       arrive_first[b],
                       arrive_last[b],
                       arrive_aborted[b]};

    assign out_pop[b] = window_valid[b] && window_ready[b];

    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        out_count[b]   <= '0;
        out_beats[b]   <= '0;
        parity_seen[b] <= 1'b0;
      end else begin
        if (out_pop[b]) begin
          for (int e = 0; e < 3; e++) out_beats[b][e] <= out_beats[b][e+1];
          parity_seen[b] <= out_beats[b][0].last ? 1'b0 : parity_seen[b] | out_beats[b][0].parity_bad;
        end
        if (arrive_valid[b])
          out_beats[b][out_count[b][1:0] - {1'b0, out_pop[b]}] <= arriving;
        out_count[b] <= out_count[b] + {2'd0, arrive_valid[b]} - {2'd0, out_pop[b]};
      end

    assign window_valid[b]   = out_count[b] != 0;
    assign window_first[b]   = out_beats[b][0].first;
    assign window_last[b]    = out_beats[b][0].last;
    assign window_samples[b] = {out_beats[b][0].samples[13:0], out_beats[b][0].samples[27:14]};
    assign window_record[b]  = reader_record[b];
    assign window_flags[b]   = {out_beats[b][0].aborted,
                                parity_seen[b] | out_beats[b][0].parity_bad};
  end

  // Count aborted windows and windows with a parity error
  logic [1:0] parity_last, hold_abort;

  always_comb
    for (int b = 0; b < 2; b++) begin
      parity_last[b] = out_pop[b] && window_last[b] && window_flags[b].parity_error;
      hold_abort[b]  = window_response.link_hold && reader_busy[b] && !reader_aborted[b];
    end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      count_aborted <= '0;
      count_parity  <= '0;
    end else begin
      count_aborted <= count_aborted + {15'd0, descriptor_take && descriptor_kind == DESCRIPTOR_ABORT}
                       + {15'd0, hold_abort[0]} + {15'd0, hold_abort[1]};
      count_parity  <= count_parity + {15'd0, parity_last[0]} + {15'd0, parity_last[1]};
    end

endmodule
