// Hash, policy lookup, op steering, admission, aging sweep and table clear.
module descriptor_front
  import ddos_pkg::*;
#(
  parameter int HOLD_DEPTH     = 32,     // descriptors between accept and dispatch
  parameter int LOOKUP_COST    = 8,      // half core cycles per queued op
  parameter int VERDICT_COST   = 5,      // half core cycles per verdict waiting for the link
  parameter int QUEUE_LIMIT    = 94,     // half core cycles, 705 ns
  parameter int AGING_INTERVAL = 250,    // core cycles between AGE ops of one bank
  parameter int SCRUB_INTERVAL = 64,     // core cycles between scrub steps
  parameter int TICK_DIVIDER_BITS = TICK_CYCLES_LOG2,   // shortened only in simulation
  parameter int SWEEP_BUCKET_BITS = BUCKET_BITS         // likewise
) (
  input  logic                 clk,              // core_clk
  input  logic                 power_on_rst,     // core_clk, power-on only
  input  logic                 reset_request,

  // DESCRIPTORS FROM THE RX FIFO
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  descriptor_t          desc,
  input  logic                 desc_crc_ok,
  input  logic [STAMP_BITS-1:0] desc_stamp,

  // OPS TO THE ENGINES
  output logic [1:0]           op_valid,
  input  logic [1:0]           op_ready,
  output op_t [1:0]            op,
  output logic [1:0][STAMP_BITS-1:0] op_stamp,  // arrival stamp of a lookup op
  output logic [1:0]           op_cookie,        // lookup op of a cookie handshake
  input  logic [1:0]           op_done,
  input  logic [1:0]           age_written,      // the SRAM controller took an AGE op's last write beat

  // SOURCE OP RESULTS FROM THE ENGINES
  input  logic [1:0]           source_done,
  input  logic [1:0]           source_hit,
  input  logic [1:0][1:0]      source_way,
  input  logic [1:0][71:0]     source_entry,
  input  logic [1:0][11:0]     source_rate,
  input  logic [1:0][7:0]      source_half_open,
  input  logic [1:0][18:0]     source_bucket,
  input  logic [1:0][9:0]      source_now,
  input  logic [1:0]           source_written,   // the SRAM controller took a FORGET's write beat
  input  logic [1:0]           engine_idle,
  output logic [1:0]           clear_start,
  input  logic [1:0]           clear_busy,

  // VERDICTS DECIDED WITHOUT THE TABLE
  output logic                 verdict_valid,
  input  logic                 verdict_ready,
  output verdict_t             verdict,
  input  logic [9:0]           tx_fifo_level,

  // CONTROL FROM THE REGISTER FILE
  input  logic [127:0]         hash_key,
  input  logic                 key_commit,
  input  logic                 swap_request,
  output logic                 swap_pending,
  output logic                 active_copy,
  input  policy_t              default_policy,
  output logic                 clearing,
  output logic [9:0]           now,

  // POLICY WINDOW OF THE REGISTER BUS
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [REG_ADDRESS_BITS-1:0] reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // OPERATOR WINDOW OF THE REGISTER BUS
  input  logic                 operator_req,
  output logic                 operator_ack,
  output logic [31:0]          operator_rdata,

  output logic [STATS-1:0]     stats,            // one cycle after the event
  output logic                 core_crc_drop,    // ST_CORE_CRC_ERROR a cycle ahead of stats, for the loss count
  output logic [EVENT_CLASSES-1:0] events
);

  localparam int HASH_LATENCY   = 10;    // one round per stage
  localparam int POLICY_LATENCY = 6;     // lookup request to second output register
  localparam int POLICY_STAGE   = HASH_LATENCY - POLICY_LATENCY;
  localparam int HOLD_BITS      = $clog2(HOLD_DEPTH);

  policy_t policy;

  // CORE RESET COPIES
  // The front end spans the hash, the policy table and the dispatch logic, so
  // each group takes its own copy and the placer can put it beside its loads.
  logic rst;          // accept stage, hold queue, dispatch, clear, outputs
  logic lookup_rst;   // side pipeline and policy table
  logic admit_rst;    // admission and aging sweep

  reset_copy dispatch_reset (.clk, .power_on_rst, .request(reset_request), .rst);
  reset_copy lookup_reset (.clk, .power_on_rst, .request(reset_request), .rst(lookup_rst));
  reset_copy admit_reset (.clk, .power_on_rst, .request(reset_request), .rst(admit_rst));

  function automatic verdict_code_t action_code(logic [1:0] action);
    case (action)
      2'd0:    return VERDICT_PASS;
      2'd1:    return VERDICT_COOKIE;
      default: return VERDICT_DROP;
    endcase
  endfunction

  // TIME BASE
  logic [TICK_DIVIDER_BITS-1:0] tick_divider;

  // Aging must visit every bucket within 127 ticks, or a stored time can be
  // read as recent again after the time base wraps. A simulation build that
  // shortens the tick must shorten the sweep with it.
  if (longint'(AGING_INTERVAL) << SWEEP_BUCKET_BITS > longint'(127) << TICK_DIVIDER_BITS) begin : g_sweep_too_long
    $error("aging sweep of 2**%0d buckets is longer than 127 ticks", SWEEP_BUCKET_BITS);
  end

  always_ff @(posedge clk) begin
    if (power_on_rst) {now, tick_divider} <= '0;
    else              {now, tick_divider} <= {now, tick_divider} + 1'b1;
  end

  // KEY IN USE
  logic [127:0] key;

  always_ff @(posedge clk) begin
    if (power_on_rst || key_commit) key <= hash_key;
  end

  // ACCEPT STAGE
  typedef struct packed {
    logic        crc_ok;
    logic        lookup;       // kind holds SYN, COMPLETE or CLOSE
    op_kind_t    kind;
    logic [31:0] tag;
    logic [12:0] service;
    logic [7:0]  port;
    logic [15:0] stamp;
    logic        cookie;
  } side_t;

  side_t       side [HASH_LATENCY+1];
  logic [HASH_LATENCY:0] side_valid;
  logic [63:0] accept_source;
  logic [15:0] accept_vrf;
  logic        accept_ipv6;
  logic        accept;
  side_t       incoming;

  assign accept = desc_valid && desc_ready;

  always_comb begin
    logic syn, ack, rst_flag, fin, hs_valid, cookie;
    syn      = desc.flags[FLAG_SYN];
    ack      = desc.flags[FLAG_ACK];
    rst_flag = desc.flags[FLAG_RST];
    fin      = desc.flags[FLAG_FIN];
    hs_valid = desc.flags[FLAG_HS_VALID];
    cookie   = desc.flags[FLAG_COOKIE_ACK];

    incoming.crc_ok  = desc_crc_ok;
    incoming.tag     = desc.tag;
    incoming.service = desc.service;
    incoming.port    = desc.port;
    incoming.stamp   = desc_stamp;
    incoming.cookie  = ack && hs_valid && !syn && !rst_flag && cookie;
    incoming.lookup  = 1'b1;
    if (syn && !ack && !rst_flag && !fin)           incoming.kind = OP_SYN;
    else if (ack && hs_valid && !syn && !rst_flag)  incoming.kind = OP_COMPLETE;
    else if ((rst_flag || fin) && !syn && !hs_valid) incoming.kind = OP_CLOSE;
    else begin
      incoming.kind   = OP_AGE;
      incoming.lookup = 1'b0;
    end
  end

  // A source op takes the hash in a cycle without a descriptor. It has no
  // side_valid, so it makes no policy read, no list lookup and no hold entry.
  logic        source_pending;           // staged source waiting for a free hash cycle
  logic        source_inject;
  logic [80:0] source_key;               // {ipv6, vrf, source} of the running command

  assign source_inject = source_pending && !accept;

  always_ff @(posedge clk) begin
    if (lookup_rst) side_valid[0] <= 1'b0;
    else     side_valid[0] <= accept;
    side[0]       <= incoming;
    if (source_inject) {accept_ipv6, accept_vrf, accept_source} <= source_key;
    else               {accept_ipv6, accept_vrf, accept_source} <= {desc.flags[FLAG_IPV6], desc.vrf, desc.source};
  end

  // HASH AND SIDE PIPELINE
  logic        hash_bank;
  logic [18:0] hash_bucket;
  logic [27:0] hash_fingerprint;

  key_hash #(.ROUNDS_PER_STAGE(1)) hash (
    .clk,
    .key,
    .source(accept_source),
    .vrf(accept_vrf),
    .ipv6(accept_ipv6),
    .bank(hash_bank),
    .bucket(hash_bucket),
    .fingerprint(hash_fingerprint)
  );

  // EXEMPTION LIST
  localparam int LIST_STAGE = 7;         // side stage of the list result, seven cycles after its lookup

  logic        list_exempt;
  logic        list_cookie;
  logic        list_parity_event;
  logic        list_req;
  logic        list_ack;
  logic [31:0] list_rdata;
  logic [HASH_LATENCY:LIST_STAGE] exempt_stage;
  logic [HASH_LATENCY:LIST_STAGE] cookie_stage;

  exempt_list list (
    .clk, .power_on_rst, .reset_request,
    .lookup_valid(side_valid[0]),
    .lookup_key({accept_ipv6, accept_vrf, accept_source}),
    .lookup_exempt(list_exempt),
    .lookup_cookie(list_cookie),
    .parity_event(list_parity_event),
    .reg_req(list_req), .reg_write, .reg_offset(reg_addr[15:0]), .reg_wdata,
    .reg_ack(list_ack), .reg_rdata(list_rdata)
  );

  assign exempt_stage[LIST_STAGE] = list_exempt;
  assign cookie_stage[LIST_STAGE] = list_cookie;

  always_ff @(posedge clk) begin
    exempt_stage[HASH_LATENCY:LIST_STAGE+1] <= exempt_stage[HASH_LATENCY-1:LIST_STAGE];
    cookie_stage[HASH_LATENCY:LIST_STAGE+1] <= cookie_stage[HASH_LATENCY-1:LIST_STAGE];
  end

  for (genvar stage = 1; stage <= HASH_LATENCY; stage++) begin : g_side
    always_ff @(posedge clk) begin
      if (lookup_rst) side_valid[stage] <= 1'b0;
      else     side_valid[stage] <= side_valid[stage-1];
      side[stage] <= side[stage-1];
    end
  end

  // POLICY TABLE
  side_t       policy_side;
  side_t       last_side;
  logic    lookup_corrected;
  logic    lookup_uncorrectable;
  logic    scrub_fixed;
  logic    scrub_uncorrectable;
  logic    swap_done;

  assign policy_side = side[POLICY_STAGE];
  assign last_side   = side[HASH_LATENCY];

  policy_table #(.SCRUB_INTERVAL(SCRUB_INTERVAL)) policies (
    .clk, .rst(lookup_rst), .power_on_rst,
    .lookup_valid(side_valid[POLICY_STAGE] && policy_side.crc_ok),
    .lookup_service(policy_side.service),
    .lookup_policy(policy),
    .default_policy,
    .swap_request, .swap_pending, .active_copy,
    .reg_req, .reg_write, .reg_offset(reg_addr[15:0]), .reg_wdata, .reg_ack, .reg_rdata,
    .lookup_corrected, .lookup_uncorrectable, .scrub_fixed, .scrub_uncorrectable, .swap_done
  );

