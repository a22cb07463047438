module rdoq_magnitude #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] magnitude
);

  assign magnitude = value[WIDTH-1] ? WIDTH'(-value) : value;

endmodule
