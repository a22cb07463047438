`timescale 1ps/1ps
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  reg first = 1'b0;
  reg second = 1'b0;
  reg late = 1'b0;

  // d0 leaves for the high phase and d1 for the low phase of the same cycle
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST)
      late <= 1'b0;
    else
      late <= second;

  assign Q = SCLK ? first : late;
endmodule
