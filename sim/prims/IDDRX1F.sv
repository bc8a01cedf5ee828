// ECP5 input DDR register

`timescale 1ns / 1fs

// Violation control shared by every IDDRX1F cell
// A testbench sets iddr_fatal while a violation must end the run, for example while a
// trained receive path is aligned. Cells are found through the package and not by
// name, because a netlist has other instance names.
/* verilator lint_off DECLFILENAME */
package iddr_check;
  bit iddr_fatal = 1'b0;
  int unsigned iddr_violations = 0;
  int unsigned iddr_report_limit = 10;
endpackage
/* verilator lint_on DECLFILENAME */

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  import iddr_check::*;

  // Q0 is the bit taken at a rising edge and Q1 the bit taken at the falling
  // edge after it. Both appear together at the next rising edge.
  logic rise_bit = 1'b0;
  logic fall_bit = 1'b0;
  logic q0 = 1'b0;
  logic q1 = 1'b0;

  // Setup and hold of the speed grade, from the Trellis timing database
  // The database gives the window for the rising edge only. The model applies
  // it to the falling edge too, because both edges take data.
  int grade = 7;
  realtime setup_time = 0.353;
  realtime hold_time = 0.215;

  // Violations of this cell
  int unsigned violations = 0;
  int unsigned limit;
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
    if ($value$plusargs("speed_grade=%d", grade)) begin
      if (grade == 8) begin
        setup_time = 0.305;
        hold_time = 0.197;
      end else if (grade != 7) begin
        $fatal(1, "IDDRX1F %m: no setup and hold figures for speed grade %0d", grade);
      end
    end
    if ($test$plusargs("iddr_fatal")) iddr_fatal = 1'b1;
    if ($value$plusargs("iddr_report_limit=%d", limit)) iddr_report_limit = limit;
  end

  // Count a violation, and end the run if the testbench asks for it
  // A sample inside the window takes a random value, as a metastable flop
  // would settle, so a later stage sees a plausible but wrong bit.
  function automatic void violation(input string kind, input string text);
    violations++;
    iddr_violations = iddr_violations + 1;
    if (iddr_fatal)
      $error("IDDRX1F %s violation in %s at %0.3f ns: %s", kind, instance_name, $realtime, text);
    else if (violations <= iddr_report_limit)
      $display("IDDRX1F %s violation in %s at %0.3f ns: %s, sample random (%0d in this cell)", kind, instance_name,
               $realtime, text, violations);
  endfunction

  // Let a change exactly at a limit pass, whatever the rounding of the real times
  localparam realtime Rounding = 1.0e-6;

  // Times of the last data change and of the last edges
  // Write them with blocking assignments, so that a data change in the same
  // time step as an edge sees the edge whichever process runs first.
  realtime last_change = -1.0e6;
  realtime last_rise = -1.0e6;
  realtime last_fall = -1.0e6;

  // Edges whose sample a change inside the hold time spoilt
  realtime spoilt_rise = -2.0e6;
  realtime spoilt_fall = -2.0e6;

  // Check hold against the last edge of either kind
  always @(D) begin
    last_change = $realtime;
    if (last_change - last_rise < hold_time - Rounding) begin
      spoilt_rise = last_rise;
      violation("hold", $sformatf("D changed %0.3f ns after the rising SCLK edge, grade %0d needs %0.3f ns",
                          last_change - last_rise, grade, hold_time));
    end
    if (last_change - last_fall < hold_time - Rounding) begin
      spoilt_fall = last_fall;
      violation("hold", $sformatf("D changed %0.3f ns after the falling SCLK edge, grade %0d needs %0.3f ns",
                          last_change - last_fall, grade, hold_time));
    end
  end

  // Take the falling-edge bit, random after a setup violation
  // The window is not checked while RST is high.
  always @(negedge SCLK or posedge RST)
    if (RST) begin
      fall_bit <= 1'b0;
      last_fall = -1.0e6;
    end else begin
      last_fall = $realtime;
      if (last_fall - last_change < setup_time - Rounding) begin
        fall_bit <= 1'($urandom);
        violation("setup", $sformatf("D changed %0.3f ns before the falling SCLK edge, grade %0d needs %0.3f ns",
                            last_fall - last_change, grade, setup_time));
      end else begin
        fall_bit <= D;
      end
    end

  // Take the rising-edge bit and pass on both, random where a change spoilt them
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      q0       <= 1'b0;
      q1       <= 1'b0;
      last_rise = -1.0e6;
    end else begin
      q0 <= (spoilt_rise == last_rise) ? 1'($urandom) : rise_bit;
      q1 <= (spoilt_fall == last_fall) ? 1'($urandom) : fall_bit;
      last_rise = $realtime;
      if (last_rise - last_change < setup_time - Rounding) begin
        rise_bit <= 1'($urandom);
        violation("setup", $sformatf("D changed %0.3f ns before the rising SCLK edge, grade %0d needs %0.3f ns",
                            last_rise - last_change, grade, setup_time));
      end else begin
        rise_bit <= D;
      end
    end

  assign Q0 = q0;
  assign Q1 = q1;


endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
