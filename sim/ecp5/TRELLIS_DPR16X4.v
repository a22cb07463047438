`timescale 1ps/1ps
module TRELLIS_DPR16X4 #(
  parameter [63:0] INITVAL = 64'h0,
  parameter WCKMUX = "WCK",
  parameter WREMUX = "WRE"
) (
  input  [3:0] DI,
  input  [3:0] WAD,
  input        WRE,
  input        WCK,
  input  [3:0] RAD,
  output [3:0] DO
);
  reg [3:0] words [0:15];
  integer i;

  initial begin
    if (WCKMUX != "WCK" || WREMUX != "WRE")
      $fatal(1, "TRELLIS_DPR16X4: WCKMUX %0s with WREMUX %0s is not modelled", WCKMUX, WREMUX);
    for (i = 0; i < 16; i = i + 1)
      words[i] = INITVAL[4 * i +: 4];
  end

  // synchronous write, asynchronous read
  always @(posedge WCK)
    if (WRE) words[WAD] <= DI;

  assign DO = words[RAD];
endmodule
