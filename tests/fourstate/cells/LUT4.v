`timescale 1ps/1ps
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
  // A select tree rather than an indexed read, because an index with an
  // unknown bit reads x even where every entry it could pick is the same.
  wire [7:0] by_a = A ? {INIT[15], INIT[13], INIT[11], INIT[9], INIT[7], INIT[5], INIT[3], INIT[1]}
                      : {INIT[14], INIT[12], INIT[10], INIT[8], INIT[6], INIT[4], INIT[2], INIT[0]};
  wire [3:0] by_b = B ? {by_a[7], by_a[5], by_a[3], by_a[1]} : {by_a[6], by_a[4], by_a[2], by_a[0]};
  wire [1:0] by_c = C ? {by_b[3], by_b[1]} : {by_b[2], by_b[0]};

  assign Z = D ? by_c[1] : by_c[0];
endmodule
