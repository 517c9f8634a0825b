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
  output logic [1:0]      due,
  output logic [1:0][18:0] bucket
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] timer;                   // cycles since the last AGE op entered
    logic       waiting;
    logic [BUCKET_BITS-1:0] pointer;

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

    // The pointer survives a core reset so that repeated resets never starve the end of the bank.
    always_ff @(posedge clk) begin
      if (power_on_rst)        pointer <= '0;
      else if (accepted[bank]) pointer <= pointer + 1'b1;
    end

    assign bucket[bank] = 19'(pointer);
  end

endmodule
