module rdoq_engine_delay #(
  parameter int WIDTH = 1,
  parameter int DELAY = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // a ring in distributed ram rather than DELAY stages of flops. q is d of
  // DELAY cycles before, read asynchronously behind the write.
  localparam int DEPTH = DELAY <= 16 ? 16 : 32;
  localparam int BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] ring [DEPTH];
  logic [BITS-1:0] write_addr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_addr <= '0;
    else
      write_addr <= write_addr + 1'b1;

  always_ff @(posedge clk)
    ring[write_addr] <= d;

  assign q = ring[write_addr - BITS'(DELAY)];

endmodule
