// Verdict link framing and scrambling, two slots per nine-cycle frame.
module tx_frame
  import ddos_pkg::*;
  import link_pkg::*;
#(
  parameter int PREAMBLE_FRAMES = 24       // empty frames after every release
) (
  input  logic        clk,                 // tx_clk
  input  logic        rst,                 // tx domain reset
  input  logic        power_on_rst,        // tx_clk, power-on only

  output logic        ram_read,
  output logic [8:0]  ram_address,
  input  logic [79:0] ram_data,            // arrival stamp in 79:64
  input  logic [9:0]  write_gray,          // synchronized to clk
  output logic [9:0]  read_gray,

  input  logic [STAMP_BITS-1:0] stamp_now, // stamp clock, tx_clk view
  input  logic [STAMP_BITS-1:0] stamp_gray, // the same a cycle ahead, gray coded
  input  logic        quiesce,             // synchronized, no verdict placed while set

  output logic        running,
  output logic [15:0] word,                // bit 15 first on the wire
  output logic [5:0]  late_gray,           // framer late drops
  output logic [5:0]  loss_gray            // verdicts lost in tx domain resets
);

  logic [9:0]  read_pointer, write_pointer;
  logic        started;
  logic        fetch, fetching, ready;
  logic [63:0] next_verdict;
  logic [15:0] next_stamp;
  logic        take, late, discard;
  logic        checked;                    // prefetched verdict held for a cycle
  logic [1:0]  held;                       // read out, and not placed or dropped before the last cycle
  logic        consumed;                   // placed or dropped in the last cycle
  logic        count_loss;
  logic [5:0]  late_count;

  assign write_pointer = gray_to_binary10(write_gray);

  // PREFETCH
  // Emptiness is tested on the gray codes, which are equal exactly when the
  // pointers are, so the write pointer's decode stays off the fetch path.
  assign fetch = started && !fetching && (!ready || take || discard) && write_gray != read_gray;

  // The RAM reads the read pointer's entry in every cycle, so its enable is a
  // flop far from the framer's logic. Only the word of a fetch is kept, and
  // that entry was written long before, so a read that meets a write of
  // another entry does no harm.
  assign ram_read = started;
  assign ram_address = read_pointer[8:0];

  // The read pointer is outside the domain reset. It follows the writer's pointer
  // until the first cycle after release, so entries written before the reset are
  // dropped and never replayed. It moves in the cycle after the fetch, which
  // keeps the fetch decision off its enables. No fetch can come in that cycle.
  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!started) begin
      read_pointer <= write_pointer;
      read_gray <= write_pointer ^ (write_pointer >> 1);
    end else if (fetching) begin
      read_pointer <= read_pointer + 10'd1;
      read_gray <= (read_pointer + 10'd1) ^ ((read_pointer + 10'd1) >> 1);
    end

  // LOSS AND LATE COUNTS
  // Kept outside the domain reset. The verdicts that a reset catches in the
  // prefetch register or in the FIFO are added once tx_clk runs again, and
  // drained one per cycle so each gray count moves by at most one step.
  // The loss sum is built over three cycles from registered pointer copies,
  // which only delays the count.
  logic        loss_open;                  // tx domain was in reset
  logic [1:0]  loss_held;
  logic [9:0]  loss_write, loss_read, loss_skipped;
  logic [10:0] new_losses;
  logic [10:0] total_losses, counted_losses;

  // Skipped entries are counted modulo the pointer range. Widening first would
  // add 1024 whenever the write pointer has wrapped and the read pointer not.
  assign loss_skipped = loss_write - loss_read;
  assign count_loss = total_losses != counted_losses;

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      held <= '0;
      consumed <= 1'b0;
      loss_open <= 1'b0;
      loss_held <= '0;
      loss_write <= '0;
      loss_read <= '0;
      new_losses <= '0;
      total_losses <= '0;
      counted_losses <= '0;
      late_count <= '0;
      late_gray <= '0;
      loss_gray <= '0;
    end else begin
      // A verdict whose fetch a reset cuts is still behind the read pointer,
      // so the skipped count takes it, and held counts it from fetching on.
      // A placed or dropped verdict leaves held a cycle late, which keeps the
      // slot decision off the loss count, and the loss takes the difference.
      consumed <= take || discard;
      held <= started ? held + 2'(fetching) - 2'(consumed) : 2'd0;

      loss_open <= !started;
      loss_held <= held - 2'(consumed);
      loss_write <= write_pointer;
      loss_read <= read_pointer;
      new_losses <= loss_open ? 11'(loss_held) + 11'(loss_skipped) : 11'd0;
      total_losses <= total_losses + new_losses;

      if (discard) begin
        late_count <= late_count + 6'd1;
        late_gray <= (late_count + 6'd1) ^ ((late_count + 6'd1) >> 1);
      end
      if (count_loss) begin
        counted_losses <= counted_losses + 11'd1;
        loss_gray <= (counted_losses[5:0] + 6'd1) ^ ((counted_losses[5:0] + 6'd1) >> 1);
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started <= 1'b0;
      fetching <= 1'b0;
      ready <= 1'b0;
      checked <= 1'b0;
      next_verdict <= '0;
      next_stamp <= '0;
    end else begin
      started <= 1'b1;
      fetching <= fetch;
      checked <= ready && !take && !discard;
      if (fetching) begin
        next_verdict <= ram_data[63:0];
        next_stamp <= ram_data[79:64];
        ready <= 1'b1;
      end else if (take || discard) begin
        ready <= 1'b0;
      end
    end

  // AGE TEST
  // The test is computed a cycle ahead, for both values that the tx view of
  // the stamp clock can take next, and the step of its gray code selects one.
  // That is exact whenever checked is set, because next_stamp then held the
  // same value in the cycle before and the view moves by at most one a cycle.
  logic [STAMP_BITS-1:0] age_now;
  logic [STAMP_BITS-1:0] stamp_gray_seen;
  logic        late_if_still, late_if_step, stamp_step;

  assign age_now = stamp_now - next_stamp;

