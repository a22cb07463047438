`timescale 1ns/1ps

module tb_sdram_model;

  logic clk = 1'b0;
  logic [12:0] a = '0;
  logic [1:0] ba = '0;
  logic ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1, dqm = 1'b1;
  logic [31:0] dq_out = '0;
  logic dq_drive = 1'b0;
  wire [31:0] dq;

  assign dq = dq_drive ? dq_out : 'z;

  sdram_model #(.T_INIT(1000.0), .ROW_BITS(4)) memory (
    .clk, .a, .ba, .ras_n, .cas_n, .we_n, .dqm, .dq
  );

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // one clock period, the pins change 0.9 ns after the rising edge
  real period = 8.0;

  task automatic issue(input logic [2:0] command, input logic [1:0] bank, input logic [12:0] address);
    {ras_n, cas_n, we_n} = command;
    ba = bank;
    a = address;
    #(period - 0.9) clk = 1'b1;
    #0.9 clk = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) issue(3'b111, 2'd0, 13'd0);
  endtask

  localparam logic [2:0] NOP = 3'b111, ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100;
  localparam logic [2:0] TERMINATE = 3'b110, PRECHARGE = 3'b010, REFRESH = 3'b001, MODE = 3'b000;
  localparam logic [12:0] ALL = 13'h400;

  // a deliberately bad step must raise the expected violation
  task automatic expect_violation(input string name, input int earlier);
    check(memory.violations > earlier && memory.last_violation.substr(0, name.len() - 1) == name,
          $sformatf("bad sequence caught: %s (%0d new, last: %s)", name, memory.violations - earlier,
                    memory.last_violation));
  endtask

  task automatic recover();
    period = 8.0;
    idle(10);
    issue(PRECHARGE, 2'd0, ALL);
    idle(4);
    issue(REFRESH, 2'd0, 13'd0);
    idle(10);
  endtask

  initial begin
    int earlier;
    logic [31:0] sampled;

    // legal initialization, write burst, read burst
    idle(130);
    issue(PRECHARGE, 2'd0, ALL);
    idle(3);
    issue(REFRESH, 2'd0, 13'd0);
    idle(9);
    issue(REFRESH, 2'd0, 13'd0);
    idle(9);
    issue(MODE, 2'd0, 13'b000_0_00_011_0_111);
    idle(2);
    issue(ACTIVE, 2'd1, 13'd5);
    idle(2);
    dqm = 1'b0;
    dq_drive = 1'b1;
    for (int i = 0; i < 4; i++) begin
      dq_out = 32'hA000_0000 + i;
      issue(i == 0 ? WRITE : NOP, 2'd1, 13'd20);
    end
    dq_drive = 1'b0;
    issue(TERMINATE, 2'd1, 13'd0);
    idle(1);
    issue(READ, 2'd1, 13'd21);
    idle(1);
    issue(TERMINATE, 2'd1, 13'd0);
    // cas latency 3: the first word is valid around the third edge after the read
    #6.1;
    sampled = dq;
    idle(3);
    dqm = 1'b1;
    issue(PRECHARGE, 2'd1, 13'd0);
    idle(3);
    check(memory.violations == 0, $sformatf("legal sequence, %0d violations", memory.violations));
    check(sampled == 32'hA000_0001, $sformatf("read data after cas latency 3 (%h)", sampled));

    // activate to write too soon
    earlier = memory.violations;
    issue(ACTIVE, 2'd0, 13'd1);
    issue(WRITE, 2'd0, 13'd0);
    expect_violation("tRCD", earlier);
    recover();

    // precharge too soon after activate
    earlier = memory.violations;
    issue(ACTIVE, 2'd0, 13'd1);
    idle(2);
    issue(PRECHARGE, 2'd0, 13'd0);
    expect_violation("tRAS", earlier);
    recover();

    // activate too soon after precharge
    issue(ACTIVE, 2'd0, 13'd1);
    idle(6);
    earlier = memory.violations;
    issue(PRECHARGE, 2'd0, 13'd0);
    issue(ACTIVE, 2'd0, 13'd1);
    expect_violation("tRP", earlier);
    recover();

    // activate to activate within tRC, with tRAS and tRP each met, on a 2.5 ns clock
    idle(10);
    period = 2.5;
    earlier = memory.violations;
    issue(ACTIVE, 2'd2, 13'd1);
    idle(16);
    issue(PRECHARGE, 2'd2, 13'd0);
    idle(7);
    issue(ACTIVE, 2'd2, 13'd1);
    expect_violation("tRC", earlier);
    recover();

    // command too soon after refresh
    earlier = memory.violations;
    issue(REFRESH, 2'd0, 13'd0);
    idle(2);
    issue(ACTIVE, 2'd0, 13'd1);
    expect_violation("tRFC", earlier);
    recover();

    // precharge right after the last write beat
    issue(ACTIVE, 2'd3, 13'd2);
    idle(6);
    earlier = memory.violations;
    dqm = 1'b0;
    dq_drive = 1'b1;
    issue(WRITE, 2'd3, 13'd0);
    dq_drive = 1'b0;
    dqm = 1'b1;
    issue(PRECHARGE, 2'd3, 13'd0);
    expect_violation("tWR", earlier);
    recover();

    // no refresh for longer than the interval
    earlier = memory.violations;
    idle(1000);
    expect_violation("refresh interval", earlier);
    recover();

    // control pins moving inside the hold window
    earlier = memory.violations;
    {ras_n, cas_n, we_n} = NOP;
    #(period / 2.0) clk = 1'b1;
    #0.3 a = 13'h1FFF;
    #(period / 2.0 - 0.3) clk = 1'b0;
    expect_violation("control hold", earlier);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
