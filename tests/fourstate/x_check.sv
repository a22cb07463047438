`timescale 1ps/1ps
module x_check #(
  parameter int WIDTH = 1,
  parameter string NAME = "",
  parameter bit TRISTATE = 0
) (
  input logic clk,
  input logic armed,
  input logic [WIDTH-1:0] value
);

  int samples = 0;
  int errors = 0;

  // a tristate bit may float but never be x
  function automatic bit unknown(input logic [WIDTH-1:0] bits);
    for (int i = 0; i < WIDTH; i++)
      if (bits[i] === 1'bx || (!TRISTATE && bits[i] === 1'bz))
        return 1;
    return 0;
  endfunction

  always @(posedge clk or negedge clk)
    if (armed) begin
      samples++;
      if (unknown(value)) begin
        errors++;
        if (errors <= 3)
          $display("FAIL %0s is %b at %0t ps", NAME, value, $time);
      end
    end

endmodule
