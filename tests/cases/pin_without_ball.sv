// Top level with one port that the pin plan does not place.
module ddos_top (
  input  logic osc_clk_pin,
  output logic spare_pin
);
endmodule
