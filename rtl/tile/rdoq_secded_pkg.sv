package rdoq_secded_pkg;

  // Hsiao (72, 64): every data column has odd weight, 56 of weight three and
  // eight of weight five, so a double error always leaves an even syndrome.
  typedef logic [7:0] column_table_t [64];
  typedef logic [63:0] mask_table_t [8];

  function automatic column_table_t make_columns();
    column_table_t columns;
    int count;
    count = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 3 && count < 64) begin
        columns[count] = 8'(value);
        count++;
      end
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 5 && count < 64) begin
        columns[count] = 8'(value);
        count++;
      end
    return columns;
  endfunction

  function automatic mask_table_t make_masks(input column_table_t columns);
    mask_table_t masks;
    for (int check = 0; check < 8; check++) begin
      logic [63:0] mask;
      logic [7:0] column;
      mask = '0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        column = columns[bit_index];
        mask[bit_index] = column[check];
      end
      masks[check] = mask;
    end
    return masks;
  endfunction

  // syndromes of a single error, in a data column or a check bit
  function automatic logic [255:0] make_correctable(input column_table_t columns);
    logic [255:0] table_bits;
    for (int value = 0; value < 256; value++) begin
      table_bits[value] = $countones(8'(value)) == 1;
      for (int i = 0; i < 64; i++)
        if (columns[i] == 8'(value))
          table_bits[value] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam column_table_t COLUMNS = make_columns();
  localparam mask_table_t MASKS = make_masks(COLUMNS);
  localparam logic [255:0] CORRECTABLE = make_correctable(COLUMNS);

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++)
      check[i] = ^(data & MASKS[i]);
    return check;
  endfunction

  function automatic logic [71:0] encode(input logic [63:0] data);
    return {check_bits(data), data};
  endfunction

endpackage
