// Read-modify-write engine of one SRAM bank.
module bucket_engine
  import ddos_pkg::*;
#(
  parameter int BANK = 0,
  parameter int CLEAR_PAIRS = 1 << 20        // write pairs of a table clear
) (
  input  logic                          clk,        // core_clk
  input  logic                          rst,
  input  logic                          port_rst,   // the same reset, own copy for op_ready, op queue and issue

  // OPS IN
  input  logic                          op_valid,
  output logic                          op_ready,
  input  op_t                           op,

  // VERDICTS OUT, one per lookup op, in op order
  output logic                          verdict_valid,
  input  logic                          verdict_ready,
  output verdict_t                      verdict,
  output logic                          op_done,    // pulse per op decided, AGE and source ops included
  output logic                          age_written, // pulse per AGE op whose last write beat was taken

  // TABLE CLEAR
  input  logic                          clear_start,
  output logic                          clear_busy,
  output logic                          idle,

  // SRAM CONTROLLER
  output logic                          mem_cmd_valid,
  output logic                          mem_cmd_write,
  output logic [1:0]                    mem_cmd_beats,   // bit 0 first beat, bit 1 second beat
  output logic [1:0][WORD_ADDRESS_BITS-1:0] mem_addr,
  output logic [1:0][71:0]              mem_wdata,
  input  logic                          mem_ready,
  input  logic                          mem_rd_valid,
  input  logic [1:0][71:0]              mem_rd_data,

  output logic [STATS-1:0]              stats,

  // SOURCE OP RESULT
  output logic                          source_done,      // pulse: a source op left the result stage
  output logic                          source_hit,
  output logic [1:0]                    source_way,
  output logic [71:0]                   source_entry,     // stored word of the hit way before the op, zero on a miss
  output logic [11:0]                   source_rate,      // hit way's rate decayed to the op's now
  output logic [7:0]                    source_half_open,
  output logic [BUCKET_BITS-1:0]        source_bucket,
  output logic [9:0]                    source_now,
  output logic                          source_written    // pulse: the controller took a FORGET's write beat
);

  localparam int ENTRIES = 16;
  localparam int QUEUE_DEPTH = 32;
  localparam int VERDICT_DEPTH = 4;
  localparam int LONE_WAIT = 8;
  localparam int WRITE_DEPTH = 32;                    // four banks of eight beats
  localparam int CLEAR_BITS = $clog2(CLEAR_PAIRS) + 1;

  typedef logic [3:0]  entry_index_t;
  typedef logic [69:0] word_t;          // table entry without its reserved bits

  typedef struct packed {
    op_t          op;
    entry_index_t entry;
  } decision_op_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_WRITE,
    CLEAR_FLUSH
  } clear_state_t;

  function automatic logic flush_of(input logic [6:0] epochs);
    return epochs >= 7'd12;
  endfunction

  function automatic verdict_code_t action_code(input logic [1:0] action);
    if (action == 2'd3)
      return VERDICT_DROP;
    return verdict_code_t'(action);
  endfunction

  clear_state_t clear_state;

  // OP QUEUE
  logic op_queue_full;
  logic op_queue_empty;
  logic op_head_valid;
  op_t  op_head;
  logic op_pop;

  assign op_ready = !port_rst && (clear_state == CLEAR_IDLE) && !op_queue_full;

  engine_fifo #(.WIDTH($bits(op_t)), .DEPTH(QUEUE_DEPTH)) op_queue (
    .clk        (clk),
    .rst        (port_rst),
    .push       (op_valid && op_ready),
    .push_data  (op),
    .full       (op_queue_full),
    .pop        (op_pop),
    .head_valid (op_head_valid),
    .head       (op_head),
    .empty      (op_queue_empty)
  );

  // IN-FLIGHT TABLE
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  data_valid;
  logic [ENTRIES-1:0][BUCKET_BITS-1:0] entry_bucket;
  logic [ENTRIES-1:0][5:0]             op_count;     // issued, not yet past the decision
  logic [ENTRIES-1:0][5:0]             beat_count;   // queued or issued, not yet retired
  logic [ENTRIES-1:0][WAYS-1:0]        modified;     // way of the copy last written by a decision

  // COMPARE
  // The head op is compared in every cycle it waits, and the outcome of the
  // cycle in which it moves on is registered for the issue stage.
  logic [ENTRIES-1:0] match;
  logic               match_any;
  entry_index_t       match_entry;
  logic               match_issue;                  // same bucket as the op in the issue stage
  logic               free_any;
  logic               free_known;                   // an entry is free, found a cycle ahead
  logic [4:0]         free_count;
  entry_index_t       free_entry;
  logic               decision_full;
  logic               second_read;                  // second pair of a miss is due
  logic [BUCKET_BITS-1:0] second_bucket;
  logic               write_due;

  logic               issue_valid;
  op_t                issue_op;
  logic               issue_joins;                  // the op coalesces into issue_entry
  entry_index_t       issue_entry;
  entry_index_t       issue_target;                 // entry the issuing op goes to
  logic               issue_open;
  logic               coalesce;
  logic               allocate;
  logic               issue_done;

  always_comb begin
    match_entry = '0;
    free_entry = '0;
    free_any = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] && (entry_bucket[e] == op_head.bucket);
      if (match[e])
        match_entry = entry_index_t'(e);
    end
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (!entry_valid[e]) begin
        free_entry = entry_index_t'(e);
        free_any = 1'b1;
      end
  end
  assign match_any = match != 0;

  // FREE ENTRY FLAG
  // At most one entry opens a cycle and none that is free can close, so an
  // entry is still free in the next cycle when more are free now than open
  // now. The flag is found from the count a cycle ahead, which keeps the
  // in-flight table off the issue decision. An entry freed in this cycle is
  // seen one cycle later.
  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++)
      free_count = free_count + 5'(!entry_valid[e]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_known <= 1'b1;
    else
`ifdef BREAK_ENGINE_FREE_KNOWN
      // Planted break: the entry opened in this cycle is not counted.
      free_known <= free_count != 0;
`else
      free_known <= free_count > 5'(allocate);
