`timescale 1ps/1ps
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  // phases are modelled relative to CLKOP only, and lock comes after 16
  // steady input periods instead of the device's lock time
  localparam integer FEEDBACK_DIV =
    FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
    FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
    FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
  localparam real OP_PHASE = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;

  real    input_period = 0.0;
  real    last_edge = -1.0;
  real    vco_period = 0.0;
  integer steady = 0;
  reg     locked = 1'b0;
  reg     running = 1'b0;
  reg     [3:0] outputs = 4'b0;

  always @(posedge CLKI or posedge RST or posedge STDBY) begin
    if (RST || STDBY) begin
      steady = 0;
      locked <= 1'b0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        if (input_period > 0.0 && $realtime - last_edge > 0.99 * input_period &&
            $realtime - last_edge < 1.01 * input_period) begin
          if (steady < 16)
            steady = steady + 1;
        end else begin
          steady = 0;
          locked <= 1'b0;
        end
        input_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (steady == 16) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        locked <= 1'b1;
      end
    end
  end

  // a stopped input drops lock after four expected periods
  always begin
    #1000;
    if (locked && input_period > 0.0 && $realtime - last_edge > 4.0 * input_period)
      locked <= 1'b0;
  end

  task automatic run_output(input integer index, input integer divide, input real phase);
    real half;
    forever begin
      wait (locked);
      half = vco_period * divide / 2.0;
      #((phase - OP_PHASE) * vco_period > 0.0 ? (phase - OP_PHASE) * vco_period : 0.0);
      while (locked) begin
        outputs[index] = 1'b1;
        #(half);
        outputs[index] = 1'b0;
        #(half);
      end
    end
  endtask

  initial fork
    run_output(0, CLKOP_DIV, OP_PHASE);
    run_output(1, CLKOS_DIV, CLKOS_CPHASE + CLKOS_FPHASE / 8.0);
    run_output(2, CLKOS2_DIV, CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0);
    run_output(3, CLKOS3_DIV, CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0);
  join

  assign CLKOP = outputs[0] & (CLKOP_ENABLE != "DISABLED");
  assign CLKOS = outputs[1] & (CLKOS_ENABLE == "ENABLED");
  assign CLKOS2 = outputs[2] & (CLKOS2_ENABLE == "ENABLED");
  assign CLKOS3 = outputs[3] & (CLKOS3_ENABLE == "ENABLED");
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = outputs[0];
endmodule
