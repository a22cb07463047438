module rdoq_secded_decode (
  input  logic [71:0] word,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  import rdoq_secded_pkg::*;

  logic [7:0]  syndrome;
  logic [63:0] match;
  logic        check_error;

  assign syndrome = check_bits(word[63:0]) ^ word[71:64];

  for (genvar i = 0; i < 64; i++) begin : g_match
    assign match[i] = syndrome == COLUMNS[i];
  end

  assign data = word[63:0] ^ match;

  // a single check bit error has a syndrome of weight one
  assign check_error = syndrome != '0 && (syndrome & (syndrome - 8'd1)) == '0;
  assign corrected = |match || check_error;
  assign uncorrectable = syndrome != '0 && !corrected;

endmodule
