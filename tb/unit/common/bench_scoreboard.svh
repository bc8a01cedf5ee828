// Scoreboard of a crossing bench

  // Serials accepted and not yet delivered, oldest first
  logic [31:0] expected [$];
  logic [31:0] flushed_first, flushed_last;
  int          flushed, resets_in_flight, delivered, accepted;
  int          first_offers, first_refused, first_delivered, first_flushed, accepted_other_held;
  logic [31:0] first_serial [$];

  // Empty the scoreboard as a side enters reset, with drop_first also
  // dropping the first-cycle serials that go with it
  task automatic flush_expected(input bit drop_first);
    if (expected.size() > 0) begin
      resets_in_flight++;
      flushed      += expected.size();
      flushed_first = expected[0];
      flushed_last  = expected[expected.size() - 1];
    end
    while (drop_first && first_serial.size() > 0 && expected.size() > 0 &&
           first_serial[0] <= flushed_last) begin
      first_flushed++;
      void'(first_serial.pop_front());
    end
    expected.delete();
  endtask

  // Retire the oldest serial, counting it if it was offered in a first cycle
  task automatic retire_expected();
    if (first_serial.size() > 0 && first_serial[0] == expected[0]) begin
      first_delivered++;
      void'(first_serial.pop_front());
    end
    void'(expected.pop_front());
  endtask

  // Count each side's clock edges since it last saw a reset end
  int src_after = 99, dst_after = 99;

  always @(negedge src_view) src_after = 0;
  always @(negedge dst_view) dst_after = 0;
