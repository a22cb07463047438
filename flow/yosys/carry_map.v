// $alu on carry cells whose chain starts and ends inside its own cells.
// nextpnr adds a whole carry cell before every chain whose carry in is a net
// or a constant, and another after every chain whose last carry out is
// connected, which costs four lut cells a chain. Here the first half cell
// gives the carry in with its propagate held low, so the carry from the cell
// to the west is never seen, and the last carry out is left open.
(* techmap_celltype = "$alu" *)
module _70_rdoq_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  (* force_downto *)
  input [A_WIDTH-1:0] A;
  (* force_downto *)
  input [B_WIDTH-1:0] B;
  input CI, BI;
  (* force_downto *)
  output [Y_WIDTH-1:0] X, Y, CO;

  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;
  parameter _TECHMAP_CONSTMSK_BI_ = 0;
  parameter _TECHMAP_CONSTVAL_BI_ = 0;

  // up to four bits are cheaper in luts, because a chain of n bits takes
  // n + 1 halves in whole cells
  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

  // half 0 starts the chain, bit i sits in half i + 1, and a spare last half
  // gives the carry out on its sum
  localparam HALVES = Y_WIDTH + 1;
  localparam CELLS = (HALVES + 1) / 2;
  localparam SPARE = 2 * CELLS > HALVES;

  // propagate on the four-input lut with d high, a ^ b ^ bi with bi on c
  // where it is a signal. The generate is a, which is the carry whenever
  // the propagate is low.
  localparam BI_FIXED = _TECHMAP_CONSTMSK_BI_ == 1;
  localparam [15:0] BIT_INIT = !BI_FIXED ? 16'h960A :
                               _TECHMAP_CONSTVAL_BI_ == 1 ? 16'h900A : 16'h600A;

  // the first half: propagate low, generate the carry in
  localparam CI_FIXED = _TECHMAP_CONSTMSK_CI_ == 1;
  localparam [15:0] START_INIT = !CI_FIXED ? 16'h000A :
                                 _TECHMAP_CONSTVAL_CI_ == 1 ? 16'h0008 : 16'h0000;

  (* force_downto *)
  wire [Y_WIDTH-1:0] AA, BB, BX;

  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_extend (.A(A), .Y(AA));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_extend (.A(B), .Y(BB));

  assign BX = BI ? ~BB : BB;

  wire [2*CELLS-1:0] in_a, in_b, in_c, sum;
  wire [CELLS-1:0] carry;

  assign in_a[0] = CI_FIXED ? 1'b1 : CI;
  assign in_b[0] = 1'b1;
  assign in_c[0] = 1'b1;
  assign in_a[Y_WIDTH:1] = AA;
  assign in_b[Y_WIDTH:1] = BB;
  assign in_c[Y_WIDTH:1] = {Y_WIDTH{BI_FIXED ? 1'b1 : BI}};

  generate
    if (SPARE) begin : spare
      assign in_a[HALVES] = 1'b1;
      assign in_b[HALVES] = 1'b1;
      assign in_c[HALVES] = 1'b1;
    end
  endgenerate

  genvar k;
  generate
    for (k = 0; k < CELLS; k = k + 1) begin : cell
      localparam [15:0] INIT0 = k == 0 ? START_INIT : BIT_INIT;
      localparam [15:0] INIT1 = 2 * k + 1 == HALVES ? 16'h0000 : BIT_INIT;

      if (k == 0) begin : first
        CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
          .A0(in_a[0]), .B0(in_b[0]), .C0(in_c[0]), .D0(1'b1),
          .A1(in_a[1]), .B1(in_b[1]), .C1(in_c[1]), .D1(1'b1),
          .S0(sum[0]), .S1(sum[1]), .COUT(carry[0])
        );
      end else if (k == CELLS - 1) begin : last
        CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
          .CIN(carry[k-1]),
          .A0(in_a[2*k]), .B0(in_b[2*k]), .C0(in_c[2*k]), .D0(1'b1),
          .A1(in_a[2*k+1]), .B1(in_b[2*k+1]), .C1(in_c[2*k+1]), .D1(1'b1),
          .S0(sum[2*k]), .S1(sum[2*k+1])
        );
      end else begin : middle
        CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
          .CIN(carry[k-1]),
          .A0(in_a[2*k]), .B0(in_b[2*k]), .C0(in_c[2*k]), .D0(1'b1),
          .A1(in_a[2*k+1]), .B1(in_b[2*k+1]), .C1(in_c[2*k+1]), .D1(1'b1),
          .S0(sum[2*k]), .S1(sum[2*k+1]), .COUT(carry[k])
        );
      end
    end
  endgenerate

  assign Y = sum[Y_WIDTH:1];
  assign X = AA ^ BX;

  // the carry out of bit i is the carry into bit i + 1, and that of the top
  // bit comes from the spare half or, without one, from its sum
  genvar i;
  generate
    for (i = 0; i < Y_WIDTH - 1; i = i + 1) begin : carries
      assign CO[i] = Y[i+1] ^ AA[i+1] ^ BX[i+1];
    end
    if (SPARE) begin : top_spare
      assign CO[Y_WIDTH-1] = sum[HALVES];
    end else begin : top_logic
      assign CO[Y_WIDTH-1] = (AA[Y_WIDTH-1] & BX[Y_WIDTH-1]) |
                             ((AA[Y_WIDTH-1] ^ BX[Y_WIDTH-1]) & (Y[Y_WIDTH-1] ^ AA[Y_WIDTH-1] ^ BX[Y_WIDTH-1]));
    end
  endgenerate
endmodule