`endif
  end

`ifndef SYNTHESIS
  // FREE FLAG CHECK
  always_ff @(posedge clk)
    if (!rst)
      assert (!free_known || free_any)
        else $error("bucket_engine: free entry flag set with every entry in flight");
`endif
`ifdef BREAK_ENGINE_ISSUE_COMPARE
  // Planted break: the head op is not compared with the op in the issue stage.
  assign match_issue = 1'b0;
`else
  assign match_issue = issue_valid && (issue_op.bucket == op_head.bucket);
`endif

  // ISSUE
  assign issue_open = issue_valid && !decision_full;
  assign coalesce = issue_open && issue_joins;
  // The data bus keeps one direction for a whole core cycle, so the first read
  // pair of a miss never follows a write pair directly.
  assign allocate = issue_open && !issue_joins && free_known && mem_ready && !second_read &&
                    !write_due && (clear_state != CLEAR_WRITE) && !(mem_cmd_valid && mem_cmd_write);
  assign issue_done = coalesce || allocate;
  assign issue_target = issue_joins ? issue_entry : free_entry;
  assign op_pop = op_head_valid && (!issue_valid || issue_done);

  always_ff @(posedge clk) begin
    if (port_rst)
      issue_valid <= 1'b0;
    else if (op_pop)
      issue_valid <= 1'b1;
    else if (issue_done)
      issue_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (op_pop) begin
      issue_op    <= op_head;
      issue_joins <= match_issue || match_any;
      issue_entry <= match_issue ? issue_target : match_entry;
    end
  end

  // DECISION QUEUE
  logic         decision_empty;
  logic         decision_head_valid;
  decision_op_t decision_head;
  logic         decision_pop;

  engine_fifo #(.WIDTH($bits(decision_op_t)), .DEPTH(QUEUE_DEPTH)) decision_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (issue_done),
    .push_data  ({issue_op, issue_target}),
    .full       (decision_full),
    .pop        (decision_pop),
    .head_valid (decision_head_valid),
    .head       (decision_head),
    .empty      (decision_empty)
  );

  // READ RETURN
  // Reads come back in issue order and the two pairs of a miss are issued in
  // consecutive cycles, so a queue of entry numbers and a half bit place them.
  entry_index_t [ENTRIES-1:0] return_order;
  entry_index_t              return_write;
  entry_index_t              return_read;
  logic [4:0]                return_count;
  logic                      return_half;
  entry_index_t              return_entry;
  logic                      return_accept;
  logic                      return_last;

  assign return_entry = return_order[return_read];
  assign return_accept = mem_rd_valid && (return_count != 0);
  assign return_last = return_accept && return_half;

  always_ff @(posedge clk) begin
    if (allocate)
      return_order[return_write] <= free_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_write <= '0;
      return_read  <= '0;
      return_count <= '0;
      return_half  <= 1'b0;
    end else begin
      return_write <= return_write + entry_index_t'(allocate);
      return_read  <= return_read + entry_index_t'(return_last);
      return_count <= return_count + 5'(allocate) - 5'(return_last);
      if (return_accept)
        return_half <= !return_half;
    end
  end

  // BUCKET COPIES
  // Read data and decision results go to separate LUT RAMs, each with a
  // single write port, and a flag per way says which one is newer.
  entry_index_t            copy_entry;
  word_t [WAYS-1:0]        returned_word;
  word_t [WAYS-1:0]        decided_word;

  logic                    d3_valid;
  entry_index_t            d3_entry;
  logic [WAYS-1:0]         d3_written;
  entry_t [WAYS-1:0]       last_bucket;

  for (genvar h = 0; h < 2; h++) begin : g_returned
    logic [139:0] storage [ENTRIES];
    always_ff @(posedge clk)
      if (return_accept && return_half == 1'(h))
        storage[return_entry] <= {mem_rd_data[1][71:2], mem_rd_data[0][71:2]};
    assign {returned_word[2*h+1], returned_word[2*h]} = storage[copy_entry];
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_decided
    word_t storage [ENTRIES];
    always_ff @(posedge clk)
      if (d3_valid && d3_written[w])
        storage[d3_entry] <= last_bucket[w][71:2];
    assign decided_word[w] = storage[copy_entry];
  end

  // IN-FLIGHT TABLE UPDATE
  logic [1:0][2:0] retire_valid;      // lanes of the retire line, by stage
  entry_index_t [1:0][2:0] retire_entry;
  logic [2:0]      d3_beats;

  assign d3_beats = (d3_written == '1) ? 3'd4 : {2'b00, d3_written != 0};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic opened;
    logic joined;
    logic held;
    logic decided;
    logic [1:0] retired;

    assign opened = allocate && (free_entry == entry_index_t'(e));
    assign joined = coalesce && (issue_entry == entry_index_t'(e));
    // An entry matched by the op in the compare stage or held by the op in
    // the issue stage is kept, so the outcome they carry stays true.
    assign held = (op_head_valid && match[e]) || (issue_valid && issue_joins && issue_entry == entry_index_t'(e));
    assign decided = d3_valid && (d3_entry == entry_index_t'(e));
    assign retired[0] = retire_valid[0][2] && (retire_entry[0][2] == entry_index_t'(e));
    assign retired[1] = retire_valid[1][2] && (retire_entry[1][2] == entry_index_t'(e));

    always_ff @(posedge clk) begin
      if (opened)
        entry_bucket[e] <= issue_op.bucket;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
        data_valid[e]  <= 1'b0;
        modified[e]    <= '0;
        op_count[e]    <= '0;
        beat_count[e]  <= '0;
      end else if (opened) begin
        entry_valid[e] <= 1'b1;
        data_valid[e]  <= 1'b0;
        modified[e]    <= '0;
        op_count[e]    <= 6'd1;
        beat_count[e]  <= '0;
      end else begin
        op_count[e] <= op_count[e] + 6'(joined) - 6'(decided);
        beat_count[e] <= beat_count[e] + (decided ? 6'(d3_beats) : 6'd0)
                         - 6'(retired[0]) - 6'(retired[1]);
`ifdef BREAK_ENGINE_FREE_HELD
        // Planted break: an entry held by the compare or issue stage can be freed.
        if (entry_valid[e] && op_count[e] == 0 && beat_count[e] == 0 && !joined)
`else
        if (entry_valid[e] && op_count[e] == 0 && beat_count[e] == 0 && !held)
`endif
          entry_valid[e] <= 1'b0;
        if (return_last && return_entry == entry_index_t'(e))
          data_valid[e] <= 1'b1;
        if (decided)
          modified[e] <= modified[e] | d3_written;
      end
    end
  end

  // COPY READ
  // The head op's copy is read and registered in every cycle, so a copy
  // written in the cycle of the read is taken from the second result
  // register instead.
  logic            read_valid;
  op_t             read_op;
  entry_index_t    read_entry;
  word_t [WAYS-1:0] read_returned;
  word_t [WAYS-1:0] read_decided;
  logic [WAYS-1:0] read_modified;
  logic            read_from_result;                // op in decision 2 is on this entry
  logic            read_from_second;                // op in the result stage is on this entry
  logic            d1_valid;                        // an op is in decision 2
  entry_index_t    d2_entry;

  assign copy_entry = decision_head.entry;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= decision_head_valid && data_valid[copy_entry] && !decision_pop;
  end

  always_ff @(posedge clk) begin
    read_op       <= decision_head.op;
    read_entry    <= copy_entry;
    read_returned <= returned_word;
    read_decided  <= decided_word;
    read_modified <= modified[copy_entry];
    // The op in decision 2 now is in the result register in the next cycle,
    // and the op in the result stage is in the second result register.
    read_from_result <= d1_valid && d2_entry == copy_entry;
    read_from_second <= d3_valid && d3_entry == copy_entry;
  end

  // PRE-DECISION
  logic            d2_valid;
  logic            d2_fire;
  op_kind_t        d2_kind;
  logic [BUCKET_BITS-1:0] d2_bucket;
  logic [27:0]     d2_fingerprint;
  logic [9:0]      d2_now;
  logic [31:0]     d2_tag;
  logic [12:0]     d2_service;
  logic [7:0]      d2_port;
  logic [7:0]      d2_half_open_limit;
  entry_t [WAYS-1:0] d2_bucket_in;
  logic [WAYS-1:0] d2_hit;
  logic [WAYS-1:0] d2_recent;
  logic [WAYS-1:0][3:0] d2_shift;
  logic [WAYS-1:0] d2_flush;
  logic [11:0]     d2_rate_floor;
  logic            d2_rate_always;
  logic            d2_rate_never;
  logic            d2_half_open_never;
  verdict_code_t   d2_rate_code;
  verdict_code_t   d2_half_open_code;
  verdict_code_t   d2_untracked_code;
  verdict_code_t   d2_insert_code;
  reason_t         d2_insert_reason;

  op_t             next_op;
  logic            next_load;
  logic            next_forward;
  entry_t [WAYS-1:0] next_snapshot;
  logic [WAYS-1:0] next_snapshot_hit;
  logic [WAYS-1:0] next_snapshot_recent;
  logic [WAYS-1:0][6:0] next_snapshot_epochs;
  verdict_code_t   next_insert_code;
  reason_t         next_insert_reason;

  entry_t [WAYS-1:0] d4_bucket;                     // result register one cycle later

  // The decision 1 input is loaded at the earliest in the cycle after its
  // op entered decision 1, so it holds that op through decision 2.
  assign next_op = read_op;
  assign next_load = read_valid && !d2_valid;
  assign next_forward = d1_valid && (d2_entry == read_entry);
  assign decision_pop = next_load;

  // NEWEST STATE
  // An op three decision cycles behind its predecessor meets it in the
  // result register, and one four cycles behind in the second result
  // register. Two cycles behind are taken by the forwarding select.
  for (genvar w = 0; w < WAYS; w++) begin : g_snapshot
    always_comb begin
`ifdef BREAK_ENGINE_GAP3
      // Planted break: the result register is not taken at a gap of three.
      if (1'b0)
`else
      if (read_from_result)
`endif
        next_snapshot[w] = last_bucket[w];
`ifdef BREAK_ENGINE_GAP4
      // Planted break: the second result register is not taken at a gap of four.
      else if (1'b0)
`else
      else if (read_from_second)
`endif
        next_snapshot[w] = d4_bucket[w];
      else if (read_modified[w])
        next_snapshot[w] = {read_decided[w], 2'b00};
      else
        next_snapshot[w] = {read_returned[w], 2'b00};
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_snapshot_hit
    assign next_snapshot_hit[w] = next_snapshot[w].valid &&
                                  (next_snapshot[w].fingerprint == next_op.fingerprint);
    assign next_snapshot_recent[w] = next_snapshot[w].hs_valid &&
                                     (10'(next_op.now - next_snapshot[w].hs_time) < 10'(RECENT_TICKS));
    assign next_snapshot_epochs[w] = next_op.now[9:3] - next_snapshot[w].stamp[9:3];
  end

  always_comb begin
    if (next_op.rate_limit < 12'd16) begin
      next_insert_code = action_code(next_op.rate_action);
      next_insert_reason = REASON_RATE;
    end else if (next_op.half_open_limit == 8'd0) begin
      next_insert_code = action_code(next_op.half_open_action);
      next_insert_reason = REASON_HALF_OPEN;
    end else begin
      next_insert_code = action_code(next_op.new_action);
      next_insert_reason = REASON_NEW;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      d2_kind            <= next_op.kind;
      d2_bucket          <= next_op.bucket;
      d2_fingerprint     <= next_op.fingerprint;
      d2_now             <= next_op.now;
      d2_tag             <= next_op.tag;
      d2_service         <= next_op.service;
      d2_port            <= next_op.port;
      d2_half_open_limit <= next_op.half_open_limit;
      d2_entry           <= read_entry;
      d2_rate_floor      <= next_op.rate_limit - 12'd16;
      d2_rate_always     <= next_op.rate_limit < 12'd16;
      d2_rate_never      <= next_op.rate_limit == 12'hFFF;
      d2_half_open_never <= next_op.half_open_limit == 8'hFF;
      d2_rate_code       <= action_code(next_op.rate_action);
      d2_half_open_code  <= action_code(next_op.half_open_action);
      d2_untracked_code  <= action_code(next_op.untracked_action);
      d2_insert_code     <= next_insert_code;
      d2_insert_reason   <= next_insert_reason;
    end
  end

  // DECISION
  logic [VERDICT_DEPTH:0] verdict_count;
  logic                   d3_lookup;
  logic                   verdict_room;
  logic                   write_room;
  logic [5:0]             write_count;
  logic                   verdict_push;
  logic                   verdict_pop;
  entry_t [WAYS-1:0]      decide_bucket;
  entry_t [WAYS-1:0]      decide_result;
  logic [WAYS-1:0]        decide_written;
  logic [WAYS-1:0]        decide_hit;
  logic                   decide_missed;
  logic                   decide_victim_found;
  logic [11:0]            decide_hit_rate;
  logic [7:0]             decide_hit_half_open;
  entry_t                 decide_hit_entry;
  logic                   decide_hit_recent;
  logic                   decide_inserted;
  logic                   decide_evicted;
  logic                   decide_untracked;
  logic [2:0]             decide_freed;
  logic [WAYS-1:0]        decide_freed_ways;

  // Room is counted with the verdict in decision 2 and kept in a register,
  // so the decision never waits on verdict_ready or on a count.
  // The write count is a cycle old and misses the beats of at most one op
  // ahead, so two AGE ops can still push beyond it, and four beats are spare.
  always_ff @(posedge clk) begin
    if (rst)
      write_room <= 1'b1;
    else
`ifdef BREAK_ENGINE_WRITE_ROOM
      // Planted break: room kept for one AGE op instead of two and a margin.
      write_room <= write_count <= 6'(WRITE_DEPTH - 4);
`elsif BREAK_ENGINE_WRITE_ROOM_ONE
      // Planted break: room kept for two AGE ops less one beat.
      write_room <= write_count <= 6'(WRITE_DEPTH - 7);
`else
      write_room <= write_count <= 6'(WRITE_DEPTH - 12);
`endif
  end

  always_ff @(posedge clk) begin
    if (rst)
      verdict_room <= 1'b1;
    else
`ifdef BREAK_ENGINE_VERDICT_ROOM
      // Planted break: the verdict of the op in decision 2 is left out.
      verdict_room <= (verdict_count + (VERDICT_DEPTH + 1)'(verdict_push) - (VERDICT_DEPTH + 1)'(verdict_pop)) <
                      (VERDICT_DEPTH + 1)'(VERDICT_DEPTH);
`else
      verdict_room <= (verdict_count + (VERDICT_DEPTH + 1)'(verdict_push) - (VERDICT_DEPTH + 1)'(verdict_pop)
                       + (VERDICT_DEPTH + 1)'(d1_valid && is_lookup(d2_kind))) <
                      (VERDICT_DEPTH + 1)'(VERDICT_DEPTH);
`endif
  end

`ifndef SYNTHESIS
  // VERDICT ROOM CHECK
  // The flag is a cycle old and the verdict of a decision is pushed a cycle
  // later, so it must count the op being decided.
  always_ff @(posedge clk)
    if (!rst)
      assert (!(verdict_push && !verdict_pop && verdict_count == (VERDICT_DEPTH + 1)'(VERDICT_DEPTH)))
        else $error("bucket_engine: verdict pushed into a full verdict queue");
`endif
  assign d2_fire = d2_valid && verdict_room && write_room;

  assign decide_bucket = d2_bucket_in;

  // FORWARDING
  // The select between the op's own copy and the result of the op now being
  // decided sits at the end of the loop. Its select settles early, so only
  // one LUT level of the loop is spent on it.
  // The next op's way hits and recent handshakes are found against the
  // current bucket while this op is decided. A way this op writes takes its
  // fingerprint and, for COMPLETE, a handshake at this op's now, and a way an
  // AGE op frees or clears or a FORGET empties has none, so the late select
  // only picks between precomputed bits.
  logic [WAYS-1:0] carried_hit;
  logic [WAYS-1:0] carried_recent;
  logic [WAYS-1:0] forward_hit;
  logic [WAYS-1:0] forward_recent;
  logic            same_fingerprint;
  logic            fresh_recent;
  logic [WAYS-1:0][6:0] carried_epochs;
  logic [WAYS-1:0] carried_flush;
  logic [WAYS-1:0] forward_written;
  logic [6:0]      fresh_epochs;
  logic            fresh_flush;

  assign fresh_epochs = next_op.now[9:3] - d2_now[9:3];
  assign fresh_flush = flush_of(fresh_epochs);

  assign same_fingerprint = d2_fingerprint == next_op.fingerprint;
  assign fresh_recent = 10'(next_op.now - d2_now) < 10'(RECENT_TICKS);

  for (genvar w = 0; w < WAYS; w++) begin : g_forward
    assign carried_hit[w] = d2_bucket_in[w].valid &&
                            (d2_bucket_in[w].fingerprint == next_op.fingerprint);
    assign carried_recent[w] = d2_bucket_in[w].hs_valid &&
                               (10'(next_op.now - d2_bucket_in[w].hs_time) < 10'(RECENT_TICKS));

    // An AGE op changes no stamp that a later op can decay from, since a freed
    // way can no longer hit. Both shifts are finished before the late select.
    assign carried_epochs[w] = next_op.now[9:3] - d2_bucket_in[w].stamp[9:3];
    assign carried_flush[w] = flush_of(carried_epochs[w]);
    assign forward_written[w] = is_lookup(d2_kind) && decide_written[w];

    always_comb begin
      if (d2_kind == OP_AGE || d2_kind == OP_FORGET) begin
`ifdef BREAK_ENGINE_FORGET_FORWARD
        // Planted break: the way a FORGET empties is forwarded as still hit.
        forward_hit[w] = carried_hit[w] && (d2_kind == OP_FORGET || !decide_freed_ways[w]);
`else
        forward_hit[w] = carried_hit[w] && !decide_freed_ways[w];
`endif
        forward_recent[w] = carried_recent[w] && (d2_recent[w] || d2_kind == OP_FORGET) && !decide_freed_ways[w];
      end else if (decide_written[w]) begin
        forward_hit[w] = same_fingerprint;
        if (d2_kind == OP_COMPLETE)
          forward_recent[w] = fresh_recent;
        else
          forward_recent[w] = decide_hit[w] && carried_recent[w];
      end else begin
        forward_hit[w] = carried_hit[w];
        forward_recent[w] = carried_recent[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      d2_bucket_in <= next_forward ? decide_result : next_snapshot;
`ifdef BREAK_ENGINE_MATCH
      // Planted break: a forwarded op keeps the hits found against its stale copy.
      d2_hit       <= next_snapshot_hit;
`else
      d2_hit       <= next_forward ? forward_hit : next_snapshot_hit;
`endif
      d2_recent    <= next_forward ? forward_recent : next_snapshot_recent;
      for (int w = 0; w < WAYS; w++) begin
        if (!next_forward) begin
          d2_shift[w] <= 4'(next_snapshot_epochs[w]);
          d2_flush[w] <= flush_of(next_snapshot_epochs[w]);
        end else if (forward_written[w]) begin
          d2_shift[w] <= fresh_epochs[3:0];
          d2_flush[w] <= fresh_flush;
        end else begin
          d2_shift[w] <= 4'(carried_epochs[w]);
          d2_flush[w] <= carried_flush[w];
        end
      end
    end
  end

`ifndef SYNTHESIS
  // EARLY MATCH CHECK
  // The way hits, recent handshakes and decay shifts are found a cycle before
  // the decision, partly against the op before. At the decision they must
  // equal the same tests made directly on the bucket.
  always_ff @(posedge clk)
    if (!rst && d2_fire)
      for (int w = 0; w < WAYS; w++) begin
        assert (d2_hit[w] == (d2_bucket_in[w].valid && d2_bucket_in[w].fingerprint == d2_fingerprint))
          else $error("bucket_engine: early hit of way %0d differs at tag %0d", w, d2_tag);
        assert (d2_recent[w] == (d2_bucket_in[w].hs_valid
                                 && 10'(d2_now - d2_bucket_in[w].hs_time) < 10'(RECENT_TICKS)))
          else $error("bucket_engine: early recent flag of way %0d differs at tag %0d", w, d2_tag);
        assert (!d2_bucket_in[w].valid
                || (d2_shift[w] == 4'(d2_now[9:3] - d2_bucket_in[w].stamp[9:3])
                    && d2_flush[w] == flush_of(d2_now[9:3] - d2_bucket_in[w].stamp[9:3])))
          else $error("bucket_engine: early decay of way %0d differs at tag %0d", w, d2_tag);
      end
`endif

  engine_decide decide (
    .clk             (clk),
    .advance         (d2_fire),
    .bucket          (decide_bucket),
    .matched         (d2_hit),
    .recent          (d2_recent),
    .kind            (d2_kind),
    .fingerprint     (d2_fingerprint),
    .now             (d2_now),
    .shift           (d2_shift),
    .flush           (d2_flush),
    .result          (decide_result),
    .written         (decide_written),
    .hit             (decide_hit),
    .missed          (decide_missed),
    .victim_found    (decide_victim_found),
    .hit_rate        (decide_hit_rate),
    .hit_half_open   (decide_hit_half_open),
    .hit_entry       (decide_hit_entry),
    .hit_recent      (decide_hit_recent),
    .inserted        (decide_inserted),
    .evicted         (decide_evicted),
    .untracked       (decide_untracked),
    .freed_ways      (decide_freed_ways),
    .freed           (decide_freed)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= d2_fire;
      if (next_load)
        d2_valid <= 1'b1;
      else if (d2_fire)
        d2_valid <= 1'b0;
    end
  end

  // RESULT STAGE
  logic [BUCKET_BITS-1:0] d3_bucket;
  verdict_t               d3_verdict;
  logic [31:0]            d3_tag;
  logic [12:0]            d3_service;
  logic [7:0]             d3_port;
  op_kind_t               d3_kind;
  logic                   d3_age;
  logic                   d3_source;
  logic                   d3_forget;
  logic [9:0]             d3_now;
  logic [1:0]             d3_hit_way;
  entry_t                 d3_hit_entry;
  logic                   d3_missed;
  logic                   d3_victim_found;
  logic [11:0]            d3_hit_rate;
  logic [7:0]             d3_hit_half_open;
  logic                   d3_hit_recent;
  logic [11:0]            d3_rate_floor;
  logic                   d3_rate_always;
  logic                   d3_rate_never;
  logic [7:0]             d3_half_open_limit;
  logic                   d3_half_open_never;
  verdict_code_t          d3_rate_code;
  verdict_code_t          d3_half_open_code;
  verdict_code_t          d3_untracked_code;
  verdict_code_t          d3_insert_code;
  reason_t                d3_insert_reason;
  logic                   d3_inserted;
  logic                   d3_evicted;
  logic                   d3_untracked;
  logic [2:0]             d3_freed;

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      last_bucket       <= decide_result;
      d3_entry          <= d2_entry;
      d3_bucket         <= d2_bucket;
      d3_written        <= decide_written;
      d3_lookup         <= is_lookup(d2_kind);
      d3_now            <= d2_now;
      d3_hit_way        <= {decide_hit[3] || decide_hit[2], decide_hit[3] || decide_hit[1]};
      d3_hit_entry      <= decide_hit_entry;
      d3_tag            <= d2_tag;
      d3_service        <= d2_service;
      d3_port           <= d2_port;
      d3_kind           <= d2_kind;
      d3_missed         <= decide_missed;
      d3_victim_found   <= decide_victim_found;
      d3_hit_rate       <= decide_hit_rate;
      d3_hit_half_open  <= decide_hit_half_open;
      d3_hit_recent     <= decide_hit_recent;
      d3_rate_floor     <= d2_rate_floor;
      d3_rate_always    <= d2_rate_always;
      d3_rate_never     <= d2_rate_never;
      d3_half_open_limit <= d2_half_open_limit;
      d3_half_open_never <= d2_half_open_never;
      d3_rate_code      <= d2_rate_code;
      d3_half_open_code <= d2_half_open_code;
      d3_untracked_code <= d2_untracked_code;
      d3_insert_code    <= d2_insert_code;
      d3_insert_reason  <= d2_insert_reason;
      d3_inserted       <= decide_inserted;
      d3_evicted        <= decide_evicted;
      d3_untracked      <= decide_untracked;
      d3_freed          <= decide_freed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      d3_valid <= 1'b0;
    else
      d3_valid <= d1_valid;
  end

  assign d3_age = d3_kind == OP_AGE;
  assign d3_source = d3_kind == OP_PROBE || d3_kind == OP_FORGET;
  assign d3_forget = d3_kind == OP_FORGET;

  always_ff @(posedge clk)
    d4_bucket <= last_bucket;

  assign op_done = d3_valid;

  // VERDICT
  // The limits are compared in the result stage, off the loop. The rate is
  // compared before its increment against the limit less 16.
  logic d3_over_rate;
  logic d3_over_half_open;

  assign d3_over_rate = !d3_rate_never && (d3_rate_always || (d3_hit_rate > d3_rate_floor));
  assign d3_over_half_open = !d3_half_open_never && (d3_hit_half_open >= d3_half_open_limit);

  always_comb begin
    d3_verdict.tag = d3_tag;
    d3_verdict.service = d3_service;
    d3_verdict.port = d3_port;
    d3_verdict.stamp = '0;     // filled in from the stamp queue beside the engine
    d3_verdict.cookie = 1'b0;  // likewise
    d3_verdict.code = VERDICT_PASS;
    d3_verdict.reason = REASON_KNOWN;
    case (d3_kind)
      OP_SYN:
        if (d3_missed) begin
          d3_verdict.code = verdict_code_t'(d3_victim_found ? d3_insert_code : d3_untracked_code);
          d3_verdict.reason = reason_t'(d3_victim_found ? d3_insert_reason : REASON_UNTRACKED);
        end else if (d3_over_rate) begin
          d3_verdict.code = d3_rate_code;
          d3_verdict.reason = REASON_RATE;
        end else if (d3_over_half_open) begin
          d3_verdict.code = d3_half_open_code;
          d3_verdict.reason = REASON_HALF_OPEN;
        end else if (d3_hit_recent)
          d3_verdict.reason = REASON_COMPLETED;
      OP_COMPLETE:
        d3_verdict.reason = REASON_HANDSHAKE;
      OP_CLOSE:
        d3_verdict.reason = REASON_CLOSE;
      default: ;
    endcase
  end

  // VERDICT QUEUE
  verdict_t [VERDICT_DEPTH-1:0] verdict_slot;
  logic [1:0]                   verdict_write;
  logic [1:0]                   verdict_read;

  assign verdict_push = d3_valid && d3_lookup;
  assign verdict_pop = verdict_valid && verdict_ready;
  assign verdict_valid = verdict_count != 0;
  assign verdict = verdict_slot[verdict_read];

  always_ff @(posedge clk) begin
    if (verdict_push)
      verdict_slot[verdict_write] <= d3_verdict;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_write <= '0;
      verdict_read  <= '0;
      verdict_count <= '0;
    end else begin
      verdict_write <= verdict_write + 2'(verdict_push);
      verdict_read  <= verdict_read + 2'(verdict_pop);
      verdict_count <= verdict_count + (VERDICT_DEPTH + 1)'(verdict_push)
                       - (VERDICT_DEPTH + 1)'(verdict_pop);
    end
  end

  // WRITE QUEUE
  logic [1:0]                           write_pop;
  logic [1:0][3:0]                      write_entry;
  logic [1:0][WORD_ADDRESS_BITS-1:0]    write_address;
  logic [1:0][69:0]                     write_data;
  logic [1:0]                           write_age_end;
  logic [1:0]                           write_forget;
  logic [WAYS-1:0][69:0]                last_words;
  logic [3:0]                           lone_wait;
  logic                                 lone_expired;
  logic                                 write_lone;

  for (genvar w = 0; w < WAYS; w++) begin : g_last_word
    assign last_words[w] = last_bucket[w][71:2];
  end

  engine_write_queue #(.BANK_DEPTH(WRITE_DEPTH / 4)) write_queue (
    .clk          (clk),
    .rst          (rst),
    .push_ways    (d3_valid ? d3_written : '0),
    .push_forget  (d3_forget),
    .push_entry   (d3_entry),
    .push_bucket  (d3_bucket),
    .push_data    (last_words),
    .pop_count    (write_pop),
    .count        (write_count),
    .head_entry   (write_entry),
    .head_address (write_address),
    .head_data    (write_data),
    .head_age_end (write_age_end),
    .head_forget  (write_forget)
  );

  assign lone_expired = lone_wait >= 4'(LONE_WAIT);
  assign write_due = mem_ready && !second_read && (clear_state != CLEAR_WRITE) &&
                     (write_count >= 6'd2 || (write_count == 6'd1 && lone_expired));
  assign write_lone = write_due && write_count == 6'd1;
  assign write_pop = !write_due ? 2'd0 : (write_lone ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    if (rst)
      lone_wait <= '0;
    else if (write_count == 6'd1 && !write_due && !lone_expired)
      lone_wait <= lone_wait + 4'd1;
    else if (write_count != 6'd1 || write_due)
      lone_wait <= '0;
  end

  // RETIRE LINE
  always_ff @(posedge clk) begin
    if (rst)
      retire_valid <= '0;
    else begin
      retire_valid[0] <= {retire_valid[0][1:0], write_due};
      retire_valid[1] <= {retire_valid[1][1:0], write_due && !write_lone};
    end
  end

  always_ff @(posedge clk) begin
    retire_entry[0] <= {retire_entry[0][1:0], write_entry[0]};
    retire_entry[1] <= {retire_entry[1][1:0], write_entry[1]};
  end

  // CLEAR
  logic [CLEAR_BITS-1:0] clear_index;
  logic [WORD_ADDRESS_BITS-2:0] clear_pair;
  logic [1:0]            flush_wait;
  logic                  clear_write;
  logic                  drained;

  assign clear_pair = (WORD_ADDRESS_BITS - 1)'(clear_index);
  assign drained = op_queue_empty && !issue_valid && (entry_valid == 0);
  assign clear_write = (clear_state == CLEAR_WRITE) && mem_ready;
  assign clear_busy = clear_state != CLEAR_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_state <= CLEAR_IDLE;
      clear_index <= '0;
      flush_wait  <= '0;
    end else begin
      case (clear_state)
        CLEAR_IDLE:
          if (clear_start)
            clear_state <= CLEAR_DRAIN;
        CLEAR_DRAIN:
          if (drained) begin
            clear_state <= CLEAR_WRITE;
            clear_index <= '0;
          end
        CLEAR_WRITE:
          if (clear_write) begin
            clear_index <= clear_index + 1'b1;
            if (clear_index == CLEAR_BITS'(CLEAR_PAIRS - 1)) begin
              clear_state <= CLEAR_FLUSH;
              flush_wait <= '0;
            end
          end
        default: begin
          flush_wait <= flush_wait + 2'd1;
          if (flush_wait == 2'd2)
            clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  // COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      second_read <= 1'b0;
      mem_cmd_valid <= 1'b0;
    end else begin
      mem_cmd_valid <= clear_write || (mem_ready && second_read) || write_due || allocate;
      if (allocate)
        second_read <= 1'b1;
      else if (mem_ready)
        second_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate)
      second_bucket <= issue_op.bucket;

    mem_wdata[0] <= {write_data[0], 2'b00};
    mem_wdata[1] <= {write_data[1], 2'b00};
    if (clear_write) begin
      mem_cmd_write <= 1'b1;
      mem_cmd_beats <= 2'b11;
      mem_addr[0]   <= {clear_pair, 1'b0};
      mem_addr[1]   <= {clear_pair, 1'b1};
      mem_wdata     <= '0;
    end else if (second_read) begin
      mem_cmd_write <= 1'b0;
      mem_cmd_beats <= 2'b11;
      mem_addr[0]   <= {second_bucket, 2'd2};
      mem_addr[1]   <= {second_bucket, 2'd3};
    end else if (write_due) begin
      mem_cmd_write <= 1'b1;
      mem_cmd_beats <= write_lone ? 2'b01 : 2'b11;
      mem_addr      <= write_address;
    end else begin
      mem_cmd_write <= 1'b0;
      mem_cmd_beats <= 2'b11;
      mem_addr[0]   <= {issue_op.bucket, 2'd0};
      mem_addr[1]   <= {issue_op.bucket, 2'd1};
    end
  end

  // AGE OP WRITTEN
  // The controller takes every command presented outside a core reset, and
  // its pin pipeline finishes a taken write even through a reset. A command
  // presented in the first cycle of rst is refused, so the pulse follows the
  // presentation rather than the beat leaving the queue.
  logic command_age_end;                     // presented command holds an AGE op's last beat

  always_ff @(posedge clk)
    command_age_end <= write_due && (write_age_end[0] || (!write_lone && write_age_end[1]));

  always_ff @(posedge clk) begin
    if (rst)
      age_written <= 1'b0;
    else
`ifdef BREAK_AGING_WRITE_RESUME
      // Planted break: an AGE op counts as written once it is decided.
      age_written <= d3_valid && d3_age;
`else
      age_written <= mem_cmd_valid && command_age_end;
`endif
  end

`ifndef SYNTHESIS
  // AGE WRITE CHECK
  // Buckets of the decided AGE ops without age_written, oldest first. A
  // command with the flag must carry way 3 of the oldest, and none may be
  // left once the queue and the command are empty.
  logic [BUCKET_BITS-1:0] unwritten [16];
  logic [4:0]             unwritten_count;
  logic [3:0]             unwritten_head;
  logic                   age_decided;
  logic [BUCKET_BITS-1:0] oldest_unwritten;

  assign age_decided = d3_valid && d3_age;
  assign oldest_unwritten = unwritten[unwritten_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      unwritten_count <= '0;
      unwritten_head  <= '0;
    end else begin
      if (age_decided)
        unwritten[4'(unwritten_head + 4'(unwritten_count))] <= d3_bucket;
      unwritten_count <= unwritten_count + 5'(age_decided) - 5'(age_written);
      unwritten_head  <= unwritten_head + 4'(age_written);
    end
  end

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(mem_cmd_valid && command_age_end)
              || (unwritten_count != 0
                  && (mem_addr[0] == {oldest_unwritten, 2'd3}
                      || (mem_cmd_beats[1] && mem_addr[1] == {oldest_unwritten, 2'd3}))))
        else $error("bucket_engine: command flagged as an AGE op's last beat writes words %0h and %0h with %0d decided AGE ops unwritten, the oldest on bucket %0d",
                    mem_addr[0], mem_addr[1], unwritten_count, oldest_unwritten);
      assert (!(age_written && unwritten_count == 0))
        else $error("bucket_engine: age_written with no decided AGE op unwritten");
      assert (!(unwritten_count != 0 && write_count == 0 && !mem_cmd_valid && !age_written && !age_decided))
        else $error("bucket_engine: %0d decided AGE ops without age_written and no write beat left", unwritten_count);
      assert (!(age_decided && unwritten_count == 5'd16))
        else $error("bucket_engine: more than 16 decided AGE ops without age_written");
    end
`endif

  // FORGET WRITTEN
  // Same rule as age_written. The front end runs one source op at a time, so
  // a command never carries two FORGET beats there.
  logic command_forget;                      // presented command holds a FORGET's beat

  always_ff @(posedge clk)
`ifdef BREAK_ENGINE_FORGET_WRITTEN
    // Planted break: a FORGET beat in the second slot of a pair is not flagged.
    command_forget <= write_due && write_forget[0];
`else
    command_forget <= write_due && (write_forget[0] || (!write_lone && write_forget[1]));
`endif

  always_ff @(posedge clk) begin
    if (rst)
      source_written <= 1'b0;
    else
      source_written <= mem_cmd_valid && command_forget;
  end

  // SOURCE OP RESULT
  always_ff @(posedge clk) begin
    if (rst)
      source_done <= 1'b0;
    else
      source_done <= d3_valid && d3_source;
  end

  always_ff @(posedge clk) begin
    if (d3_valid && d3_source) begin
      source_hit       <= !d3_missed;
      source_way       <= d3_hit_way;
      source_entry     <= d3_hit_entry;
      source_rate      <= d3_hit_rate;
      source_half_open <= d3_hit_half_open;
      source_bucket    <= d3_bucket;
      source_now       <= d3_now;
    end
  end

`ifndef SYNTHESIS
  // SOURCE OP CHECK
  // A PROBE leaves its bucket as it was, and a FORGET writes exactly its hit
  // way and leaves it invalid. Neither changes a table statistic.
  always_ff @(posedge clk)
    if (!rst) begin
      if (d1_valid && d2_kind == OP_PROBE)
        assert (decide_written == 0 && decide_result == d2_bucket_in)
          else $error("bucket_engine: PROBE on bucket %0d changes its bucket", d2_bucket);
      if (d1_valid && d2_kind == OP_FORGET)
        for (int w = 0; w < WAYS; w++)
          assert (decide_written[w] == decide_hit[w] && !(decide_hit[w] && decide_result[w].valid))
            else $error("bucket_engine: FORGET on bucket %0d leaves way %0d written %0b valid %0b", d2_bucket, w,
                        decide_written[w], decide_result[w].valid);
      if (d3_valid && d3_source)
        assert (!d3_inserted && !d3_evicted && !d3_untracked && d3_freed == 0)
          else $error("bucket_engine: source op on bucket %0d counts a table statistic", d3_bucket);
    end

  // FORGET WRITE CHECK
  // Words of the decided FORGET ops without source_written, oldest first,
  // checked as the AGE ops are.
  logic [WORD_ADDRESS_BITS-1:0] forgotten [16];
  logic [4:0]                   forgotten_count;
  logic [3:0]                   forgotten_head;
  logic                         forget_decided;
  logic [WORD_ADDRESS_BITS-1:0] oldest_forgotten;
  logic [1:0]                   forget_slot;       // command slot that carries the oldest

  assign forget_decided = d3_valid && d3_forget && d3_written != 0;
  assign oldest_forgotten = forgotten[forgotten_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      forgotten_count <= '0;
      forgotten_head  <= '0;
    end else begin
      if (forget_decided)
        forgotten[4'(forgotten_head + 4'(forgotten_count))] <= {d3_bucket, d3_hit_way};
      forgotten_count <= forgotten_count + 5'(forget_decided) - 5'(source_written);
      forgotten_head  <= forgotten_head + 4'(source_written);
    end
  end

  always_comb begin
    forget_slot[0] = mem_cmd_beats[0] && mem_addr[0] == oldest_forgotten && mem_wdata[0] == '0;
    forget_slot[1] = mem_cmd_beats[1] && mem_addr[1] == oldest_forgotten && mem_wdata[1] == '0;
  end

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(mem_cmd_valid && command_forget) || (mem_cmd_write && forgotten_count != 0 && forget_slot != 0))
        else $error("bucket_engine: command flagged as a FORGET beat writes words %0h and %0h with %0d decided FORGET ops unwritten, the oldest on word %0h",
                    mem_addr[0], mem_addr[1], forgotten_count, oldest_forgotten);
      assert (!(source_written && forgotten_count == 0))
        else $error("bucket_engine: source_written with no decided FORGET unwritten");
      assert (!(forgotten_count != 0 && write_count == 0 && !mem_cmd_valid && !source_written && !forget_decided))
        else $error("bucket_engine: %0d decided FORGET ops without source_written and no write beat left", forgotten_count);
      assert (!(forget_decided && forgotten_count == 5'd16))
        else $error("bucket_engine: more than 16 decided FORGET ops without source_written");
      assert (!(write_due && !write_lone && write_forget[0] && write_forget[1]))
        else $error("bucket_engine: a write pair carries two FORGET beats, which source_written reports as one");
    end
`endif

  // STATISTICS
  // An AGE op can free up to four entries, and the freed count is paid out
  // as one ST_AGED_FREE pulse per cycle.
  logic [7:0] aged_pending;
  logic       aged_pulse;

  assign aged_pulse = aged_pending != 0;

  always_ff @(posedge clk) begin
    if (rst)
      aged_pending <= '0;
    else if (d3_valid && d3_age)
      aged_pending <= aged_pending + 8'(d3_freed) - 8'(aged_pulse);
    else
      aged_pending <= aged_pending - 8'(aged_pulse);
  end

  always_ff @(posedge clk) begin
    if (rst)
      stats <= '0;
    else begin
      stats <= '0;
      stats[ST_INSERT]     <= d3_valid && d3_inserted;
      stats[ST_EVICT]      <= d3_valid && d3_evicted;
      stats[ST_UNTRACKED]  <= d3_valid && d3_untracked;
      stats[ST_AGED_FREE]  <= aged_pulse;
      stats[ST_LONE_WRITE] <= write_lone;
      stats[ST_COALESCED]  <= coalesce;
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b0;
    else
      idle <= drained && decision_empty && (clear_state == CLEAR_IDLE) && !clear_start && (verdict_count == 0) &&
              !mem_cmd_valid;
  end

endmodule
