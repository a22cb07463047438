`timescale 1ns/1ps

module sdram_model #(
  // assumed figures of a -7 part
  parameter real T_RCD = 20.0,
  parameter real T_RP = 20.0,
  parameter real T_RAS = 42.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RC = 63.0,
  parameter real T_RFC = 70.0,
  parameter real T_WR = 15.0,
  parameter real T_RRD = 14.0,
  parameter real T_REFI = 7812.5,
  parameter real T_INIT = 100000.0,
  parameter int  T_MRD_CYCLES = 2,
  parameter int  INIT_REFRESHES = 2,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8,
  // output timing at the controller's input flop, so board and pad delays are included
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.5,
  // controller output delay to the pins
  parameter real T_IN_DELAY = 0.0,
  parameter int  ROW_BITS = 13,
  parameter bit  VERBOSE = 0
) (
  input  logic        clk,
  input  logic [12:0] a,
  input  logic [1:0]  ba,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic        dqm,
  inout  wire  [31:0] dq
);

  localparam int CAS_LATENCY = 3;

  int violations = 0;
  string last_violation = "";
  int commands = 0;
  int refreshes = 0;

  // the pins as the device sees them
  wire [12:0] a_pin;
  wire [1:0] ba_pin;
  wire ras_pin, cas_pin, we_pin, dqm_pin;
  wire [31:0] dq_pin;

  // a testbench may change these at time 0 to run another corner
  real in_delay = T_IN_DELAY;
  real access_time = T_AC;
  real output_hold = T_OH;

  assign #(in_delay) a_pin = a;
  assign #(in_delay) ba_pin = ba;
  assign #(in_delay) ras_pin = ras_n;
  assign #(in_delay) cas_pin = cas_n;
  assign #(in_delay) we_pin = we_n;
  assign #(in_delay) dqm_pin = dqm;
  assign #(in_delay) dq_pin = dq;

  task automatic violation(input string what);
    violations++;
    last_violation = what;
    $display("SDRAM VIOLATION at %0.1f ns: %s", $realtime, what);
  endtask

  // storage, rows above ROW_BITS alias so that a testbench need not hold 64 MB
  bit [31:0] memory [0:(1 << (ROW_BITS + 11)) - 1];

  function automatic bit [ROW_BITS+10:0] word_index(input logic [1:0] b, input logic [12:0] r,
                                                    input logic [8:0] c);
    return {r[ROW_BITS-1:0], b, c};
  endfunction

  // setup and hold on the control pins
  real last_edge = -1000.0;
  real last_control_change = -1000.0;
  real last_data_change = -1000.0;
  bit data_sampled = 1'b0;

  always @(a_pin or ba_pin or ras_pin or cas_pin or we_pin or dqm_pin) begin
    last_control_change = $realtime;
    if ($realtime - last_edge < T_IH && $realtime > T_IH)
      violation($sformatf("control hold, changed %0.2f ns after the clock", $realtime - last_edge));
  end

  always @(dq_pin) begin
    last_data_change = $realtime;
    if (data_sampled && $realtime - last_edge < T_IH)
      violation($sformatf("data hold, changed %0.2f ns after the clock", $realtime - last_edge));
  end

  // bank state
  bit  open [4];
  logic [12:0] open_row [4];
  real activated [4];
  real precharged [4];
  real last_write [4];
  real last_activate = -1000.0;
  real last_refresh = -1000.0;
  real power_up = 0.0;
  bit  initialized = 1'b0;
  bit  precharged_at_init = 1'b0;
  int  init_refreshes = 0;
  int  cycle = 0;
  int  mode_cycle = -100;
  bit  retention_lost = 1'b0;

  // a testbench clears this while the contents may be lost, for example
  // across a controller reset, and the next initialization sets it again
  bit  retention_expected = 1'b1;

  initial begin
    for (int b = 0; b < 4; b++) begin
      open[b] = 1'b0;
      activated[b] = -1000.0;
      precharged[b] = -1000.0;
      last_write[b] = -1000.0;
    end
  end

  // bursts
  bit writing = 1'b0, reading = 1'b0;
  logic [1:0] burst_bank;
  logic [8:0] burst_column;

  // read pipeline, one entry per edge
  bit read_beat [CAS_LATENCY];
  logic [31:0] read_word [CAS_LATENCY];
  bit dqm_previous = 1'b1;

  logic [31:0] dq_drive = 'z;
  assign dq = dq_drive;

  // a bit that the part drives and the pin does not follow is driven from both sides
  always @(dq or dq_drive) begin
    for (int i = 0; i < 32; i++)
      if ((dq_drive[i] === 1'b0 || dq_drive[i] === 1'b1) && dq[i] !== dq_drive[i])
        violation($sformatf("bus driven from both sides on dq[%0d]", i));
  end

  task automatic check_since(input real since, input real limit, input string what);
    if ($realtime - since < limit - 0.001)
      violation($sformatf("%s %0.2f ns, needs %0.2f ns", what, $realtime - since, limit));
  endtask

  task automatic close_bank(input int b);
    check_since(activated[b], T_RAS, "tRAS");
    check_since(last_write[b], T_WR, "tWR");
    open[b] = 1'b0;
    precharged[b] = $realtime;
  endtask

  always @(posedge clk) begin
    logic [2:0] command;
    bit beat;
    logic [31:0] word;

    cycle++;
    if ($realtime - last_control_change < T_IS && cycle > 1)
      violation($sformatf("control setup, changed %0.2f ns before the clock",
                          $realtime - last_control_change));
    last_edge = $realtime;
    data_sampled = 1'b0;
    command = {ras_pin, cas_pin, we_pin};

    // open rows must close in time
    for (int b = 0; b < 4; b++)
      if (open[b] && $realtime - activated[b] > T_RAS_MAX)
        begin violation($sformatf("tRAS max on bank %0d", b)); activated[b] = $realtime; end

    if (initialized && $realtime - last_refresh > T_REFI && !retention_lost && retention_expected) begin
      violation($sformatf("refresh interval %0.1f ns", $realtime - last_refresh));
      retention_lost = 1'b1;
    end

    if (command != 3'b111) begin
      commands++;
      if (!precharged_at_init && command != 3'b010)
        violation("command before the initial precharge");
      if (cycle - mode_cycle < T_MRD_CYCLES)
        violation("tMRD");
      if (command != 3'b111 && command != 3'b110 && command != 3'b101 && command != 3'b100)
        check_since(last_refresh, T_RFC, "tRFC");
    end

    beat = 1'b0;
    word = 'x;

    case (command)
      3'b011: begin // activate
        if (!initialized)
          violation("activate before initialization");
        if (open[ba_pin])
          violation($sformatf("activate on open bank %0d", ba_pin));
        check_since(activated[ba_pin], T_RC, "tRC");
        check_since(precharged[ba_pin], T_RP, "tRP");
        check_since(last_activate, T_RRD, "tRRD");
        open[ba_pin] = 1'b1;
        open_row[ba_pin] = a_pin;
        activated[ba_pin] = $realtime;
        last_activate = $realtime;
      end

      3'b100, 3'b101: begin // write, read
        if (!open[ba_pin])
          violation($sformatf("column access to closed bank %0d", ba_pin));
        check_since(activated[ba_pin], T_RCD, "tRCD");
        if (a_pin[10])
          violation("auto precharge is not used");
        writing = command == 3'b100;
        reading = command == 3'b101;
        burst_bank = ba_pin;
        burst_column = a_pin[8:0];
        if (writing && read_beat[0] | read_beat[1])
          violation("write while read data is on the bus");
      end

      3'b110: begin // burst terminate
        writing = 1'b0;
        reading = 1'b0;
      end

      3'b010: begin // precharge
        if (a_pin[10]) begin
          for (int b = 0; b < 4; b++)
            if (open[b])
              close_bank(b);
            else
              precharged[b] = $realtime;
          if (!precharged_at_init) begin
            check_since(power_up, T_INIT, "power-up wait");
            precharged_at_init = 1'b1;
          end
        end else if (open[ba_pin]) begin
          close_bank(ba_pin);
        end
        if (burst_bank == ba_pin || a_pin[10]) begin
          writing = 1'b0;
          reading = 1'b0;
        end
      end

      3'b001: begin // auto refresh
        for (int b = 0; b < 4; b++) begin
          if (open[b])
            violation($sformatf("refresh with bank %0d open", b));
          check_since(precharged[b], T_RP, "tRP before refresh");
        end
        if (initialized && $realtime - last_refresh > T_REFI && !retention_lost && retention_expected)
          violation($sformatf("refresh interval %0.1f ns", $realtime - last_refresh));
        last_refresh = $realtime;
        refreshes++;
        if (!initialized)
          init_refreshes++;
      end

      3'b000: begin // load mode register
        for (int b = 0; b < 4; b++)
          if (open[b])
            violation("mode register load with a bank open");
        if (a_pin != 13'b000_0_00_011_0_111)
          violation($sformatf("mode 0x%04x is not cas latency 3 with full-page bursts", a_pin));
        if (init_refreshes < INIT_REFRESHES && !initialized)
          violation("mode register load before the initial refreshes");
        // a new initialization starts the retention check again, and the
        // contents count as lost whatever the array still holds
        retention_lost = 1'b0;
        retention_expected = 1'b1;
        initialized = 1'b1;
        mode_cycle = cycle;
        init_refreshes = 0;
      end

      default: ;
    endcase

    // data beats, the command edge included
    if (writing) begin
      if (!dqm_pin) begin
        if ($realtime - last_data_change < T_IS)
          violation($sformatf("data setup, changed %0.2f ns before the clock",
                              $realtime - last_data_change));
        if ($isunknown(dq_pin))
          violation("unknown write data");
        memory[word_index(burst_bank, open_row[burst_bank], burst_column)] = dq_pin;
        last_write[burst_bank] = $realtime;
        data_sampled = 1'b1;
      end
      burst_column = burst_column + 1'b1;
    end else if (reading) begin
      beat = 1'b1;
      word = memory[word_index(burst_bank, open_row[burst_bank], burst_column)];
      burst_column = burst_column + 1'b1;
    end

    // read data: old data held for tOH, new data valid after tAC
    if (read_beat[CAS_LATENCY-2] && !dqm_previous) begin
      dq_drive <= #(output_hold) 'x;
      dq_drive <= #(access_time) read_word[CAS_LATENCY-2];
    end else if (read_beat[CAS_LATENCY-1]) begin
      dq_drive <= #(output_hold) 'x;
      dq_drive <= #(access_time) 'z;
    end
    for (int i = CAS_LATENCY - 1; i > 0; i--) begin
      read_beat[i] = read_beat[i-1];
      read_word[i] = read_word[i-1];
    end
    read_beat[0] = beat;
    read_word[0] = word;
    dqm_previous = dqm_pin;

    if (VERBOSE && command != 3'b111)
      $display("sdram %0t cmd %b ba %0d a %h", $realtime, command, ba_pin, a_pin);
  end

endmodule
