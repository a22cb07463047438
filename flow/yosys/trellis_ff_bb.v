// port list of the slice flop, for designs that instantiate it directly; the
// synthesis library declares it only together with its simulation model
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
