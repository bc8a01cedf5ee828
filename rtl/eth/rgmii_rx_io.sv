// RGMII receive cells

module rgmii_rx_io (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       delay_loadn,
  input  logic       delay_move,
  input  logic       delay_direction,
  input  logic       cross_cycle,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rxd
);

  logic [4:0] pins, delayed, unused_delay_limit;
  logic [3:0] rise, fall, fall_last;
  logic       control_rise, control_fall, control_fall_last;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  // Delay all five inputs by one shared tap count, then sample both edges.
  // Q0 is the rising-edge bit and Q1 the falling-edge bit after it.
  for (genvar i = 0; i < 5; i++) begin : g_pin
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(pins[i]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(delayed[i]), .CFLAG(unused_delay_limit[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_data
    IDDRX1F u_data (.SCLK(clk), .RST(rst), .D(delayed[i]), .Q0(rise[i]), .Q1(fall[i]));
  end

  IDDRX1F u_control (.SCLK(clk), .RST(rst), .D(delayed[4]), .Q0(control_rise), .Q1(control_fall));

  // Keep the falling-edge samples for cross-cycle pairing
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fall_last         <= '0;
      control_fall_last <= 1'b0;
    end else begin
      fall_last         <= fall;
      control_fall_last <= control_fall;
    end

  // Rebuild the byte and the receive flags. Cross-cycle pairing takes the
  // falling-edge nibble of one cycle and the rising-edge nibble of the next.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
      rxd   <= '0;
    end else if (cross_cycle) begin
      rx_dv <= control_fall_last;
      rx_er <= control_fall_last ^ control_rise;
      rxd   <= {rise, fall_last};
    end else begin
      rx_dv <= control_rise;
      rx_er <= control_rise ^ control_fall;
      rxd   <= {fall, rise};
    end

endmodule
