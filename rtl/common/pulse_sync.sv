// Pulse crossing

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_hold, src_halt, dst_hold, dst_halt;
  logic toggle, toggle_sync, toggle_last;

  reset_hold u_src_hold (.clk(src_clk), .rst(src_rst), .far_rst(dst_rst), .hold(src_hold), .halt(src_halt));
  reset_hold u_dst_hold (.clk(dst_clk), .rst(dst_rst), .far_rst(src_rst), .hold(dst_hold), .halt(dst_halt));

  // Toggle on each source pulse
  always_ff @(posedge src_clk or posedge src_hold)
    if (src_hold) toggle <= 1'b0;
    else if (src_pulse && !src_halt) toggle <= ~toggle;

  // Take a third stage, so that a jump at a source reset is never seen before the halt
  sync_bit #(.STAGES(3)) u_sync (.clk(dst_clk), .d(toggle), .q(toggle_sync));

  // Detect each change at the destination
  always_ff @(posedge dst_clk or posedge dst_hold)
    if (dst_hold) toggle_last <= 1'b0;
    else          toggle_last <= toggle_sync;

  assign dst_pulse = !dst_halt && (toggle_sync != toggle_last);

endmodule
