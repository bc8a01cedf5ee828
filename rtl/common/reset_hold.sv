// Crossing side hold

module reset_hold (
  input  logic clk,
  input  logic rst,
  input  logic far_rst,
  output logic hold,
  output logic halt
);

  logic       far_seen;
  logic [1:0] stage;

  // Sample the other side's reset in this clock. Taken asynchronously, it would
  // clear this side in mid-cycle under registers that keep running and load from it.
  sync_bit u_far_sync (.clk(clk), .d(far_rst), .q(far_seen));

  // Assert at once on this side's reset, at an edge on the other's, release after two clean edges
  always_ff @(posedge clk or posedge rst)
    if (rst)           stage <= 2'b11;
    else if (far_seen) stage <= 2'b11;
    else               stage <= {stage[0], 1'b0};

  assign hold = stage[1];

  // Stop the ports one edge ahead of the hold. The other side clears its pointers
  // at once, and a port fed by a data synchroniser must stop before that jump shows.
  assign halt = hold || far_seen;

endmodule
