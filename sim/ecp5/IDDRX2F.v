`timescale 1ps/1ps
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);
  reg [3:0] samples = 4'b0;
  reg [3:0] hold = 4'b0;
  reg [3:0] q = 4'b0;

  // both edges, newest sample enters at bit 3
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST)
      samples <= 4'b0;
    else
      samples <= {D, samples[3:1]};

  // SCLK rises on this ECLK edge when it is still low here, so the four
  // samples of the closing word are handed over before the new one enters
  always @(posedge ECLK or posedge RST)
    if (RST)
      hold <= 4'b0;
    else if (!SCLK)
      hold <= samples;

  always @(posedge SCLK or posedge RST)
    if (RST)
      q <= 4'b0;
    else
      q <= hold;

  // Q0 is the earliest bit in time
  assign {Q3, Q2, Q1, Q0} = q;
endmodule
