// Clock domains of a crossing bench

  localparam real SLOW_PERIOD = (SRC_PERIOD > DST_PERIOD) ? SRC_PERIOD : DST_PERIOD;

  int seed = SEED;

  // Clocks of the two domains
  logic src_clk = 0, dst_clk = 0;

  initial begin
    #(SRC_PHASE);
    forever #(SRC_PERIOD / 2.0) src_clk = ~src_clk;
  end

  initial begin
    #(DST_PHASE);
    forever #(DST_PERIOD / 2.0) dst_clk = ~dst_clk;
  end

  // Domain resets, asserted at once and released on the domain's own clock
  logic src_request = 0, dst_request = 0;
  logic src_rst, dst_rst, any_rst;

  reset_sync u_src_domain (.clk(src_clk), .arst(src_request), .rst(src_rst));
  reset_sync u_dst_domain (.clk(dst_clk), .arst(dst_request), .rst(dst_rst));

  assign any_rst = src_rst | dst_rst;

  // Each side's view of the resets, its own at once and the other's through two flops
  // of its own clock, as the crossing takes them. A crossing flushes once both sides
  // see a reset.
  logic [1:0] dst_rst_at_src = '1, src_rst_at_dst = '1;
  logic       src_view, dst_view, both_view;

  always @(posedge src_clk) dst_rst_at_src <= {dst_rst_at_src[0], dst_rst};
  always @(posedge dst_clk) src_rst_at_dst <= {src_rst_at_dst[0], src_rst};

  assign src_view  = src_rst | dst_rst_at_src[1];
  assign dst_view  = dst_rst | src_rst_at_dst[1];
  assign both_view = src_view & dst_view;

  function automatic int random_range(input int low, input int high);
    return low + int'($unsigned($random(seed)) % (high - low + 1));
  endfunction

  task automatic error(input string message);
    errors++;
    $display("%0t %s: ERROR %s", $time, NAME, message);
  endtask

  // Reset both domains together, as at power-on
  task automatic power_on();
    done = 0;
    errors = 0;
    checks = 0;
    #0.1;
    src_request = 1;
    dst_request = 1;
    #(5 * SLOW_PERIOD);
    src_request = 0;
    dst_request = 0;
  endtask

  // Reset one domain alone for a random time, then wait until neither is in reset
  task automatic reset_side(input bit source_side);
    real length;
    // Keep each reset at least three cycles of the slower clock long, as the design's
    // resets are, so that the other side's synchroniser is sure to see it
    length = random_range(1, 400) * 1.0 + 3.0 * SLOW_PERIOD;
    if (source_side) src_request = 1;
    else             dst_request = 1;
    #(length);
    if (source_side) src_request = 0;
    else             dst_request = 0;
    wait (!src_view && !dst_view);
  endtask
