// EHXPLLL for the long runs: the behavioural model's edges, with a VCO that wakes only when an output changes.
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter int    LOCK_EDGES = 16                 // input edges before LOCK rises
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  timeunit 1ns;
  timeprecision 1fs;

  // INPUT MEASUREMENT
  realtime last_edge = 0.0;
  realtime input_period = 0.0;
  int edges = 0;
  bit held;

  assign held = PLLRST_ENA == "ENABLED" && RST;

  always @(posedge CLKI) begin
    if (edges > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    if (edges < LOCK_EDGES) edges++;
  end

  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;
  assign INTLOCK  = LOCK;

  // VCO AND OUTPUT DIVIDERS
  function automatic logic divided(input longint cycle, input int divider, input int phase);
    return ((cycle - longint'(phase)) % longint'(divider) + longint'(divider)) % longint'(divider)
           < longint'(divider / 2);
  endfunction

  longint     vco_cycle = 0;
  realtime    vco_period;
  realtime    vco_step;                   // the period as the scheduler rounds it, 1 fs
  logic [3:0] enabled;
  logic [3:0] coarse = '0;                // outputs before their fine phase delay
  int         quiet;

  assign enabled = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED", CLKOS_ENABLE == "ENABLED",
                    CLKOP_ENABLE == "ENABLED"};

  function automatic logic [3:0] outputs_at(input longint cycle);
    return {divided(cycle, CLKOS3_DIV, CLKOS3_CPHASE), divided(cycle, CLKOS2_DIV, CLKOS2_CPHASE),
            divided(cycle, CLKOS_DIV, CLKOS_CPHASE), divided(cycle, CLKOP_DIV, CLKOP_CPHASE)} & enabled;
  endfunction

  // While locked, VCO cycles in which no output changes are passed over in one wait of that many rounded
  // periods. The wait ends before the time at which a stopped reference would unlock the loop, so that test
  // still falls on its own cycle.
  function automatic int quiet_cycles();
    int limit = int'($floor((last_edge + 4.0 * input_period - $realtime) / vco_step)) - 1;
    int count = 1;
    if (!LOCK || PLLRST_ENA == "ENABLED") return 1;
    while (count < limit && count < 64 && outputs_at(vco_cycle + count) == coarse) count++;
    return count;
  endfunction

  initial begin
    {LOCK, coarse} = '0;
    forever begin
      if (edges < 4 || held) begin
        LOCK = 1'b0;
        coarse = '0;
        {CLKOP, CLKOS, CLKOS2, CLKOS3} = '0;
        #1;
      end else begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        vco_step = $floor(vco_period * 1.0e6 + 0.5) / 1.0e6;
        quiet = quiet_cycles();
        #(quiet * vco_step);
        vco_cycle += quiet;

        // A reference that stops for four periods unlocks the loop until it has run steadily again.
        if ($realtime - last_edge > 4.0 * input_period) begin
          edges = 0;
          LOCK  = 1'b0;
        end else begin
          LOCK = edges >= LOCK_EDGES;
        end
        coarse = outputs_at(vco_cycle);
      end
    end
  end

  // FINE PHASE
  // An intra-assignment delay on a nonblocking assignment suspends the whole process under Verilator 5, so each
  // output has its own process and the VCO loop never waits for a fine phase step. An output changes at most
  // every VCO cycle and its delay is under one, so no change is missed.
  always @(coarse[0]) if (CLKOP_FPHASE == 0) CLKOP = coarse[0]; else CLKOP <= #((CLKOP_FPHASE * vco_period) / 8.0) coarse[0];
  always @(coarse[1]) if (CLKOS_FPHASE == 0) CLKOS = coarse[1]; else CLKOS <= #((CLKOS_FPHASE * vco_period) / 8.0) coarse[1];
  always @(coarse[2]) if (CLKOS2_FPHASE == 0) CLKOS2 = coarse[2]; else CLKOS2 <= #((CLKOS2_FPHASE * vco_period) / 8.0) coarse[2];
  always @(coarse[3]) if (CLKOS3_FPHASE == 0) CLKOS3 = coarse[3]; else CLKOS3 <= #((CLKOS3_FPHASE * vco_period) / 8.0) coarse[3];

  initial {CLKOP, CLKOS, CLKOS2, CLKOS3} = '0;

endmodule
