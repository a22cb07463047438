module rdoq_flip_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             invert,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + (invert ? ~b : b);

endmodule
