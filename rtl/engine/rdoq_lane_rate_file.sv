module rdoq_lane_rate_file
  import rdoq_engine_pkg::*;
(
  input  logic        clk,

  input  logic        level_we,
  input  logic        escape_we,
  input  logic [4:0]  waddr,
  input  logic [17:0] wdata,

  input  logic        comp,
  input  rate_index_t index,
  output logic [17:0] level,
  output logic [15:0] escape
);

  // both components, R(1..8) and escape[0..14], in small distributed rams
  logic [17:0] level_entry [16];
  logic [15:0] escape_entry [32];

  always_ff @(posedge clk) begin
    if (level_we)
      level_entry[{waddr[4], waddr[2:0]}] <= wdata;
    if (escape_we)
      escape_entry[waddr] <= wdata[15:0];
  end

  assign level = level_entry[{comp, index.low}];
  // octave 15 is never reached and holds zero, which stands for no escape
  assign escape = escape_entry[{comp, index.escape ? index.octave : 4'd15}];

endmodule
