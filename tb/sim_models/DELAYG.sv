// Behavioural DELAYG: a fixed delay, 59 taps of 25 ps in the zero-hold modes.
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0,
  parameter real   TAP_NS = 0.025
) (
  input  logic A,
  output logic Z
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int TAPS = DEL_MODE == "USER_DEFINED" ? DEL_VALUE : 59;

  // The output starts at the input's value, because a pin that never changes would otherwise leave it unknown.
  initial begin
    #0;
    Z = A;
  end

  always @(A) Z <= #(TAPS * TAP_NS) A;

endmodule
