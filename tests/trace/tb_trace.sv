`timescale 1ns/1ps

module tb_trace;

  parameter int RING_LOG2 = 24;
  parameter int INIT_CYCLES = 25000;

  localparam int MAX_RECORDS = 1 << 17;
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_DROPPED = 8'h01;
  localparam logic [7:0] REG_DROP_FIRST = 8'h02;
  localparam logic [7:0] REG_RECORDS = 8'h04;
  localparam logic [7:0] REG_END_POINTER = 8'h05;
  localparam logic [7:0] REG_WRAP_COUNT = 8'h06;
  localparam logic [7:0] REG_TRACE_WORDS = 8'h07;
  localparam logic [7:0] REG_READ_POSITION = 8'h08;
  localparam logic [7:0] REG_RING_WORDS = 8'h09;
  localparam logic [7:0] REG_HIGH_WATER = 8'h0A;

  // clocks and the pad and board delays in ns, nominal unless a run names a corner
  real core_period = 18.518;
  real sdram_period = 8.0;
  real phase = 4.8;
  real clock_out = 4.25;
  real data_out = 4.25;
  real data_in = 1.3;
  real board = 0.5;

  initial begin
    void'($value$plusargs("clock_out=%f", clock_out));
    void'($value$plusargs("data_out=%f", data_out));
    void'($value$plusargs("data_in=%f", data_in));
    void'($value$plusargs("phase=%f", phase));
    memory.in_delay = data_out + board;
    memory.access_time = 5.4 + board + data_in;
    memory.output_hold = 2.5 + board + data_in;
  end

  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic sdram_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sdram_rst_n = 1'b0;

  always #(core_period / 2.0) clk_core = !clk_core;
  always #(sdram_period / 2.0) clk_sdram = !clk_sdram;
  always @(clk_sdram) sdram_clk <= #(phase + clock_out + board) clk_sdram;

  logic trc0_valid = 1'b0, trc1_valid = 1'b0;
  logic [63:0] trc0_data = '0, trc1_data = '0;
  logic readback_start = 1'b0;
  logic [15:0] readback_words = '0;
  logic readback_valid, readback_ready = 1'b0, readback_last, present;
  logic [31:0] readback_data;
  logic rb_valid = 1'b0, rb_write = 1'b0, rb_ack;
  logic [7:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0, rb_rdata;

  logic [12:0] sdram_a;
  logic [1:0] sdram_ba;
  logic sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
  wire [31:0] sdram_dq;

  rdoq_trace #(.RING_LOG2(RING_LOG2), .INIT_CYCLES(INIT_CYCLES)) dut (.*);

  sdram_model #(
    .T_INIT(INIT_CYCLES * 8.0 - 100.0),
    .ROW_BITS(8)
  ) memory (
    .clk(sdram_clk), .a(sdram_a), .ba(sdram_ba), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // results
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

  // register bus
  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    @(posedge clk_core) #1;
    rb_valid = 1'b1; rb_write = 1'b1; rb_addr = address; rb_wdata = value;
    do @(posedge clk_core); while (!rb_ack);
    #1 rb_valid = 1'b0; rb_write = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    @(posedge clk_core) #1;
    rb_valid = 1'b1; rb_write = 1'b0; rb_addr = address;
    do @(posedge clk_core); while (!rb_ack);
    value = rb_rdata;
    #1 rb_valid = 1'b0;
  endtask

  // records offered while capturing, in fifo order
  logic [63:0] offered [MAX_RECORDS];
  int offered_count = 0;
  int presented = 0;
  bit recording = 1'b0;
  int seed = 1;
  int sequence_number = 0;

  function automatic logic [63:0] make_record(input int engine);
    logic [63:0] value;
    sequence_number++;
    value = {$random(seed), $random(seed)};
    value[63:48] = 16'(sequence_number >> 4);
    value[47:42] = 6'(sequence_number);
    value[41] = 1'(engine);
    return value;
  endfunction

  // drive both engines for a number of cycles, each with the given chance per
  // cycle in percent, with both at full rate during bursts
  task automatic drive(input int cycles, input int percent, input int burst_every, input int burst_length);
    for (int c = 0; c < cycles; c++) begin
      bit in_burst;
      @(posedge clk_core) #1;
      in_burst = burst_every != 0 && (c % burst_every) < burst_length;
      trc0_valid = in_burst || ($urandom(seed) % 100) < percent;
      trc1_valid = in_burst || ($urandom(seed) % 100) < percent;
      trc0_data = trc0_valid ? make_record(0) : '0;
      trc1_data = trc1_valid ? make_record(1) : '0;
      presented += int'(trc0_valid) + int'(trc1_valid);
      if (recording) begin
        if (trc0_valid) offered[offered_count++ % MAX_RECORDS] = trc0_data;
        if (trc1_valid) offered[offered_count++ % MAX_RECORDS] = trc1_data;
      end
    end
    @(posedge clk_core) #1;
    trc0_valid = 1'b0;
    trc1_valid = 1'b0;
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit, output bit ok);
    logic [31:0] status;
    ok = 1'b0;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  // readback handshake
  // The host side counts a start as taken when present was high in the cycle
  // before it and it sent no start in that cycle. The unit must take exactly
  // those starts. +eager_start drives starts in the cycle that present is
  // seen, as a host that breaks the rule would, and must fail.
  bit eager = $test$plusargs("eager_start");
  logic present_before = 1'b0, start_before = 1'b0;
  int starts = 0, taken = 0, disagreements = 0;

  always @(posedge clk_core) begin
    bit counted;
    counted = readback_words != 0 && (eager ? present : present_before && !start_before);
    if (readback_start) begin
      starts++;
      taken += int'(dut.capture.take);
      if (counted != dut.capture.take) begin
        disagreements++;
        if (disagreements <= 3)
          $display("  start at %0t: the host counts it %0staken, the unit %0s", $realtime, counted ? "" : "not ",
                   dut.capture.take ? "took it" : "refused it");
      end
    end
    present_before <= present;
    start_before <= readback_start;
  end

  // readback of words into a buffer, with the host taking words at random
  logic [31:0] words [2 * MAX_RECORDS];
  int words_count;

  task automatic wait_present(output bit ok);
    int timeout = 0;
    do begin
      @(posedge clk_core) #1;
      timeout++;
    end while (!present && timeout < 1000);
    ok = present;
  endtask

  // a start that follows the present seen in the cycle before
  task automatic request(input int count);
    if (!eager)
      @(posedge clk_core) #1;
    readback_start = 1'b1;
    readback_words = 16'(count);
    @(posedge clk_core) #1;
    readback_start = 1'b0;
  endtask

  task automatic receive_words(input int chunk, inout bit ok);
    int timeout = 0, idle = 0;
    while (chunk > 0 && timeout < 200000 && idle < 5000) begin
      readback_ready = ($urandom(seed) % 8) != 0;
      @(posedge clk_core);
      idle++;
      if (readback_valid && readback_ready) begin
        words[words_count++] = readback_data;
        chunk--;
        idle = 0;
        if ((chunk == 0) != readback_last)
          ok = 1'b0;
      end
      timeout++;
      #1;
    end
    readback_ready = 1'b0;
    if (chunk != 0)
      ok = 1'b0;
  endtask

  task automatic read_words(input int count, output bit ok);
    ok = 1'b1;
    words_count = 0;
    while (count > 0) begin
      int chunk;
      bit seen;
      chunk = count > 65535 ? 65535 : count;
      wait_present(seen);
      if (!seen) begin
        ok = 1'b0;
        return;
      end
      request(chunk);
      receive_words(chunk, ok);
      if (!ok)
        return;
      count -= chunk;
    end
  endtask

  function automatic int compare(input int first_record, input int records, input int word_offset);
    int errors = 0;
    for (int r = 0; r < records; r++) begin
      logic [63:0] got, want;
      got = {words[word_offset + 2 * r + 1], words[word_offset + 2 * r]};
      want = offered[(first_record + r) % MAX_RECORDS];
      if (got !== want) begin
        if (errors < 5)
          $display("  record %0d: got %h, want %h", first_record + r, got, want);
        errors++;
      end
    end
    return errors;
  endfunction

  task automatic start_capture();
    reg_write(REG_STATUS, 32'h1);
    recording = 1'b1;
  endtask

  task automatic stop_capture(output bit ok);
    @(posedge clk_core) #1;
    recording = 1'b0;
    reg_write(REG_STATUS, 32'h2);
    wait_status(1, 1'b1, 200, ok);
  endtask

  task automatic reset_both(input real hold);
    core_rst_n = 1'b0;
    sdram_rst_n = 1'b0;
    #(hold);
    core_rst_n = 1'b1;
    sdram_rst_n = 1'b1;
  endtask

  // power-up state of the record fifo pointers, which have no reset: each
  // bank starts with its own write and read pointers, drawn from the seed
  logic [10:0] bank0_write, bank1_write, bank0_read, bank1_read;

  task power_up_pointers();
    int state;
    state = seed;
    bank0_write = 11'($random(state));
    bank1_write = 11'($random(state));
    bank0_read = 11'($random(state));
    bank1_read = 11'($random(state));
    bank0_read = bank0_read ^ (bank0_read >> 1);
    bank1_read = bank1_read ^ (bank1_read >> 1);
    force dut.records.g_bank[0].u_bank.wptr = bank0_write;
    force dut.records.g_bank[1].u_bank.wptr = bank1_write;
    force dut.records.g_bank[0].u_bank.rptr_gray = bank0_read;
    force dut.records.g_bank[1].u_bank.rptr_gray = bank1_read;
    #1;
    release dut.records.g_bank[0].u_bank.wptr;
    release dut.records.g_bank[1].u_bank.wptr;
    release dut.records.g_bank[0].u_bank.rptr_gray;
    release dut.records.g_bank[1].u_bank.rptr_gray;
  endtask

  // board reset of 2 us from that state, both clocks running, then no capture
  task automatic test_power_up();
    logic [31:0] high_water;
    bit ok;

    wait_ready(ok);
    reg_read(REG_HIGH_WATER, high_water);
    check(ok && high_water == 0, $sformatf("power-up: HIGH_WATER %0d after the first reset", high_water));
  endtask

  task automatic wait_ready(output bit ok);
    wait_status(5, 1'b1, 40000, ok);
  endtask

  // capture at the 1080p60 rate with bursts, stop, read back every record
  task automatic test_rate();
    logic [31:0] value, records, dropped, high_water;
    real started, elapsed, rate, offered_rate;
    int refreshes, errors;
    bit ok;

    wait_ready(ok);
    check(ok, "rate: sdram ready after initialization");
    offered_count = 0;
    presented = 0;
    refreshes = memory.refreshes;
    start_capture();
    started = $realtime;
    // 18% per engine plus a 500-cycle burst of both engines every 10,000 cycles
    drive(60000, 18, 10000, 500);
    elapsed = $realtime - started;
    offered_rate = offered_count / elapsed * 1000.0;
    stop_capture(ok);
    check(ok, "rate: ring frozen after stop");
    reg_read(REG_RECORDS, records);
    reg_read(REG_DROPPED, dropped);
    reg_read(REG_HIGH_WATER, high_water);
    rate = records / elapsed * 1000.0;
    $display("  offered %0d records in %0.1f us, %0.2f M records/s (%0.3f Gb/s), written %0d, dropped %0d",
             offered_count, elapsed / 1000.0, offered_rate, offered_rate * 64.0 / 1000.0, records, dropped);
    $display("  record fifo high water %0d of 2048, %0d refreshes during the capture",
             high_water, memory.refreshes - refreshes);
    check(offered_rate >= 23.3, "rate: offered load at least 23.3 M records/s");
    check(dropped == 0 && records == offered_count, "rate: every record written, none dropped");
    check(memory.refreshes - refreshes >= int'(elapsed / 7812.5), "rate: refresh kept pace");

    started = $realtime;
    read_words(2 * offered_count, ok);
    elapsed = $realtime - started;
    rate = 2 * offered_count / elapsed * 1000.0;
    $display("  read back %0d words in %0.1f us, %0.2f M words/s (%0.3f Gb/s) with the host ready 7 cycles in 8",
             2 * offered_count, elapsed / 1000.0, rate, rate * 32.0 / 1000.0);
    check(ok, "rate: readback of the whole trace");
    check(rate * 32.0 / 1000.0 >= 1.3, "rate: readback at least 1.3 Gb/s");
    errors = compare(0, offered_count, 0);
    check(errors == 0, $sformatf("rate: %0d records compared, %0d mismatches", offered_count, errors));
  endtask

  // both engines at full rate until the fifo overflows, to measure the drain rate
  task automatic test_saturation();
    logic [31:0] records_before, records_after, dropped, first;
    real started, elapsed, rate;
    bit ok;

    offered_count = 0;
    start_capture();
    drive(2000, 0, 0, 0);
    reg_read(REG_RECORDS, records_before);
    started = $realtime;
    drive(20000, 100, 0, 0);
    reg_read(REG_RECORDS, records_after);
    elapsed = $realtime - started;
    rate = (records_after - records_before) / elapsed * 1000.0;
    stop_capture(ok);
    reg_read(REG_DROPPED, dropped);
    reg_read(REG_DROP_FIRST, first);
    $display("  drained %0.2f M records/s (%0.3f Gb/s) with refresh, %0d dropped, first dropped tag %04h group %0d",
             rate, rate * 64.0 / 1000.0, dropped, first[31:16], first[15:10]);
    check(rate * 64.0 / 1000.0 >= 2.8, "saturation: drain above 2.8 Gb/s");
    check(dropped != 0 && first[0], "saturation: overflow counted as dropped with the first lost tag");
    reg_write(REG_STATUS, 32'hC);
  endtask

  // small ring: wrap twice, refuse a readback while capturing, read back the newest ring
  task automatic test_wrap();
    logic [31:0] status, wraps, trace_words, end_pointer, ring_words, records, value;
    logic [31:0] bad_sizes [4] = '{32'd0, 32'd256, 32'd1536, 32'd1 << (RING_LOG2 + 1)};
    int ring_records, errors, first;
    bit ok;

    wait_ready(ok);
    reg_read(REG_RING_WORDS, ring_words);
    check(ring_words == 32'd1 << RING_LOG2, "wrap: ring size register");
    ring_records = ring_words / 2;
    offered_count = 0;
    start_capture();
    drive(4000, 40, 0, 0);

    // a readback request while capture runs
    @(posedge clk_core) #1;
    check(!present, "wrap: no trace present while capturing");
    readback_start = 1'b1;
    readback_words = 16'd16;
    @(posedge clk_core) #1;
    readback_start = 1'b0;
    repeat (200) begin
      @(posedge clk_core);
      if (readback_valid) begin
        check(1'b0, "wrap: refused readback sent a word");
        break;
      end
    end
    reg_read(REG_STATUS, status);
    check(status[3] && status[0], "wrap: readback during capture refused with the status bit");
    reg_write(REG_STATUS, 32'h4);

    drive(2 * ring_records, 40, 0, 0);
    stop_capture(ok);
    check(ok, "wrap: frozen");
    reg_read(REG_WRAP_COUNT, wraps);
    reg_read(REG_TRACE_WORDS, trace_words);
    reg_read(REG_END_POINTER, end_pointer);
    reg_read(REG_STATUS, status);
    $display("  %0d records into a ring of %0d, %0d wraps, end pointer %0d", offered_count, ring_records,
             wraps, end_pointer);
    check(wraps == offered_count / ring_records && status[2], "wrap: wrap count and wrapped bit");
    check(trace_words == ring_words, "wrap: trace fills the ring");
    check(end_pointer == (2 * offered_count) % ring_words, "wrap: end pointer");

    read_words(ring_words, ok);
    check(ok, "wrap: readback of the ring");
    first = offered_count - ring_records;
    errors = compare(first, ring_records, 0);
    check(errors == 0, $sformatf("wrap: newest %0d records compared, %0d mismatches", ring_records, errors));

    // seek into the middle and read across the end of the trace
    reg_write(REG_READ_POSITION, ring_words - 64);
    read_words(96, ok);
    check(ok, "wrap: readback after a seek");
    errors = compare(offered_count - 32, 32, 0);
    for (int i = 64; i < 96; i++)
      if (words[i] !== 32'h0)
        errors++;
    check(errors == 0, "wrap: seek reads the newest records, then zeros past the end");

    // a seek, then a start, written in the cycle that the host sees present;
    // each request must still be taken, after the seek and before the start
    reg_write(REG_READ_POSITION, 0);
    race_request(REG_READ_POSITION, 32'd16, 32, ok);
    errors = compare(first + 8, 16, 0);
    check(ok && errors == 0, "wrap: readback taken as a seek is written, reads from the new position");
    race_request(REG_STATUS, 32'h1, 32, ok);
    errors = compare(first + 24, 16, 0);
    check(ok && errors == 0, "wrap: readback taken as a start is written, reads the frozen ring");
    reg_read(REG_STATUS, status);
    check(status[0] && !status[3], "wrap: the start is taken too, nothing refused");
    recording = 1'b1;
    offered_count = 0;
    drive(200, 40, 0, 0);
    stop_capture(ok);
    reg_read(REG_RECORDS, records);
    read_words(2 * offered_count, ok);
    errors = compare(0, offered_count, 0);
    check(ok && records == offered_count && errors == 0,
          $sformatf("wrap: capture after the start, %0d records read back, %0d mismatches", records, errors));

    // a quarter ring set through RING_WORDS, after writes that are not a size and are ignored
    foreach (bad_sizes[i]) begin
      reg_write(REG_RING_WORDS, bad_sizes[i]);
      reg_read(REG_RING_WORDS, value);
      check(value == ring_words, $sformatf("wrap: ring size %0d ignored", bad_sizes[i]));
    end
    reg_write(REG_RING_WORDS, ring_words / 4);
    reg_read(REG_RING_WORDS, value);
    check(value == ring_words / 4, "wrap: ring size written");
    start_capture();
    offered_count = 0;
    drive(3 * ring_records / 4, 40, 0, 0);
    stop_capture(ok);
    reg_read(REG_WRAP_COUNT, wraps);
    reg_read(REG_TRACE_WORDS, trace_words);
    reg_read(REG_END_POINTER, end_pointer);
    check(ok && wraps == offered_count / (ring_records / 4) && trace_words == ring_words / 4 &&
          end_pointer == (2 * offered_count) % (ring_words / 4), "wrap: quarter ring wraps at its own size");
    read_words(ring_words / 4, ok);
    errors = compare(offered_count - ring_records / 4, ring_records / 4, 0);
    check(ok && errors == 0, $sformatf("wrap: quarter ring holds the newest %0d records, %0d mismatches",
                                       ring_records / 4, errors));
    reg_write(REG_RING_WORDS, ring_words);
  endtask

  // a register write in the cycle that present is seen, and the start after it
  task automatic race_request(input logic [7:0] address, input logic [31:0] value, input int count,
                              output bit ok);
    ok = 1'b1;
    words_count = 0;
    wait_present(ok);
    rb_valid = 1'b1; rb_write = 1'b1; rb_addr = address; rb_wdata = value;
    @(posedge clk_core) #1;
    rb_valid = 1'b0; rb_write = 1'b0;
    readback_start = 1'b1;
    readback_words = 16'(count);
    @(posedge clk_core) #1;
    readback_start = 1'b0;
    receive_words(count, ok);
  endtask

  // sdram reset alone in mid-capture, with accesses in the first cycle after it
  task automatic test_sdram_reset();
    logic [31:0] status, dropped, records, value;
    int presented_before, during, errors;
    bit ok, refused_words;

    wait_ready(ok);
    offered_count = 0;
    start_capture();
    drive(3000, 30, 0, 0);
    reg_write(REG_STATUS, 32'h8);

    // reset for 2 us while both engines keep sending
    memory.retention_expected = 1'b0;
    presented_before = presented;
    fork
      begin
        @(posedge clk_sdram) #1 sdram_rst_n = 1'b0;
        #2000;
        @(posedge clk_sdram) #1 sdram_rst_n = 1'b1;
      end
      drive(120, 100, 0, 0);
    join
    during = presented - presented_before;

    // first core cycle after the release: register read, readback request, records
    @(posedge clk_core) #1;
    rb_valid = 1'b1; rb_write = 1'b0; rb_addr = REG_STATUS;
    readback_start = 1'b1;
    readback_words = 16'd8;
    trc0_valid = 1'b1;
    trc0_data = make_record(0);
    @(posedge clk_core) #1;
    readback_start = 1'b0;
    trc0_valid = 1'b0;
    while (!rb_ack) @(posedge clk_core);
    status = rb_rdata;
    #1 rb_valid = 1'b0;
    refused_words = 1'b0;
    repeat (100) begin
      @(posedge clk_core);
      if (readback_valid) refused_words = 1'b1;
    end
    check(status[4] && !status[0] && !status[1], "sdram reset: ring lost, capture stopped");
    check(!refused_words, "sdram reset: readback right after the reset sends nothing");
    reg_read(REG_STATUS, status);
    check(status[3] && !status[8], "sdram reset: readback refused, no trace present");
    reg_read(REG_DROPPED, dropped);
    $display("  %0d records presented during the reset, %0d counted as dropped", during, dropped);
    check(dropped > 0 && dropped <= during, "sdram reset: records during the reset counted as dropped");

    // the mark was cleared just before the reset, and while the fifo is closed
    // its pointers are cleared one side at a time, which is no fill
    reg_read(REG_HIGH_WATER, value);
    check(value <= 16, $sformatf("sdram reset: HIGH_WATER %0d after the reset", value));

    // the unit comes back and captures again
    reg_write(REG_STATUS, 32'hC);
    wait_ready(ok);
    check(ok, "sdram reset: controller initialized again");
    offered_count = 0;
    start_capture();
    drive(3000, 30, 0, 0);
    stop_capture(ok);
    reg_read(REG_RECORDS, records);
    reg_read(REG_STATUS, status);
    check(ok && records == offered_count && !status[4], "sdram reset: new capture after the reset");
    read_words(2 * offered_count, ok);
    errors = compare(0, offered_count, 0);
    check(ok && errors == 0, $sformatf("sdram reset: %0d records read back, %0d mismatches", offered_count, errors));
  endtask

  // core reset alone in mid-capture: the ring freezes and stays readable
  task automatic test_core_reset();
    logic [31:0] status, records, high_water;
    int errors;
    bit ok;

    wait_ready(ok);
    offered_count = 0;
    start_capture();
    drive(3000, 30, 0, 0);
    recording = 1'b0;
    @(posedge clk_core) #1 core_rst_n = 1'b0;
    #1000;
    @(posedge clk_core) #1 core_rst_n = 1'b1;

    // first core cycle after the release: a register read and a readback request
    @(posedge clk_core) #1;
    rb_valid = 1'b1; rb_write = 1'b0; rb_addr = REG_STATUS;
    readback_start = 1'b1;
    readback_words = 16'd8;
    @(posedge clk_core) #1;
    readback_start = 1'b0;
    while (!rb_ack) @(posedge clk_core);
    status = rb_rdata;
    #1 rb_valid = 1'b0;
    check(!status[0] && !status[8], "core reset: nothing captured or present in the first cycle");

    wait_status(8, 1'b1, 200, ok);
    check(ok, "core reset: the frozen ring is present again");
    reg_read(REG_HIGH_WATER, high_water);
    check(high_water == 0, $sformatf("core reset: HIGH_WATER %0d after the reset", high_water));
    reg_read(REG_RECORDS, records);
    $display("  %0d records offered before the reset, %0d in the ring", offered_count, records);
    check(records > 0 && records <= offered_count, "core reset: ring holds a prefix of the capture");
    read_words(2 * records, ok);
    errors = compare(0, records, 0);
    check(ok && errors == 0, $sformatf("core reset: %0d records read back, %0d mismatches", records, errors));
  endtask

  // sdram reset alone in mid-readback, after 200 words and with 16 words to
  // go: the rest is padded, and the next readback after a new capture is whole
  task automatic test_reset_in_readback(input bit near_end);
    logic [31:0] status, records;
    int errors, pads, cut_at;
    string what;
    bit ok;

    what = near_end ? "reset near the end of a readback" : "reset in readback";
    wait_ready(ok);
    offered_count = 0;
    start_capture();
    drive(2000, 30, 0, 0);
    stop_capture(ok);
    reg_read(REG_RECORDS, records);
    cut_at = near_end ? 2 * records - 16 : 200;
    words_count = 0;
    wait_present(ok);
    request(2 * records);
    memory.retention_expected = 1'b0;
    fork
      receive_words(2 * records, ok);
      begin
        wait (words_count >= cut_at);
        @(posedge clk_sdram) #1 sdram_rst_n = 1'b0;
        #2000;
        @(posedge clk_sdram) #1 sdram_rst_n = 1'b1;
      end
    join
    pads = 0;
    for (int i = cut_at; i < words_count; i++)
      pads += int'(words[i] === 32'hFFFF_FFFF);
    errors = compare(0, 100, 0);
    reg_read(REG_STATUS, status);
    $display("  %0d words asked, %0d received, %0d padded", 2 * records, words_count, pads);
    check(ok && errors == 0 && pads > 0 && status[7], {what, ": every word sent, the rest padded, cut bit"});

    reg_write(REG_STATUS, 32'h4);
    wait_ready(ok);
    offered_count = 0;
    start_capture();
    drive(2000, 30, 0, 0);
    stop_capture(ok);
    read_words(2 * offered_count, ok);
    errors = compare(0, offered_count, 0);
    reg_read(REG_STATUS, status);
    check(ok && errors == 0 && !status[7],
          $sformatf("%s: next readback whole, %0d records, %0d mismatches", what, offered_count, errors));
  endtask

  initial begin
    string last;

    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("reset")) begin
      power_up_pointers();
      reset_both(2000.0);
    end else begin
      reset_both(100.0);
    end

    if ($test$plusargs("rate")) begin
      test_rate();
      test_saturation();
    end else if ($test$plusargs("wrap")) begin
      test_wrap();
    end else if ($test$plusargs("reset")) begin
      test_power_up();
      test_sdram_reset();
      test_core_reset();
      test_reset_in_readback(1'b0);
      test_reset_in_readback(1'b1);
    end else begin
      check(1'b0, "test named on the command line");
    end

    $display("  %0d readback starts, %0d taken", starts, taken);
    check(starts != 0 && disagreements == 0,
          $sformatf("handshake: host and unit agree on all %0d starts", starts));
    $display("  corner: phase %0.2f, clock out %0.2f, data out %0.2f, data in %0.2f ns", phase, clock_out,
             data_out, data_in);
    last = "";
    if (memory.violations != 0)
      last = {", last: ", memory.last_violation};
    check(memory.violations == 0, $sformatf("sdram model: %0d commands, %0d refreshes, %0d timing violations%s",
                                            memory.commands, memory.refreshes, memory.violations, last));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
