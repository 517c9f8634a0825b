// Count of descriptors lost in_core the core by core resets.
module core_losses (
  input  logic        clk,                 // core_clk
  input  logic        rst,                 // core_rst
  input  logic        power_on_rst,        // core_clk, power-on only

  input  logic        desc_taken,          // front end takes a descriptor
  input  logic        desc_dropped,        // core CRC drop, one cycle after the take from the hold queue
  input  logic        verdict_taken,       // TX FIFO core side takes a verdict

  output logic [31:0] count,
  output logic        lost_event           // after a reset that lost descriptors
);

  logic [9:0] in_core, in_core_next;
  logic       in_reset, reset_lost;

  // The drop pulse of the cycle before the reset is still seen in the reset's
  // first cycle, so the count is taken from in_core_next.
  assign in_core_next = in_core + 10'(desc_taken) - 10'(verdict_taken) - 10'(desc_dropped);

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      in_core <= '0;
      count <= '0;
      in_reset <= 1'b0;
      reset_lost <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      in_reset <= rst;
      lost_event <= 1'b0;
      if (rst) begin
        in_core <= '0;
        if (!in_reset) begin
          count <= count + 32'(in_core_next);
          reset_lost <= in_core_next != 10'd0;
        end
      end else begin
        in_core <= in_core_next;
        if (in_reset && reset_lost) begin
          lost_event <= 1'b1;
          reset_lost <= 1'b0;
        end
      end
    end

endmodule
