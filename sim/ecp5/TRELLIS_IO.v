`timescale 1ps/1ps
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
  // the bidirectional mode, the one that the synthesized image instantiates
  initial begin
    if (DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO: DIR %0s is not modelled", DIR);
  end

  // T high releases the pin; the input buffer always follows it
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
