// Low-band chain testbench

`timescale 1ns/1ps
`include "stream_checks.svh"

module tb_low_chain;

  parameter string VECTORS = "build/rtl-compress/unit/vectors";
  parameter int    BUDGET  = 3400;

  // Front end into array
  logic                  clk, ctrl_clk, rst;
  logic                  code_wr_en;
  logic [8:0]            code_wr_addr;
  logic [31:0]           code_wr_data;
  logic                  in_valid, in_ready, in_first, in_last;
  ivus_pkg::record_t     in_record;
  ivus_pkg::wflags_t     in_flags;
  logic [1:0][13:0]      in_samples;
  logic                  mid_valid, mid_ready, mid_first, mid_last;
  ivus_pkg::record_t     mid_record;
  ivus_pkg::wflags_t     mid_flags;
  logic [1:0][15:0]      mid_samples;
  logic                  out_valid, out_ready, out_first, out_last;
  ivus_pkg::record_t     out_record;
  ivus_pkg::wflags_t     out_flags;
  logic [17:0]           out_real, out_imag;

  lfe u_front (
    .clk(clk), .rst(rst),
    .in_valid(in_valid), .in_ready(in_ready), .in_first(in_first), .in_last(in_last),
    .in_record(in_record), .in_flags(in_flags), .in_samples(in_samples),
    .out_valid(mid_valid), .out_ready(mid_ready), .out_first(mid_first), .out_last(mid_last),
    .out_record(mid_record), .out_flags(mid_flags), .out_samples(mid_samples));

  lc_array dut (
    .clk(clk), .rst(rst),
    .ctrl_clk(ctrl_clk), .code_wr_en(code_wr_en), .code_wr_both(1'b0), .code_wr_addr(code_wr_addr), .code_wr_data(code_wr_data),
    .in_valid(mid_valid), .in_ready(mid_ready), .in_first(mid_first), .in_last(mid_last),
    .in_record(mid_record), .in_flags(mid_flags), .in_samples(mid_samples),
    .out_valid(out_valid), .out_ready(out_ready), .out_first(out_first), .out_last(out_last),
    .out_record(out_record), .out_flags(out_flags), .out_real(out_real), .out_imag(out_imag));

  // Beats, points and checks
  stream_checker #(
    .NAME           ("tb_low_chain"),
    .VECTORS        (VECTORS),
    .PREFIX         ("lchain"),
    .BAND           (1'b0),
    .POINTS         (1024),
    .POINTS_OUT     (256),
    .IN_WIDTH       (14),
    .OUT_WIDTH      (18),
    .BUDGET         (BUDGET),
    .CODES          (1'b1),
    .CODE_ADDR_WIDTH(9)
  ) u_checker (.*);

endmodule
