module counter_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [3:0] value,
  output logic [3:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else if (load)
      count <= value;
    else
      count <= count + 1'b1;
  end

endmodule

module convert (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable_a,
  input  logic       enable_b,
  input  logic       test_enable,
  input  logic       clear,
  input  logic       load,
  input  logic [3:0] data,
  input  logic [2:0] address,
  output logic [3:0] plain,
  output logic [3:0] with_enable,
  output logic [3:0] with_reset,
  output logic [3:0] chained,
  output logic [3:0] read_data,
  output logic [3:0] gated_count,
  output logic [3:0] free_count
);

  logic clk_a, clk_b;

  clock_gate gate_a (.clk_in(clk), .enable(enable_a), .test_enable, .clk_out(clk_a));
  clock_gate gate_b (.clk_in(clk_a), .enable(enable_b), .test_enable(1'b0), .clk_out(clk_b));

  // flops of each kind
  always_ff @(posedge clk_a)
    plain <= data;

  always_ff @(posedge clk_a)
    if (load)
      with_enable <= data ^ 4'h5;

  always_ff @(posedge clk_a)
    if (clear)
      with_reset <= '0;
    else if (load)
      with_reset <= data + 4'd3;

  always_ff @(posedge clk_b)
    chained <= chained + data;

  // memory on the gated clock
  logic [3:0] memory [8];

  always_ff @(posedge clk_a)
    if (load)
      memory[address] <= data;

  always_ff @(posedge clk_a)
    read_data <= memory[address + 3'd1];

  // one instance on the gated clock, one on the free clock
  counter_unit gated_unit (.clk(clk_b), .rst_n, .load, .value(data), .count(gated_count));
  counter_unit free_unit (.clk, .rst_n, .load, .value(data), .count(free_count));

endmodule
