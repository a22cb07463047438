module rdoq_carry_chain #(
  parameter int          WIDTH = 16,
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic             carry_in,
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_d,
  output logic [WIDTH-1:0] sum
);

  // The first half cell gives the carry in on A, with its propagate low so
  // that the carry from the cell to the west is never seen, and its carry in
  // and the last carry out stay open. nextpnr adds a carry cell of its own at
  // each end of a chain whose ends are connected, four lut cells a chain.
  localparam int CELLS = (WIDTH + 2) / 2;
  localparam logic [15:0] START = 16'h000A;

  logic [2*CELLS-1:0] a, b, c, d, s;
  logic [CELLS-2:0] carry;

  assign a = (2*CELLS)'({in_a, carry_in});
  assign b = (2*CELLS)'({in_b, 1'b1});
  assign c = (2*CELLS)'({in_c, 1'b1});
  assign d = (2*CELLS)'({in_d, 1'b1});
  assign sum = s[WIDTH:1];

  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    localparam logic [15:0] INIT0 = k == 0 ? START : INIT;
    localparam logic [15:0] INIT1 = 2 * k + 1 > WIDTH ? 16'h0000 : INIT;

    if (k == 0) begin : g_first
      CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(),
        .A0(a[0]), .B0(b[0]), .C0(c[0]), .D0(d[0]),
        .A1(a[1]), .B1(b[1]), .C1(c[1]), .D1(d[1]),
        .S0(s[0]), .S1(s[1]),
        .COUT(carry[0])
      );
    end else if (k == CELLS - 1) begin : g_last
      CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(carry[k-1]),
        .A0(a[2*k]), .B0(b[2*k]), .C0(c[2*k]), .D0(d[2*k]),
        .A1(a[2*k+1]), .B1(b[2*k+1]), .C1(c[2*k+1]), .D1(d[2*k+1]),
        .S0(s[2*k]), .S1(s[2*k+1]),
        .COUT()
      );
    end else begin : g_middle
      CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(carry[k-1]),
        .A0(a[2*k]), .B0(b[2*k]), .C0(c[2*k]), .D0(d[2*k]),
        .A1(a[2*k+1]), .B1(b[2*k+1]), .C1(c[2*k+1]), .D1(d[2*k+1]),
        .S0(s[2*k]), .S1(s[2*k+1]),
        .COUT(carry[k])
      );
    end
  end

endmodule
