`timescale 1ps/1ps
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);
  reg [3:0] hold = 4'b0;
  reg [3:0] shift = 4'b0;
  reg       second = 1'b0;
  reg       out = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST)
      hold <= 4'b0;
    else
      hold <= {D3, D2, D1, D0};

  // sclk is steady at every eclk falling edge; high there marks the first
  // eclk period of a word, where the next word is loaded
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      shift <= 4'b0;
      second <= 1'b0;
      out <= 1'b0;
    end else if (ECLK) begin
      out <= second ? shift[2] : shift[0];
    end else if (SCLK) begin
      out <= shift[3];
      shift <= hold;
      second <= 1'b0;
    end else begin
      out <= shift[1];
      second <= 1'b1;
    end
  end

  assign Q = out;
endmodule
