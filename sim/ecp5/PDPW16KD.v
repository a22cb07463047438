module PDPW16KD (
  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23,
         DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10,
         DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  BE3, BE2, BE1, BE0,
  input  CEW, CLKW, CSW2, CSW1, CSW0,
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2,
         ADR1, ADR0,
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0,
  input  RST,
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23,
         DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10,
         DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  parameter DATA_WIDTH_W = 36;
  parameter DATA_WIDTH_R = 36;
  parameter REGMODE = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_W = "0b000";
  parameter CSDECODE_R = "0b000";
  parameter CLKWMUX = "CLKW";
  parameter CLKRMUX = "CLKR";
  parameter GSR = "DISABLED";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  // 2,048 bytes of nine bits, written 36 bits at a time with byte enables
  reg [8:0] bytes [0:2047];

  wire [35:0] di = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0]  adw = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [13:0] adr = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0};
  wire [3:0]  be = {BE3, BE2, BE1, BE0};

  function [2:0] decode;
    input [8*5-1:0] text;
    begin
      decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    end
  endfunction

  wire select_w = {CSW2, CSW1, CSW0} == decode(CSDECODE_W);
  wire select_r = {CSR2, CSR1, CSR0} == decode(CSDECODE_R);
  wire clock_w = CLKWMUX == "INV" ? ~CLKW : CLKW;
  wire clock_r = CLKRMUX == "INV" ? ~CLKR : CLKR;
  wire async_reset = RESETMODE == "ASYNC" && RST;

  reg [35:0] latch, out_reg;
  integer i, bit_index;

  // writes are nonblocking, so a read of an address being written in the
  // same time step returns old data here, where the tile gives no defined value
  always @(posedge clock_w)
    if (CEW && select_w)
      for (i = 0; i < 4; i = i + 1)
        if (be[i])
          bytes[{adw, 2'b00} + i] <= di[9*i +: 9];

  function [35:0] read_word;
    input [13:0] address;
    integer j;
    reg [8:0] one_byte;
    begin
      read_word = 36'd0;
      case (DATA_WIDTH_R)
        36: for (j = 0; j < 4; j = j + 1) read_word[9*j +: 9] = bytes[{address[13:5], 2'b00} + j];
        18: for (j = 0; j < 2; j = j + 1) read_word[9*j +: 9] = bytes[{address[13:4], 1'b0} + j];
        9:  read_word[8:0] = bytes[address[13:3]];
        default:
          for (j = 0; j < DATA_WIDTH_R; j = j + 1) begin
            bit_index = (address & ~(DATA_WIDTH_R - 1)) + j;
            one_byte = bytes[bit_index >> 3];
            read_word[j] = one_byte[bit_index & 7];
          end
      endcase
    end
  endfunction

  always @(posedge clock_r or posedge async_reset) begin
    if (RST)
      latch <= 36'd0;
    else if (CER && select_r)
      latch <= read_word(adr);
    if (RST)
      out_reg <= 36'd0;
    else if (OCER)
      out_reg <= latch;
  end

  task load_row;
    input integer row;
    input [319:0] value;
    integer slot;
    begin
      for (slot = 0; slot < 16; slot = slot + 1) begin
        bytes[2 * (row * 16 + slot)] = value[20 * slot +: 9];
        bytes[2 * (row * 16 + slot) + 1] = value[20 * slot + 9 +: 9];
      end
    end
  endtask

  initial begin
    load_row(0, INITVAL_00);
    load_row(1, INITVAL_01);
    load_row(2, INITVAL_02);
    load_row(3, INITVAL_03);
    load_row(4, INITVAL_04);
    load_row(5, INITVAL_05);
    load_row(6, INITVAL_06);
    load_row(7, INITVAL_07);
    load_row(8, INITVAL_08);
    load_row(9, INITVAL_09);
    load_row(10, INITVAL_0A);
    load_row(11, INITVAL_0B);
    load_row(12, INITVAL_0C);
    load_row(13, INITVAL_0D);
    load_row(14, INITVAL_0E);
    load_row(15, INITVAL_0F);
    load_row(16, INITVAL_10);
    load_row(17, INITVAL_11);
    load_row(18, INITVAL_12);
    load_row(19, INITVAL_13);
    load_row(20, INITVAL_14);
    load_row(21, INITVAL_15);
    load_row(22, INITVAL_16);
    load_row(23, INITVAL_17);
    load_row(24, INITVAL_18);
    load_row(25, INITVAL_19);
    load_row(26, INITVAL_1A);
    load_row(27, INITVAL_1B);
    load_row(28, INITVAL_1C);
    load_row(29, INITVAL_1D);
    load_row(30, INITVAL_1E);
    load_row(31, INITVAL_1F);
    load_row(32, INITVAL_20);
    load_row(33, INITVAL_21);
    load_row(34, INITVAL_22);
    load_row(35, INITVAL_23);
    load_row(36, INITVAL_24);
    load_row(37, INITVAL_25);
    load_row(38, INITVAL_26);
    load_row(39, INITVAL_27);
    load_row(40, INITVAL_28);
    load_row(41, INITVAL_29);
    load_row(42, INITVAL_2A);
    load_row(43, INITVAL_2B);
    load_row(44, INITVAL_2C);
    load_row(45, INITVAL_2D);
    load_row(46, INITVAL_2E);
    load_row(47, INITVAL_2F);
    load_row(48, INITVAL_30);
    load_row(49, INITVAL_31);
    load_row(50, INITVAL_32);
    load_row(51, INITVAL_33);
    load_row(52, INITVAL_34);
    load_row(53, INITVAL_35);
    load_row(54, INITVAL_36);
    load_row(55, INITVAL_37);
    load_row(56, INITVAL_38);
    load_row(57, INITVAL_39);
    load_row(58, INITVAL_3A);
    load_row(59, INITVAL_3B);
    load_row(60, INITVAL_3C);
    load_row(61, INITVAL_3D);
    load_row(62, INITVAL_3E);
    load_row(63, INITVAL_3F);
    latch = 36'd0;
    out_reg = 36'd0;
  end

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = REGMODE == "OUTREG" ? out_reg : latch;

endmodule
