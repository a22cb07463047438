module sram_1rw1r #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 18,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,

  input  logic                  we_a,
  input  logic [ADDR_WIDTH-1:0] addr_a,
  input  logic [WIDTH-1:0]      wdata_a,
  output logic [WIDTH-1:0]      rdata_a,

  input  logic [ADDR_WIDTH-1:0] addr_b,
  output logic [WIDTH-1:0]      rdata_b
);

  // one 1,024 x 18 tile with both ports in use, so width and depth are bounded
  if (DEPTH > 1024 || WIDTH > 18) begin : g_too_big
    $error("sram_1rw1r maps to a single 1,024 x 18 tile only");
  end

  logic [13:0] address_a, address_b;
  logic [17:0] write_data, doa, dob;

  // port addresses count bits, with the byte enables in the low two
  assign address_a = 14'(addr_a) << 4 | 14'b11;
  assign address_b = 14'(addr_b) << 4;
  assign write_data = 18'(wdata_a);
  assign rdata_a = doa[WIDTH-1:0];
  assign rdata_b = dob[WIDTH-1:0];

  DP16KD #(
    .DATA_WIDTH_A(18),
    .DATA_WIDTH_B(18),
    .REGMODE_A("NOREG"),
    .REGMODE_B("NOREG"),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) tile (
    .CLKA(clk), .CEA(1'b1), .WEA(we_a), .OCEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]),
    .ADA10(address_a[10]), .ADA9(address_a[9]), .ADA8(address_a[8]),
    .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]),
    .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]),
    .DIA14(write_data[14]), .DIA13(write_data[13]), .DIA12(write_data[12]),
    .DIA11(write_data[11]), .DIA10(write_data[10]), .DIA9(write_data[9]),
    .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]),
    .DIA2(write_data[2]), .DIA1(write_data[1]), .DIA0(write_data[0]),
    .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]),
    .DOA13(doa[13]), .DOA12(doa[12]), .DOA11(doa[11]), .DOA10(doa[10]),
    .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]),
    .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]),
    .DOA1(doa[1]), .DOA0(doa[0]),

    .CLKB(clk), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]),
    .ADB10(address_b[10]), .ADB9(address_b[9]), .ADB8(address_b[8]),
    .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]),
    .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]),
    .DOB13(dob[13]), .DOB12(dob[12]), .DOB11(dob[11]), .DOB10(dob[10]),
    .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
    .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]),
    .DOB1(dob[1]), .DOB0(dob[0])
  );

endmodule
