// Command link testbench

`timescale 1ns / 1ps

module tb_cmd_link;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       cmd_valid = 1'b0;
  logic       cmd_ready, cmd_start, serial;
  logic [7:0] cmd_opcode = '0, cmd_line = '0, cmd_rev = '0;

  int bits_file, expect_file;
  int errors = 0;
  int sent = 0;
  int corrupt_at = -1;
  int bit_number = 0;

  always #10 clk = ~clk;

  cmd_link u_dut (
    .clk       (clk),
    .rst       (rst),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_opcode(cmd_opcode),
    .cmd_line  (cmd_line),
    .cmd_rev   (cmd_rev),
    .serial    (serial)
  );

  // Record the line, with one bit flipped when asked to
  always @(posedge clk)
    if (!rst) begin
      $fwrite(bits_file, "%0d", (bit_number == corrupt_at) ? !serial : serial);
      bit_number++;
    end

  // Check that each command starts with a comma on the line
  logic [9:0] window;
  int         window_fill = -1;

  always @(posedge clk)
    cmd_start <= cmd_valid && cmd_ready;

  always @(posedge clk)
    if (!rst) begin
      if (cmd_start) window_fill = 0;
      if (window_fill >= 0) begin
        window = {window[8:0], serial};
        window_fill++;
        if (window_fill == 10) begin
          if (window != 10'b0011111010 && window != 10'b1100000101) begin
            $display("cmd_link: command %0d does not start with K28.5 (%b)", sent, window);
            errors++;
          end
          window_fill = -1;
        end
      end
    end

  // Send one command and note what the decoder must find
  task automatic send(input logic stop, input logic band, input logic [2:0] code,
                      input logic [8:0] line, input logic [7:0] rev);
    @(negedge clk);
    cmd_valid  = 1'b1;
    cmd_opcode = stop ? 8'h80 : {2'b01, band, code, 1'b0, line[8]};
    cmd_line   = stop ? 8'h00 : line[7:0];
    cmd_rev    = stop ? 8'h00 : rev;
    while (!cmd_ready) @(negedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
    if (stop) $fwrite(expect_file, "stop\n");
    else      $fwrite(expect_file, "fire %0d %0d %0d %0d\n", band, code, line, rev);
    sent++;
  endtask

  initial begin
    string bits_name, expect_name;
    int gap;
    if (!$value$plusargs("bits=%s", bits_name)) bits_name = "cmd_bits.txt";
    if (!$value$plusargs("expect=%s", expect_name)) expect_name = "cmd_expect.txt";
    void'($value$plusargs("corrupt=%d", corrupt_at));
    bits_file   = $fopen(bits_name, "w");
    expect_file = $fopen(expect_name, "w");

    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (37) @(posedge clk);

    // Commands back to back, then with gaps, covering every data byte value
    for (int i = 0; i < 300; i++) begin
      send(i % 37 == 5, 1'(i), 3'(i * 5), 9'(i * 7 + 3), 8'(i));
      gap = (i * 13) % 40;
      repeat (gap) @(posedge clk);
    end
    repeat (120) @(posedge clk);

    $fclose(bits_file);
    $fclose(expect_file);
    $display("cmd_link: %0d commands sent, %0d start errors", sent, errors);
    if (errors != 0) $display("cmd_link: FAIL");
    $finish;
  end

endmodule
