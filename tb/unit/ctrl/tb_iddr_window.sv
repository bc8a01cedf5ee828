// IDDRX1F setup and hold window testbench

`timescale 1ns / 1fs

module tb_iddr_window;
  import iddr_check::*;

  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endfunction

  // Rising edges at 8k + 4 ns, falling edges at 8k ns
  logic sclk = 1'b0, d = 1'b0, q0, q1;

  always #4 sclk = ~sclk;

  IDDRX1F u_iddr (.D(d), .SCLK(sclk), .RST(1'b0), .Q0(q0), .Q1(q1));

  // Change D once near one edge and read back the bit taken at that edge
  // A violation must be counted, and its sample is random, so only a clean
  // sample is compared.
  task automatic probe(input bit falling, input realtime offset, input logic expected_new,
                       input bit expect_violation, input string what, output logic changed);
    realtime edge_time;
    logic old_value;
    logic sample;
    int unsigned count_before;
    edge_time = 8.0 * $ceil(($realtime + 12.0) / 8.0) + (falling ? 8.0 : 4.0);
    old_value = d;
    count_before = u_iddr.violations;
    #(edge_time + offset - $realtime);
    d = ~old_value;

    // Q0 of a rising edge and Q1 of a falling edge appear at the next rising edge
    #(edge_time + (falling ? 4.0 : 8.0) + 0.1 - $realtime);
    sample = falling ? q1 : q0;
    changed = sample !== old_value;
    if (expect_violation) begin
      check(u_iddr.violations == count_before + 1,
            $sformatf("%s: change at %0.3f ns counts %0d violations, expected 1", what, offset,
                      u_iddr.violations - count_before));
      check(sample === 1'b0 || sample === 1'b1,
            $sformatf("%s: change at %0.3f ns gives %b, expected 0 or 1", what, offset, sample));
    end else begin
      check(u_iddr.violations == count_before,
            $sformatf("%s: change at %0.3f ns counts %0d violations, expected none", what, offset,
                      u_iddr.violations - count_before));
      check(sample === (expected_new ? ~old_value : old_value),
            $sformatf("%s: change at %0.3f ns gives %b", what, offset, sample));
    end
  endtask

  initial begin
    int grade;
    realtime setup_time, hold_time;
    if (!$value$plusargs("speed_grade=%d", grade)) grade = 7;
    setup_time = (grade == 8) ? 0.305 : 0.353;
    hold_time = (grade == 8) ? 0.197 : 0.215;
    $display("IDDRX1F window of grade %0d: setup %0.3f ns, hold %0.3f ns", grade, setup_time, hold_time);
    #20;

    // Probe both sides of both edges, 1 ps inside and outside the window
    for (int falling = 0; falling < 2; falling++) begin
      string edge_name;
      logic changed;
      edge_name = falling ? "falling edge" : "rising edge";
      probe(falling[0], -setup_time - 0.001, 1'b1, 1'b0, {edge_name, " setup met"}, changed);
      probe(falling[0], -setup_time + 0.001, 1'b1, 1'b1, {edge_name, " setup missed"}, changed);
      probe(falling[0], hold_time - 0.001, 1'b0, 1'b1, {edge_name, " hold missed"}, changed);
      probe(falling[0], hold_time + 0.001, 1'b0, 1'b0, {edge_name, " hold met"}, changed);
      probe(falling[0], 0.0, 1'b0, 1'b1, {edge_name, " change on the edge"}, changed);
    end

    // Require both values among the samples of changes on the edge
    begin
      int new_values;
      logic changed;
      new_values = 0;
      for (int i = 0; i < 32; i++) begin
        probe(i % 2 == 1, 0.0, 1'b0, 1'b1, "repeated change on the edge", changed);
        new_values += changed;
      end
      $display("IDDRX1F window: 32 changes on the edge give the new value %0d times", new_values);
      check(new_values > 4 && new_values < 28, $sformatf("%0d of 32 random samples take the new value", new_values));
    end
    $display("IDDRX1F window: %0d violations counted", u_iddr.violations);
    check(u_iddr.violations == 38 && iddr_violations == 38,
          $sformatf("%0d violations counted in the cell and %0d in all, expected 38", u_iddr.violations,
                    iddr_violations));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
