// Small counter that is routed once and then timed again with its routing held.
module held_counter (
  input  logic       clk_pin,
  input  logic       enable_pin,
  output logic [3:0] count_pin
);

  logic [3:0] count = '0;

  always_ff @(posedge clk_pin)
    if (enable_pin) count <= count + 4'd1;

  assign count_pin = count;

endmodule
