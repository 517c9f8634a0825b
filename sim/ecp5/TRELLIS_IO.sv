// Behavioral model of the ECP5 I/O cell that Yosys maps BB and OB onto, for simulation only.
`timescale 1ns / 1ps

// Yosys's own model tests T against Z, which Verilator cannot build, so this
// one is read ahead of it. It keeps the delays of the BB and OB models. An
// output cell from OB has no T, which is taken as low.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "OUTPUT") begin : g_output
`ifdef SIM_ZERO_DELAY
    assign B = I;
`else
    localparam realtime OUTPUT_BUFFER = 1.75;

    assign #(OUTPUT_BUFFER) B = I;
`endif
    assign O = 1'b0;

  end else if (DIR == "INPUT") begin : g_input
    assign O = B;

  end else begin : g_bidir
`ifdef SIM_ZERO_DELAY
    // read round trip, as in the BB model
    localparam realtime READ_ROUND_TRIP = 6.0;

    assign B = T ? 1'bz : I;
    assign #(READ_ROUND_TRIP) O = B;
`else
    localparam realtime OUTPUT_BUFFER = 1.8;
    localparam realtime INPUT_BUFFER = 0.85;

    logic pad_value;
    logic pad_release;

    assign #(OUTPUT_BUFFER) pad_value = I;
    assign #(OUTPUT_BUFFER) pad_release = T;
    assign B = pad_release ? 1'bz : pad_value;
    assign #(INPUT_BUFFER) O = B;
`endif
  end

endmodule
