// Write beats of the bucket engine in decision order, taken out in pairs.
module engine_write_queue
  import ddos_pkg::*;
#(
  parameter int BANK_DEPTH = 8      // beats per bank, four banks
) (
  input  logic                  clk,
  input  logic                  rst,

  // PUSH, one way of a lookup or a FORGET, or the four ways of an AGE op
  input  logic [WAYS-1:0]       push_ways,
  input  logic                  push_forget,     // the one way is a FORGET's
  input  logic [3:0]            push_entry,
  input  logic [BUCKET_BITS-1:0] push_bucket,
  input  logic [WAYS-1:0][69:0] push_data,

  // POP, up to two beats
  input  logic [1:0]            pop_count,
  output logic [5:0]            count,
  output logic [1:0][3:0]       head_entry,
  output logic [1:0][WORD_ADDRESS_BITS-1:0] head_address,
  output logic [1:0][69:0]      head_data,
  output logic [1:0]            head_age_end,   // last beat of an AGE op
  output logic [1:0]            head_forget     // beat of a FORGET op
);

  localparam int ROW_BITS = $clog2(BANK_DEPTH);
  localparam int BEAT_BITS = 2 + 4 + WORD_ADDRESS_BITS + 70;

  logic [ROW_BITS+1:0] write_index;   // beat number, low two bits pick the bank
  logic [ROW_BITS+1:0] read_index;
  logic                push_all;
  logic                push_one;
  logic [1:0]          single_way;
  logic [2:0]          push_count;

  assign push_all = &push_ways;
  assign push_one = (push_ways != 0) && !push_all;
  assign push_count = push_all ? 3'd4 : {2'b00, push_one};

  always_comb begin
    single_way = '0;
    for (int w = 0; w < WAYS; w++)
      if (push_ways[w])
        single_way = 2'(w);
  end

  // BANKS
  // Beat n lives in bank n mod 4, so the four beats of an AGE op land in four
  // banks in one cycle and a pair always reads two different banks. Only an
  // AGE op pushes four beats, and its way 3 beat is its last.
  logic [WAYS-1:0][BEAT_BITS-1:0] bank_read;

  for (genvar b = 0; b < WAYS; b++) begin : g_bank
    logic [BEAT_BITS-1:0] storage [BANK_DEPTH];
    logic [1:0]           write_offset;
    logic [1:0]           read_offset;
    logic [ROW_BITS-1:0]  write_row;
    logic [ROW_BITS-1:0]  read_row;
    logic [1:0]           way;
    logic                 enable;
    logic                 age_end;
    logic                 forget;

    assign write_offset = 2'(b) - write_index[1:0];
    assign read_offset = 2'(b) - read_index[1:0];
    assign write_row = ROW_BITS'((write_index + (ROW_BITS + 2)'(write_offset)) >> 2);
    assign read_row = ROW_BITS'((read_index + (ROW_BITS + 2)'(read_offset)) >> 2);
    assign way = push_all ? write_offset : single_way;
    assign enable = push_all || (push_one && write_offset == 2'd0);
    assign age_end = push_all && way == 2'd3;
    assign forget = push_one && push_forget;

    always_ff @(posedge clk)
      if (enable)
        storage[write_row] <= {age_end, forget, push_entry, push_bucket, way, push_data[way]};

    assign bank_read[b] = storage[read_row];
  end

  // PAIR OUT
  for (genvar k = 0; k < 2; k++) begin : g_head
    logic [1:0] bank;
    assign bank = read_index[1:0] + 2'(k);
    assign {head_age_end[k], head_forget[k], head_entry[k], head_address[k], head_data[k]} = bank_read[bank];
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      write_index <= write_index + (ROW_BITS + 2)'(push_count);
      read_index  <= read_index + (ROW_BITS + 2)'(pop_count);
      count       <= count + 6'(push_count) - 6'(pop_count);
    end
  end

`ifndef SYNTHESIS
  // OVERFLOW CHECK
  // The engine's room flag is a cycle old and two more decisions are in
  // flight, so this is where a short threshold would show.
  always_ff @(posedge clk)
    if (!rst)
      assert (count + 6'(push_count) - 6'(pop_count) <= 6'(4 * BANK_DEPTH) && 6'(pop_count) <= count)
        else $error("engine_write_queue: %0d beats queued with %0d pushed, %0d slots", count, push_count,
                    4 * BANK_DEPTH);
`endif

endmodule
