// Deskew, window writer and window buffers

module link_window
  import link_pkg::*;
(
  input  logic             link_clk,
  input  logic             link_rst,
  input  logic [7:0]       locked,
  input  logic [7:0]       frame_valid,
  input  logic [7:0]       frame_idle,
  input  logic [7:0]       frame_data,
  input  logic [7:0]       packet_valid,
  input  logic [7:0]       packet_first,
  input  logic [7:0]       packet_parity_ok,
  input  logic [7:0][29:0] packet_data,
  input  logic             proc_clk,
  input  logic             proc_rst,
  input  window_request_t  window_request,
  output window_response_t window_response
);

  localparam int SETTLE_CYCLES = 8;

  // Hold the window bookkeeping of both sides in reset while either side is
  logic link_hold, link_halt, proc_hold;

  reset_hold u_link_hold (.clk(link_clk), .rst(link_rst), .far_rst(proc_rst), .hold(link_hold),
                          .halt(link_halt));
  reset_hold u_proc_hold (.clk(proc_clk), .rst(proc_rst), .far_rst(link_rst), .hold(proc_hold),
                          .halt(window_response.link_hold));

  // Queue each lane's packets until the whole group has arrived
  logic [7:0][3:0]  queue_write, queue_read;
  logic [7:0][31:0] queue_head;
  logic [7:0]       queue_pop, queue_drop, queue_push, skip;
  logic             flush;

  for (genvar k = 0; k < 8; k++) begin : g_queue
    logic [31:0] entries [16];

    assign queue_push[k] = packet_valid[k] && (!skip[k] || packet_first[k]);
    assign queue_head[k] = entries[queue_read[k]];

    always_ff @(posedge link_clk)
      if (queue_push[k]) entries[queue_write[k]] <= {frame_data[k], packet_parity_ok[k], packet_data[k]};
  end

  // Empty every queue on a flush and skip each lane's frame in progress
  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      skip        <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (queue_push[k]) queue_write[k] <= queue_write[k] + 1'b1;
        if (queue_push[k]) skip[k] <= 1'b0;
        queue_read[k] <= queue_read[k] + {3'd0, queue_pop[k]} + (queue_drop[k] ? 4'd4 : 4'd0);
        if (flush) begin
          queue_read[k] <= queue_write[k] + {3'd0, queue_push[k]};
          skip[k]       <= 1'b1;
        end
      end
    end

  // Gather the frames that finish within a few cycles into one group
  logic       collecting, token_valid, token_idle, token_ready;
  logic [2:0] settle;
  logic [7:0] gather_mask, token_mask, arrived;
  logic       gather_idle, take;
  logic       engine_busy, group_write, step_last;
  logic [4:0] step;

  assign arrived = flush ? 8'd0 : frame_valid;

  // Decide readiness and the flush a cycle ahead, so that the wide flush fan-out starts at a
  // flop. A group ready while the engine is two or more packets from the end of the last one
  // means the lanes slipped.
  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      token_ready <= 1'b0;
      flush       <= 1'b0;
    end else begin
      token_ready <= collecting && settle == 3'(SETTLE_CYCLES - 2);
      flush       <= collecting && settle == 3'(SETTLE_CYCLES - 2) && token_valid && engine_busy &&
                     step != 5'd30 && step != 5'd31;
    end

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      collecting  <= 1'b0;
      settle      <= '0;
      gather_mask <= '0;
      gather_idle <= 1'b0;
      token_valid <= 1'b0;
      token_mask  <= '0;
      token_idle  <= 1'b0;
    end else if (flush) begin
      collecting  <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      if (take) token_valid <= 1'b0;
      if (!collecting) begin
        if (|arrived) begin
          collecting  <= 1'b1;
          settle      <= '0;
          gather_mask <= arrived;
          gather_idle <= |(arrived & frame_idle);
        end
      end else begin
        settle      <= settle + 1'b1;
        gather_mask <= gather_mask | arrived;
        gather_idle <= gather_idle | |(arrived & frame_idle);
        if (token_ready) begin
          collecting  <= 1'b0;
          token_valid <= 1'b1;
          token_mask  <= gather_mask | arrived;
          token_idle  <= gather_idle | |(arrived & frame_idle);
        end
      end
    end

  // Read a complete group lane by lane, or drop the frames of an incomplete one
  logic       take_complete, start_window, abort_now, write_now, window_done, last_write;
  logic [2:0] step_lane;

  assign take          = token_valid && (!engine_busy || step_last);
  assign take_complete = take && token_mask == 8'hFF;
  assign step_lane     = step[4:2];

  always_comb begin
    queue_pop  = '0;
    queue_drop = '0;
    if (engine_busy) queue_pop[step_lane] = 1'b1;
    if (take && !take_complete) queue_drop = token_mask;
  end

  // Keep step == 31 in a flop of its own, so that the take starts from a flop
  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      engine_busy <= 1'b0;
      step        <= '0;
      step_last   <= 1'b0;
    end else if (flush) begin
      engine_busy <= 1'b0;
    end else begin
      if (engine_busy) begin
        step      <= step + 1'b1;
        step_last <= step == 5'd30;
      end
      if (take)                         engine_busy <= take_complete;
      else if (engine_busy && step_last) engine_busy <= 1'b0;
      if (take) begin
        step      <= '0;
        step_last <= 1'b0;
      end
    end

  // Window state
  logic             in_window, band;
  logic [4:0]       group_count;
  logic [1:0][10:0] write_pointer, write_pointer_next, write_pointer_late;
  logic [1:0][1:0]  started, released;
  logic [1:0]       buffer_busy;
  logic             descriptor_push, descriptor_ready, descriptor_room, descriptor_late_valid;
  descriptor_t      descriptor;
  logic             head_start, head_band;

  // Start only on a data frame of lane 0 whose first packet has line_start and good parity
  assign head_start      = queue_head[0][29] && queue_head[0][30] && queue_head[0][31];
  assign descriptor_room = descriptor_ready && !descriptor_late_valid && !link_halt;
  assign head_band       = queue_head[0][28];

  always_comb
    for (int b = 0; b < 2; b++)
      buffer_busy[b] = started[b] != released[b];

  assign start_window = take_complete && !token_idle && !in_window && head_start &&
                        descriptor_room && !buffer_busy[head_band];
  assign last_write   = engine_busy && group_write && in_window && step_last && group_count == 5'd31;
  assign abort_now    = in_window && !last_write &&
                        (flush || !(&locked) || (take && (!take_complete || token_idle)));
  assign write_now    = engine_busy && group_write && in_window && !abort_now && !flush;
  assign window_done  = last_write;

  always_comb begin
    descriptor_push = 1'b0;
    descriptor      = '0;
    if (abort_now) begin
      descriptor_push = 1'b1;
      descriptor      = make_descriptor(DESCRIPTOR_ABORT, band, write_pointer[band]);
    end else if (window_done) begin
      descriptor_push = 1'b1;
      descriptor      = make_descriptor(DESCRIPTOR_END, band, write_pointer_next[band]);
    end else if (start_window) begin
      descriptor_push = 1'b1;
      descriptor      = make_descriptor(DESCRIPTOR_START, head_band, write_pointer[head_band]);
    end else if (take_complete && !token_idle && !in_window && head_start && descriptor_room) begin
      descriptor_push = 1'b1;
      descriptor      = make_descriptor(DESCRIPTOR_DROP, head_band, write_pointer[head_band]);
    end
  end

  always_ff @(posedge link_clk or posedge link_hold)
    if (link_hold) begin
      in_window          <= 1'b0;
      band               <= 1'b0;
      group_count        <= '0;
      group_write        <= 1'b0;
      write_pointer      <= '0;
      write_pointer_next <= {11'd1, 11'd1};
      started            <= '0;
    end else begin
      if (take) group_write <= take_complete && !token_idle && (in_window || start_window);

      if (start_window) begin
        in_window           <= 1'b1;
        band                <= head_band;
        group_count         <= '0;
        started[head_band]  <= started[head_band] + 1'b1;
      end else if (abort_now || window_done) begin
        in_window <= 1'b0;
      end

      // Count one ahead as well, so that the end pointer needs no adder
      if (write_now) begin
        write_pointer[band]      <= write_pointer_next[band];
        write_pointer_next[band] <= write_pointer_next[band] + 1'b1;
        if (step_last) group_count <= group_count + 1'b1;
      end
    end

  // Write two samples and the packet parity per cycle
  logic        ram_write, ram_band;
  logic [9:0]  ram_address;
  logic [28:0] ram_word;
  logic [9:0]  band_address;
  logic [28:0] step_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] step_head;
  /* verilator lint_on UNUSEDSIGNAL */

  // Select whole words first, because Icarus takes no variable index
  // followed by a part-select
  assign band_address = 10'(write_pointer[band]);
  assign step_head    = queue_head[step_lane];
  assign step_word    = {step_head[30], step_head[27:0]};

  always_ff @(posedge link_clk or posedge link_hold)
    if (link_hold) begin
      ram_write          <= 1'b0;
      ram_band           <= 1'b0;
      ram_address        <= '0;
      ram_word           <= '0;
      write_pointer_late <= '0;
    end else begin
      ram_write          <= write_now;
      ram_band           <= band;
      ram_address        <= band_address;
      ram_word           <= step_word;
      write_pointer_late <= write_pointer;
    end

  // Collect the proc-side outputs in plain vectors, because Icarus connects an
  // indexed member of a packed struct to an output port as a single bit
  logic [1:0][28:0] read_words;
  logic [1:0][10:0] pointers_seen;

  assign window_response.read_data     = read_words;
  assign window_response.write_pointer = pointers_seen;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    dp_ram #(.WIDTH(29), .DEPTH(1024)) u_buffer (
      .wr_clk (link_clk),
      .wr_en  (ram_write && ram_band == 1'(b)),
      .wr_addr(ram_address),
      .wr_data(ram_word),
      .rd_clk (proc_clk),
      .rd_en  (window_request.read_enable[b]),
      .rd_addr(window_request.read_address[b]),
      .rd_data(read_words[b])
    );

    // Lag the pointer one cycle behind the RAM write it counts
    gray_sync #(.WIDTH(11)) u_write_pointer (
      .src_clk  (link_clk),
      .src_rst  (link_hold),
      .src_count(write_pointer_late[b]),
      .dst_clk  (proc_clk),
      .dst_rst  (proc_hold),
      .dst_count(pointers_seen[b])
    );

    gray_sync #(.WIDTH(2)) u_released (
      .src_clk  (proc_clk),
      .src_rst  (proc_hold),
      .src_count(window_request.released[b]),
      .dst_clk  (link_clk),
      .dst_rst  (link_hold),
      .dst_count(released[b])
    );
  end

  // Register each descriptor before the crossing to keep the window logic off the FIFO, and
  // hold it there until the crossing takes it. An end or abort is pushed without a room
  // check. After a link reset the crossing can fill behind a start that waits for a reader
  // still draining the window from before the reset (start, end, drop, start), and the next
  // end must then wait. Only an end or abort can find the crossing full, and the start or
  // drop that comes before the next push of either needs this register empty, so a held
  // descriptor is never overwritten.
  descriptor_t descriptor_late;

  always_ff @(posedge link_clk or posedge link_hold)
    if (link_hold) begin
      descriptor_late_valid <= 1'b0;
      descriptor_late       <= '0;
    end else if (descriptor_push) begin
      descriptor_late_valid <= 1'b1;
      descriptor_late       <= descriptor;
    end else if (descriptor_ready) begin
      descriptor_late_valid <= 1'b0;
    end

  // Start, end, abort and drop descriptors
  async_fifo #(.WIDTH(DESCRIPTOR_BITS), .DEPTH_LOG2(2)) u_descriptors (
    .wr_clk  (link_clk),
    .wr_rst  (link_rst),
    .wr_valid(descriptor_late_valid),
    .wr_ready(descriptor_ready),
    .wr_data (descriptor_late),
    .rd_clk  (proc_clk),
    .rd_rst  (proc_rst),
    .rd_valid(window_response.descriptor_valid),
    .rd_ready(window_request.descriptor_ready),
    .rd_data (window_response.descriptor)
  );

endmodule
