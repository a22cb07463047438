module gray_pointer (
  input  wire       clk_core,
  input  wire       clk_usb,
  input  wire       step,
  output reg  [3:0] seen
);
  reg [3:0] count;
  reg [3:0] pointer;
  reg [3:0] stage;

  always @(posedge clk_usb)
    if (step) begin
      count <= count + 1'b1;
      pointer <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
    end

  always @(posedge clk_core) begin
    stage <= pointer;
    seen <= stage;
  end
endmodule
