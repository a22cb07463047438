module rdoq_select_add #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b0,
  input  logic [WIDTH-1:0] b1,
  input  logic             select,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + (select ? b1 : b0);

endmodule
