// Count of descriptors lost inside the core by core resets.
module core_losses (
  input  logic        clk,                 // core_clk
  input  logic        reset_request,
  input  logic        power_on_rst,        // core_clk, power-on only

  input  logic        desc_taken,          // front end takes a descriptor
  input  logic        desc_dropped,        // core CRC drop, one cycle after the take from the hold queue
  input  logic        verdict_taken,       // TX FIFO core side takes a verdict

  output logic [31:0] count,
  output logic        lost_event           // after a reset that lost descriptors
);

  // CORE RESET
  logic rst;

  reset_copy core_reset (.clk, .power_on_rst, .request(reset_request), .rst);

  // INPUT REGISTERS
  // The takes and the reset are registered together before the count, because
  // the verdict take comes through the late test's carry chains. The count and
  // the event follow the ports one cycle later, with the same outcome.
  logic taken_seen, dropped_seen, verdict_seen, rst_seen;

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      taken_seen <= 1'b0;
      dropped_seen <= 1'b0;
      verdict_seen <= 1'b0;
      rst_seen <= 1'b1;
    end else begin
      taken_seen <= desc_taken;
      dropped_seen <= desc_dropped;
      verdict_seen <= verdict_taken;
      rst_seen <= rst;
    end

  // COUNT
  logic [9:0] in_core, in_core_next;
  logic       in_reset, reset_lost;

  // The drop pulse of the cycle before the reset is still seen in the reset's
  // first cycle, so the count is taken from in_core_next.
`ifdef BREAK_LOSSES_VERDICT
  // Planted break: the verdict take reaches the count a cycle ahead of the others.
  assign in_core_next = in_core + 10'(taken_seen) - 10'(verdict_taken) - 10'(dropped_seen);
`else
  assign in_core_next = in_core + 10'(taken_seen) - 10'(verdict_seen) - 10'(dropped_seen);
`endif

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      in_core <= '0;
      count <= '0;
      in_reset <= 1'b0;
      reset_lost <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      in_reset <= rst_seen;
      lost_event <= 1'b0;
      if (rst_seen) begin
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

`ifndef SYNTHESIS
  // DELAY CHECK
  // A count kept from the ports themselves must lead in_core by exactly one cycle.
  logic [9:0] direct_in_core, direct_before;

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      direct_in_core <= '0;
      direct_before <= '0;
    end else begin
      direct_before <= direct_in_core;
      if (rst) direct_in_core <= '0;
      else     direct_in_core <= direct_in_core + 10'(desc_taken) - 10'(verdict_taken) - 10'(desc_dropped);
      if (!rst_seen && !in_reset)
        assert (in_core == direct_before)
          else $error("core_losses: in_core %0d differs from the direct count %0d a cycle before", in_core,
                      direct_before);
    end
`endif

endmodule
