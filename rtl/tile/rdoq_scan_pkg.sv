package rdoq_scan_pkg;

  typedef logic [5:0] grid_table_t [64];
  typedef logic [3:0] group_table_t [16];

  // up-right diagonal over a square of the given side, as y * side + x
  function automatic grid_table_t diagonal_order(input int side);
    grid_table_t order;
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      order[i] = '0;
    for (int diagonal = 0; diagonal < 2 * side - 1; diagonal++)
      for (int y = side - 1; y >= 0; y--)
        if (y <= diagonal && diagonal - y < side) begin
          order[count] = 6'(y * side + diagonal - y);
          count++;
        end
    return order;
  endfunction

  function automatic grid_table_t inverse_order(input grid_table_t order, input int count);
    grid_table_t inverse;
    for (int i = 0; i < 64; i++)
      inverse[i] = '0;
    for (int i = 0; i < count; i++)
      inverse[order[i]] = 6'(i);
    return inverse;
  endfunction

  function automatic group_table_t group_order(input int scan);
    grid_table_t diagonal;
    group_table_t order;
    diagonal = diagonal_order(4);
    for (int i = 0; i < 16; i++)
      case (scan)
        1: order[i] = 4'(i);
        2: order[i] = 4'((i % 4) * 4 + i / 4);
        default: order[i] = diagonal[i][3:0];
      endcase
    return order;
  endfunction

  function automatic group_table_t group_inverse(input int scan);
    group_table_t order, inverse;
    order = group_order(scan);
    for (int i = 0; i < 16; i++)
      inverse[order[i]] = 4'(i);
    return inverse;
  endfunction

  localparam grid_table_t DIAGONAL_2 = diagonal_order(2);
  localparam grid_table_t DIAGONAL_4 = diagonal_order(4);
  localparam grid_table_t DIAGONAL_8 = diagonal_order(8);
  localparam grid_table_t DIAGONAL_INVERSE_2 = inverse_order(DIAGONAL_2, 4);
  localparam grid_table_t DIAGONAL_INVERSE_4 = inverse_order(DIAGONAL_4, 16);
  localparam grid_table_t DIAGONAL_INVERSE_8 = inverse_order(DIAGONAL_8, 64);

  localparam group_table_t GROUP_DIAGONAL = group_order(0);
  localparam group_table_t GROUP_HORIZONTAL = group_order(1);
  localparam group_table_t GROUP_VERTICAL = group_order(2);
  localparam group_table_t INVERSE_DIAGONAL = group_inverse(0);
  localparam group_table_t INVERSE_HORIZONTAL = group_inverse(1);
  localparam group_table_t INVERSE_VERTICAL = group_inverse(2);

  // groups of a TU of size code s
  function automatic logic [6:0] groups_of(input logic [1:0] size);
    return 7'd1 << (2 * size);
  endfunction

  // Small sums and compares are written out as bits or tables, because each
  // costs more as a carry chain than as luts.
  function automatic logic at_most(input logic [11:0] a, input logic [11:0] b);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 12; i++)
      result = a[i] == b[i] ? result : b[i];
    return result;
  endfunction

  function automatic logic [1:0] add2(input logic [1:0] a, input logic [1:0] b);
    return {a[1] ^ b[1] ^ (a[0] & b[0]), a[0] ^ b[0]};
  endfunction

  function automatic logic [2:0] column_mask(input logic [1:0] size);
    case (size)
      2'd0: return 3'd0;
      2'd1: return 3'd1;
      2'd2: return 3'd3;
      default: return 3'd7;
    endcase
  endfunction

  // groups of a TU less one, as a table so that no adder is built
  function automatic logic [5:0] grid_mask(input logic [1:0] size);
    case (size)
      2'd0: return 6'h00;
      2'd1: return 6'h03;
      2'd2: return 6'h0f;
      default: return 6'h3f;
    endcase
  endfunction

  // Scan 3 is read as scan 0. size is log2(N) - 2, so the group grid has a
  // side of 1 << size. Grid positions are y << size | x.
  function automatic logic [5:0] grid_position(input logic [1:0] size, input logic [1:0] scan,
                                               input logic [5:0] index);
    logic [5:0] mask;
    mask = grid_mask(size);
    case (scan)
      2'd1: return index & mask;
      2'd2: case (size)
              2'd1: return {4'd0, index[0], index[1]};
              2'd2: return {2'd0, index[1:0], index[3:2]};
              2'd3: return {index[2:0], index[5:3]};
              default: return '0;
            endcase
      default: case (size)
                 2'd1: return DIAGONAL_2[{4'd0, index[1:0]}];
                 2'd2: return DIAGONAL_4[{2'd0, index[3:0]}];
                 2'd3: return DIAGONAL_8[index];
                 default: return '0;
               endcase
    endcase
  endfunction

  function automatic logic [5:0] grid_index(input logic [1:0] size, input logic [1:0] scan,
                                            input logic [5:0] position);
    logic [5:0] mask;
    mask = grid_mask(size);
    case (scan)
      2'd1: return position & mask;
      2'd2: case (size)
              2'd1: return {4'd0, position[0], position[1]};
              2'd2: return {2'd0, position[1:0], position[3:2]};
              2'd3: return {position[2:0], position[5:3]};
              default: return '0;
            endcase
      default: case (size)
                 2'd1: return DIAGONAL_INVERSE_2[{4'd0, position[1:0]}];
                 2'd2: return DIAGONAL_INVERSE_4[{2'd0, position[3:0]}];
                 2'd3: return DIAGONAL_INVERSE_8[position];
                 default: return '0;
               endcase
    endcase
  endfunction

  // in-group scan position to raster position y * 4 + x, and back
  function automatic logic [3:0] group_position(input logic [1:0] scan, input logic [3:0] lane);
    case (scan)
      2'd1: return GROUP_HORIZONTAL[lane];
      2'd2: return GROUP_VERTICAL[lane];
      default: return GROUP_DIAGONAL[lane];
    endcase
  endfunction

  function automatic logic [3:0] group_lane(input logic [1:0] scan, input logic [3:0] position);
    case (scan)
      2'd1: return INVERSE_HORIZONTAL[position];
      2'd2: return INVERSE_VERTICAL[position];
      default: return INVERSE_DIAGONAL[position];
    endcase
  endfunction

endpackage
