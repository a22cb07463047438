module handshake (
  input  wire        clk_core,
  input  wire        clk_usb,
  input  wire        load,
  input  wire [7:0]  value,
  input  wire [3:0]  address,
  output reg  [7:0]  result,
  output reg  [17:0] stored
);
  // core side: a request toggle and the value it carries
  reg       request;
  reg [7:0] data;
  reg       answer_first;
  reg       answer_seen;
  reg       answer;
  wire      outstanding = request != answer_seen;

  always @(posedge clk_core) begin
    answer_first <= answer;
    answer_seen <= answer_first;
    if (load && !outstanding)
      request <= ~request;
  end

`ifdef FREE_SOURCE
  always @(posedge clk_core) data <= value;
`else
  always @(posedge clk_core) if (load && !outstanding) data <= value;
`endif

  // usb side: the value is captured once the request toggle has crossed
  reg       request_first;
  reg       request_seen;
  reg       request_last;
  reg [3:0] count;
  wire      arrived = request_seen != request_last;

  always @(posedge clk_usb) begin
    request_first <= request;
    request_seen <= request_first;
    request_last <= request_seen;
    answer <= request_last;
    count <= count + 1'b1;
  end

`ifdef UNQUALIFIED
  always @(posedge clk_usb) if (count[3]) result <= data;
`elsif THIRD_STAGE
  always @(posedge clk_usb) if (request_last != answer) result <= data;
`elsif ENABLED_STAGES
  reg [7:0] stage;
  always @(posedge clk_usb) if (count[3]) begin stage <= data; result <= stage; end
`else
  always @(posedge clk_usb) if (arrived) result <= data;
`endif

  // a 36-bit block RAM written in clk_core and read in clk_usb, whose read
  // data leaves on both output buses
  wire [17:0] doa;
  wire [17:0] dob;

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) memory (
    .CLKA(clk_core), .CEA(load), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
    .ADA9(address[0]), .ADA10(address[1]), .ADA11(address[2]), .ADA12(address[3]),
    .DIA0(value[0]), .DIA1(value[1]), .DIB0(value[2]), .DIB1(value[3]),
    .CLKB(clk_usb), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
    .ADB9(count[0]), .ADB10(count[1]), .ADB11(count[2]), .ADB12(count[3]),
    .DOA0(doa[0]), .DOA1(doa[1]), .DOB0(dob[0]), .DOB1(dob[1])
  );

  always @(posedge clk_usb) stored <= {dob[1:0], doa[1:0]};
endmodule
