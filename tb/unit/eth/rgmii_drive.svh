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

  // Train the receive alignment after power-on with broadcast frames of a local
  // EtherType, which the MAC drops, and wait until the scan has aligned
  task automatic train_receive(input int count = 128);
    logic [7:0] frame [$];
    logic [31:0] crc;
    for (int n = 0; n < count && rx_aligned !== 1'b1; n++) begin
      frame = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hd5,
                8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'h02, 8'h49, 8'h56, 8'h55, 8'h53, 8'h02, 8'h88, 8'hb5};
      while (frame.size() < 68) frame.push_back(8'(n + frame.size()));
      crc = '1;
      for (int i = 8; i < frame.size(); i++) begin
        crc ^= {24'h0, frame[i]};
        for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
      end
      crc = ~crc;
      for (int i = 0; i < 4; i++) frame.push_back(crc[8 * i +: 8]);
      drive_bytes(frame);
      repeat (12) @(negedge rx_clk);
    end
    repeat (2000) if (rx_aligned !== 1'b1) @(negedge rx_clk);
    if (rx_aligned !== 1'b1) begin
      $display("FAIL receive path not aligned after %0d training frames", count);
      $fatal(1);
    end
    $display("receive path aligned at setting %0d, map %08h", rx_setting, rx_good_map);
  endtask
