`timescale 1ns/1ps
module tb_host;

  logic clk_usb = 0, clk_core = 0;
  logic usb_rst_n = 0, core_rst_n = 0;
  // clk_usb stops as while the usb pll is not locked
  bit usb_clock_on = 0;

  always #5 clk_usb = usb_clock_on ? ~clk_usb : 1'b0;
  always #9.259 clk_core = ~clk_core;

  // ft601 model
  wire [31:0] usb_data;
  wire [3:0] usb_be;
  logic usb_txe_n = 0, usb_rxf_n = 0;
  logic usb_wr_n, usb_rd_n, usb_oe_n;
  logic [31:0] to_device [$];
  logic [31:0] from_device [$];
  logic [31:0] bus_out;
  int blocked = 0;
  int seed = 1;
  int refused = 0, refused_in_burst = 0, long_blocks = 0;
  int reset_reads = 0, reset_writes = 0;
  // a transfer counts as in reset once the reset has been asserted for 1 ns,
  // so an edge in the step that asserts it is not counted
  bit reset_held = 1;
  always @(usb_rst_n) reset_held <= #1 !usb_rst_n;
  bit took_last = 0;
  // +single_edge_full breaks the assumption that a full fifo stays full for two edges
  bit single_edge_full = $test$plusargs("single_edge_full");

  assign usb_data = !usb_oe_n ? bus_out : 'z;
  assign usb_be = !usb_oe_n ? 4'hF : 'z;

  always @(posedge clk_usb) begin
    logic take_read, take_write;
    take_read = !usb_rd_n && !usb_rxf_n && !usb_oe_n;
    take_write = !usb_wr_n && !usb_txe_n;
    if (take_write)
      from_device.push_back(usb_data);
    if (!usb_rst_n && reset_held) begin
      reset_reads += int'(take_read);
      reset_writes += int'(take_write);
    end
    if (!usb_wr_n && usb_txe_n) begin
      refused++;
      refused_in_burst += took_last;
    end
    took_last = take_write;
    if (take_read)
      void'(to_device.pop_front());
    // the fifo stays full for two to five edges at a time, and one time in
    // four for 8 to 63 edges, as while the host is slow to read
    if (blocked > 0) begin
      blocked--;
    end else if ($urandom(seed) % 16 == 0) begin
      if (single_edge_full)
        blocked = 1;
      else if ($urandom % 4 == 0) begin
        blocked = 8 + $urandom % 56;
        long_blocks++;
      end else
        blocked = 2 + $urandom % 4;
    end
    seed++;
    #1;
    usb_rxf_n <= to_device.size() == 0;
    bus_out <= to_device.size() != 0 ? to_device[0] : 32'hDEAD_BEEF;
    usb_txe_n <= blocked > 0;
  end

  // register target
  logic bus_valid, bus_write, bus_ack = 0;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata = 0;
  logic [31:0] registers [logic [15:0]];
  logic [1:0] inject_select = 2'b00;
  int wait_cycles = 0;

  always @(posedge clk_core) begin
    bus_ack <= 0;
    if (bus_valid && !bus_ack) begin
      if (wait_cycles < 3) begin
        wait_cycles <= wait_cycles + 1;
      end else begin
        wait_cycles <= 0;
        bus_ack <= 1;
        if (bus_write)
          registers[bus_addr] = bus_wdata;
        if (bus_write && bus_addr == 16'h0002)
          inject_select <= bus_wdata[1:0];
        bus_rdata <= registers.exists(bus_addr) ? registers[bus_addr] : 32'hBAD0_ADD5;
      end
    end
  end

  // tile sinks, ready only while the host is selected as in the top level
  logic [1:0] inject0_valid, inject1_valid;
  logic [143:0] inject0_data, inject1_data;
  logic inject0_ready, inject1_ready;
  logic [71:0] sunk [2][$];
  bit hold_inject = 0;

  always @(posedge clk_core) begin
    inject0_ready <= !hold_inject && $urandom % 3 != 0 && inject_select[0];
    inject1_ready <= inject_select[1];
    if (inject0_valid[0] && inject0_ready)
      sunk[0].push_back(inject0_data[71:0]);
    if (inject1_valid[0] && inject1_ready)
      sunk[1].push_back(inject1_data[71:0]);
  end

  logic rb_ack, readback_start, readback_ready;
  logic [31:0] rb_rdata;
  logic [15:0] readback_words;

  // trace unit model
  // present leaves a register, and a start is judged against the present of
  // the cycle before, as in the trace unit. +late_judge judges it against the
  // present of its own cycle, which breaks the rule, and must fail.
  bit late_judge = $test$plusargs("late_judge");
  bit trace_offer = 0;
  logic trace_present = 0, present_seen = 0, trace_busy = 0;
  logic readback_valid = 0, readback_last = 0;
  logic [31:0] readback_data = 0;
  int trace_taken [$];
  int to_load = 0, loaded = 0, refused_starts = 0, late_takes = 0;
  // present returns present_delay cycles after a readback ends, as the trace unit's does
  int present_delay = 0, idle_cycles = 0;

  always @(posedge clk_core) begin
    bit take, load;
    take = readback_start && readback_words != 0 && (late_judge ? trace_present : present_seen);
    load = to_load != 0 && (!readback_valid || readback_ready) && $urandom % 4 != 0;
    if (readback_start && !take)
      refused_starts++;
    if (load) begin
      readback_valid <= 1;
      readback_data <= 32'h7000_0000 + loaded;
      readback_last <= to_load == 1;
      loaded++;
      to_load--;
    end else if (readback_ready) begin
      readback_valid <= 0;
    end
    if (readback_valid && readback_ready && readback_last)
      trace_busy = 0;
    if (take) begin
      trace_taken.push_back(readback_words);
      to_load = readback_words;
      trace_busy = 1;
      late_takes += !trace_present;
    end
    present_seen <= trace_present && !take;
    trace_present <= trace_offer && !trace_busy && idle_cycles >= present_delay;
    idle_cycles = trace_busy ? 0 : idle_cycles + 1;
  end

  // a write to the trace registers that reaches the bus while a cut readback is still dropped
  int early_trace_writes = 0, trace_writes = 0, cut_words = 0;

  always @(posedge clk_core)
    if (bus_valid && !bus_ack && bus_write && bus_addr[15:8] == 8'h04 && wait_cycles == 0) begin
      trace_writes++;
      early_trace_writes += trace_busy;
    end

  rdoq_host dut (
    .clk_usb, .usb_rst_n, .usb_arst_n(usb_rst_n), .clk_core, .core_rst_n,
    .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
    .inject_select,
    .inject0_valid, .inject0_ready, .inject0_data,
    .inject1_valid, .inject1_ready, .inject1_data,
    .trace_present, .readback_start, .readback_words,
    .readback_valid, .readback_ready, .readback_data, .readback_last,
    .rb_valid(1'b0), .rb_write(1'b0), .rb_addr(8'h0), .rb_wdata(32'h0), .rb_ack, .rb_rdata
  );

  int errors = 0;

  // strobes and data drivers while the usb domain is in reset, from 1 ns after
  // it is asserted, with or without clk_usb
  int strobe_errors = 0;

  // a pin of a group is driven while its release flop is low
  wire [3:0] pins_driven = {~&dut.usb.near.be_released, ~&dut.usb.near.pin_released, ~&dut.usb.left.pin_released,
                            ~&dut.usb.right.pin_released};

  always begin
    wait (!usb_rst_n);
    #1;
    while (!usb_rst_n) begin
      if (!usb_wr_n || !usb_rd_n || !usb_oe_n || |pins_driven) begin
        if (strobe_errors < 3)
          $display("FAIL usb strobes in reset at %0t: wr_n %b rd_n %b oe_n %b, driven (be, near, left, right) %b", $time,
                   usb_wr_n, usb_rd_n, usb_oe_n, pins_driven);
        strobe_errors++;
      end
      #1;
    end
  end

  task automatic expect_word(input logic [31:0] value, input string what);
    int waited = 0;
    while (from_device.size() == 0 && waited < 20000) begin
      @(posedge clk_usb);
      waited++;
    end
    if (from_device.size() == 0) begin
      $display("FAIL %s: no word", what);
      errors++;
    end else begin
      logic [31:0] got = from_device.pop_front();
      if (got !== value) begin
        $display("FAIL %s: got %08h, expected %08h", what, got, value);
        errors++;
      end
    end
  endtask

  // one TRACE response: the header, and the words when it says done, which
  // must be exactly those of a request that the unit took
  int trace_ok = 0, trace_refused = 0, trace_words_seen = 0;

  task automatic expect_trace(input int count, input bit may_refuse);
    logic [31:0] header;
    int waited = 0;
    while (from_device.size() == 0 && waited < 20000) begin
      @(posedge clk_usb);
      waited++;
    end
    if (from_device.size() == 0) begin
      $display("FAIL trace: no header");
      errors++;
      return;
    end
    header = from_device.pop_front();
    if (header === 32'h4000_0000 + count) begin
      trace_ok++;
      if (trace_taken.size() == 0 || trace_taken[0] != count) begin
        $display("FAIL trace handshake: done header for %0d words, the unit took %0s", count,
                 trace_taken.size() == 0 ? "none" : $sformatf("%0d", trace_taken[0]));
        errors++;
      end
      if (trace_taken.size() != 0)
        void'(trace_taken.pop_front());
      for (int i = 0; i < count; i++)
        expect_word(32'h7000_0000 + trace_words_seen++, "trace word");
    end else if (header === 32'h4100_0000 + count && may_refuse) begin
      trace_refused++;
    end else begin
      $display("FAIL trace header %08h for %0d words", header, count);
      errors++;
    end
  endtask

  // clk_usb stops in mid-transfer and the usb reset follows, as when the usb
  // pll loses lock; the transfer is a read or a write of echo answers
  task automatic stop_in_transfer(input bit writing);
    int waited = 0;
    string kind;
    if (writing)
      kind = "write";
    else
      kind = "read";
    for (int i = 0; i < 400; i++)
      to_device.push_back(32'h5000_1000 + i);
    do begin
      @(posedge clk_usb);
      #1 waited++;
    end while ((writing ? usb_wr_n : usb_rd_n) && waited < 20000);
    if (waited >= 20000) begin
      $display("FAIL no %s strobe before the clock stop", kind);
      errors++;
    end
    usb_clock_on = 0;
    #3 usb_rst_n = 0;
    #1 $display("  clock stop in a %s: wr_n %b rd_n %b oe_n %b, driven (be, near, left, right) %b 1 ns into the reset",
                kind, usb_wr_n, usb_rd_n, usb_oe_n, pins_driven);
    #999 usb_clock_on = 1;
    repeat (20) @(posedge clk_usb);
    usb_rst_n = 1;
    to_device.delete();
    repeat (100) @(posedge clk_core);
    from_device.delete();
    to_device.push_back(32'h2000_0010);
    expect_word(32'h2000_0010, "read after a clock stop header");
    expect_word(32'h1234_5678, "read after a clock stop data");
  endtask

  initial begin
    // power-up with clk_usb stopped and then running, both in reset, while
    // the ft601 holds eight commands and has room
    for (int i = 0; i < 8; i++)
      to_device.push_back(32'h5A00_0000 + i);
    #2us;
    usb_clock_on = 1;
    #1us;
    @(posedge clk_core);
    usb_rst_n = 1;
    core_rst_n = 1;
    for (int i = 0; i < 8; i++)
      expect_word(32'h5A00_0000 + i, "echo queued at power-up");
    if (reset_reads != 0 || reset_writes != 0) begin
      $display("FAIL power-up: %0d words read from the ft601 and %0d written to it in reset", reset_reads,
               reset_writes);
      errors++;
    end
    if ($test$plusargs("power_up")) begin
      errors += strobe_errors;
      $display("%s host bridge power-up", errors == 0 ? "PASS" : "FAIL");
      $finish;
    end
    repeat (20) @(posedge clk_core);

    // register write, read back
    to_device.push_back(32'h1000_0010);
    to_device.push_back(32'h1234_5678);
    to_device.push_back(32'h2000_0010);
    expect_word(32'h2000_0010, "read header");
    expect_word(32'h1234_5678, "read data");

    // unmapped read, echo and an unknown opcode
    to_device.push_back(32'h2000_0777);
    to_device.push_back(32'h5ABC_DEF0);
    to_device.push_back(32'h9000_0042);
    expect_word(32'h2000_0777, "unmapped header");
    expect_word(32'hBAD0_ADD5, "unmapped data");
    expect_word(32'h5ABC_DEF0, "echo");
    expect_word(32'hF290_0042, "bad opcode");

    // a tile for an engine that is not selected is refused and its words are
    // dropped. They are echo headers, so a word parsed as a command answers
    // out of turn.
    to_device.push_back(32'h3000_0002);
    for (int i = 0; i < 4; i++)
      to_device.push_back(32'h5EEE_0000 + i);
    to_device.push_back(32'h5000_0ACE);
    expect_word(32'h3100_0002, "tile refused");
    expect_word(32'h5000_0ACE, "echo after the refused tile");

    // engine 0 selected, engine 1 still refused
    to_device.push_back(32'h1000_0002);
    to_device.push_back(32'h0000_0001);
    to_device.push_back(32'h3100_0001);
    to_device.push_back(32'h5EEE_0010);
    to_device.push_back(32'h5EEE_0011);
    to_device.push_back(32'h5000_0ACF);
    expect_word(32'h3100_0001, "tile for engine 1 refused");
    expect_word(32'h5000_0ACF, "echo after the second refused tile");

    // a 4x4 tu into engine 0, split over two commands
    to_device.push_back(32'h3000_0002);
    to_device.push_back(32'h0000_0000);
    to_device.push_back(32'h0001_0000);
    to_device.push_back(32'h1111_1111);
    to_device.push_back(32'h2222_2222);
    to_device.push_back(32'h3000_0003);
    for (int i = 0; i < 3; i++) begin
      to_device.push_back(32'hA000_0000 + i);
      to_device.push_back(32'hB000_0000 + i);
    end

    // a trace request while no trace is held
    to_device.push_back(32'h4000_0010);
    expect_word(32'h4100_0010, "trace refused");

    // many reads, so that the write window meets a full fifo
    for (int i = 0; i < 200; i++) begin
      to_device.push_back(32'h1000_0100 + i);
      to_device.push_back(32'hC000_0000 + i);
      to_device.push_back(32'h2000_0100 + i);
    end
    for (int i = 0; i < 200; i++) begin
      expect_word(32'h2000_0100 + i, "burst header");
      expect_word(32'hC000_0000 + i, "burst data");
    end

    if (sunk[0].size() != 5) begin
      $display("FAIL tile: %0d words reached engine 0", sunk[0].size());
      errors++;
    end else begin
      if (sunk[0][0] !== {8'h01, 64'h0001_0000_0000_0000}) begin
        $display("FAIL tile descriptor %018h", sunk[0][0]);
        errors++;
      end
      if (sunk[0][4] !== {8'h02, 64'hB000_0002_A000_0002}) begin
        $display("FAIL tile last word %018h", sunk[0][4]);
        errors++;
      end
      for (int i = 1; i < 4; i++)
        if (sunk[0][i][71:64] !== 8'h00) begin
          $display("FAIL tile flags on word %0d", i);
          errors++;
        end
    end
    if (sunk[1].size() != 0) begin
      $display("FAIL tile: %0d words reached engine 1", sunk[1].size());
      errors++;
    end
    if (dut.core.injected != 5) begin
      $display("FAIL tile: %0d words counted as injected", dut.core.injected);
      errors++;
    end

    // a tile of 257 link words behind a stalled tile buffer fills the command
    // FIFO, and no word may be lost past its almost-full mark
    sunk[0].delete();
    hold_inject = 1;
    to_device.push_back(32'h3000_0101);
    to_device.push_back(32'h0000_0000);
    to_device.push_back(32'h0000_C000);
    for (int i = 1; i < 257; i++) begin
      to_device.push_back(32'hD000_0000 + i);
      to_device.push_back(32'hE000_0000 + i);
    end
    begin
      int full_cycles = 0;
      repeat (2000) @(posedge clk_usb) full_cycles += dut.rx_almost_full;
      if (full_cycles == 0) begin
        $display("FAIL command FIFO never reached its almost-full mark");
        errors++;
      end
    end
    hold_inject = 0;
    to_device.push_back(32'h5000_0777);
    expect_word(32'h5000_0777, "echo after the long tile");
    if (sunk[0].size() != 257) begin
      $display("FAIL long tile: %0d of 257 words reached engine 0", sunk[0].size());
      errors++;
    end else begin
      if (sunk[0][0] !== {8'h01, 64'h0000_C000_0000_0000}) begin
        $display("FAIL long tile descriptor %018h", sunk[0][0]);
        errors++;
      end
      for (int i = 1; i < 257; i++)
        if (sunk[0][i] !== {6'b0, i == 256, 1'b0, 32'hE000_0000 + i, 32'hD000_0000 + i}) begin
          $display("FAIL long tile word %0d: %018h", i, sunk[0][i]);
          errors++;
          break;
        end
    end

    // trace readback while the unit is present, a count of 0, then TRACE
    // commands while present comes and goes at random, so that it falls
    // between the header and the start; every answer must match the unit
    trace_offer = 1;
    repeat (10) @(posedge clk_core);
    to_device.push_back(32'h4000_0005);
    to_device.push_back(32'h4000_0000);
    expect_trace(5, 0);
    expect_word(32'h4100_0000, "trace of 0 words refused");
    begin
      int counts [200];
      bit toggling = 1;
      fork
        while (toggling) begin
          @(posedge clk_core);
          trace_offer = $urandom % 3 != 0;
        end
        begin
          for (int i = 0; i < 200; i++) begin
            counts[i] = 1 + $urandom % 40;
            to_device.push_back(32'h4000_0000 + counts[i]);
          end
          for (int i = 0; i < 200; i++)
            expect_trace(counts[i], 1);
          toggling = 0;
        end
      join
    end
    trace_offer = 0;
    $display("  trace: %0d readbacks taken, %0d refused, %0d taken after present fell", trace_ok, trace_refused,
             late_takes);
    if (trace_taken.size() != 0 || refused_starts != 0) begin
      $display("FAIL trace handshake: %0d taken by the unit and not answered, %0d starts refused by the unit",
               trace_taken.size(), refused_starts);
      errors++;
    end
    if (trace_ok < 20 || trace_refused < 20 || late_takes == 0) begin
      $display("FAIL trace handshake not exercised");
      errors++;
    end

    // a core reset in mid-stream, with a read sent as it ends; echoes from
    // before the reset may or may not come back
    for (int i = 0; i < 20; i++)
      to_device.push_back(32'h5000_0000 + i);
    repeat (30) @(posedge clk_usb);
    core_rst_n = 0;
    repeat (5) @(posedge clk_core);
    to_device.delete();
    @(negedge clk_core);
    core_rst_n = 1;
    to_device.push_back(32'h2000_0010);
    begin
      int waited = 0;
      while (waited < 20000 && (from_device.size() == 0 || from_device[0][31:8] == 24'h5000_00)) begin
        if (from_device.size() != 0)
          void'(from_device.pop_front());
        @(posedge clk_usb);
        waited++;
      end
    end
    expect_word(32'h2000_0010, "read after core reset header");
    expect_word(32'h1234_5678, "read after core reset data");

    // a usb reset in mid-stream, then a read in the first commands after it
    for (int i = 0; i < 20; i++)
      to_device.push_back(32'h5000_0000 + i);
    repeat (30) @(posedge clk_usb);
    usb_rst_n = 0;
    repeat (5) @(posedge clk_usb);
    usb_rst_n = 1;
    to_device.delete();
    repeat (100) @(posedge clk_core);
    from_device.delete();
    to_device.push_back(32'h2000_0010);
    expect_word(32'h2000_0010, "read after reset header");
    expect_word(32'h1234_5678, "read after reset data");

    // a usb reset in the middle of a readback; the rest of it is dropped, and a
    // trace register write and a TRACE command sent as the reset ends wait for that
    trace_offer = 1;
    present_delay = 20;
    trace_writes = 0;
    repeat (10) @(posedge clk_core);
    to_device.push_back(32'h4000_012C);
    expect_word(32'h4000_012C, "cut readback header");
    if (trace_taken.size() != 0)
      void'(trace_taken.pop_front());
    for (int waited = 0; from_device.size() < 60 && waited < 20000; waited++)
      @(posedge clk_usb);
    usb_rst_n = 0;
    cut_words = from_device.size();
    repeat (5) @(posedge clk_usb);
    usb_rst_n = 1;
    from_device.delete();
    to_device.push_back(32'h1000_0408);
    to_device.push_back(32'h0000_0000);
    to_device.push_back(32'h4000_0006);
    begin
      int waited = 0;
      while (trace_busy && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
    end
    if (trace_busy) begin
      $display("FAIL cut readback never ended");
      errors++;
    end
    trace_words_seen = loaded;
    expect_trace(6, 0);
    if (trace_writes != 1 || early_trace_writes != 0 || refused_starts != 0 || trace_taken.size() != 0) begin
      $display("FAIL cut readback: %0d trace writes, %0d of them before it ended, %0d starts refused, %0d taken and not answered",
               trace_writes, early_trace_writes, refused_starts, trace_taken.size());
      errors++;
    end
    $display("  cut readback: %0d of 300 words received before the usb reset", cut_words);
    trace_offer = 0;
    present_delay = 0;

    // clock stops in a read and in a write burst
    stop_in_transfer(1'b0);
    stop_in_transfer(1'b1);
    if (reset_reads != 0 || reset_writes != 0) begin
      $display("FAIL %0d words read from the ft601 and %0d written to it in reset", reset_reads, reset_writes);
      errors++;
    end
    errors += strobe_errors;
    $display("  usb strobes: %0d samples active in reset", strobe_errors);

    $display("  ft601: %0d writes refused, %0d of them right after a taken word, %0d long full spells", refused,
             refused_in_burst, long_blocks);
    if (refused_in_burst < 20 || long_blocks < 20) begin
      $display("FAIL the write window was not exercised");
      errors++;
    end
    if (dut.order_error_core) begin
      $display("FAIL order error flagged");
      errors++;
    end

    if (errors == 0)
      $display("PASS host bridge");
    else
      $display("FAIL host bridge, %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
