// Queue with a registered head word, read from storage one cycle ahead.
module engine_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0] stored;   // words behind the head
  logic [INDEX_BITS:0] total;    // words including the head
  logic                load;
  logic                taken;    // head word leaves
  logic                almost;   // one word short of full

  assign load   = (stored != 0) && (!head_valid || pop);
  assign taken  = pop && head_valid;
  assign almost = total == (INDEX_BITS + 1)'(DEPTH - 1);
  assign empty  = total == 0;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push)
      storage[write_index] <= push_data;
    if (load)
      head <= storage[read_index];
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      total       <= '0;
      full        <= 1'b0;
      head_valid  <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push);
      read_index  <= read_index + INDEX_BITS'(load);
      stored      <= stored + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(load);
      total       <= total + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(taken);
      // full is registered from the next count, so the engine's ready and
      // issue logic start from a flop instead of a compare of total.
`ifdef BREAK_ENGINE_FIFO_FULL
      // Planted break: a take from a full queue is not seen.
      if (push && !taken) full <= almost;
`else
      if (push && !taken)      full <= almost;
      else if (taken && !push) full <= 1'b0;
`endif
      head_valid  <= load || (head_valid && !pop);
    end
  end

`ifndef SYNTHESIS
  // FULL FLAG CHECK
  always_ff @(posedge clk)
    if (!rst)
      assert (full == (total == (INDEX_BITS + 1)'(DEPTH)))
        else $error("engine_fifo: full flag %b with %0d words", full, total);
`endif

endmodule
