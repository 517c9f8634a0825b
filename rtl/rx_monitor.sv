// Descriptor clock watch and the ECLKSYNCB and CLKDIVF restart sequence, in core_clk.
module rx_monitor (
  input  logic clk,                       // core_clk
  input  logic power_on_rst,              // core_clk, power-on only
  input  logic soft_reset,                // pulse
  input  logic heartbeat,                 // rx_clk divider bit, synchronized
  input  logic locked_sync,

  output logic hold,                      // rx domain reset, preset at power-on
  output logic hold_watch,                // same value on its own flop, used as data
  output logic eclk_stop,
  output logic divider_reset,
  output logic clock_present,
  output logic locked,
  output logic clock_lost                 // event pulse
);

  localparam int LOSS_CYCLES = 32;        // no heartbeat edge for 480 ns
  localparam int RETURN_EDGES = 4;
  localparam int STEP_CYCLES = 8;
  localparam int LOCK_TIMEOUT = 512;      // 7.68 us without lock starts a new restart

  typedef enum logic [2:0] {
    LOST,
    STOP,
    RESET,
    UNRESET,
    START,
    RUN
  } state_t;

  // The edge clock is stopped before the rx domain reset is asserted, so the
  // asynchronous assertion never meets a running rx_clk. On a clock loss the
  // reset is asserted at once, because rx_clk has already stopped.
  state_t      state;
  logic        heartbeat_last;
  logic        edge_seen;
  logic [5:0]  quiet;
  logic [2:0]  edges;
  logic [9:0]  timer;

  assign edge_seen = heartbeat != heartbeat_last;

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      state <= LOST;
      heartbeat_last <= 1'b0;
      quiet <= '0;
      edges <= '0;
      timer <= '0;
      hold <= 1'b1;
      hold_watch <= 1'b1;
      eclk_stop <= 1'b0;
      divider_reset <= 1'b0;
      clock_lost <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat;
      clock_lost <= 1'b0;
      timer <= timer + 10'd1;

      if (edge_seen)
        quiet <= '0;
      else if (quiet != 6'(LOSS_CYCLES))
        quiet <= quiet + 6'd1;

      case (state)
        LOST: begin
          hold <= 1'b1;
          hold_watch <= 1'b1;
          if (quiet == 6'(LOSS_CYCLES))
            edges <= '0;
          else if (edge_seen)
            edges <= edges + 3'd1;
          if (edges == 3'(RETURN_EDGES)) begin
            timer <= '0;
            state <= STOP;
          end
        end
        STOP: begin
          eclk_stop <= 1'b1;
          if (timer == 10'(STEP_CYCLES - 1)) begin
            timer <= '0;
            hold <= 1'b1;
            hold_watch <= 1'b1;
            state <= RESET;
          end
        end
        RESET: begin
          divider_reset <= 1'b1;
          if (timer == 10'(STEP_CYCLES - 1)) begin
            timer <= '0;
            state <= UNRESET;
          end
        end
        UNRESET: begin
          divider_reset <= 1'b0;
          if (timer == 10'(STEP_CYCLES - 1)) begin
            timer <= '0;
            state <= START;
          end
        end
        START: begin
          eclk_stop <= 1'b0;
          quiet <= '0;
          if (timer == 10'(STEP_CYCLES - 1)) begin
            timer <= '0;
            hold <= 1'b0;
            hold_watch <= 1'b0;
            state <= RUN;
          end
        end
        RUN: begin
          if (locked_sync)
            timer <= '0;
          if (quiet == 6'(LOSS_CYCLES)) begin
            hold <= 1'b1;
            hold_watch <= 1'b1;
            edges <= '0;
            clock_lost <= 1'b1;
            state <= LOST;
          end else if (soft_reset || timer == 10'(LOCK_TIMEOUT - 1)) begin
            timer <= '0;
            state <= STOP;
          end
        end
        default: state <= LOST;
      endcase
    end

  assign clock_present = state != LOST;
  assign locked = locked_sync && state == RUN;

endmodule
