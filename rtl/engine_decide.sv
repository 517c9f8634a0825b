// Decision of one op on its bucket, in two stages.
module engine_decide
  import ddos_pkg::*;
(
  input  logic                   clk,
  input  logic                   advance,           // op enters decision 1

  input  entry_t [WAYS-1:0]      bucket,
  input  logic [WAYS-1:0]        matched,           // valid and fingerprint equal, found a cycle ahead
  input  logic [WAYS-1:0]        recent,            // handshake recent at now, found a cycle ahead
  input  op_kind_t               kind,
  input  logic [27:0]            fingerprint,
  input  logic [9:0]             now,

  input  logic [WAYS-1:0][3:0]   shift,             // epochs since the stamp, found a cycle ahead
  input  logic [WAYS-1:0]        flush,             // twelve epochs or more

  // DECISION 2, in the cycle after advance
  output entry_t [WAYS-1:0]      result,
  output logic [WAYS-1:0]        written,
  output logic [WAYS-1:0]        hit,
  output logic                   missed,
  output logic                   victim_found,
  output logic [11:0]            hit_rate,          // decayed, before the increment
  output logic [7:0]             hit_half_open,
  output entry_t                 hit_entry,         // hit way as stored, zero on a miss
  output logic                   hit_recent,
  output logic                   inserted,
  output logic                   evicted,
  output logic                   untracked,
  output logic [WAYS-1:0]        freed_ways,        // written as zero, by AGE or FORGET
  output logic [2:0]             freed
);

  // DECISION 1
  // Two matching ways can only come from a damaged table, and the lower one is taken.
  logic [WAYS-1:0] hit_now;

  assign hit_now = matched & ~(matched << 1) & ~(matched << 2) & ~(matched << 3);

  // PER WAY, ALL IN PARALLEL
  logic [WAYS-1:0]       invalid;
  logic [WAYS-1:0]       idle;
  logic [WAYS-1:0]       stamp_after_now;
  logic [WAYS-1:0]       handshake_after_now;
  entry_t [WAYS-1:0]     updated;   // way as changed by a hit
  entry_t [WAYS-1:0]     aged;
  entry_t [WAYS-1:0]     kept;      // way when nothing is placed in it
  logic [WAYS-1:0][11:0] decayed_rate;
  logic [WAYS-1:0][7:0]  decayed_half_open;
  logic                  aging;
  logic [WAYS-1:0]       changed;   // hit way that the op rewrites
  logic [WAYS-1:0]       emptied;   // hit way that a FORGET writes as zero

  assign aging = kind == OP_AGE;
  assign changed = (kind == OP_PROBE) ? '0 : hit_now;
  assign emptied = (kind == OP_FORGET) ? hit_now : '0;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    entry_t      way;
    logic [11:0] rate_decayed;
    logic [7:0]  half_open_decayed;
    logic        unshifted;
    logic [11:0] rate_raised;
    logic [7:0]  half_open_raised;
    logic [7:0]  half_open_lowered;
    logic [9:0]  stamp_age;

    assign way = bucket[w];
    assign invalid[w] = !way.valid;

    // decay
    assign rate_decayed = flush[w] ? '0 : way.rate >> shift[w];
    assign half_open_decayed = flush[w] ? '0 : way.half_open >> shift[w];
    assign decayed_rate[w] = rate_decayed;
    assign decayed_half_open[w] = half_open_decayed;

    // saturating updates
    // A decayed value can only saturate when it was not shifted, so the
    // saturation test reads the stored value in parallel with the shift.
    assign unshifted = !flush[w] && (shift[w] == 0);
    assign rate_raised = (unshifted && way.rate[11:4] == 8'hFF) ? 12'hFFF : rate_decayed + RATE_INCREMENT;
    assign half_open_raised = (unshifted && way.half_open == 8'hFF) ? 8'hFF : half_open_decayed + 8'd1;
    assign half_open_lowered = (half_open_decayed == 8'h00) ? 8'h00 : half_open_decayed - 8'd1;

    // ages
    assign stamp_age = now - way.stamp;
    assign idle[w] = stamp_age >= 10'(IDLE_TICKS);
    assign stamp_after_now[w] = way.stamp > now;
    assign handshake_after_now[w] = way.hs_time > now;

    // hit update
    always_comb begin
      updated[w] = way;
      updated[w].stamp = now;
      updated[w].rate = rate_decayed;
      updated[w].half_open = half_open_lowered;
      updated[w].reserved = '0;
      case (kind)
        OP_SYN: begin
          updated[w].rate = rate_raised;
          updated[w].half_open = half_open_raised;
        end
        OP_COMPLETE: begin
          updated[w].hs_valid = 1'b1;
          updated[w].hs_time = now;
        end
        default: ;
      endcase
    end

    // aging
    always_comb begin
      aged[w] = way;
      if (way.valid && idle[w])
        aged[w] = '0;
      else if (way.valid && way.hs_valid && !recent[w]) begin
        aged[w].hs_valid = 1'b0;
        aged[w].hs_time = '0;
      end
    end

    assign kept[w] = aging ? aged[w] : (changed[w] ? updated[w] : way);
  end

  // VICTIM ORDER
  // The age order is taken from direct compares of the stored times, split
  // by whether a time lies after now, so no subtraction sits in front of it.
  logic [WAYS-1:0][WAYS-1:0] ranks_over;       // row beats column on stamp age, then rate
  logic [WAYS-1:0][WAYS-1:0] handshake_over;   // row beats column on handshake age

  for (genvar i = 0; i < WAYS; i++) begin : g_row
    for (genvar j = 0; j < WAYS; j++) begin : g_column
      if (i < j) begin : g_pair
        logic stamp_older;
        logic stamp_equal;
        logic handshake_older_or_equal;

        assign stamp_equal = bucket[i].stamp == bucket[j].stamp;
        assign stamp_older = (stamp_after_now[i] == stamp_after_now[j]) ?
                             (bucket[i].stamp < bucket[j].stamp) : stamp_after_now[i];
        assign ranks_over[i][j] = stamp_older || (stamp_equal && (bucket[i].rate <= bucket[j].rate));
        assign ranks_over[j][i] = !ranks_over[i][j];

        assign handshake_older_or_equal =
          (handshake_after_now[i] == handshake_after_now[j]) ?
          (bucket[i].hs_time <= bucket[j].hs_time) : handshake_after_now[i];
        assign handshake_over[i][j] = handshake_older_or_equal;
        assign handshake_over[j][i] = !handshake_older_or_equal;
      end else if (i == j) begin : g_self
        assign ranks_over[i][j] = 1'b1;
        assign handshake_over[i][j] = 1'b1;
      end
    end
  end

  // NEW ENTRY
  entry_t fresh;

  always_comb begin
    fresh = '0;
    fresh.valid = 1'b1;
    fresh.fingerprint = fingerprint;
    fresh.stamp = now;
    if (kind == OP_COMPLETE) begin
      fresh.hs_valid = 1'b1;
      fresh.hs_time = now;
    end else begin
      fresh.half_open = 8'd1;
      fresh.rate = RATE_INCREMENT;
    end
  end

  // OUTCOME FLAGS
  // Found from the flags alone, so they do not wait for the victim.
  logic       missed_now;
  logic       victim_found_now;
  logic       insert_now;
  logic [2:0] freed_now;
  logic [WAYS-1:0] freed_ways_now;

  assign missed_now = hit_now == 0;
  assign victim_found_now = (invalid != 0) || (recent != '1) || (kind == OP_COMPLETE);
  assign insert_now = missed_now && victim_found_now && (kind == OP_SYN || kind == OP_COMPLETE);

  for (genvar w = 0; w < WAYS; w++) begin : g_freed
    assign freed_ways_now[w] = aging && bucket[w].valid && idle[w];
  end

  always_comb begin
    freed_now = '0;
    for (int w = 0; w < WAYS; w++)
      freed_now = freed_now + 3'(freed_ways_now[w]);
  end


  // DECISION 1 REGISTER
  entry_t [WAYS-1:0]         kept_q;
  entry_t                    fresh_q;
  logic [WAYS-1:0][WAYS-1:0] ranks_over_q;
  logic [WAYS-1:0]           handshake_first_q;  // way with the oldest handshake
  logic [WAYS-1:0]           recent_q;
  logic [WAYS-1:0]           invalid_q;
  logic                      complete_q;
  logic                      aging_q;
  logic [WAYS-1:0]           changed_q;
  logic                      insert_q;
  logic [WAYS-1:0][11:0]     decayed_rate_q;
  logic [WAYS-1:0][7:0]      decayed_half_open_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      // A FORGET's hit way is cleared through the flip-flops' reset, which
      // keeps the clear off the rate arithmetic of the loop.
      for (int w = 0; w < WAYS; w++)
        kept_q[w]   <= emptied[w] ? '0 : kept[w];
      fresh_q       <= fresh;
      ranks_over_q  <= ranks_over;
      for (int i = 0; i < WAYS; i++)
        handshake_first_q[i] <= &handshake_over[i];
      recent_q      <= recent;
      invalid_q     <= invalid;
      complete_q    <= kind == OP_COMPLETE;
      aging_q       <= aging;
      changed_q     <= changed;
      insert_q      <= insert_now;
      hit           <= hit_now;
      missed        <= missed_now;
      victim_found  <= victim_found_now;
      decayed_rate_q      <= decayed_rate;
      decayed_half_open_q <= decayed_half_open;
      hit_recent    <= |(hit_now & recent);
      inserted      <= insert_now;
      evicted       <= insert_now && (invalid == 0);
      untracked     <= (kind == OP_SYN) && missed_now && !victim_found_now;
      freed_ways    <= freed_ways_now | emptied;
      freed         <= freed_now;
    end
  end

  // STORED HIT WAY
  entry_t hit_entry_now;

  always_comb begin
    hit_entry_now = '0;
    for (int w = 0; w < WAYS; w++)
      hit_entry_now = hit_entry_now | (hit_now[w] ? bucket[w] : '0);
  end

  always_ff @(posedge clk)
    if (advance)
      hit_entry <= hit_entry_now;

  // DECISION 2
  logic [WAYS-1:0] first_invalid;
  logic [WAYS-1:0] oldest_unprotected;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] placed;

  assign first_invalid = invalid_q & ~(invalid_q << 1) & ~(invalid_q << 2) & ~(invalid_q << 3);

  for (genvar i = 0; i < WAYS; i++) begin : g_winner
    logic [WAYS-1:0] beats_unprotected;
    for (genvar j = 0; j < WAYS; j++) begin : g_against
      assign beats_unprotected[j] = recent_q[j] || ranks_over_q[i][j];
    end
    assign oldest_unprotected[i] = !recent_q[i] && (&beats_unprotected);
  end

  always_comb begin
    if (invalid_q != 0)
      victim = first_invalid;
    else if (recent_q != '1)
      victim = oldest_unprotected;
    else if (complete_q)
      victim = handshake_first_q;
    else
      victim = '0;
  end

  // The victim is the last select in front of each way, because it settles last.
  assign placed = insert_q ? victim : '0;

  for (genvar w = 0; w < WAYS; w++) begin : g_result
    assign result[w] = placed[w] ? fresh_q : kept_q[w];
  end

  assign written = aging_q ? '1 : (changed_q | placed);

  // HIT WAY, for the verdict in the result stage
  always_comb begin
    hit_rate = '0;
    hit_half_open = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_rate = hit_rate | (hit[w] ? decayed_rate_q[w] : '0);
      hit_half_open = hit_half_open | (hit[w] ? decayed_half_open_q[w] : '0);
    end
  end

endmodule
