module rdoq_rx_regs #(
  parameter int LANES = 16,
  parameter int READ_TIMEOUT = 64
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 rb_valid,
  input  logic                 rb_write,
  input  logic [7:0]           rb_addr,
  input  logic [31:0]          rb_wdata,
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,
  input  logic                 rx_clock_lost,

  input  logic                 rx_clk,
  input  logic                 counter_rst_n,
  output logic                 retrain_request,

  // counter events, one bit per candidate
  input  logic [1:0]           count_accepted,
  input  logic [1:0]           count_header_error,
  input  logic [1:0]           count_crc_error,
  input  logic [1:0]           count_error_flag,
  input  logic [1:0]           count_missing,
  input  logic [15:0]          missing_blocks,
  input  logic [1:0]           count_damaged,
  input  logic [1:0]           count_lost,
  input  logic [31:0]          lost_tags,
  input  logic [1:0]           count_protocol_check,
  input  logic [1:0]           count_protocol_release,
  input  logic [1:0]           count_overflow,
  input  logic [1:0]           count_resync,
  input  logic                 realign_event,
  input  logic                 train_fail_event,

  input  logic                 aligned,
  input  logic                 training,
  input  logic [7*LANES-1:0]   lane_tap,
  input  logic [2*LANES-1:0]   lane_slip,
  input  logic [2*LANES-1:0]   lane_delay
);

  import rdoq_pkg::*;

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [15:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {1'b0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // one event at a time, held at all ones
  function automatic logic [15:0] bump(input logic [15:0] value, input logic event_seen);
    return event_seen && !(&value) ? value + 1'b1 : value;
  endfunction

  // counters in rx_clk, cleared by the board reset and by request only
  logic [31:0] accepted [2];
  logic [15:0] counter [2][1:9];
  logic [15:0] realignments;
  logic [15:0] train_failures;

  logic request_toggle;
  (* async_reg = "true" *) logic [1:0] acknowledge_sync;
  (* async_reg = "true" *) logic [1:0] aligned_sync;
  (* async_reg = "true" *) logic [1:0] training_sync;
  logic busy;
  logic issued;
  logic [6:0] timer;
  logic local_address;
  logic rx_address;

  (* async_reg = "true" *) logic [2:0] request_sync;
  logic        acknowledge;
  logic        request_clear;
  logic        request_retrain;
  logic [7:0]  request_address;
  logic [31:0] snapshot;
  logic        serve;
  logic [31:0] selected;

  assign serve = request_sync[2] != acknowledge;

  logic       request_cand;
  logic [3:0] request_lane;

  assign request_cand = request_address[5];
  assign request_lane = request_address[3:0];

  always_comb begin
    selected = UNMAPPED_DATA;
    case (request_address[7:4])
      4'h0:
        if (request_address[3:0] == 4'h2)
          selected = {train_failures, realignments};
      4'h1, 4'h2:
        if (request_address[3:0] == 4'h0)
          selected = accepted[request_cand];
        else if (request_address[3:0] <= 4'h9)
          selected = {16'h0, counter[request_cand][request_address[3:0]]};
      4'h4:
        selected = {18'h0, lane_delay[2*request_lane +: 2], 2'b0, lane_slip[2*request_lane +: 2],
                    1'b0, lane_tap[7*request_lane +: 7]};
      default: ;
    endcase
  end

  // request from core_clk: address and flags are held until acknowledged
  always_ff @(posedge rx_clk or negedge counter_rst_n)
    if (!counter_rst_n) begin
      request_sync <= '0;
      acknowledge <= 1'b0;
      retrain_request <= 1'b0;
      snapshot <= '0;
    end else begin
      request_sync <= {request_sync[1:0], request_toggle};
      retrain_request <= 1'b0;
      if (serve) begin
        acknowledge <= request_sync[2];
        snapshot <= selected;
        retrain_request <= request_retrain;
      end
    end

  // The counters clear synchronously, so the clear maps onto the flops' own reset. The
  // reset synchronizer holds counter_rst_n low for two rx_clk edges after rx_clk
  // returns, so a core reset still clears them when rx_clk was stopped.
  logic clear;

  assign clear = !counter_rst_n || serve && request_clear;

  always_ff @(posedge rx_clk)
    if (clear) begin
      realignments <= '0;
      train_failures <= '0;
      for (int c = 0; c < 2; c++) begin
        accepted[c] <= '0;
        for (int k = 1; k <= 9; k++)
          counter[c][k] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        accepted[c] <= accepted[c] + 32'(count_accepted[c]);
        counter[c][1] <= bump(counter[c][1], count_header_error[c]);
        counter[c][2] <= bump(counter[c][2], count_crc_error[c]);
        counter[c][3] <= bump(counter[c][3], count_error_flag[c]);
        counter[c][4] <= saturate_add(counter[c][4], count_missing[c] ? missing_blocks : 16'd0);
        counter[c][5] <= bump(counter[c][5], count_damaged[c]);
        counter[c][6] <= saturate_add(counter[c][6], count_lost[c] ? lost_tags[16*c +: 16] : 16'd0);
        counter[c][7] <= saturate_add(counter[c][7], 16'(count_protocol_check[c]) + 16'(count_protocol_release[c]));
        counter[c][8] <= bump(counter[c][8], count_overflow[c]);
        counter[c][9] <= bump(counter[c][9], count_resync[c]);
      end
      realignments <= bump(realignments, realign_event);
      train_failures <= bump(train_failures, train_fail_event);
    end

  // core_clk side

  assign local_address = rb_addr == 8'h00 || rb_addr == 8'h01;
  assign rx_address = rb_addr == 8'h02 ||
                      ((rb_addr[7:4] == 4'h1 || rb_addr[7:4] == 4'h2) && rb_addr[3:0] <= 4'h9) ||
                      rb_addr[7:4] == 4'h4;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      acknowledge_sync <= '0;
      aligned_sync <= '0;
      training_sync <= '0;
      request_toggle <= 1'b0;
      request_address <= '0;
      request_clear <= 1'b0;
      request_retrain <= 1'b0;
      busy <= 1'b0;
      issued <= 1'b0;
      timer <= '0;
      rb_ack <= 1'b0;
      rb_rdata <= '0;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge};
      aligned_sync <= {aligned_sync[0], aligned};
      training_sync <= {training_sync[0], training};
      rb_ack <= 1'b0;

      if (rb_valid && !rb_ack && !busy) begin
        if (rb_addr == 8'h00 && !rb_write) begin
          rb_ack <= 1'b1;
          rb_rdata <= {29'h0, training_sync[1], aligned_sync[1], rx_clock_lost};
        end else if (rb_addr == 8'h01 && rb_write && rb_wdata[1:0] != 2'b00 ||
                     rx_address && !rb_write) begin
          busy <= 1'b1;
          issued <= 1'b0;
          timer <= '0;
          request_address <= rb_addr;
          request_clear <= rb_addr == 8'h01 && rb_wdata[0];
          request_retrain <= rb_addr == 8'h01 && rb_wdata[1];
        end else begin
          rb_ack <= 1'b1;
          rb_rdata <= local_address || rx_address ? 32'h0 : UNMAPPED_DATA;
        end
      end

      // one request at a time, a stale one is waited out first
      if (busy) begin
        timer <= timer + 1'b1;
        if (!issued && acknowledge_sync[1] == request_toggle) begin
          request_toggle <= ~request_toggle;
          issued <= 1'b1;
        end else if (issued && acknowledge_sync[1] == request_toggle) begin
          busy <= 1'b0;
          rb_ack <= 1'b1;
          rb_rdata <= snapshot;
        end else if (timer == 7'(READ_TIMEOUT - 1)) begin
          busy <= 1'b0;
          rb_ack <= 1'b1;
          rb_rdata <= '0;
        end
      end
    end

endmodule
