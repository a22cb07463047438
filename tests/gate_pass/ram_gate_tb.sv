`timescale 1ns / 1ps

module ram_gate_tb;

  logic        clk = 0;
  logic        enable = 0, test_enable = 0, we = 0, re = 0;
  logic [7:0]  waddr = 0, raddr = 0;
  logic [35:0] wdata = 0;
  logic [35:0] rdata;
  logic [7:0]  reads;
  int          out;

  ram_gate dut (.*);

  always #5 clk = ~clk;

  initial begin
    out = $fopen("trace.txt", "w");
    force dut.reads = 8'd0;
    @(posedge clk);
    #1 release dut.reads;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);
      enable = $urandom % 3 != 0;
      test_enable = $urandom % 16 == 0;
      we = $urandom % 2;
      re = $urandom % 2;
      waddr = $urandom % 32;
      raddr = $urandom % 32;
      wdata = {$urandom, $urandom};
      // an enable pulse inside the high phase must have no effect
      @(posedge clk);
      #2 enable = ~enable;
      #1 enable = ~enable;
      $fdisplay(out, "%0d %h %h", cycle, rdata, reads);
    end
    $fclose(out);
    $finish;
  end

endmodule
