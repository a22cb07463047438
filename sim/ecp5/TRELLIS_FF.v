`timescale 1ps/1ps
module TRELLIS_FF #(
  parameter GSR = "ENABLED",
  parameter CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input      CLK,
  input      CE,
  input      LSR,
  input      DI,
  input      M,
  output reg Q
);
  localparam VALUE = REGSET == "SET";

  // modes that the synthesized image uses
  initial begin
    if (GSR != "DISABLED" || LSRMUX != "LSR")
      $fatal(1, "TRELLIS_FF: GSR %0s with LSRMUX %0s is not modelled", GSR, LSRMUX);
    if (CEMUX != "1" && CEMUX != "CE" && CEMUX != "INV")
      $fatal(1, "TRELLIS_FF: CEMUX %0s is not modelled", CEMUX);
    if (CLKMUX != "CLK" && CLKMUX != "INV")
      $fatal(1, "TRELLIS_FF: CLKMUX %0s is not modelled", CLKMUX);
    if (SRMODE != "ASYNC" && SRMODE != "LSR_OVER_CE")
      $fatal(1, "TRELLIS_FF: SRMODE %0s is not modelled", SRMODE);
    if (REGSET != "RESET" && REGSET != "SET")
      $fatal(1, "TRELLIS_FF: REGSET %0s is not modelled", REGSET);
  end

  // every flop leaves configuration at its set or reset value
  initial Q = VALUE;

  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "INV" ? ~CE : CE;

  generate
    if (SRMODE == "ASYNC" && CLKMUX == "INV") begin : async_falling
      always @(negedge CLK or posedge LSR)
        if (LSR) Q <= VALUE;
        else if (enable) Q <= DI;
    end else if (SRMODE == "ASYNC") begin : async_rising
      always @(posedge CLK or posedge LSR)
        if (LSR) Q <= VALUE;
        else if (enable) Q <= DI;
    end else if (CLKMUX == "INV") begin : sync_falling
      always @(negedge CLK)
        if (LSR) Q <= VALUE;
        else if (enable) Q <= DI;
    end else begin : sync_rising
      always @(posedge CLK)
        if (LSR) Q <= VALUE;
        else if (enable) Q <= DI;
    end
  endgenerate
endmodule
