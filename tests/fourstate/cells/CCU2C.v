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

  initial
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO")
      $fatal(1, "CCU2C: only INJECT1_0 and INJECT1_1 of NO are modelled");

  // the propagate and generate tables as select trees, as in LUT4
  wire [7:0] by_a0 = A0 ? {INIT0[15], INIT0[13], INIT0[11], INIT0[9], INIT0[7], INIT0[5], INIT0[3], INIT0[1]}
                        : {INIT0[14], INIT0[12], INIT0[10], INIT0[8], INIT0[6], INIT0[4], INIT0[2], INIT0[0]};
  wire [3:0] by_b0 = B0 ? {by_a0[7], by_a0[5], by_a0[3], by_a0[1]} : {by_a0[6], by_a0[4], by_a0[2], by_a0[0]};
  wire [1:0] by_c0 = C0 ? {by_b0[3], by_b0[1]} : {by_b0[2], by_b0[0]};
  wire propagate_0 = D0 ? by_c0[1] : by_c0[0];
  wire generate_0 = by_b0[0];

  wire [7:0] by_a1 = A1 ? {INIT1[15], INIT1[13], INIT1[11], INIT1[9], INIT1[7], INIT1[5], INIT1[3], INIT1[1]}
                        : {INIT1[14], INIT1[12], INIT1[10], INIT1[8], INIT1[6], INIT1[4], INIT1[2], INIT1[0]};
  wire [3:0] by_b1 = B1 ? {by_a1[7], by_a1[5], by_a1[3], by_a1[1]} : {by_a1[6], by_a1[4], by_a1[2], by_a1[0]};
  wire [1:0] by_c1 = C1 ? {by_b1[3], by_b1[1]} : {by_b1[2], by_b1[0]};
  wire propagate_1 = D1 ? by_c1[1] : by_c1[0];
  wire generate_1 = by_b1[0];

  wire carry_0 = propagate_0 ? CIN : generate_0;

  assign S0 = propagate_0 ^ CIN;
  assign S1 = propagate_1 ^ carry_0;
  assign COUT = propagate_1 ? carry_0 : generate_1;
endmodule
