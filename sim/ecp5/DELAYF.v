`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
  // tap size and count are the planning figures, not characterized values
  localparam integer TAP_PS = 25;
  localparam integer TAPS = 128;

  integer tap = DEL_VALUE;
  reg delayed = 1'b0;
  time edge_at [$];
  reg edge_value [$];

  // transport delay through a queue, so every edge arrives even when the
  // delay exceeds the time between edges
  event pushed;

  always @(A) begin
    edge_at.push_back($time + tap * TAP_PS);
    edge_value.push_back(A);
    -> pushed;
  end

  // Icarus does not wake a wait on the queue size, so the consumer sleeps on
  // the push event instead
  always begin
    time at;
    if (edge_at.size() == 0)
      @(pushed);
    at = edge_at.pop_front();
    if (at > $time)
      #(at - $time);
    delayed = edge_value.pop_front();
  end

  always @(negedge LOADN)
    tap = DEL_VALUE;

  // one step per move pulse, taken on its falling edge
  always @(negedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && tap < TAPS - 1)
        tap = tap + 1;
      else if (DIRECTION && tap > 0)
        tap = tap - 1;
    end

  assign Z = delayed;
  assign CFLAG = (!DIRECTION && tap == TAPS - 1) || (DIRECTION && tap == 0);
endmodule
