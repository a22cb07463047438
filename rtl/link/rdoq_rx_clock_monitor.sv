module rdoq_rx_clock_monitor #(
  parameter int LOST_CYCLES = 64
) (
  input  logic  core_clk,
  input  logic  core_rst_n,

  // slow toggle from rx_sclk, asynchronous here
  input  logic  rx_toggle,

  output logic  eclk_stop,
  output logic  gear_reset,
  output logic  clock_lost
);

  typedef enum logic [2:0] {GEAR_RESET, GEAR_STOP, GEAR_RELEASE, GEAR_START, RUNNING, LOST} state_t;

  (* async_reg = "true" *) logic [1:0] toggle_sync;
  logic toggle_seen;
  logic rx_edge;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      toggle_sync <= '0;
      toggle_seen <= 1'b0;
    end else begin
      toggle_sync <= {toggle_sync[0], rx_toggle};
      toggle_seen <= toggle_sync[1];
    end

  assign rx_edge = toggle_sync[1] != toggle_seen;

  state_t state;
  logic [6:0] count;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      state <= GEAR_RESET;
      count <= '0;
      eclk_stop <= 1'b0;
      gear_reset <= 1'b1;
      clock_lost <= 1'b1;
    end else begin
      count <= count + 1'b1;
      case (state)

        // restart sequence: reset the divider, stop the edge clock,
        // release the divider, then start the edge clock again
        GEAR_RESET: begin
          gear_reset <= 1'b1;
          eclk_stop <= 1'b0;
          clock_lost <= 1'b1;
          if (count == 7'd7) begin
            state <= GEAR_STOP;
            eclk_stop <= 1'b1;
            count <= '0;
          end
        end

        GEAR_STOP:
          if (count == 7'd7) begin
            state <= GEAR_RELEASE;
            gear_reset <= 1'b0;
            count <= '0;
          end

        GEAR_RELEASE:
          if (count == 7'd7) begin
            state <= GEAR_START;
            eclk_stop <= 1'b0;
            count <= '0;
          end

        // the first edge after the start clears the loss
        GEAR_START:
          if (rx_edge) begin
            state <= RUNNING;
            clock_lost <= 1'b0;
            count <= '0;
          end else if (count == 7'(LOST_CYCLES - 1)) begin
            state <= LOST;
          end

        RUNNING:
          if (rx_edge)
            count <= '0;
          else if (count == 7'(LOST_CYCLES - 1)) begin
            state <= LOST;
            clock_lost <= 1'b1;
          end

        LOST:
          if (rx_edge) begin
            state <= GEAR_RESET;
            count <= '0;
          end

        default:
          state <= GEAR_RESET;
      endcase
    end

endmodule
