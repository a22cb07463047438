module rdoq_select_sub #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a0,
  input  logic [WIDTH-1:0] a1,
  input  logic             select,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] difference
);

  assign difference = (select ? a1 : a0) - b;

endmodule
