`timescale 1ps/1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  reg [1:0] stop_sync = 2'b00;

  // stop is resynchronized and applied only while the clock is low
  always @(negedge ECLKI)
    stop_sync <= {stop_sync[0], STOP};

  assign ECLKO = ECLKI & ~stop_sync[1];
endmodule
