// RGMII receive pins driven by the testbench

  realtime drive_start;

  // Drive bytes on the receive pins, low nibble for the rising edge, then
  // idle; drive_start keeps the time of the first nibble
  task automatic drive_bytes(input logic [7:0] data [$]);
    foreach (data[i]) begin
      @(negedge rx_clk);
      #1;
      if (i == 0) drive_start = $realtime;
      rgmii_rxd    = data[i][3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rx_clk);
      #1;
      rgmii_rxd    = data[i][7:4];
    end
    @(negedge rx_clk);
    #1;
    rgmii_rxd    = '0;
    rgmii_rx_ctl = 1'b0;
  endtask