`ifndef SYNTHESIS
  // POLICY REQUEST CHECK
  // The table registers the request a stage ahead of its read. In the read
  // cycle it must belong to the descriptor one stage on and name the copy
  // that is active then.
  /* verilator lint_off UNUSEDSIGNAL */
  side_t read_side;   // named, because Icarus takes no field of an indexed side
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_side = side[POLICY_STAGE+1];

  always_ff @(posedge clk)
    if (!rst)
      assert (policies.lookup_enable == (side_valid[POLICY_STAGE+1] && read_side.crc_ok)
              && (!policies.lookup_enable || policies.lookup_address == {active_copy, read_side.service}))
        else $error("descriptor_front: policy read %b of address %0d, descriptor of service %0d, copy %b",
                    policies.lookup_enable, policies.lookup_address, read_side.service, active_copy);
`endif

  // HOLD QUEUE
  typedef struct packed {
    logic        crc_ok;
    logic        lookup;
    op_kind_t    kind;
    logic [31:0] tag;
    logic [12:0] service;
    logic [7:0]  port;
    logic [15:0] stamp;
    logic        cookie;
    logic        bank;
    logic [18:0] bucket;
    logic [27:0] fingerprint;
    logic        answered;     // NOT_CONTROL, DISABLED or EXEMPT, with its code and reason
    verdict_code_t answer_code;
    reason_t     answer_reason;
    logic [1:0]  new_action;
    logic [1:0]  rate_action;
    logic [1:0]  half_open_action;
    logic [1:0]  untracked_action;
    logic [1:0]  overload_action;
    logic [11:0] rate_limit;
    logic [7:0]  half_open_limit;
  } held_t;

  held_t          hold_memory [HOLD_DEPTH];
  held_t          hold_in;
  held_t          head;
  logic [HOLD_BITS:0] write_pointer;
  logic [HOLD_BITS:0] read_pointer;
  logic [HOLD_BITS:0] credits_used;    // accepted and not yet credited back
  logic           head_valid;
  logic           pop;
  logic           pop_seen;            // pop of the cycle before, credited now

  always_comb begin
    hold_in.crc_ok           = last_side.crc_ok;
    hold_in.lookup           = last_side.lookup;
    hold_in.kind             = last_side.kind;
    hold_in.tag              = last_side.tag;
    hold_in.service          = last_side.service;
    hold_in.port             = last_side.port;
    hold_in.stamp            = last_side.stamp;
    hold_in.cookie           = last_side.cookie;
    hold_in.bank             = hash_bank;
    hold_in.bucket           = hash_bucket;
    hold_in.fingerprint      = hash_fingerprint;
    hold_in.answered         = !last_side.lookup || !policy.enable || exempt_stage[HASH_LATENCY];
    hold_in.answer_code      = VERDICT_PASS;
    if (!last_side.lookup) begin
      hold_in.answer_reason  = REASON_NOT_CONTROL;
    end else if (!policy.enable) begin
      hold_in.answer_reason  = REASON_DISABLED;
    end else begin
      hold_in.answer_reason  = REASON_EXEMPT;
      if (last_side.kind == OP_SYN && cookie_stage[HASH_LATENCY]) hold_in.answer_code = VERDICT_COOKIE;
    end
    hold_in.new_action       = policy.new_action;
    hold_in.rate_action      = policy.rate_action;
    hold_in.half_open_action = policy.half_open_action;
    hold_in.untracked_action = policy.untracked_action;
    hold_in.overload_action  = policy.overload_action;
    hold_in.rate_limit       = policy.rate_limit;
    hold_in.half_open_limit  = policy.half_open_limit;
  end

  always_ff @(posedge clk) begin
    if (side_valid[HASH_LATENCY]) hold_memory[write_pointer[HOLD_BITS-1:0]] <= hold_in;
  end

  assign head       = hold_memory[read_pointer[HOLD_BITS-1:0]];
  assign head_valid = write_pointer != read_pointer;

  // Every accepted descriptor owns a hold slot, so the pipeline never stalls and never overflows.
  // A slot freed by a pop is credited a cycle later, which keeps the hold memory's output and the
  // dispatch decision off desc_ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      credits_used  <= '0;
      pop_seen      <= 1'b0;
      desc_ready    <= 1'b0;
    end else begin
      logic [HOLD_BITS:0] credits_next;
