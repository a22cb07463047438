`timescale 1ps/1ps
module CCU2C (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);

  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";

  // only the carry chain mode is modelled, which the project's adders use
  initial
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO")
      $display("ERROR: CCU2C model supports INJECT1_0 and INJECT1_1 of NO only");

  // Each half is a four-input lut whose output is the propagate, and a
  // two-input lut on A and B, from the low four bits of the same table,
  // whose output is the generate
  wire propagate_0 = INIT0[{D0, C0, B0, A0}];
  wire carry_0 = propagate_0 ? CIN : INIT0[{B0, A0}];
  wire propagate_1 = INIT1[{D1, C1, B1, A1}];

  assign S0 = propagate_0 ^ CIN;
  assign S1 = propagate_1 ^ carry_0;
  assign COUT = propagate_1 ? carry_0 : INIT1[{B1, A1}];

endmodule
