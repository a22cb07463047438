module rdoq_secded_decode (
  input  logic [71:0] word,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  import rdoq_secded_pkg::*;

  logic [7:0] syndrome;
  logic       data_error;

  assign syndrome = check_bits(word[63:0]) ^ word[71:64];

  always_comb begin
    data = word[63:0];
    data_error = 1'b0;
    for (int i = 0; i < 64; i++)
      if (syndrome == COLUMNS[i]) begin
        data[i] = ~word[i];
        data_error = 1'b1;
      end
  end

  // a single check bit error has a syndrome of weight one
  assign corrected = data_error || $countones(syndrome) == 1;
  assign uncorrectable = syndrome != '0 && !corrected;

endmodule
