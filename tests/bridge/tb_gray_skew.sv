`timescale 1ps/1ps

module tb_gray_skew;

  localparam int BITS = 4;
  localparam int EDGES = 4096;

  real source_period = 8333.0;
  real sample_period = 18500.0;

  int passed = 0;
  int failed = 0;

  logic [BITS-1:0] count = '0;
  logic [BITS-1:0] pointer = '0;
  logic [BITS-1:0] routed = '0;
  real             delay [BITS];
  realtime         edge_time [EDGES];
  int              edges = 0;

  for (genvar i = 0; i < BITS; i++) begin : g_route
    always @(pointer[i])
      routed[i] <= #(delay[i]) pointer[i];
  end

  function automatic logic [BITS-1:0] from_gray(input logic [BITS-1:0] value);
    logic [BITS-1:0] result;
    result[BITS-1] = value[BITS-1];
    for (int i = BITS - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // pointer count held at the source at time t
  function automatic int count_at(input realtime t);
    int n = 0;
    while (n < edges && edge_time[n] <= t)
      n++;
    return n;
  endfunction

  // run the source for a while and sample at the given phase; return the
  // number of false samples
  task automatic run(input real phase, input int cycles, output int false_samples,
                     output logic [BITS-1:0] first_false, output realtime first_time);
    realtime start;
    realtime t;
    real     longest;
    real     shortest;
    int      low;
    int      high;
    logic [BITS-1:0] value;

    longest = 0.0;
    shortest = 1.0e9;
    for (int i = 0; i < BITS; i++) begin
      if (delay[i] > longest)
        longest = delay[i];
      if (delay[i] < shortest)
        shortest = delay[i];
    end

    count = '0;
    pointer = '0;
    #(longest + 1000.0);
    edges = 0;
    false_samples = 0;
    first_false = '0;
    first_time = 0;
    start = $realtime;

    fork
      begin
        for (int n = 0; n < cycles; n++) begin
          #(source_period);
          count = count + 1'b1;
          pointer = count ^ (count >> 1);
          edge_time[edges] = $realtime;
          edges++;
        end
      end
      begin
        #(phase);
        while ($realtime < start + cycles * source_period) begin
          #(sample_period);
          t = $realtime;
          value = from_gray(routed);
          // every bit shows a value from between t - longest and t - shortest;
          // an edge landing on the sample itself may be seen either way
          low = count_at(t - longest - 1.0);
          high = count_at(t - shortest);
          if (!(value == BITS'(low) || value == BITS'(high) ||
                (BITS'(value - BITS'(low)) < BITS'(high - low)))) begin
            if (false_samples == 0) begin
              first_false = routed;
              first_time = t - start;
            end
            false_samples++;
          end
        end
      end
    join
  endtask

  task automatic result(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  int              false_samples;
  logic [BITS-1:0] first_false;
  realtime         first_time;
  int              total;
  int              caught;
  real             skew;
  real             base;

  initial begin
    // design review case S1: steps 001, 011, 010 with bit 1 on a 17 ns route and
    // bit 0 on a 1 ns route, sampled 12 ns after bit 1 changed
    delay[0] = 1000.0;
    delay[1] = 17000.0;
    delay[2] = 1000.0;
    delay[3] = 1000.0;
    run(2.0 * source_period + 12000.0 - sample_period, 4, false_samples, first_false, first_time);
    result($sformatf("design review case S1 without the skew bound reads a false pointer (%b at %0.1f ns)",
                     first_false[2:0], first_time / 1000.0),
           false_samples > 0 && first_false[2:0] == 3'b000);

    // the same sampling with every route between 10 and 17 ns
    delay[0] = 10000.0;
    delay[2] = 10000.0;
    delay[3] = 10000.0;
    run(2.0 * source_period + 12000.0 - sample_period, 4, false_samples, first_false, first_time);
    result("case S1 with routes of 10 to 17 ns reads no false pointer", false_samples == 0);

    // random routes, every one within one sample period, over a sweep of
    // sampling phases
    total = 0;
    caught = 0;
    for (int trial = 0; trial < 40; trial++) begin
      skew = source_period + $urandom_range(0, 9000);
      base = $urandom_range(0, int'(sample_period - skew));
      for (int i = 0; i < BITS; i++)
        delay[i] = base + $urandom_range(0, int'(skew));
      delay[$urandom_range(0, BITS - 1)] = base;
      delay[$urandom_range(0, BITS - 1)] = base + skew;
      for (int step = 0; step < 20; step++) begin
        run(step * sample_period / 20.0, 64, false_samples, first_false, first_time);
        total++;
        if (false_samples > 0)
          caught++;
      end
    end
    result($sformatf("skew over one source period: false pointers in %0d of %0d runs", caught, total),
           caught > 0);

    total = 0;
    caught = 0;
    for (int trial = 0; trial < 40; trial++) begin
      skew = $urandom_range(0, int'(source_period) - 1);
      base = $urandom_range(0, int'(sample_period - skew));
      for (int i = 0; i < BITS; i++)
        delay[i] = base + $urandom_range(0, int'(skew));
      for (int step = 0; step < 20; step++) begin
        run(step * sample_period / 20.0, 64, false_samples, first_false, first_time);
        total++;
        if (false_samples > 0)
          caught++;
      end
    end
    result($sformatf("skew under one source period: false pointers in %0d of %0d runs", caught, total),
           caught == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
