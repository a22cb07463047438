module rdoq_gated_add #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             enable,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + (enable ? b : '0);

endmodule
