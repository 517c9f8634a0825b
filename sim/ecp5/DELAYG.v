// Behavioral model of the ECP5 DELAYG fixed input delay for simulation.
`timescale 1ns / 1ps

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  // Named modes take the tap counts that nextpnr-ecp5 writes for them.
  /* verilator lint_off WIDTHEXPAND */
  localparam integer TAPS =
      DEL_MODE == "USER_DEFINED"  ? DEL_VALUE :
      DEL_MODE == "ECLK_CENTERED" ? 11 :
      DEL_MODE == "ECLK_ALIGNED"  ? 21 :
      DEL_MODE == "SCLK_CENTERED" ? 39 :
      DEL_MODE == "SCLK_ALIGNED"  ? 50 :
      DEL_MODE == "SCLK_ZEROHOLD" ? 59 : -1;
  /* verilator lint_on WIDTHEXPAND */

  initial
    if (TAPS < 0 || TAPS > 127)
      $fatal(1, "DELAYG model: unsupported DEL_MODE or DEL_VALUE");

`ifdef SIM_ZERO_DELAY
  assign Z = A;
`else
  // assumed tap delay, slow corner
  localparam real TAP = 0.025;

  assign #(TAPS * TAP) Z = A;
`endif

endmodule
