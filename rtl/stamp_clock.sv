// Free-running count of core cycles for descriptor arrival stamps.
module stamp_clock
  import ddos_pkg::*;
(
  input  logic                  clk,            // core_clk
  input  logic                  power_on_rst,   // core_clk, power-on only
  output logic [STAMP_BITS-1:0] now,
  output logic [STAMP_BITS-1:0] now_gray        // launched from a register for the link clocks
);

  logic [STAMP_BITS-1:0] next;

  assign next = now + STAMP_BITS'(1);

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      now      <= '0;
      now_gray <= '0;
    end else begin
      now      <= next;
      now_gray <= next ^ (next >> 1);
    end

endmodule
