`timescale 1ps/1fs

// functional SDR SDRAM for the top-level testbench: CAS latency 3, full-page
// bursts ended by burst terminate, precharge or a new command; the timing
// checks live in the unit testbench's model, which this simulator cannot run.
// The data bus is split into its two directions, because the simulator does
// not resolve a tristate bus driven from two modules.
module tb_sdram #(
  parameter int ROW_BITS = 8,
  // The clock, the commands and the write data reach the device with the same
  // nominal pad and flight delay (4.25 + 0.5 ns), so they are sampled here at
  // the pin edge. Read data carries that delay, the access time (5.4 ns) and
  // the flight and input pad delay (0.5 + 1.3 ns) back to the capture flop.
  parameter real READ_DELAY_PS = 4750.0 + 5400.0 + 1800.0
) (
  input  logic        clk,
  input  logic [12:0] a,
  input  logic [1:0]  ba,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic        dqm,
  input  logic [31:0] dq,
  output logic [31:0] dq_out,
  output logic        dq_enable
);

  localparam int CAS_LATENCY = 3;

  // {ras_n, cas_n, we_n}
  localparam logic [2:0] ACTIVE = 3'b011;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] WRITE = 3'b100;
  localparam logic [2:0] TERMINATE = 3'b110;
  localparam logic [2:0] PRECHARGE = 3'b010;

  logic [31:0] memory [int];
  logic [12:0] open_row [4];
  logic        writing = 1'b0;
  logic        reading = 1'b0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  logic [CAS_LATENCY-1:0] read_valid = '0;
  logic [31:0] read_data [CAS_LATENCY];
  int          reads = 0;
  int          writes = 0;

  initial begin
    dq_out = '0;
    dq_enable = 1'b0;
  end

  function automatic int index(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    return int'({row[ROW_BITS-1:0], bank, column});
  endfunction

  always @(posedge clk) begin
    logic beat;
    logic [31:0] word;

    // commands
    case ({ras_n, cas_n, we_n})
      ACTIVE: open_row[ba] = a;
      WRITE, READ: begin
        writing = {ras_n, cas_n, we_n} == WRITE;
        reading = {ras_n, cas_n, we_n} == READ;
        burst_bank = ba;
        burst_column = a[8:0];
      end
      TERMINATE, PRECHARGE: begin
        writing = 1'b0;
        reading = 1'b0;
      end
      default: ;
    endcase

    // data beats, the command edge included; a masked write beat stores nothing
    beat = 1'b0;
    word = '0;
    if (writing) begin
      if (!dqm) begin
        memory[index(burst_bank, open_row[burst_bank], burst_column)] = dq;
        if (writes < 4 && $test$plusargs("sdram_debug"))
          $display("sdram write %h to bank %0d row %0d column %0d", dq, burst_bank, open_row[burst_bank], burst_column);
        writes++;
      end
      burst_column = burst_column + 9'd1;
    end else if (reading) begin
      beat = 1'b1;
      word = memory.exists(index(burst_bank, open_row[burst_bank], burst_column)) ?
             memory[index(burst_bank, open_row[burst_bank], burst_column)] : 32'h0;
      if (reads < 4 && $test$plusargs("sdram_debug"))
        $display("sdram read %h from bank %0d row %0d column %0d", word, burst_bank, open_row[burst_bank], burst_column);
      reads++;
      burst_column = burst_column + 9'd1;
    end

    // a beat leaves on the bus after the edge CAS_LATENCY - 1 cycles later
    for (int stage = CAS_LATENCY - 1; stage > 0; stage--) begin
      read_valid[stage] = read_valid[stage - 1];
      read_data[stage] = read_data[stage - 1];
    end
    read_valid[0] = beat;
    read_data[0] = word;

    // The simulator evaluates the right side of a delayed nonblocking
    // assignment when the delay ends, so the beat is copied and driven from a fork.
    fork
      begin
        automatic logic valid = read_valid[CAS_LATENCY - 1];
        automatic logic [31:0] value = read_data[CAS_LATENCY - 1];
        #(READ_DELAY_PS);
        dq_enable = valid;
        dq_out = value;
      end
    join_none
  end

endmodule
