// Two flops on clocks that share a driver, the launch clock delayed by eight LUTs.
module hold_related_clocks (
  input  logic clk_pin,
  input  logic enable_pin,
  input  logic d_pin,
  output logic q_pin
);

  // nextpnr-ecp5 0.11.1 reports a hold violation on launch_ff to capture_ff,
  // which the log check must catch. Physically the late launch clock adds
  // hold margin, because nextpnr applies the clock offset of related clocks
  // with the opposite sign.
  logic [8:0] chain;
  logic       launch_ff;
  logic       capture_ff;
  logic       output_ff;

  assign chain[0] = clk_pin;

  for (genvar stage = 0; stage < 8; stage++) begin : g_delay
    LUT4 #(.INIT(16'haaaa)) buffer (.A(chain[stage]), .B(enable_pin), .C(1'b0), .D(1'b0), .Z(chain[stage+1]));
  end

  always_ff @(posedge chain[8])
    launch_ff <= d_pin;

  always_ff @(posedge clk_pin) begin
    capture_ff <= launch_ff;
    output_ff  <= capture_ff;
  end

  assign q_pin = output_ff;

endmodule