`ifdef BREAK_TX_LATE_AHEAD
  logic [STAMP_BITS-1:0] stamp_gray_before;
  always_ff @(posedge clk) stamp_gray_before <= stamp_gray_seen;
`endif

  // The age is compared with the limit bit by bit, so that the compare maps to
  // LUTs behind the subtraction instead of a second carry chain.
  function automatic logic above(input logic [STAMP_BITS-1:0] value, input logic [STAMP_BITS-1:0] limit);
    above = 1'b0;
    for (int i = 0; i < STAMP_BITS; i++)
      above = limit[i] ? value[i] && above : value[i] || above;
  endfunction

  always_ff @(posedge clk) begin
    late_if_still <= above(age_now, STAMP_BITS'(LATE_LIMIT));
    late_if_step  <= above(age_now, STAMP_BITS'(LATE_LIMIT - 1));
    stamp_gray_seen <= stamp_gray;
`ifdef BREAK_TX_LATE_AHEAD
    // Planted break: the step is taken a cycle late.
    stamp_step <= stamp_gray_seen != stamp_gray_before;
`else
    stamp_step <= stamp_gray != stamp_gray_seen;
`endif
  end

  assign late = stamp_step ? late_if_step : late_if_still;

`ifndef SYNTHESIS
  // LATE TEST CHECK
  always_ff @(posedge clk)
    if (ready && checked)
      assert (late == (STAMP_BITS'(stamp_now - next_stamp) > STAMP_BITS'(LATE_LIMIT)))
        else $error("tx_frame: late test %0d computed ahead against an age of %0d", late,
                    STAMP_BITS'(stamp_now - next_stamp));
`endif

  // A verdict is placed only if it passes this test in the cycle of its slot.
  // One that fails is skipped without a slot, in that cycle or earlier.
  assign discard = ready && checked && late;

  assign running = started;

  // FRAME
  // The frame counter is one-hot, so that the slot test and the word selects
  // each take one bit.
  localparam int PREAMBLE_BITS = $clog2(PREAMBLE_FRAMES + 1);

  logic [8:0]  cycle;
  logic [PREAMBLE_BITS-1:0] idle_frames;  // empty frames sent since release
  logic        preamble_done;             // set with idle_frames reaching PREAMBLE_FRAMES
  logic        placing;
  logic [63:0] slot [2];
  logic [1:0]  slot_full;
  logic [15:0] raw, raw_next;

  assign placing = preamble_done && !quiesce;
  assign take = ready && checked && !late && placing && (cycle[8] || cycle[3]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cycle <= 9'd1;
      idle_frames <= '0;
      preamble_done <= 1'b0;
      slot[0] <= '0;
      slot[1] <= '0;
      slot_full <= '0;
      raw <= {HEADER_IDLE, 8'd0};
    end else begin
      cycle <= {cycle[7:0], cycle[8]};
      if (cycle[8] && !preamble_done) begin
        idle_frames <= idle_frames + PREAMBLE_BITS'(1);
        preamble_done <= idle_frames == PREAMBLE_BITS'(PREAMBLE_FRAMES - 1);
      end
      if (cycle[8] || cycle[3]) begin
        slot[cycle[3]] <= next_verdict;
        slot_full[cycle[3]] <= take;
      end
      raw <= raw_next;
    end

`ifndef SYNTHESIS
  // FRAME WORD CHECK
  // Reference word from header and slot registers that hold the frame as sent.
  logic [7:0]  header_shadow [2];
  logic [63:0] slot_shadow [2];
  logic [15:0] raw_direct;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_shadow[0] <= HEADER_IDLE;
      header_shadow[1] <= HEADER_IDLE;
      slot_shadow[0] <= '0;
      slot_shadow[1] <= '0;
    end else if (cycle[8] || cycle[3]) begin
      header_shadow[cycle[3]] <= take ? HEADER_DATA : HEADER_IDLE;
      slot_shadow[cycle[3]] <= take ? next_verdict : 64'd0;
    end

  always_comb begin
    raw_direct = slot_shadow[1][15:0];
    if (cycle[0]) raw_direct = {header_shadow[0], slot_shadow[0][63:56]};
    if (cycle[1]) raw_direct = slot_shadow[0][55:40];
    if (cycle[2]) raw_direct = slot_shadow[0][39:24];
    if (cycle[3]) raw_direct = slot_shadow[0][23:8];
    if (cycle[4]) raw_direct = {slot_shadow[0][7:0], header_shadow[1]};
    if (cycle[5]) raw_direct = slot_shadow[1][63:48];
    if (cycle[6]) raw_direct = slot_shadow[1][47:32];
    if (cycle[7]) raw_direct = slot_shadow[1][31:16];
  end

  always_ff @(posedge clk)
    assert (raw == raw_direct)
      else $error("tx_frame: frame word %04h computed ahead against %04h in cycle %0d", raw, raw_direct,
                  $clog2(cycle));
`endif

  // The word of the next cycle is registered here. A slot's header and first
  // byte come from take and the prefetch register in the cycle that fills the
  // slot, because the slot registers load at the same edge. The select is an
  // AND-OR over the one-hot counter, so take meets it in the last levels.
  logic [15:0] first_word, second_header;

  assign first_word = take ? {HEADER_DATA, next_verdict[63:56]} : {HEADER_IDLE, 8'd0};
`ifdef BREAK_TX_WORD_AHEAD
  // Planted break: the slot 1 header is the one of the frame before.
  assign second_header = {8'd0, header_shadow[1]};
`else
  assign second_header = {8'd0, take ? HEADER_DATA : HEADER_IDLE};
`endif

  assign raw_next = ({16{cycle[8]}} & first_word)
                  | ({16{cycle[0] && slot_full[0]}} & slot[0][55:40])
                  | ({16{cycle[1] && slot_full[0]}} & slot[0][39:24])
                  | ({16{cycle[2] && slot_full[0]}} & slot[0][23:8])
                  | ({16{cycle[3] && slot_full[0]}} & {slot[0][7:0], 8'd0})
                  | ({16{cycle[3]}} & second_header)
                  | ({16{cycle[4] && slot_full[1]}} & slot[1][63:48])
                  | ({16{cycle[5] && slot_full[1]}} & slot[1][47:32])
                  | ({16{cycle[6] && slot_full[1]}} & slot[1][31:16])
                  | ({16{cycle[7] && slot_full[1]}} & slot[1][15:0]);

  // SCRAMBLE
  // Each payload bit takes taps 39 and 58 back in the scrambled payload stream.
  // A cycle carries at most 16 payload bits, fewer than 39, so every tap is
  // already in the state register and no bit of a cycle feeds another.
  logic [57:0] state;
  logic [7:0]  first_byte, second_byte, lone_byte;
  logic [15:0] scrambled;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      first_byte[7 - j] = raw[15 - j] ^ state[38 - j] ^ state[57 - j];
      second_byte[7 - j] = raw[7 - j] ^ state[30 - j] ^ state[49 - j];
      lone_byte[7 - j] = raw[7 - j] ^ state[38 - j] ^ state[57 - j];
    end
    if (cycle[0])
      scrambled = {raw[15:8], lone_byte};
    else if (cycle[4])
      scrambled = {first_byte, raw[7:0]};
    else
      scrambled = {first_byte, second_byte};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= '0;
      word <= '0;
    end else begin
      if (cycle[0])
        state <= {state[49:0], lone_byte};
      else if (cycle[4])
        state <= {state[49:0], first_byte};
      else
        state <= {state[41:0], scrambled};
      word <= scrambled;
    end

endmodule
