// Offers and side checks of a word crossing bench

  function automatic logic [WIDTH-1:0] pattern(input logic [31:0] serial);
    logic [63:0] pair;
    pair = {~serial, serial};
    for (int i = 0; i < WIDTH; i++) pattern[i] = pair[i % 64];
  endfunction

  // Source side: offer serials, keep an offer pending until it is taken
  logic        src_pending = 0;
  logic [31:0] src_serial = 0;
  logic [31:0] next_serial = 1;
  int          offer_rate = 70;
  bit          offer_always = 0;

  assign src_valid = !src_rst && src_pending;
  assign src_data  = pattern(src_serial);

  always @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      expected.push_back(src_serial);
      accepted++;
      if (destination_held()) accepted_other_held++;
    end
    if (!src_pending || (src_valid && src_ready)) begin
      if (offer_always || random_range(0, 99) < offer_rate) begin
        src_pending <= 1'b1;
        src_serial  <= next_serial;
        next_serial = next_serial + 1;
      end else begin
        src_pending <= 1'b0;
      end
    end
  end

  // Check a delivered word against the oldest serial outstanding
  task automatic check_word(input logic [WIDTH-1:0] data);
    checks++;
    delivered++;
    if (expected.size() == 0) begin
      if (data == pattern(flushed_last) || data == pattern(flushed_first))
        error($sformatf("stale word %h from before a reset delivered", data));
      else
        error($sformatf("word %h delivered with nothing outstanding", data));
    end else if (data !== pattern(expected[0])) begin
      error($sformatf("word %h delivered, expected serial %0d (%h)", data, expected[0],
                      pattern(expected[0])));
      void'(expected.pop_front());
    end else begin
      retire_expected();
    end
  endtask

  // Check the source side in reset and in the two cycles after it
  always @(posedge src_clk) begin
    if (src_view) begin
      checks++;
      if (src_ready) error($sformatf("%s ready while a side is in reset", SOURCE_SIDE));
    end else if (src_after < 2) begin
      checks++;
      if (src_after == 0 && src_valid) begin
        first_offers++;
        first_serial.push_back(src_serial);
        if (!src_ready) first_refused++;
      end
      if (src_ready) error($sformatf("%s ready in cycle %0d after a reset ended", SOURCE_SIDE, src_after + 1));
    end else if (src_after == 2 && src_valid) begin
      checks++;
      if (!src_ready) error($sformatf("%s still not ready in cycle 3 after a reset ended", SOURCE_SIDE));
    end
    if (!src_view && src_after < 99) src_after++;
  end

  // Check the destination side in reset and in the two cycles after it
  always @(posedge dst_clk) begin
    if (dst_view) begin
      checks++;
      if (dst_valid) error($sformatf("%s valid while a side is in reset", DESTINATION_SIDE));
    end else if (dst_after < 2) begin
      checks++;
      if (dst_valid) error($sformatf("%s valid in cycle %0d after a reset ended", DESTINATION_SIDE, dst_after + 1));
    end
    if (!dst_view && dst_after < 99) dst_after++;
  end

  // Check that every accepted word arrived once the source has stopped
  task automatic check_drained(input int least_first_offers, input int least_in_flight);
    if (src_pending) error($sformatf("%s offer never taken", SOURCE_SIDE));
    if (expected.size() != 0) error($sformatf("%0d accepted words never delivered", expected.size()));
    if (first_serial.size() != 0) error($sformatf("%0d words offered in the first cycle after a reset never delivered",
                                                  first_serial.size()));
    if (first_offers < least_first_offers) error($sformatf("only %0d first-cycle offers", first_offers));
    if (resets_in_flight < least_in_flight) error($sformatf("only %0d resets found words in flight", resets_in_flight));
    if (1.5 * SRC_PERIOD < DST_PERIOD && accepted_other_held == 0)
      error($sformatf("no word accepted while the %s was still in its reset release", DESTINATION_SIDE));
  endtask
