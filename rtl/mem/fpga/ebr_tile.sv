module ebr_tile #(
  parameter int WRITE_WIDTH = 18,
  parameter int READ_WIDTH = 18,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic        wclk,
  input  logic        we,
  input  logic [13:0] waddr,
  input  logic [35:0] wdata,

  input  logic        rclk,
  input  logic        re,
  input  logic [13:0] raddr,
  input  logic        oce,
  output logic [35:0] rdata
);

  // A 36-bit read takes both halves through the port B output register under
  // OCEB, as in nextpnr's PDPW16KD mapping, but nextpnr times DOA by
  // REGMODE_A, so that mode is set as well.
  localparam READ_REGMODE = OUTPUT_REGISTER ? "OUTREG" : "NOREG";
  localparam WRITE_REGMODE = OUTPUT_REGISTER && READ_WIDTH == 36 ? "OUTREG" : "NOREG";

  // port addresses count bits, with the byte enables in the low bits
  logic [13:0] write_address;
  logic [13:0] read_address;
  logic [17:0] doa, dob;

  always_comb begin
    write_address = waddr;
    if (WRITE_WIDTH == 36)
      write_address[3:0] = 4'b1111;
    else if (WRITE_WIDTH == 18)
      write_address[1:0] = 2'b11;
    read_address = raddr;
  end

  // a 36-bit read comes back on both output buses
  assign rdata = READ_WIDTH == 36 ? {dob, doa} : {18'd0, dob};

  DP16KD #(
    .DATA_WIDTH_A(WRITE_WIDTH),
    .DATA_WIDTH_B(READ_WIDTH),
    .REGMODE_A(WRITE_REGMODE),
    .REGMODE_B(READ_REGMODE),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) tile (
    .CLKA(wclk), .CEA(we), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
    .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
    .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
    .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
    .ADA1(write_address[1]), .ADA0(write_address[0]),
    .DIA17(wdata[17]), .DIA16(wdata[16]), .DIA15(wdata[15]), .DIA14(wdata[14]),
    .DIA13(wdata[13]), .DIA12(wdata[12]), .DIA11(wdata[11]), .DIA10(wdata[10]),
    .DIA9(wdata[9]), .DIA8(wdata[8]), .DIA7(wdata[7]), .DIA6(wdata[6]),
    .DIA5(wdata[5]), .DIA4(wdata[4]), .DIA3(wdata[3]), .DIA2(wdata[2]),
    .DIA1(wdata[1]), .DIA0(wdata[0]),
    .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]),
    .DOA13(doa[13]), .DOA12(doa[12]), .DOA11(doa[11]), .DOA10(doa[10]),
    .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]),
    .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]),
    .DOA1(doa[1]), .DOA0(doa[0]),

    .CLKB(rclk), .CEB(re), .WEB(1'b0), .OCEB(OUTPUT_REGISTER ? oce : 1'b1), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
    .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
    .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
    .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
    .ADB1(read_address[1]), .ADB0(read_address[0]),
    .DIB17(wdata[35]), .DIB16(wdata[34]), .DIB15(wdata[33]), .DIB14(wdata[32]),
    .DIB13(wdata[31]), .DIB12(wdata[30]), .DIB11(wdata[29]), .DIB10(wdata[28]),
    .DIB9(wdata[27]), .DIB8(wdata[26]), .DIB7(wdata[25]), .DIB6(wdata[24]),
    .DIB5(wdata[23]), .DIB4(wdata[22]), .DIB3(wdata[21]), .DIB2(wdata[20]),
    .DIB1(wdata[19]), .DIB0(wdata[18]),
    .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]),
    .DOB13(dob[13]), .DOB12(dob[12]), .DOB11(dob[11]), .DOB10(dob[10]),
    .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
    .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]),
    .DOB1(dob[1]), .DOB0(dob[0])
  );

endmodule
