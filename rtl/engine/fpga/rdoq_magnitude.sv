module rdoq_magnitude #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] magnitude
);

  // ~value + 1 where the sign is set, with the inversion in the carry cell's
  // own lut, as in rdoq_flip_add, and the sign as the carry in
  rdoq_carry_chain #(
    .WIDTH(WIDTH),
    .INIT(16'h96AA)
  ) chain (
    .carry_in(value[WIDTH-1]), .in_a('0), .in_b(value), .in_c({WIDTH{value[WIDTH-1]}}),
    .in_d({WIDTH{1'b1}}), .sum(magnitude)
  );

endmodule
