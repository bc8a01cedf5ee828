// Low-band compression array testbench

`timescale 1ns/1ps
`include "stream_checks.svh"

module tb_lc_array;

  parameter string VECTORS   = "build/rtl-compress/unit/vectors";
  parameter string CODE_INIT = "rtl/gen/lcode_default.hex";
  parameter int    BUDGET    = 3400;

  // Unit under test
  logic                  clk, ctrl_clk, rst;
  logic                  code_wr_en;
  logic                  code_wr_both = 1'b0;
  logic [8:0]            code_wr_addr;
  logic [31:0]           code_wr_data;
  logic                  in_valid, in_ready, in_first, in_last;
  ivus_pkg::record_t     in_record;
  ivus_pkg::wflags_t     in_flags;
  logic [1:0][15:0]      in_samples;
  logic                  out_valid, out_ready, out_first, out_last;
  ivus_pkg::record_t     out_record;
  ivus_pkg::wflags_t     out_flags;
  logic [17:0]           out_real, out_imag;

  lc_array #(.CODE_INIT(CODE_INIT)) dut (.*);

  // Beats, points and checks
  stream_checker #(
    .NAME           ("tb_lc_array"),
    .VECTORS        (VECTORS),
    .PREFIX         ("lc"),
    .BAND           (1'b0),
    .POINTS         (256),
    .POINTS_OUT     (256),
    .IN_WIDTH       (16),
    .OUT_WIDTH      (18),
    .BUDGET         (BUDGET),
    .CODES          (1'b1),
    .CODE_ADDR_WIDTH(9)
  ) u_checker (.*);

endmodule
