// port lists of the slice flop and the I/O cell, for designs that instantiate
// them directly; the synthesis library declares them only together with their
// simulation models
(* blackbox *)
module TRELLIS_FF (
  input  CLK,
  input  CE,
  input  LSR,
  input  DI,
  input  M,
  output Q
);
  parameter GSR = "ENABLED";
  parameter CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
endmodule

(* blackbox *)
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);
  parameter DIR = "INPUT";
endmodule
