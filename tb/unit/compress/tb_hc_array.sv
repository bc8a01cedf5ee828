// High-band compression array testbench

`timescale 1ns/1ps
`include "stream_checks.svh"

module tb_hc_array;

  parameter string VECTORS   = "build/rtl-compress/unit/vectors";
  parameter string CODE_INIT = "rtl/gen/hcode_default.hex";
  parameter int    TAPS      = ivus_const_pkg::HC_TAPS;
  parameter int    PER_PASS  = 37;
  parameter int    BUDGET    = 3400;
  parameter string PREFIX    = "hc";
  parameter int    IN_REGS   = 1;
  parameter int    OUT_REGS  = 1;
  parameter bit    DSP_REGS  = 1'b1;
  parameter bit    PRIMITIVE = 1'b1;

  // Unit under test
  logic                  clk, ctrl_clk, rst;
  logic                  code_wr_en;
  logic                  code_wr_both = 1'b0;
  logic [10:0]           code_wr_addr;
  logic [31:0]           code_wr_data;
  logic                  in_valid, in_ready, in_first, in_last;
  ivus_pkg::record_t     in_record;
  ivus_pkg::wflags_t     in_flags;
  logic [1:0][15:0]      in_samples;
  logic                  out_valid, out_ready, out_first, out_last;
  ivus_pkg::record_t     out_record;
  ivus_pkg::wflags_t     out_flags;
  logic [17:0]           out_real, out_imag;

  hc_array #(.HC_TAPS(TAPS), .TAPS_PER_PASS(PER_PASS), .MULT_IN_REGS(IN_REGS), .MULT_OUT_REGS(OUT_REGS),
             .DSP_REGS(DSP_REGS), .PRIMITIVE(PRIMITIVE),
             .CODE_INIT(CODE_INIT)) dut (.*);

  // Beats, points and checks
  stream_checker #(
    .NAME      ("tb_hc_array"),
    .VECTORS   (VECTORS),
    .PREFIX    (PREFIX),
    .BAND      (1'b1),
    .POINTS    (1024),
    .POINTS_OUT(1024),
    .IN_WIDTH  (16),
    .OUT_WIDTH (18),
    .BUDGET    (BUDGET),
    .CODES     (1'b1)
  ) u_checker (.*);

endmodule
