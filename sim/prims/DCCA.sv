// ECP5 primary clock buffer with clock enable

`timescale 1ns / 1fs

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule
