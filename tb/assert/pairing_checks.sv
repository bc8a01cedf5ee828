// Low-band result age checks
`timescale 1ns/1ps

// Stop the run when a pairing takes a low-band result held longer than its own high
// line can take to come, which the release limit of the low line buffer relies on
module held_age_check #(
  parameter int LIMIT = 10000
) (
  input logic             clk,
  input logic [1:0]       held_full,
  input logic [1:0]       used,
  input logic [1:0][15:0] held_age
);

  int largest = -1;
  int pairings;
  int limit = LIMIT;

  // Take a lower limit on request, to see the check fail
  initial void'($value$plusargs("held_age_limit=%d", limit));

  always @(posedge clk)
    for (int b = 0; b < 2; b++)
      if (held_full[b] && used[b]) begin
        pairings++;
        if (int'(held_age[b]) > largest) largest = int'(held_age[b]);
        if (int'(held_age[b]) >= limit)
          $fatal(1, "pairing check: low-band result paired %0d cycles after it was complete, limit %0d, at %0.3f us",
                 held_age[b], limit, $realtime / 1.0e3);
      end

  final
    $display("pairing check: %0d pairings, largest age of a low-band result at its pairing %0d cycles, limit %0d",
             pairings, largest, limit);

endmodule

bind low_line_buffer held_age_check u_held_age_check (
  .clk      (clk),
  .held_full(held_full),
  .used     (used),
  .held_age (held_age)
);
