// Default copy testbench

module tb_defaults;

  localparam string HCODE_FILE  = "rtl/gen/hcode_default.hex";
  localparam string LCODE_FILE  = "rtl/gen/lcode_default.hex";
  localparam string WEIGHT_FILE = "rtl/gen/weight_default.hex";

  logic ctrl_clk = 1'b0, proc_clk = 1'b0;
  logic pll_rst = 1'b1, reset_low = 1'b1, busy;

  always #10 ctrl_clk = !ctrl_clk;
  always #5  proc_clk = !proc_clk;

  // Loader with the three memories behind it
  logic        host_code_wr_en = 1'b0, host_lcode_wr_en = 1'b0, host_wt_wr_en = 1'b0;
  logic [10:0] host_code_wr_addr = '0, host_wt_wr_addr = '0;
  logic [8:0]  host_lcode_wr_addr = '0;
  logic [31:0] host_code_wr_data = '0, host_lcode_wr_data = '0, host_wt_wr_data = '0;
  logic        code_wr_en, lcode_wr_en, wt_wr_en, code_wr_both, lcode_wr_both, wt_wr_both;
  logic [10:0] code_wr_addr, wt_wr_addr;
  logic [8:0]  lcode_wr_addr;
  logic [31:0] code_wr_data, lcode_wr_data, wt_wr_data;

  default_loader u_loader (
    .clk(ctrl_clk), .rst(pll_rst), .reset_low(reset_low), .busy(busy),
    .host_code_wr_en, .host_code_wr_addr, .host_code_wr_data,
    .host_lcode_wr_en, .host_lcode_wr_addr, .host_lcode_wr_data,
    .host_wt_wr_en, .host_wt_wr_addr, .host_wt_wr_data,
    .code_wr_en, .code_wr_both, .code_wr_addr, .code_wr_data,
    .lcode_wr_en, .lcode_wr_both, .lcode_wr_addr, .lcode_wr_data,
    .wt_wr_en, .wt_wr_both, .wt_wr_addr, .wt_wr_data);

  hc_array u_hc (
    .clk(proc_clk), .rst(1'b1), .ctrl_clk,
    .code_wr_en, .code_wr_both, .code_wr_addr, .code_wr_data,
    .in_valid(1'b0), .in_ready(), .in_first(1'b0), .in_last(1'b0), .in_record('0), .in_flags('0),
    .in_samples('0), .out_valid(), .out_ready(1'b1), .out_first(), .out_last(), .out_record(),
    .out_flags(), .out_real(), .out_imag());

  lc_array u_lc (
    .clk(proc_clk), .rst(1'b1), .ctrl_clk,
    .code_wr_en(lcode_wr_en), .code_wr_both(lcode_wr_both), .code_wr_addr(lcode_wr_addr),
    .code_wr_data(lcode_wr_data),
    .in_valid(1'b0), .in_ready(), .in_first(1'b0), .in_last(1'b0), .in_record('0), .in_flags('0),
    .in_samples('0), .out_valid(), .out_ready(1'b1), .out_first(), .out_last(), .out_record(),
    .out_flags(), .out_real(), .out_imag());

  compounder u_weights (
    .clk(proc_clk), .rst(1'b1), .ctrl_clk,
    .wt_wr_en, .wt_wr_both, .wt_wr_addr, .wt_wr_data,
    .in_valid(1'b0), .in_first(1'b0), .in_last(1'b0), .in_depth('0), .in_high('0), .in_low('0),
    .in_record('0), .done_valid(1'b0), .done_discard(1'b0), .done_flags('0), .done_lag0('0),
    .done_low_code('0), .lm_valid(), .lm_addr(), .lm_data(), .lm_commit(), .lm_discard(),
    .lm_header());

  // Reference images
  logic [31:0] hcode_ref [0:1023];
  logic [31:0] lcode_ref [0:255];
  logic [31:0] weight_ref [0:1023];

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Words of both banks of each memory that differ from the default image
  function automatic int differing(input int memory);
    int count = 0;
    for (int i = 0; i < 1024; i++) begin
      case (memory)
        0: count += int'(u_hc.bank[0].u_code.mem[i] !== hcode_ref[i]) + int'(u_hc.bank[1].u_code.mem[i] !== hcode_ref[i]);
        1: if (i < 256) count += int'(u_lc.bank[0].u_code.mem[i] !== lcode_ref[i])
                               + int'(u_lc.bank[1].u_code.mem[i] !== lcode_ref[i]);
        default: count += int'(u_weights.g_bank[0].weights.mem[i] !== weight_ref[i])
                        + int'(u_weights.g_bank[1].weights.mem[i] !== weight_ref[i]);
      endcase
    end
    return count;
  endfunction

  task automatic check_defaults(input string when);
    int words [3];
    for (int m = 0; m < 3; m++) words[m] = differing(m);
    $display("tb_defaults: %s: %0d high-band, %0d low-band and %0d weight words differ from the defaults",
             when, words[0], words[1], words[2]);
    check(words[0] == 0 && words[1] == 0 && words[2] == 0, $sformatf("defaults in both banks %s", when));
  endtask

  // Load every word of both banks with other values, as a host would, one word a cycle
  task automatic load_others(input int seed);
    for (int i = 0; i < 2048; i++) begin
      @(posedge ctrl_clk);
      host_code_wr_en    <= 1'b1;
      host_code_wr_addr  <= 11'(i);
      host_code_wr_data  <= hcode_ref[i % 1024] ^ 32'(seed * 2654435761 + i) ^ 32'h1;
      host_lcode_wr_en   <= i < 512;
      host_lcode_wr_addr <= 9'({i[8], i[7:0]});
      host_lcode_wr_data <= lcode_ref[i % 256] ^ 32'(seed * 40503 + i) ^ 32'h1;
      host_wt_wr_en      <= 1'b1;
      host_wt_wr_addr    <= 11'(i);
      host_wt_wr_data    <= weight_ref[i % 1024] ^ 32'(seed * 97 + i) ^ 32'h1;
    end
    @(posedge ctrl_clk);
    host_code_wr_en  <= 1'b0;
    host_lcode_wr_en <= 1'b0;
    host_wt_wr_en    <= 1'b0;
    repeat (2) @(posedge ctrl_clk);
    check(differing(0) == 2048 && differing(1) == 512 && differing(2) == 2048,
          $sformatf("every word loaded with another value (pass %0d)", seed));
  endtask

  // Measure each stretch of the copy's hold on the power-on reset
  int busy_cycles = 0, busy_length = 0;

  always @(posedge ctrl_clk)
    if (busy) busy_cycles <= busy_cycles + 1;
    else if (busy_cycles != 0) begin
      busy_length <= busy_cycles;
      busy_cycles <= 0;
    end

  task automatic wait_copy(input string when, input int shortest, input int longest);
    while (busy) @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    $display("tb_defaults: copy %s held the reset for %0d cycles", when, busy_length);
    check(busy_length >= shortest && busy_length <= longest, $sformatf("copy length %s", when));
  endtask

  initial begin
    $readmemh(HCODE_FILE, hcode_ref);
    $readmemh(LCODE_FILE, lcode_ref);
    $readmemh(WEIGHT_FILE, weight_ref);

    // PLL lock, with RESET_N seen high 1,000 cycles later
    repeat (5) @(posedge ctrl_clk);
    pll_rst <= 1'b0;
    repeat (2) @(posedge ctrl_clk);
    check(busy, "copy runs after PLL lock");
    repeat (1000) @(posedge ctrl_clk);
    reset_low <= 1'b0;
    wait_copy("after PLL lock", 1026, 1031);
    check_defaults("after PLL lock");

    // A host write goes into its own bank only
    @(posedge ctrl_clk);
    host_code_wr_en   <= 1'b1;
    host_code_wr_addr <= 11'h405;
    host_code_wr_data <= 32'h12345678;
    @(posedge ctrl_clk);
    host_code_wr_en <= 1'b0;
    repeat (2) @(posedge ctrl_clk);
    check(u_hc.bank[1].u_code.mem[5] == 32'h12345678 && u_hc.bank[0].u_code.mem[5] == hcode_ref[5],
          "host write of bank 1 leaves bank 0");

    // Power-on reset of 25 us after other codes and weights, a write in flight at its start
    load_others(1);
    @(posedge ctrl_clk);
    host_code_wr_en   <= 1'b1;
    host_code_wr_addr <= 11'h007;
    host_code_wr_data <= 32'hdeadbeef;
    reset_low <= 1'b1;
    repeat (2) @(posedge ctrl_clk);
    host_code_wr_en <= 1'b0;
    check(busy, "copy starts with the power-on reset");
    fork
      wait_copy("in a 25 us reset", 1026, 1026);
      begin
        repeat (1250) @(posedge ctrl_clk);
        reset_low <= 1'b0;
      end
    join
    check_defaults("after a 25 us power-on reset");

    // Reset held for 100 us, the copy running once at its start
    load_others(2);
    reset_low <= 1'b1;
    @(posedge ctrl_clk);
    wait_copy("in a 100 us reset", 1026, 1026);
    check_defaults("during a 100 us power-on reset");
    repeat (5000 - 1030) @(posedge ctrl_clk);
    check(!busy, "no second copy in a long reset");
    reset_low <= 1'b0;
    repeat (4) @(posedge ctrl_clk);

    // PLL lock lost in mid-copy: the copy starts again at the next lock
    load_others(3);
    reset_low <= 1'b1;
    repeat (600) @(posedge ctrl_clk);
    pll_rst <= 1'b1;
    repeat (10) @(posedge ctrl_clk);
    pll_rst <= 1'b0;
    @(posedge ctrl_clk);
    wait_copy("after a lock lost in mid-copy", 600 + 1026, 600 + 12 + 1026);
    check_defaults("after a lock lost in mid-copy");
    reset_low <= 1'b0;

    // A second RESET_N in mid-copy restarts the pass
    load_others(4);
    reset_low <= 1'b1;
    repeat (300) @(posedge ctrl_clk);
    reset_low <= 1'b0;
    repeat (3) @(posedge ctrl_clk);
    reset_low <= 1'b1;
    @(posedge ctrl_clk);
    wait_copy("restarted by a second reset", 300 + 1026, 300 + 6 + 1026);
    check_defaults("after a restarted copy");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
