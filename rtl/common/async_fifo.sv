// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic wr_hold, wr_halt, rd_hold, rd_halt;
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_meta, wr_gray_sync, wr_gray_seen, rd_gray_meta, rd_gray_sync;
  logic [WIDTH-1:0] mem [0:DEPTH-1];

  // Hold both sides in reset while either one is
  reset_hold u_wr_hold (.clk(wr_clk), .rst(wr_rst), .far_rst(rd_rst), .hold(wr_hold), .halt(wr_halt));
  reset_hold u_rd_hold (.clk(rd_clk), .rst(rd_rst), .far_rst(wr_rst), .hold(rd_hold), .halt(rd_halt));

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  // Write side
  assign wr_ready = !wr_halt &&
                    (wr_gray != {~rd_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_sync[DEPTH_LOG2-2:0]});

  always_ff @(posedge wr_clk)
    if (wr_valid && wr_ready) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_hold)
    if (wr_hold) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  always_ff @(posedge wr_clk or posedge wr_hold)
    if (wr_hold) {rd_gray_sync, rd_gray_meta} <= '0;
    else         {rd_gray_sync, rd_gray_meta} <= {rd_gray_meta, rd_gray};

  // Read side. The write pointer takes a third stage, so that a jump at a write
  // side reset is never seen before the halt.
  assign rd_valid = !rd_halt && (rd_gray != wr_gray_seen);
  assign rd_data  = mem[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_hold)
    if (rd_hold) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  always_ff @(posedge rd_clk or posedge rd_hold)
    if (rd_hold) {wr_gray_seen, wr_gray_sync, wr_gray_meta} <= '0;
    else         {wr_gray_seen, wr_gray_sync, wr_gray_meta} <= {wr_gray_sync, wr_gray_meta, wr_gray};

endmodule
