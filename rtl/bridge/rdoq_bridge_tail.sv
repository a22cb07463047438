module rdoq_bridge_tail #(
  parameter int LANES = 1,
  // 0: lengths from TU descriptors, 1: lengths from result records
  parameter bit RECORD = 1'b0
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
  logic [8:0]          remaining_tracked;
  logic [1:0]          filler_count;

  // words handed on are tracked a cycle later, off the output path
  always_comb begin
    remaining_tracked = remaining;
    for (int i = 0; i < LANES; i++)
      if (taken[i])
        remaining_tracked = track(remaining_tracked, taken_data[i*72 +: 72]);
  end

  assign fifo_take = (completing || !out_ready) ? '0 : fifo_valid;

  // zero filler after a flush that cut a TU
  assign filler_count = (LANES == 2 && remaining >= 9'd2) ? 2'd2 : 2'd1;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      remaining <= '0;
      completing <= 1'b0;
      flush_seen <= 1'b0;
    end else begin
      taken <= fifo_take;
      if (completing) begin
        if (out_ready) begin
          remaining <= remaining - 9'(filler_count);
          if (remaining == 9'(filler_count))
            completing <= 1'b0;
        end
      end else begin
        remaining <= remaining_tracked;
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
    taken_data <= fifo_data;

endmodule
