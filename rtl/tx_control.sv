// Transmit clock restart sequence and tx domain reset, in core_clk.
module tx_control (
  input  logic clk,                       // core_clk
  input  logic power_on_rst,              // core_clk, power-on only
  input  logic soft_reset,                // pulse
  input  logic pll_locked,                // synchronized

  output logic hold,                      // tx domain reset, preset at power-on
  output logic quiesce,                   // framer must place no verdict, a flop for the synchronizer
  output logic eclk_stop,
  output logic divider_reset,
  output logic running,                   // sequence finished, hold released
  output logic reset_event
);

  localparam int STEP_CYCLES = 8;

  typedef enum logic [2:0] {
    DRAIN,
    STOP,
    RESET,
    UNRESET,
    START,
    RUN
  } state_t;

  state_t     state;
  logic [2:0] timer;
  logic       step_done;

  assign step_done = timer == 3'(STEP_CYCLES - 1);

  // The edge clock is stopped before the domain reset is asserted, so the
  // asynchronous assertion never meets a running tx_clk. DRAIN comes first:
  // its 120 ns cover the quiesce crossing (33 ns) and the last placed frame
  // leaving the ODDRX2F (67 ns), so the stop cuts only empty frames.
  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      state <= RESET;
      timer <= '0;
      hold <= 1'b1;
      quiesce <= 1'b1;
      eclk_stop <= 1'b1;
      divider_reset <= 1'b1;
      reset_event <= 1'b0;
    end else begin
      timer <= step_done ? 3'd0 : timer + 3'd1;
      reset_event <= 1'b0;

      case (state)
        DRAIN:
          if (step_done) begin
            eclk_stop <= 1'b1;
            state <= STOP;
          end
        STOP: begin
          eclk_stop <= 1'b1;
          if (step_done) begin
            hold <= 1'b1;
            divider_reset <= 1'b1;
            state <= RESET;
          end
        end
        RESET:
          if (step_done && pll_locked) begin
            divider_reset <= 1'b0;
            state <= UNRESET;
          end
        UNRESET:
          if (!pll_locked) begin
            divider_reset <= 1'b1;
            state <= RESET;
          end else if (step_done) begin
            eclk_stop <= 1'b0;
            state <= START;
          end
        START:
          if (!pll_locked) begin
            eclk_stop <= 1'b1;
            divider_reset <= 1'b1;
            state <= RESET;
          end else if (step_done) begin
            hold <= 1'b0;
            quiesce <= 1'b0;
            state <= RUN;
          end
        RUN:
          if (soft_reset || !pll_locked) begin
            quiesce <= 1'b1;
            reset_event <= 1'b1;
            timer <= '0;
            state <= DRAIN;
          end
        default: state <= RESET;
      endcase
    end

  assign running = state == RUN;

endmodule
