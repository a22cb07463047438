module rdoq_bridge_tail #(
  parameter int LANES = 1,
  // 0: lengths from TU descriptors, 1: lengths from result records
  parameter bit RECORD = 1'b0,
  // 1: out_valid and out_data leave registers through a two-entry skid
  // buffer, and out_ready only loads them (one lane only)
  parameter bit PORT_REGISTER = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fifo_clear,
  input  logic [LANES-1:0]      fifo_valid,
  output logic [LANES-1:0]      fifo_take,
  input  logic [LANES*72-1:0]   fifo_data,
  // the FIFO reads its data as zero while this is high
  output logic                  fifo_blank,

  output logic [LANES-1:0]      out_valid,
  input  logic                  out_ready,
  output logic [LANES*72-1:0]   out_data
);

  import rdoq_pkg::*;

  // words still owed by the TU on this side, after its first word
  function automatic logic [8:0] tu_length(input logic [71:0] word);
    logic [1:0] size;
    logic [8:0] length;
    if (RECORD) begin
      size = word[37:36];
      if (word[32] || !word[34])
        length = '0;
      else if (word[35])
        length = 9'd4 << (2 * size);
      else
        length = {1'b0, word[47:40]} + 9'd1;
    end else begin
      size = word[47:46];
      length = word[FLAG_LOST] ? 9'd0 : 9'd4 << (2 * size);
    end
    return length;
  endfunction

  function automatic logic [8:0] track(input logic [8:0] remaining, input logic [71:0] word);
    logic [8:0] next;
    if (word[FLAG_SOT])
      next = tu_length(word);
    else if (remaining != 0)
      next = remaining - 1'b1;
    else
      next = remaining;
    if (word[FLAG_EOT])
      next = '0;
    return next;
  endfunction

  logic [8:0]          remaining;
  logic                completing;
  logic                flush_seen;
  logic [LANES-1:0]    taken;
  logic [LANES*72-1:0] taken_data;

  // what each port option hands to the tracking below
  logic [LANES-1:0]    handed;
  logic [LANES*72-1:0] handed_data;
  logic                filler_advance;
  logic [1:0]          filler_count;


  if (PORT_REGISTER && LANES != 1) begin : g_bad_lanes
    $error("rdoq_bridge_tail: PORT_REGISTER needs one lane");
  end

  if (!PORT_REGISTER) begin : g_direct
    assign fifo_take = (completing || !out_ready) ? '0 : fifo_valid;

    // zero filler after a flush that cut a TU
    assign filler_count = (LANES == 2 && |remaining[8:1]) ? 2'd2 : 2'd1;

    assign fifo_blank = completing;

    always_comb begin
      out_data = fifo_data;
      out_valid = completing ? '0 : fifo_valid;
      if (completing) begin
        for (int i = 0; i < LANES; i++) begin
          if (i < filler_count) begin
            out_valid[i] = 1'b1;
            if (remaining == 9'(i + 1)) begin
              out_data[i*72 + FLAG_EOT] = 1'b1;
              out_data[i*72 + FLAG_DMG] = 1'b1;
            end
          end
        end
      end
    end

    // no word is taken while the flush is seen, so the tracked count is
    // settled one cycle after it rises
    assign handed = fifo_take;
    assign handed_data = fifo_data;
    assign filler_advance = out_ready;

  end else begin : g_registered
    // Words are tracked as they leave the port, because a flush drops the
    // words still in the skid buffer and the filler must replace them too.
    // Fillers are kept through a flush and are not tracked.
    logic        source_valid;
    logic        source_ready;
    logic [71:0] source_data;
    logic        out_filler;
    logic        spare_valid;
    logic        spare_filler;
    logic [71:0] spare_data;
    logic        advance;

    assign source_ready = !spare_valid;
    assign fifo_take = (completing || !source_ready) ? '0 : fifo_valid;
    assign fifo_blank = completing;
    assign source_valid = completing || fifo_valid[0];

    always_comb begin
      source_data = fifo_data;
      if (completing && remaining == 9'd1) begin
        source_data[FLAG_EOT] = 1'b1;
        source_data[FLAG_DMG] = 1'b1;
      end
    end

    assign advance = !out_valid[0] || out_ready;

    // skid buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= '0;
        out_filler <= 1'b0;
        spare_valid <= 1'b0;
        spare_filler <= 1'b0;
      end else begin
        if (advance) begin
          out_valid[0] <= (spare_valid || source_valid) &&
                          !(fifo_clear && !(spare_valid ? spare_filler : completing));
          out_filler <= spare_valid ? spare_filler : completing;
          spare_valid <= 1'b0;
        end else begin
          if (fifo_clear && !out_filler)
            out_valid[0] <= 1'b0;
          if (!spare_valid) begin
            spare_valid <= source_valid && !(fifo_clear && !completing);
            spare_filler <= completing;
          end else if (fifo_clear && !spare_filler) begin
            spare_valid <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance)
        out_data <= spare_valid ? spare_data : source_data;
      if (!spare_valid)
        spare_data <= source_data;
    end

    assign handed = out_valid & {LANES{out_ready && !out_filler}};
    assign handed_data = out_data;
    assign filler_advance = source_ready;
    assign filler_count = 2'd1;
  end

  // TU tracking for both port options, on words handed on a cycle earlier,
  // off the output path
  logic [8:0] tracked;
  logic [8:0] filled;

  if (LANES == 1) begin : g_track_one
    assign tracked = taken[0] ? track(remaining, taken_data) : remaining;
    assign filled = remaining - 9'(filler_count);

  end else begin : g_track_two
    // The words of a cycle and the fillers are taken off the count by one
    // subtractor, and a count that the words would take below zero stays at
    // zero. The tx side keeps the form above, whose adders work in parallel.
    logic [8:0] start;
    logic [1:0] words;
    logic [8:0] difference;

    always_comb begin
      start = remaining;
      words = 2'd0;
      if (!completing)
        for (int i = 0; i < LANES; i++)
          if (taken[i]) begin
            if (taken_data[i*72 + FLAG_SOT]) begin
              start = tu_length(taken_data[i*72 +: 72]);
              words = 2'd0;
            end else begin
              words = words == 2'd0 ? 2'd1 : 2'd2;
            end
            if (taken_data[i*72 + FLAG_EOT]) begin
              start = '0;
              words = 2'd0;
            end
          end
      difference = start - (completing ? 9'(filler_count) : 9'(words));
    end

    assign filled = difference;
    assign tracked = (words == 2'd1 && start == '0) || (words == 2'd2 && start[8:1] == '0)
                     ? '0 : difference;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      remaining <= '0;
      completing <= 1'b0;
      flush_seen <= 1'b0;
    end else begin
      taken <= handed;
      if (completing) begin
        if (filler_advance) begin
          remaining <= filled;
          if (remaining == 9'(filler_count))
            completing <= 1'b0;
        end
      end else begin
        remaining <= tracked;
        if (flush_seen && taken == '0 && remaining != 0)
          completing <= 1'b1;
      end
      if (fifo_clear)
        flush_seen <= 1'b1;
      else if (taken == '0)
        flush_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    taken_data <= handed_data;

endmodule
