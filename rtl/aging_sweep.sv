// Sweep pointers and AGE op timing of the two banks.
module aging_sweep #(
  parameter int INTERVAL    = 250,        // core cycles between AGE ops of one bank
  parameter int BUCKET_BITS = 19          // the sweep covers buckets 0 to 2**BUCKET_BITS - 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            power_on_rst,

  input  logic            pause,
  input  logic [1:0]      issued,        // AGE op loaded for the bank queue
  input  logic [1:0]      accepted,      // AGE op entered the bank queue
  input  logic [1:0]      age_written,   // the SRAM controller took an AGE op's last write beat
  output logic [1:0]      due,
  output logic [1:0][18:0] bucket
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] timer;                   // cycles since the last AGE op entered
    logic       waiting;
    logic [BUCKET_BITS-1:0] pointer;
    logic [BUCKET_BITS-1:0] resume;      // bucket of the oldest AGE op not yet finished
    logic       written;

    // The op is loaded one cycle before it can enter, so it is due two cycles early.
    assign due[bank] = timer >= 8'(INTERVAL - 2) && !waiting && !pause;

    // The timer runs on through a core reset, so that an AGE op is due as soon
    // as the reset ends and back-to-back resets cannot stop the sweep.
    always_ff @(posedge clk) begin
      if (power_on_rst)
        timer <= '0;
      else if (accepted[bank])
        timer <= '0;
      else if (!pause && timer != '1)
        timer <= timer + 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst)                 waiting <= 1'b0;
      else if (accepted[bank]) waiting <= 1'b0;
      else if (issued[bank])   waiting <= 1'b1;
    end

    // FINISHED AGE OPS
    // AGE ops finish in the order they entered, so resume counts the pulses.
    // The register takes no reset, because the write of a command taken in
    // the cycle before a core reset completes and its pulse comes in the
    // first cycle of the reset.
    always_ff @(posedge clk)
      written <= age_written[bank];

    always_ff @(posedge clk) begin
      if (power_on_rst) resume <= '0;
      else if (written) resume <= resume + 1'b1;
    end

    // SWEEP POINTER
    // A core reset drops the AGE ops that are not finished, so the pointer
    // goes back to the oldest of them and the sweep repeats them. The timer
    // and resume survive the reset, so repeated resets never starve the end
    // of the bank.
    always_ff @(posedge clk) begin
      if (power_on_rst)        pointer <= '0;
`ifdef BREAK_AGING_NO_RESUME
      // Planted break: a core reset keeps the pointer, so lost AGE ops are skipped.
      else if (rst)            pointer <= pointer;
`else
      else if (rst)            pointer <= resume;
`endif
      else if (accepted[bank]) pointer <= pointer + 1'b1;
    end

    assign bucket[bank] = 19'(pointer);

`ifndef SYNTHESIS
    // RESUME CHECK
    // AGE ops enter on consecutive buckets, so with n of them not finished
    // resume must be pointer - n. The count is cleared in the reset, after
    // the last pulse of the ops that the reset dropped.
    logic [BUCKET_BITS:0] unfinished;

    always_ff @(posedge clk) begin
      if (rst)
        unfinished <= '0;
      else
        unfinished <= unfinished + (BUCKET_BITS+1)'(accepted[bank]) - (BUCKET_BITS+1)'(written);
    end

    always_ff @(posedge clk)
      if (!rst && !power_on_rst) begin
        assert (resume == BUCKET_BITS'(pointer - unfinished[BUCKET_BITS-1:0]))
          else $error("aging_sweep: bank %0d resumes at bucket %0d with pointer %0d and %0d AGE ops unfinished", bank,
                      resume, pointer, unfinished);
        assert (!(written && unfinished == 0))
          else $error("aging_sweep: bank %0d AGE op written with none unfinished", bank);
      end
`endif
  end

endmodule
