module rdoq_secded_decode (
  input  logic [71:0] word,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  import rdoq_secded_pkg::*;

  logic [7:0] syndrome;
  logic [7:0] upper, middle;
  logic [3:0] lower;

  assign syndrome = check_bits(word[63:0]) ^ word[71:64];

  // The syndrome is decoded in fields of three, three and two bits, so a
  // data bit needs one lut for its match and its flip.
  always_comb begin
    for (int value = 0; value < 8; value++) begin
      upper[value] = syndrome[7:5] == 3'(value);
      middle[value] = syndrome[4:2] == 3'(value);
    end
    for (int value = 0; value < 4; value++)
      lower[value] = syndrome[1:0] == 2'(value);
    for (int i = 0; i < 64; i++)
      data[i] = word[i] ^ (upper[COLUMNS[i][7:5]] & middle[COLUMNS[i][4:2]] & lower[COLUMNS[i][1:0]]);
  end

  assign corrected = CORRECTABLE[syndrome];
  assign uncorrectable = syndrome != '0 && !corrected;

endmodule
