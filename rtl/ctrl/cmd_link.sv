// Command link serialiser

module cmd_link (
  input  logic       clk,
  input  logic       rst,

  // Command of three bytes, the CRC is added here
  input  logic       cmd_valid,
  output logic       cmd_ready,
  input  logic [7:0] cmd_opcode,
  input  logic [7:0] cmd_line,
  input  logic [7:0] cmd_rev,

  output logic       serial
);

  logic [3:0]  bit_count;
  logic [2:0]  symbol_count;
  logic        in_command;
  logic [9:0]  shift;
  logic        disparity;
  logic [31:0] bytes;
  logic        next_control;
  logic [7:0]  next_data;
  logic [9:0]  next_symbol;
  logic        next_disparity;
  logic        boundary;

  // CRC-8 over the three command bytes, MSB first
  function automatic logic [7:0] crc8(input logic [23:0] message);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  assign boundary  = (bit_count == 4'd9);
  assign cmd_ready = boundary && !in_command;

  // Choose the next symbol at each boundary
  always_comb begin
    next_control = 1'b1;
    next_data    = 8'hBC;
    if (in_command) begin
      next_control = 1'b0;
      next_data    = bytes[31:24];
    end
  end

  line_code u_code (
    .control      (next_control),
    .data         (next_data),
    .disparity_in (disparity),
    .symbol       (next_symbol),
    .disparity_out(next_disparity)
  );

  // Shift one bit per cycle, bit a first
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bit_count    <= 4'd0;
      symbol_count <= 3'd0;
      in_command   <= 1'b0;
      shift        <= 10'b0011111010;
      disparity    <= 1'b1;
      bytes        <= '0;
    end else begin
      if (!boundary) begin
        bit_count <= bit_count + 4'd1;
        shift     <= {shift[8:0], 1'b0};
      end else begin
        bit_count <= 4'd0;
        shift     <= next_symbol;
        disparity <= next_disparity;

        // Step through the four command bytes, or start a command with its comma
        if (in_command) begin
          bytes        <= {bytes[23:0], 8'h00};
          symbol_count <= symbol_count + 3'd1;
          if (symbol_count == 3'd3) in_command <= 1'b0;
        end else if (cmd_valid) begin
          in_command   <= 1'b1;
          symbol_count <= 3'd0;
          bytes        <= {cmd_opcode, cmd_line, cmd_rev, crc8({cmd_opcode, cmd_line, cmd_rev})};
        end
      end
    end

  assign serial = shift[9];

endmodule