`ifdef BREAK_FRONT_CREDIT
      // Planted break: a pop is credited in its own cycle as well.
      credits_next  = credits_used + (HOLD_BITS+1)'(accept) - (HOLD_BITS+1)'(pop_seen) - (HOLD_BITS+1)'(pop);
`else
      credits_next  = credits_used + (HOLD_BITS+1)'(accept) - (HOLD_BITS+1)'(pop_seen);
`endif
      credits_used  <= credits_next;
      pop_seen      <= pop;
      desc_ready    <= credits_next < (HOLD_BITS+1)'(HOLD_DEPTH);
      if (side_valid[HASH_LATENCY]) write_pointer <= write_pointer + 1'b1;
      if (pop)                      read_pointer  <= read_pointer + 1'b1;
    end
  end

`ifndef SYNTHESIS
  // HOLD CREDIT CHECK
  // The credits must equal the descriptors in the side pipeline and the hold
  // queue, plus the slot popped in the cycle before.
  logic [HOLD_BITS:0] in_pipeline;

  always_comb begin
    in_pipeline = '0;
    for (int stage = 0; stage <= HASH_LATENCY; stage++) in_pipeline = in_pipeline + (HOLD_BITS+1)'(side_valid[stage]);
  end

  always_ff @(posedge clk)
    if (!rst) begin
      assert (credits_used == in_pipeline + (write_pointer - read_pointer) + (HOLD_BITS+1)'(pop_seen))
        else $error("descriptor_front: %0d hold credits for %0d descriptors held and %0d popped a cycle ago",
                    credits_used, in_pipeline + (write_pointer - read_pointer), pop_seen);
      assert (!side_valid[HASH_LATENCY] || write_pointer - read_pointer < (HOLD_BITS+1)'(HOLD_DEPTH))
        else $error("descriptor_front: hold queue written while full");
    end
`endif

  // CLEAR SEQUENCE
  typedef enum logic [1:0] {CLEAR_OFF, CLEAR_DRAIN, CLEAR_RUN} clear_state_t;

  clear_state_t clear_state;
  logic         clear_needed;          // survives a core reset until a clear completes
  logic         clear_again;           // key committed while a clear was running
  logic [1:0]   clear_seen;
  logic         clear_begin;
  logic         clear_end;

  assign clearing    = clear_state != CLEAR_OFF;
  assign clear_begin = clear_state == CLEAR_OFF && clear_needed && !rst;
  assign clear_end   = clear_state == CLEAR_RUN && clear_seen == 2'b11 && clear_busy == 2'b00 && !rst;

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      clear_needed <= 1'b1;
      clear_again  <= 1'b0;
    end else begin
      if (key_commit) begin
        clear_needed <= 1'b1;
        if (clearing && !clear_begin) clear_again <= 1'b1;
      end
      if (clear_begin) begin
        clear_again <= 1'b0;
      end
      if (clear_end && !key_commit) begin
        clear_needed <= clear_again;
        clear_again  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_state <= CLEAR_OFF;
      clear_start <= '0;
      clear_seen  <= '0;
    end else begin
      clear_start <= '0;
      case (clear_state)
        CLEAR_OFF: if (clear_needed) clear_state <= CLEAR_DRAIN;
        CLEAR_DRAIN: begin
          // Ops already loaded enter their queues ahead of clear_start.
          if (op_valid == 2'b00) begin
            clear_start <= 2'b11;
            clear_seen  <= '0;
            clear_state <= CLEAR_RUN;
          end
        end
        CLEAR_RUN: begin
          clear_seen <= clear_seen | clear_busy;
          if (clear_end) clear_state <= CLEAR_OFF;
        end
        default: clear_state <= CLEAR_OFF;
      endcase
    end
  end

  // ADMISSION AND AGING
  logic [1:0]       shed;
  logic [1:0]       op_accepted;
  logic [1:0]       age_due;
  logic [1:0][18:0] age_bucket;
  logic [1:0]       age_load;
  logic [1:0]       age_accepted;
  logic [1:0]       op_is_age;
  logic [1:0]       op_free;

  assign op_accepted  = op_valid & op_ready;
  assign age_accepted = op_accepted & op_is_age;

  admission #(
    .LOOKUP_COST(LOOKUP_COST), .VERDICT_COST(VERDICT_COST), .QUEUE_LIMIT(QUEUE_LIMIT)
  ) admit (
    .clk, .rst(admit_rst),
    .op_accepted, .op_done, .op_held(op_valid), .tx_fifo_level,
    .shed
  );

  aging_sweep #(.INTERVAL(AGING_INTERVAL), .BUCKET_BITS(SWEEP_BUCKET_BITS)) sweep (
    .clk, .rst(admit_rst), .power_on_rst,
    .pause(clearing),
    .issued(age_load),
    .accepted(age_accepted),
    .age_written,
    .due(age_due),
    .bucket(age_bucket)
  );

  // SOURCE OP REGISTER
  // The hashed source op waits here until its bank's op register is free,
  // and goes in ahead of the head after an AGE op.
  logic [HASH_LATENCY:0] source_stage;
  logic        source_held;
  logic        source_bank;
  logic [18:0] source_bucket_held;
  logic [27:0] source_fingerprint;
  op_kind_t    source_kind;
  logic [1:0]  source_load;
  logic        source_cancel;          // table clear pending or running
  logic        source_loaded;

  assign source_cancel = source_held && (clearing || clear_needed);

  always_comb begin
    source_load = '0;
    if (source_held && !source_cancel && !age_due[source_bank] && op_free[source_bank])
      source_load[source_bank] = 1'b1;
  end

  assign source_loaded = source_load != '0;

  always_ff @(posedge clk) begin
    if (lookup_rst) source_stage <= '0;
    else            source_stage <= {source_stage[HASH_LATENCY-1:0], source_inject};
  end

  always_ff @(posedge clk) begin
    if (rst)                                 source_held <= 1'b0;
    else if (source_stage[HASH_LATENCY])     source_held <= 1'b1;
    else if (source_loaded || source_cancel) source_held <= 1'b0;
    if (source_stage[HASH_LATENCY]) begin
      source_bank        <= hash_bank;
      source_bucket_held <= hash_bucket;
      source_fingerprint <= hash_fingerprint;
    end
  end

  // DISPATCH
  logic       verdict_free;
  logic       head_drop;
  logic       head_to_bank;
  logic [1:0] load_lookup;
  verdict_t   head_verdict;
  logic       crc_drop;                // head dropped for its CRC
  logic       immediate;               // head answered here

`ifndef SYNTHESIS
  // SHED LAG CHECK
  // The shed flag is a cycle old. Within that cycle the backlog can grow by
  // one loaded op and one verdict written to the TX FIFO, and the latency
  // budget's margin counts on no more than that.
  always_ff @(posedge clk)
    for (int bank = 0; bank < 2; bank++)
      if (!rst && load_lookup[bank])
        assert (admit.bank_backlog[bank] <= 16'(QUEUE_LIMIT + LOOKUP_COST + VERDICT_COST))
          else $error("descriptor_front: lookup loaded for bank %0d at a backlog of %0d half cycles", bank,
                      admit.bank_backlog[bank]);
`endif

  assign verdict_free = !verdict_valid || verdict_ready;
  assign op_free      = ~op_valid | op_ready;
  assign age_load     = age_due & op_free;
  assign head_drop    = !head.crc_ok;
  assign head_to_bank = !head.answered && !clearing && !shed[head.bank];

  always_comb begin
    load_lookup = '0;
    if (head_valid && !head_drop && head_to_bank && op_free[head.bank] && !age_load[head.bank] &&
        !source_load[head.bank])
      load_lookup[head.bank] = 1'b1;

    pop = head_valid && (head_drop || load_lookup != '0 || (!head_to_bank && verdict_free));

    head_verdict.tag     = head.tag;
    head_verdict.service = head.service;
    head_verdict.port    = head.port;
    head_verdict.stamp   = head.stamp;
    head_verdict.cookie  = head.cookie;
    if (head.answered) begin
      head_verdict.code   = head.answer_code;
      head_verdict.reason = head.answer_reason;
    end else if (clearing) begin
      head_verdict.code   = action_code(head.untracked_action);
      head_verdict.reason = REASON_CLEARING;
    end else begin
      head_verdict.code   = action_code(head.overload_action);
      head_verdict.reason = REASON_SHED;
    end
  end

  // OP OUTPUT REGISTERS
  op_t [1:0] op_held;

  for (genvar bank = 0; bank < 2; bank++) begin : g_op
    // op_is_age is read only beside op_valid, so it takes no reset.
    always_ff @(posedge clk) begin
      if (rst)                 op_valid[bank] <= 1'b0;
      else if (op_free[bank])  op_valid[bank] <= age_load[bank] || source_load[bank] || load_lookup[bank];
      if (op_free[bank])       op_is_age[bank] <= age_load[bank];
    end

    op_t loaded;

    always_comb begin
      loaded = '0;
      if (age_load[bank]) begin
        loaded.kind   = OP_AGE;
        loaded.bucket = age_bucket[bank];
      end else if (source_held && !source_cancel && source_bank == 1'(bank)) begin
        loaded.kind        = source_kind;
        loaded.bucket      = source_bucket_held;
        loaded.fingerprint = source_fingerprint;
      end else begin
        loaded.kind             = head.kind;
        loaded.bucket           = head.bucket;
        loaded.fingerprint      = head.fingerprint;
        loaded.tag              = head.tag;
        loaded.service          = head.service;
        loaded.port             = head.port;
        loaded.rate_limit       = head.rate_limit;
        loaded.half_open_limit  = head.half_open_limit;
        loaded.new_action       = head.new_action;
        loaded.rate_action      = head.rate_action;
        loaded.half_open_action = head.half_open_action;
        loaded.untracked_action = head.untracked_action;
      end
    end

    // The register is loaded whenever it is free, whether or not an op goes
    // in, so the dispatch decision only sets op_valid and stays off the
    // enables of these 146 flops per bank.
    always_ff @(posedge clk) begin
      if (op_free[bank]) op_held[bank] <= loaded;
      if (op_free[bank]) op_stamp[bank] <= head.stamp;
      if (op_free[bank]) op_cookie[bank] <= head.cookie;
    end

    // The tick is attached as the op enters its queue.
    always_comb begin
      op[bank]     = op_held[bank];
      op[bank].now = now;
    end
  end

  // VERDICT OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)               verdict_valid <= 1'b0;
    else if (verdict_free) verdict_valid <= immediate;
  end

  always_ff @(posedge clk) begin
    if (verdict_free) verdict <= head_verdict;
  end

  // STATISTICS AND EVENTS
  // A head that is dropped or answered here pops whatever the engines say, so
  // these pulses are formed from the head alone and not from pop. That keeps
  // op_ready, which comes from the far side of the die, off their registers.
  logic [STATS-1:0] stat_pulses;

  assign crc_drop  = head_valid && head_drop;
  assign immediate = head_valid && !head_drop && !head_to_bank && verdict_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_pulses <= '0;
      events      <= '0;
    end else begin
      stat_pulses <= '0;
      events      <= '0;
      stat_pulses[ST_CORE_CRC_ERROR] <= crc_drop;
      events[EV_CORE_CRC_ERROR]      <= crc_drop;
      stat_pulses[ST_NOT_CONTROL]    <= immediate && !head.lookup;
      stat_pulses[ST_SHED_BANK0]     <= immediate && head_verdict.reason == REASON_SHED && !head.bank;
      stat_pulses[ST_SHED_BANK1]     <= immediate && head_verdict.reason == REASON_SHED && head.bank;
      events[EV_SHED]                <= immediate && head_verdict.reason == REASON_SHED;
      stat_pulses[ST_ECC_CORRECTED]  <= lookup_corrected;
      events[EV_POLICY_CORRECTED]    <= lookup_corrected;
      stat_pulses[ST_ECC_UNCORRECT]  <= lookup_uncorrectable;
      events[EV_POLICY_UNCORRECT]    <= lookup_uncorrectable || scrub_uncorrectable;
      stat_pulses[ST_SCRUB_FIXED]    <= scrub_fixed;
      events[EV_SWAP_DONE]           <= swap_done;
      events[EV_CLEAR_DONE]          <= clear_end;
      stat_pulses[ST_EXEMPT]         <= immediate && head.answered && head.answer_reason == REASON_EXEMPT;
      events[EV_LIST_PARITY]         <= list_parity_event;
    end
  end

  assign core_crc_drop = stat_pulses[ST_CORE_CRC_ERROR];

  // The STAT counters sit in the register file, so the pulses are registered
  // once more before they leave. The copy needs no reset, because stat_pulses
  // is cleared in the core reset and the counters take only the power-on reset.
  always_ff @(posedge clk) begin
    stats <= stat_pulses;
  end

`ifndef SYNTHESIS
  // PULSE CHECK
  always_ff @(posedge clk)
    if (!rst) begin
      assert (crc_drop == (pop && head_drop) && immediate == (pop && !head_drop && !head_to_bank))
        else $error("descriptor_front: pulses crc_drop %b and immediate %b differ from pop %b", crc_drop, immediate,
                    pop);
    end
`endif

  // SOURCE COMMANDS
  // The staging, command and result registers take only the power-on reset,
  // so a command cut by a core reset can report ABORTED.
  logic [31:0]     source_stage_lo;
  logic [31:0]     source_stage_hi;
  logic [16:0]     source_stage_vrf;
  logic [31:0]     source_command;
  command_status_t source_status;
  logic            source_busy;
  logic            source_refused;
  logic            source_waiting;          // FORGET hit, its write beat not yet taken
  logic            source_result_hit;
  logic [1:0]      source_result_way;
  logic            source_result_bank;
  logic [18:0]     source_result_bucket;
  logic [9:0]      source_result_now;
  logic [71:0]     source_result_entry;
  logic [11:0]     source_result_rate;
  logic [7:0]      source_result_half_open;
  logic            source_req;
  logic            source_write;
  logic            command_write;
  logic            result_bank;

  assign list_req      = operator_req && (reg_addr[15:3] == '0 || reg_addr[15:14] == 2'b01);
  assign source_req    = operator_req && !list_req;
  assign source_write  = source_req && reg_write;
  assign command_write = source_write && reg_addr[15:0] == ADDR_SOURCE_COMMAND &&
                         (reg_wdata[1:0] == SOURCE_PROBE || reg_wdata[1:0] == SOURCE_FORGET);
  assign result_bank   = source_done[1];

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      source_stage_lo  <= '0;
      source_stage_hi  <= '0;
      source_stage_vrf <= '0;
    end else if (source_write) begin
      if (reg_addr[15:0] == ADDR_SOURCE_KEY_LO)  source_stage_lo  <= reg_wdata;
      if (reg_addr[15:0] == ADDR_SOURCE_KEY_HI)  source_stage_hi  <= reg_wdata;
      if (reg_addr[15:0] == ADDR_SOURCE_KEY_VRF) source_stage_vrf <= reg_wdata[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      source_command <= '0;
      source_status  <= COMMAND_IDLE;
      source_busy    <= 1'b0;
      source_refused <= 1'b0;
      source_pending <= 1'b0;
      source_waiting <= 1'b0;
      source_key     <= '0;
      source_kind    <= OP_PROBE;
      {source_result_hit, source_result_way, source_result_bank, source_result_bucket, source_result_now,
       source_result_entry, source_result_rate, source_result_half_open} <= '0;
    end else if (rst) begin
      if (source_busy) source_status <= COMMAND_ABORTED;
      source_busy    <= 1'b0;
      source_pending <= 1'b0;
      source_waiting <= 1'b0;
    end else begin
      if (source_inject) source_pending <= 1'b0;

      if (command_write && source_busy) begin
        source_refused <= 1'b1;
      end else if (command_write) begin
        source_refused <= 1'b0;
        source_command <= {30'b0, reg_wdata[1:0]};
        source_key     <= {source_stage_vrf, source_stage_hi, source_stage_lo};
        source_kind    <= reg_wdata[1:0] == SOURCE_FORGET ? OP_FORGET : OP_PROBE;
        {source_result_hit, source_result_way, source_result_bank, source_result_bucket, source_result_now,
         source_result_entry, source_result_rate, source_result_half_open} <= '0;
        if (clearing || clear_needed) begin
          source_status <= COMMAND_CLEARING;
        end else begin
          source_status  <= COMMAND_IDLE;
          source_busy    <= 1'b1;
          source_pending <= 1'b1;
        end
      end

      if (source_cancel) begin
        source_status <= COMMAND_CLEARING;
        source_busy   <= 1'b0;
      end

      if (source_done != '0) begin
        source_result_hit       <= source_hit[result_bank];
        source_result_way       <= source_way[result_bank];
        source_result_bank      <= result_bank;
        source_result_bucket    <= source_bucket[result_bank];
        source_result_now       <= source_now[result_bank];
        source_result_entry     <= source_entry[result_bank];
        source_result_rate      <= source_rate[result_bank];
        source_result_half_open <= source_half_open[result_bank];
        if (source_kind == OP_FORGET && source_hit[result_bank]) begin
          source_waiting <= 1'b1;
        end else begin
          source_status <= COMMAND_DONE;
          source_busy   <= 1'b0;
        end
      end

      if (source_waiting && source_written != '0) begin
        source_waiting <= 1'b0;
        source_status  <= COMMAND_DONE;
        source_busy    <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // SOURCE COMMAND CHECK
  // One source op is in flight at a time, and results come only for it.
  always_ff @(posedge clk)
    if (!rst && !power_on_rst) begin
      assert (source_done != 2'b11 && (source_done == '0 || (source_busy && !source_waiting)))
        else $error("descriptor_front: source result %b with busy %b and waiting %b", source_done, source_busy,
                    source_waiting);
      assert (!(source_written != '0 && !source_waiting) || source_done == '0)
        else $error("descriptor_front: FORGET write pulse with its result");
    end
`endif

  // OPERATOR WINDOW
  logic        source_ack;
  logic [31:0] source_rdata;

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      source_ack   <= 1'b0;
      source_rdata <= '0;
    end else begin
      source_ack   <= source_req;
      source_rdata <= '0;
      if (source_req && !reg_write)
        case (reg_addr[15:0])
          ADDR_SOURCE_KEY_LO:    source_rdata <= source_stage_lo;
          ADDR_SOURCE_KEY_HI:    source_rdata <= source_stage_hi;
          ADDR_SOURCE_KEY_VRF:   source_rdata <= 32'(source_stage_vrf);
          ADDR_SOURCE_COMMAND:   source_rdata <= source_command;
          ADDR_SOURCE_STATUS:    source_rdata <= {source_busy, source_refused, 22'b0, source_result_bank,
                                                  source_result_way, source_result_hit, source_status};
          ADDR_SOURCE_BUCKET:    source_rdata <= {2'b0, source_result_now, 1'b0, source_result_bucket};
          ADDR_SOURCE_ENTRY_LO:  source_rdata <= source_result_entry[31:0];
          ADDR_SOURCE_ENTRY_MID: source_rdata <= source_result_entry[63:32];
          ADDR_SOURCE_ENTRY_HI:  source_rdata <= 32'(source_result_entry[71:64]);
          ADDR_SOURCE_DECAYED:   source_rdata <= {8'b0, source_result_half_open, 4'b0, source_result_rate};
          default: ;
        endcase
    end
  end

  assign operator_ack   = source_ack || list_ack;
  assign operator_rdata = source_rdata | list_rdata;

  // The engines drain and clear on their own, so the front end needs no idle flag.
  logic unused;
  assign unused = ^{engine_idle, reg_addr[REG_ADDRESS_BITS-1:16], desc.service_reserved, desc.reserved,
                    policy.reserved_a, policy.reserved_b, policy_side, source_command[31:2]};

endmodule
