// Behavioral model of the ECP5 IDDRX2F input gearing for simulation.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q0,
  output Q1,
  output Q2,
  output Q3
);

  reg [3:0] history;               // bit 0 is the newest sample
  reg [3:0] word;

  initial begin
    history = 4'd0;
    word = 4'd0;
  end

  always @(posedge ECLK or negedge ECLK)
    history <= {history[2:0], D};

  always @(posedge SCLK or posedge RST)
    if (RST)
      word <= 4'd0;
    else
      word <= {history[0], history[1], history[2], history[3]};

  // The word boundary never moves. ALIGNWD is not modelled, because its step
  // on the device is not confirmed, so a design that pulses it fails here.
  always @(posedge SCLK)
    if (ALIGNWD)
      $error("IDDRX2F: ALIGNWD is not modelled");

  // Q0 is the first bit received
  assign Q0 = word[0];
  assign Q1 = word[1];
  assign Q2 = word[2];
  assign Q3 = word[3];

endmodule
