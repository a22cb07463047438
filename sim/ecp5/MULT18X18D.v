`timescale 1ps/1ps
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9,
  input  A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9,
  input  B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9,
  input  C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0,
  input  CE3, CE2, CE1, CE0,
  input  RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27,
  output P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9,
  output P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  // modes that the synthesized image uses
  initial begin
    if (REG_INPUTA_CLK != "CLK0" || REG_INPUTB_CLK != "CLK0" || REG_INPUTC_CLK != "NONE" ||
        REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "CLK0")
      $fatal(1, "MULT18X18D: register clocks A %0s B %0s C %0s pipeline %0s output %0s are not modelled",
             REG_INPUTA_CLK, REG_INPUTB_CLK, REG_INPUTC_CLK, REG_PIPELINE_CLK, REG_OUTPUT_CLK);
    if (REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_INPUTC_CE != "CE0" ||
        REG_PIPELINE_CE != "CE0" || REG_OUTPUT_CE != "CE0")
      $fatal(1, "MULT18X18D: clock enables other than CE0 are not modelled");
    if (REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_INPUTC_RST != "RST0" ||
        REG_PIPELINE_RST != "RST0" || REG_OUTPUT_RST != "RST0")
      $fatal(1, "MULT18X18D: resets other than RST0 are not modelled");
    if (RESETMODE != "SYNC" || GSR != "DISABLED" || HIGHSPEED_CLK != "NONE" || CAS_MATCH_REG != "FALSE" ||
        SOURCEB_MODE != "B_SHIFT" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D: RESETMODE %0s GSR %0s HIGHSPEED_CLK %0s CAS_MATCH_REG %0s SOURCEB_MODE %0s MULT_BYPASS %0s is not modelled",
             RESETMODE, GSR, HIGHSPEED_CLK, CAS_MATCH_REG, SOURCEB_MODE, MULT_BYPASS);
    if (CLK0_DIV != "ENABLED" || CLK1_DIV != "ENABLED" || CLK2_DIV != "ENABLED" || CLK3_DIV != "ENABLED")
      $fatal(1, "MULT18X18D: clock dividers other than ENABLED are not modelled");
  end

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  reg [17:0] a_reg = 18'd0;
  reg [17:0] b_reg = 18'd0;
  reg        signed_a_reg = 1'b0;
  reg        signed_b_reg = 1'b0;
  reg [35:0] p_reg = 36'd0;

  // the sign controls travel with their operands through the input registers
  always @(posedge CLK0)
    if (RST0) begin
      a_reg <= 18'd0;
      b_reg <= 18'd0;
      signed_a_reg <= 1'b0;
      signed_b_reg <= 1'b0;
    end else if (CE0) begin
      a_reg <= a;
      b_reg <= b;
      signed_a_reg <= SIGNEDA;
      signed_b_reg <= SIGNEDB;
    end

  // the low 36 bits of the extended product are the signed or unsigned product
  wire [35:0] a_wide = {{18{signed_a_reg & a_reg[17]}}, a_reg};
  wire [35:0] b_wide = {{18{signed_b_reg & b_reg[17]}}, b_reg};
  wire [35:0] product = a_wide * b_wide;

  always @(posedge CLK0)
    if (RST0) p_reg <= 36'd0;
    else if (CE0) p_reg <= product;

  // the shift inputs are not modelled, so SOURCEA and SOURCEB must stay low
  always @(posedge CLK0)
    if (SOURCEA || SOURCEB)
      $fatal(1, "MULT18X18D: shift inputs selected by SOURCEA or SOURCEB are not modelled");

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_reg;
endmodule
