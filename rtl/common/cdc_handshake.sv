// Request and acknowledge bus crossing

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic src_hold, src_halt, dst_hold, dst_halt;
  logic req, ack, req_sync, ack_sync, req_last, delivered;
  logic [WIDTH-1:0] held;

  // Hold both sides in reset while either one is
  reset_hold u_src_hold (.clk(src_clk), .rst(src_rst), .far_rst(dst_rst), .hold(src_hold), .halt(src_halt));
  reset_hold u_dst_hold (.clk(dst_clk), .rst(dst_rst), .far_rst(src_rst), .hold(dst_hold), .halt(dst_halt));

  // Source side
  sync_bit u_ack_sync (.clk(src_clk), .d(ack), .q(ack_sync));

  assign src_ready = !src_halt && (req == ack_sync);

  always_ff @(posedge src_clk or posedge src_hold)
    if (src_hold)                    req <= 1'b0;
    else if (src_valid && src_ready) req <= ~req;

  // Keep the word through a reset. The destination can be taking it at the
  // moment a source reset asserts, and a clear would tear it.
  always_ff @(posedge src_clk)
    if (src_valid && src_ready) held <= src_data;

  // Destination side
  sync_bit u_req_sync (.clk(dst_clk), .d(req), .q(req_sync));

  always_ff @(posedge dst_clk or posedge dst_hold)
    if (dst_hold) begin
      req_last  <= 1'b0;
      ack       <= 1'b0;
      delivered <= 1'b0;
      dst_data  <= '0;
    end else begin
      req_last  <= req_sync;
      delivered <= 1'b0;
      if (req_sync != req_last) begin
        dst_data  <= held;
        delivered <= 1'b1;
        ack       <= req_sync;
      end
    end

  assign dst_valid = delivered && !dst_halt;

endmodule
