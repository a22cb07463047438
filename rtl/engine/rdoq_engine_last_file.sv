module rdoq_engine_last_file
  import rdoq_engine_pkg::*;
(
  input  logic             clk,

  input  rate_write_t      rate_write,

  input  logic             comp,
  input  logic [1:0]       size,
  input  logic [2:0]       column,
  output logic [3:0][15:0] rates
);

  // word (1 << size) - 1 + column of a component holds lastN[4 * column + i]
  // in lane i, so every size shares one 15-word map
  logic [4:0] raddr;

  assign raddr = {comp, 4'((5'd1 << size) - 5'd1 + 5'(column))};

  for (genvar i = 0; i < 4; i++) begin : lanes
    logic [15:0] entry [32];

    always_ff @(posedge clk)
      if (rate_write.last_we && rate_write.last_lane == 2'(i))
        entry[rate_write.addr] <= rate_write.data;

    assign rates[i] = entry[raddr];
  end

endmodule
