module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "DISABLED";
  parameter WID = 0;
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

  // The array is 2,048 bytes of nine bits. Widths 9, 18 and 36 address whole
  // bytes, widths 1, 2 and 4 address the low eight bits of each byte.
  reg [8:0] bytes [0:2047];

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                     ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                     ADB4, ADB3, ADB2, ADB1, ADB0};

  function [2:0] decode;
    input [8*5-1:0] text;
    begin
      decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    end
  endfunction

  wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  // a 36-bit port takes its upper half on the other port's pins
  wire [35:0] write_data_a = DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia};
  wire [35:0] write_data_b = {18'd0, dib};

  reg [35:0] latch_a, latch_b, out_reg_a, out_reg_b;

  function [35:0] read_word;
    input integer width;
    input [13:0] address;
    integer i, byte_index, bit_index;
    reg [8:0] one_byte;
    begin
      read_word = 36'd0;
      case (width)
        36: for (i = 0; i < 4; i = i + 1) read_word[9*i +: 9] = bytes[{address[13:5], 2'b00} + i];
        18: for (i = 0; i < 2; i = i + 1) read_word[9*i +: 9] = bytes[{address[13:4], 1'b0} + i];
        9:  read_word[8:0] = bytes[address[13:3]];
        default: begin
          for (i = 0; i < width; i = i + 1) begin
            bit_index = (address & ~(width - 1)) + i;
            byte_index = bit_index >> 3;
            one_byte = bytes[byte_index];
            read_word[i] = one_byte[bit_index & 7];
          end
        end
      endcase
    end
  endfunction

  // Writes are nonblocking, so a read of an address being written in the
  // same time step returns old data here. The tile gives no defined value.
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire write_a = CEA && select_a && WEA;
  wire write_b = CEB && select_b && WEB && DATA_WIDTH_A != 36;
  integer i, bit_a, bit_b;

  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

  always @(posedge clock_a or posedge async_reset_a) begin
    if (write_a && !async_reset_a) begin
      case (DATA_WIDTH_A)
        36: for (i = 0; i < 4; i = i + 1)
              if (ada[i]) bytes[{ada[13:5], 2'b00} + i] <= write_data_a[9*i +: 9];
        18: for (i = 0; i < 2; i = i + 1)
              if (ada[i]) bytes[{ada[13:4], 1'b0} + i] <= write_data_a[9*i +: 9];
        9:  bytes[ada[13:3]] <= write_data_a[8:0];
        default:
          for (i = 0; i < DATA_WIDTH_A; i = i + 1) begin
            bit_a = (ada & ~(DATA_WIDTH_A - 1)) + i;
            bytes[bit_a >> 3][bit_a & 7] <= write_data_a[i];
          end
      endcase
    end

    if (RSTA)
      latch_a <= 36'd0;
    else if (CEA && select_a) begin
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        latch_a <= read_word(DATA_WIDTH_A, ada);
      else if (WRITEMODE_A == "WRITETHROUGH")
        latch_a <= write_data_a;
    end

    if (RSTA)
      out_reg_a <= 36'd0;
    else if (OCEA)
      out_reg_a <= latch_a;
  end

  always @(posedge clock_b or posedge async_reset_b) begin
    if (write_b && !async_reset_b) begin
      case (DATA_WIDTH_B)
        18: for (i = 0; i < 2; i = i + 1)
              if (adb[i]) bytes[{adb[13:4], 1'b0} + i] <= write_data_b[9*i +: 9];
        9:  bytes[adb[13:3]] <= write_data_b[8:0];
        default:
          for (i = 0; i < DATA_WIDTH_B; i = i + 1) begin
            bit_b = (adb & ~(DATA_WIDTH_B - 1)) + i;
            bytes[bit_b >> 3][bit_b & 7] <= write_data_b[i];
          end
      endcase
    end

    if (RSTB)
      latch_b <= 36'd0;
    else if (CEB && select_b) begin
      if (!WEB || DATA_WIDTH_A == 36 || WRITEMODE_B == "READBEFOREWRITE")
        latch_b <= read_word(DATA_WIDTH_B, adb);
      else if (WRITEMODE_B == "WRITETHROUGH")
        latch_b <= write_data_b;
    end

    if (RSTB)
      out_reg_b <= 36'd0;
    else if (OCEB)
      out_reg_b <= latch_b;
  end

  // INITVAL rows hold sixteen 18-bit words, each in a 20-bit slot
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
    latch_a = 36'd0;
    latch_b = 36'd0;
    out_reg_a = 36'd0;
    out_reg_b = 36'd0;
  end

  wire [35:0] port_a = REGMODE_A == "OUTREG" ? out_reg_a : latch_a;
  wire [35:0] port_b = REGMODE_B == "OUTREG" ? out_reg_b : latch_b;

  // a 36-bit read port drives its lower half on DOA and its upper half on DOB
  wire [17:0] doa = DATA_WIDTH_B == 36 ? port_b[17:0] : port_a[17:0];
  wire [17:0] dob = DATA_WIDTH_B == 36 ? port_b[35:18] : port_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
