module rdoq_reg_decoder #(
  parameter int TIMEOUT = 1024
) (
  input  logic        clk,
  input  logic        rst_n,

  // from the bus master
  input  logic        valid,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // to the units, in the order of rdoq_reg_target
  output logic [11:0] target_valid,
  output logic        target_write,
  output logic [15:0] target_addr,
  output logic [31:0] target_wdata,
  input  logic [11:0] target_ack,
  input  logic [31:0] target_rdata [12],

  output logic        timeout
);

  import rdoq_pkg::*;

  // global, rx link, tx link, bridges, trace, host,
  // engine 0, tile buffer 0, level buffer 0, engine 1, tile buffer 1, level buffer 1
  function automatic logic [4:0] decode(input logic [15:0] address);
    casez (address)
      16'b0000_0000_????_????: return 5'd0;
      16'b0000_0001_????_????: return 5'd1;
      16'b0000_0010_????_????: return 5'd2;
      16'b0000_0011_????_????: return 5'd3;
      16'b0000_0100_????_????: return 5'd4;
      16'b0000_0101_????_????: return 5'd5;
      16'b0001_0???_????_????: return 5'd6;
      16'b0001_10??_????_????: return 5'd7;
      16'b0001_11??_????_????: return 5'd8;
      16'b0010_0???_????_????: return 5'd9;
      16'b0010_10??_????_????: return 5'd10;
      16'b0010_11??_????_????: return 5'd11;
      default: return 5'd31;
    endcase
  endfunction

  localparam int COUNT_WIDTH = $clog2(TIMEOUT + 1);

  logic busy, mapped;
  logic [4:0] target;
  logic [COUNT_WIDTH-1:0] count;
  logic target_done;

  assign target_done = mapped && target_ack[target[3:0]];
  assign target_valid = busy && mapped ? 12'(1) << target[3:0] : '0;

  // Unmapped addresses are answered in the sixteenth cycle after valid rises.
  // A mapped unit that stays silent past the timeout gets the same answer and is flagged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      mapped <= 1'b0;
      target <= '0;
      count <= '0;
      ack <= 1'b0;
      rdata <= '0;
      timeout <= 1'b0;
      target_write <= 1'b0;
      target_addr <= '0;
      target_wdata <= '0;
    end else begin
      ack <= 1'b0;
      timeout <= 1'b0;
      if (!busy) begin
        if (valid && !ack) begin
          busy <= 1'b1;
          target <= decode(addr);
          mapped <= decode(addr) != 5'd31;
          count <= '0;
          target_write <= write;
          target_addr <= addr;
          target_wdata <= wdata;
        end
      end else begin
        count <= count + 1'b1;
        if (target_done) begin
          busy <= 1'b0;
          ack <= 1'b1;
          rdata <= target_rdata[target[3:0]];
        end else if ((!mapped && count == COUNT_WIDTH'(14)) || count == COUNT_WIDTH'(TIMEOUT - 2)) begin
          busy <= 1'b0;
          ack <= 1'b1;
          rdata <= UNMAPPED_DATA;
          timeout <= mapped;
        end
      end
    end
  end

endmodule
