`timescale 1ps/1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);
  reg divided = 1'b0;

  initial
    if (DIV != "2.0") begin
      $display("CLKDIVF: DIV %s is not modelled", DIV);
      $finish;
    end

  always @(posedge CLKI or posedge RST)
    if (RST)
      divided <= 1'b0;
    else
      divided <= ~divided;

  assign CDIVX = divided;
endmodule
