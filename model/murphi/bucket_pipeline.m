-- Cycle model of one folded bucket engine, its SRAM controller and its bank.

const
  OPS: 4;                 -- ops offered in one run
  BUCKETS: 2;
  WAYS: 4;
  ENTRIES: 2;             -- in-flight table
  QUEUE_DEPTH: 2;         -- op queue
  DECISION_DEPTH: 2;
  WRITE_DEPTH: 16;
  ROOM_THRESHOLD: 4;      -- 20 of 32 in the design, the same margin of 12
  READ_LATENCY: 2;        -- core cycles from read command to data at the engine, 6 in the design
  LONE_TIMEOUT: 2;        -- 8 cycles in the design, scaled down
  RESETS: 1;
  MEM_STALLS: false;      -- mem_ready may be low in any cycle
  STALL_BOUND: READ_LATENCY + 2;  -- longest run of ready cycles without progress

  -- RULE CHOICES
  -- The controller drops the read data of commands issued before a core reset.
  RESET_KEEPS_READS: false;
  -- Stricter than the reset rule, which holds per word. Kept to show that a
  -- reset can split an AGE op.
  CHECK_OP_ATOMIC_RESET: false;
  -- An entry is freed in the cycle after its counts reach zero (bucket engine
  -- note, Write pairing and retirement). The early free comes a cycle sooner
  -- and is kept as a harder case for the entry holds.
  LATE_FREE: false;
  -- The way hits of an op forwarded at a gap of two are found from the input
  -- of the op ahead and corrected for the ways that op writes (bucket engine
  -- note, Decision). Off, the whole bucket is forwarded and no flag is checked.
  WAY_FLAGS: false;
  -- Source ops. Every lookup that writes is then a SYN of the one source of
  -- its bucket, which hits the way that holds the source or else inserts in
  -- its own way. An AGE op stands for the source aging out.
  FORGETS: false;
  -- Lookups that miss without inserting. Off, a FORGET that misses takes
  -- their place.
  MISSES: true;

  -- Reduced runs do not reach every cover, and the full run does not
  -- finish the liveness check in five minutes.
  COVERS: true;
  CHECK_LIVENESS: true;

  -- PLANTED FAULTS
  BUG_NO_COALESCE: false;
  BUG_NO_FORWARD: false;
  BUG_EARLY_RETIRE: false;
  BUG_MIXED_PAIR: false;
  BUG_RESET_CUTS_WRITE: false;
  BUG_NO_LONE_TIMEOUT: false;
  BUG_DECIDE_AHEAD: false;
  BUG_NO_RESULT_BYPASS: false;
  BUG_NO_SECOND_RESULT_BYPASS: false;
  BUG_COMPARE_ONCE: false;
  BUG_COMPARE_HOLD_ONCE: false;
  BUG_FREE_IN_ISSUE: false;
  BUG_FREE_MATCHED: false;
  BUG_COUNT_AT_DECISION: false;
  BUG_COUNT_AT_COMMAND: false;
  BUG_READ_AFTER_WRITE: false;
  BUG_ROOM_LATE: false;
  BUG_FLAG_UNWRITTEN: false;
  BUG_FLAG_AGE: false;
  BUG_FORGET_UNFORWARDED: false;
  BUG_FORGET_FLAG_HIT: false;
  BUG_FORGET_COPY: false;

  INVALID: 0;             -- empty word, as at power-on or after a FORGET
  KINDS: 5;

type
  OpId: 0..OPS;
  Value: 0..OPS + 1;      -- op that wrote the word, OPS + 1 for a cut word
  BucketIndex: 0..BUCKETS - 1;
  WayIndex: 0..WAYS - 1;
  EntryIndex: 0..ENTRIES - 1;
  Half: 0..1;
  Slot: 0..DECISION_DEPTH - 1;

  -- A lookup that hits or inserts writes one way. Way 1 is in the first read
  -- pair and way 2 in the second, which is all the model needs of the choice.
  -- A FORGET that hits writes the way of its source invalid.
  Kind: enum { LOOKUP_NONE, LOOKUP_WAY1, LOOKUP_WAY2, AGE, FORGET };
  Ways: array [WayIndex] of boolean;

  -- Path that gave the decision 1 input its bucket
  Path: enum { FORWARD, RESULT, SECOND_RESULT, COPY };

  Op: record
    id: OpId;
    bucket: BucketIndex;
    kind: Kind;
  end;

  Words: array [WayIndex] of Value;

  Entry: record
    used: boolean;
    bucket: BucketIndex;
    copy: Words;
    halves: 0..2;         -- read pairs returned
    ops: 0..OPS;          -- issued, not decided
    writes: 0..OPS * WAYS; -- queued or issued, not retired
  end;

  Pending: record
    op: Op;
    entry: EntryIndex;
  end;

  Beat: record
    bucket: BucketIndex;
    way: WayIndex;
    value: Value;
    entry: EntryIndex;
    op: OpId;
  end;

  SlotKind: enum { IDLE, READ, WRITE };

  CommandSlot: record
    kind: SlotKind;
    beat: Beat;           -- writes only
  end;

  Command: array [Half] of CommandSlot;

  ReadReturn: record
    valid: boolean;
    entry: EntryIndex;
    half: Half;
    data: array [Half] of Value;
  end;

  Stage: record
    valid: boolean;
    op: Op;
    entry: EntryIndex;
    result: Words;
    written: Ways;
    base: Words;          -- decision 1 input, for the way flags
  end;

var
  arrived: OpId;
  next_decision: 1..OPS + 1;
  queue: array [0..QUEUE_DEPTH - 1] of Op;
  queue_count: 0..QUEUE_DEPTH;
  table: array [EntryIndex] of Entry;

  -- issue stage, outcome registered by the compare
  issue: record
    valid: boolean;
    op: Op;
    hit: boolean;
    entry: EntryIndex;
  end;
  -- outcome of the first compare of a waiting op, planted faults only
  compared: record
    valid: boolean;
    hit: boolean;
    follows: boolean;     -- matched the op in the issue stage
    entry: EntryIndex;
  end;

  pending: array [Slot] of Pending;
  pending_count: 0..DECISION_DEPTH;
  second_read: record valid: boolean; entry: EntryIndex; end;
  reads: array [1..READ_LATENCY] of ReadReturn;

  copy_read: record
    valid: boolean;
    slot: Slot;
    entry: EntryIndex;
    data: Words;
  end;
  input: record           -- decision 1 input
    valid: boolean;
    op: Op;
    entry: EntryIndex;
    data: Words;
    flagged: Words;       -- way values the early flags were found from
    path: Path;
    waited: boolean;      -- held for room after its pre-decision
  end;
  decision_2: Stage;
  result_stage: Stage;    -- the result register
  late_result: Stage;     -- the second result register

  write_queue: array [0..WRITE_DEPTH - 1] of Beat;
  write_count: 0..WRITE_DEPTH;
  write_room: boolean;
  room_history: boolean;  -- planted fault only
  lone_wait: 0..LONE_TIMEOUT;
  commands: array [1..2] of Command;  -- 1 is last cycle's, 2 the one before
  sram: array [BucketIndex] of Words;
  golden: array [BucketIndex] of Words;
  last_write_op: OpId;    -- op of the last write beat issued, 0 when unrelated
  resets_left: 0..RESETS;
  stall: 0..STALL_BOUND;

  -- source ops, runs with FORGET only
  aged: array [Value] of boolean;      -- written by an AGE, so the words hold no source
  forgotten: array [BucketIndex] of Value;  -- entry of the source that the last FORGET cleared
  forget_last: array [BucketIndex] of boolean;  -- last decision on the bucket was a FORGET that hit
  forget_lost: boolean;   -- the core reset just taken lost a FORGET

-- HELPERS

procedure ClearCommandSlot(var slot: CommandSlot);
begin
  slot.kind := IDLE;
  undefine slot.beat;
end;

procedure ClearCommand(var command: Command);
begin
  for h: Half do ClearCommandSlot(command[h]); end;
end;

procedure ClearRead(var read: ReadReturn);
begin
  read.valid := false;
  undefine read.entry;
  undefine read.half;
  undefine read.data;
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.op;
  undefine stage.entry;
  undefine stage.result;
  undefine stage.written;
  undefine stage.base;
end;

procedure FreeEntry(e: EntryIndex);
begin
  table[e].used := false;
  undefine table[e].bucket;
  undefine table[e].copy;
  table[e].halves := 0;
  table[e].ops := 0;
  table[e].writes := 0;
end;

procedure ClearIssue();
begin
  issue.valid := false;
  undefine issue.op;
  undefine issue.hit;
  undefine issue.entry;
end;

procedure ClearCompared();
begin
  compared.valid := false;
  undefine compared.hit;
  undefine compared.follows;
  undefine compared.entry;
end;

procedure ClearCopyRead();
begin
  copy_read.valid := false;
  undefine copy_read.slot;
  undefine copy_read.entry;
  undefine copy_read.data;
end;

procedure ClearInput();
begin
  input.valid := false;
  undefine input.op;
  undefine input.entry;
  undefine input.data;
  undefine input.flagged;
  undefine input.path;
  undefine input.waited;
end;

procedure ClearEngine();
begin
  for i: 0..QUEUE_DEPTH - 1 do undefine queue[i]; end;
  queue_count := 0;
  for e: EntryIndex do FreeEntry(e); end;
  ClearIssue();
  ClearCompared();
  for i: Slot do undefine pending[i]; end;
  pending_count := 0;
  second_read.valid := false;
  undefine second_read.entry;
  ClearCopyRead();
  ClearInput();
  ClearStage(decision_2);
  ClearStage(result_stage);
  ClearStage(late_result);
  for i: 0..WRITE_DEPTH - 1 do undefine write_queue[i]; end;
  write_count := 0;
  write_room := true;
  room_history := true;
  lone_wait := 0;
  last_write_op := 0;
  stall := 0;
end;

procedure PushBeat(beat: Beat);
begin
  assert write_count < WRITE_DEPTH "write queue overflow";
  write_queue[write_count] := beat;
  write_count := write_count + 1;
end;

procedure PopBeat(var slot: CommandSlot);
begin
  slot.kind := WRITE;
  slot.beat := write_queue[0];
  if BUG_COUNT_AT_COMMAND then
    table[slot.beat.entry].writes := table[slot.beat.entry].writes + 1;
  end;
  last_write_op := write_queue[0].op;
  for i: 0..WRITE_DEPTH - 2 do
    write_queue[i] := write_queue[i + 1];
  end;
  undefine write_queue[WRITE_DEPTH - 1];
  write_count := write_count - 1;
end;

function Carries(command: Command; kind: SlotKind): boolean;
begin
  return command[0].kind = kind | command[1].kind = kind;
end;

function WriteOutstanding(b: BucketIndex): boolean;
begin
  for i: 0..WRITE_DEPTH - 1 do
    if i < write_count then
      if write_queue[i].bucket = b then return true; end;
    end;
  end;
  for h: Half do
    if commands[1][h].kind = WRITE then
      if commands[1][h].beat.bucket = b then return true; end;
    end;
  end;
  return false;
end;

function Drained(e: EntryIndex): boolean;
begin
  return table[e].used & table[e].ops = 0 & table[e].writes = 0 & table[e].halves = 2;
end;

-- Written flags as the forwarding select uses them. An op forwarded at a gap
-- of two takes the flags of a written way from the op ahead and those of any
-- other way from that op's input. The planted faults flag the victim of a
-- lookup that does not insert, and drop the ways that an AGE op frees or
-- clears.
function Written(stage: Stage; w: WayIndex): boolean;
begin
  switch stage.op.kind
  case LOOKUP_NONE: return BUG_FLAG_UNWRITTEN & w = 1;
  case AGE:         return !BUG_FLAG_AGE;
  else              return stage.written[w];
  end;
end;

-- A way that a FORGET clears has no hit. The planted fault takes the
-- fingerprint compare of a way that a lookup writes.
function WrittenFlags(stage: Stage): Value;
begin
  if stage.op.kind = FORGET & !BUG_FORGET_FLAG_HIT then
    return INVALID;
  end;
  return stage.op.id;
end;

function HoldsSource(v: Value): boolean;
begin
  return FORGETS & v != INVALID & v <= OPS & !aged[v];
end;

function Offered(kind: 0..KINDS - 1): boolean;
begin
  switch kind
  case 0: return MISSES;
  case 4: return FORGETS;
  else    return true;
  end;
end;

function Quiet(): boolean;
begin
  return queue_count = 0 & !issue.valid & pending_count = 0 & write_count = 0
       & !second_read.valid & !copy_read.valid & !input.valid
       & !decision_2.valid & !result_stage.valid & !late_result.valid
       & (forall e: EntryIndex do !table[e].used end)
       & (forall i: 1..READ_LATENCY do !reads[i].valid end)
       & (forall i: 1..2 do forall h: Half do commands[i][h].kind = IDLE end end);
end;

-- START

startstate "power on"
begin
  arrived := 0;
  next_decision := 1;
  for b: BucketIndex do
    for w: WayIndex do
      sram[b][w] := 0;
      golden[b][w] := 0;
    end;
  end;
  for e: EntryIndex do undefine table[e]; end;
  ClearEngine();
  for i: 1..READ_LATENCY do ClearRead(reads[i]); end;
  for i: 1..2 do ClearCommand(commands[i]); end;
  resets_left := RESETS;
  for v: Value do aged[v] := false; end;
  for b: BucketIndex do
    forgotten[b] := INVALID;
    forget_last[b] := false;
  end;
  forget_lost := false;
end;

-- CORE CYCLE

-- choice 0 offers no op, choice c > 0 offers an op on bucket (c - 1) / KINDS
-- of kind (c - 1) % KINDS. ready is verdict_ready, memory is mem_ready.
ruleset choice: 0..BUCKETS * KINDS; ready: boolean; memory: boolean do
rule "core cycle"
  (choice = 0 | (arrived < OPS & queue_count < QUEUE_DEPTH & Offered((choice - 1) % KINDS)))
  & (memory | MEM_STALLS)
==>
var
  start_queue_count: 0..QUEUE_DEPTH;
  start_write_count: 0..WRITE_DEPTH;
  start_pending_count: 0..DECISION_DEPTH;
  progress: boolean;
  pick: Slot;
  e: EntryIndex;
  result: Words;
  written: Ways;
  source_found: boolean;
  source_way: WayIndex;
  write_way: WayIndex;
  forget_gap: boolean;
  reinserted: boolean;
  new_copy_read_valid: boolean;
  new_copy_read_data: Words;
  enter_decision: boolean;
  pre_decide: boolean;
  new_input_data: Words;
  new_input_flagged: Words;
  new_input_path: Path;
  new_decision_2: Stage;
  command: Command;
  slot_free: boolean;
  issued_write: boolean;
  new_read: ReadReturn;
  issued: boolean;
  issued_entry: EntryIndex;
  hit: boolean;
  found_free: boolean;
  free_entry: EntryIndex;
  op: Op;
  match_table: boolean;
  match_entry: EntryIndex;
  match_issue: boolean;
  held_by_compare: boolean;
  held_entry: EntryIndex;
  held_by_issue: boolean;
  issue_entry: EntryIndex;
  new_beats: array [0..WAYS - 1] of Beat;
  new_beat_count: 0..WAYS;
  delivered: ReadReturn;
  gap_two: boolean;
  gap_three: boolean;
  gap_four: boolean;
  forget_gap_two: boolean;
  forget_gap_three: boolean;
  forget_gap_four: boolean;
  allocation_wait: boolean;
  kept_by_compare: boolean;
  kept_by_issue: boolean;
  room_hold: boolean;
  drained: array [EntryIndex] of boolean;
begin
  start_queue_count := queue_count;
  start_write_count := write_count;
  start_pending_count := pending_count;
  progress := false;
  new_beat_count := 0;
  undefine new_beats;
  ClearCommand(command);
  ClearRead(new_read);
  ClearStage(new_decision_2);
  gap_two := false;
  gap_three := false;
  gap_four := false;
  forget_gap_two := false;
  forget_gap_three := false;
  forget_gap_four := false;
  reinserted := false;
  allocation_wait := false;
  kept_by_compare := false;
  kept_by_issue := false;
  for i: EntryIndex do drained[i] := Drained(i); end;

  -- COPY READ
  -- The head's copy is read every cycle and used by its pre-decision in the
  -- next, so a result written at the end of this cycle is not in it.
  pick := 0;
  if BUG_DECIDE_AHEAD & pending_count = 2 then
    if table[pending[0].entry].halves != 2 & table[pending[1].entry].halves = 2 then
      pick := 1;
    end;
  end;
  new_copy_read_valid := false;
  undefine new_copy_read_data;
  if pending_count > pick then
    if table[pending[pick].entry].halves = 2 then
      new_copy_read_valid := true;
      new_copy_read_data := table[pending[pick].entry].copy;
    end;
  end;

  -- An entry is kept while the op in the issue stage has it.
  held_by_issue := false;
  undefine issue_entry;
  if issue.valid & !BUG_FREE_IN_ISSUE then
    if issue.hit then
      held_by_issue := true;
      issue_entry := issue.entry;
    end;
  end;

  -- DECISION 1
  room_hold := input.valid & ready & !write_room;
  enter_decision := false;
  if input.valid & ready & write_room then
    enter_decision := true;
    e := input.entry;
    result := input.data;
    assert input.op.id = next_decision "op decided out of order";
    -- Checked ahead of the whole bucket, so that a stale copy behind a FORGET
    -- is reported as such.
    if forgotten[input.op.bucket] != INVALID then
      for w: WayIndex do
        assert result[w] != forgotten[input.op.bucket] "op saw the entry of a source forgotten before it";
      end;
    end;
    assert result = golden[input.op.bucket] "decision did not see every earlier op on its bucket";
    if WAY_FLAGS then
      assert input.flagged = golden[input.op.bucket] "early way flags differ from the bucket";
    end;

    gap_two := input.path = FORWARD & !input.waited;
    gap_three := input.path = RESULT & !input.waited;
    gap_four := input.path = SECOND_RESULT & !input.waited;

    forget_gap := forget_last[input.op.bucket];
    forget_gap_two := gap_two & forget_gap;
    forget_gap_three := gap_three & forget_gap;
    forget_gap_four := gap_four & forget_gap;

    -- A lookup hits the way that holds its source, or else inserts in its
    -- own way. Without FORGET no word holds a source.
    source_found := false;
    undefine source_way;
    for w: WayIndex do
      written[w] := false;
      if HoldsSource(result[w]) then
        source_found := true;
        source_way := w;
      end;
    end;
    switch input.op.kind
    case LOOKUP_WAY1, LOOKUP_WAY2:
      write_way := (input.op.kind = LOOKUP_WAY1) ? 1 : 2;
      if source_found then write_way := source_way; end;
      result[write_way] := input.op.id;
      written[write_way] := true;
      if FORGETS then
        reinserted := forgotten[input.op.bucket] != INVALID;
        forgotten[input.op.bucket] := INVALID;
      end;
    case AGE:
      for w: WayIndex do
        result[w] := input.op.id;
        written[w] := true;
      end;
    case FORGET:
      if source_found then
        forgotten[input.op.bucket] := result[source_way];
        result[source_way] := INVALID;
        written[source_way] := true;
      end;
    else
    end;
    if FORGETS then
      forget_last[input.op.bucket] := input.op.kind = FORGET & source_found;
    end;

    golden[input.op.bucket] := result;
    next_decision := next_decision + 1;
    if BUG_COUNT_AT_DECISION then
      table[e].ops := table[e].ops - 1;
    end;
    new_decision_2.valid := true;
    new_decision_2.op := input.op;
    new_decision_2.entry := e;
    new_decision_2.result := result;
    new_decision_2.written := written;
    if WAY_FLAGS then new_decision_2.base := input.data; end;
    progress := true;
  end;

  -- PRE-DECISION
  -- The newest state of the bucket comes from the forwarding select (gap of
  -- two cycles), the result register (three), the second result register
  -- (four) or the registered copy read (five or more).
  pre_decide := false;
  undefine new_input_flagged;
  if !input.valid & copy_read.valid then
    if copy_read.slot = pick & pending_count > pick then
      pre_decide := true;
      e := pending[pick].entry;
      assert copy_read.entry = e "copy read of another op";
      if decision_2.valid & decision_2.entry = e & !BUG_NO_FORWARD
         & !(BUG_FORGET_UNFORWARDED & decision_2.op.kind = FORGET) then
        new_input_data := decision_2.result;
        new_input_path := FORWARD;
      elsif result_stage.valid & result_stage.entry = e & !BUG_NO_RESULT_BYPASS then
        new_input_data := result_stage.result;
        new_input_path := RESULT;
      elsif late_result.valid & late_result.entry = e & !BUG_NO_SECOND_RESULT_BYPASS then
        new_input_data := late_result.result;
        new_input_path := SECOND_RESULT;
      else
        new_input_data := copy_read.data;
        new_input_path := COPY;
      end;
      if WAY_FLAGS & new_input_path = FORWARD then
        for w: WayIndex do
          new_input_flagged[w] := Written(decision_2, w) ? WrittenFlags(decision_2) : decision_2.base[w];
        end;
      elsif WAY_FLAGS then
        new_input_flagged := new_input_data;
      end;
    end;
  end;

  -- RESULT STAGE
  if result_stage.valid then
    e := result_stage.entry;
    op := result_stage.op;
    assert table[e].used & table[e].bucket = op.bucket "result written to an entry that does not hold its bucket";
    for w: WayIndex do
      if result_stage.written[w] then
        new_beats[new_beat_count].bucket := op.bucket;
        new_beats[new_beat_count].way := w;
        new_beats[new_beat_count].value := result_stage.result[w];
        new_beats[new_beat_count].entry := e;
        new_beats[new_beat_count].op := op.id;
        new_beat_count := new_beat_count + 1;
      end;
    end;
    if !BUG_COUNT_AT_DECISION then
      table[e].ops := table[e].ops - 1;
    end;
    if !BUG_COUNT_AT_COMMAND then
      table[e].writes := table[e].writes + new_beat_count;
    end;
    progress := true;
  end;

  -- COMMAND SLOT
  slot_free := false;
  issued_write := false;
  if !memory then
  elsif second_read.valid then
    command[0].kind := READ;
    command[1].kind := READ;
    e := second_read.entry;
    new_read.valid := true;
    new_read.entry := e;
    new_read.half := 1;
    assert !WriteOutstanding(table[e].bucket) "read issued for a bucket with a write outstanding";
    new_read.data[0] := sram[table[e].bucket][2];
    new_read.data[1] := sram[table[e].bucket][3];
    second_read.valid := false;
    undefine second_read.entry;
  elsif write_count >= 2 then
    PopBeat(command[0]);
    PopBeat(command[1]);
    issued_write := true;
  elsif write_count = 1 & lone_wait >= LONE_TIMEOUT & !BUG_NO_LONE_TIMEOUT then
    PopBeat(command[0]);
    issued_write := true;
  else
    slot_free := true;
  end;

  -- ISSUE
  issued := false;
  undefine issued_entry;
  found_free := false;
  undefine free_entry;
  for i: EntryIndex do
    if !table[i].used & !found_free then
      found_free := true;
      free_entry := i;
    end;
  end;
  if issue.valid & start_pending_count < DECISION_DEPTH then
    op := issue.op;
    hit := issue.hit;
    if BUG_NO_COALESCE & hit & found_free then
      hit := false;
    end;

    -- A lone write that is not yet due shares the cycle with the read pair
    -- in the planted bus fault.
    if BUG_MIXED_PAIR & !hit & found_free & write_count = 1 & !issued_write & slot_free
       & !Carries(commands[1], WRITE) then
      PopBeat(command[0]);
      issued_write := true;
      command[1].kind := READ;
      slot_free := true;
    end;

    if hit then
      e := issue.entry;
      assert table[e].used & table[e].bucket = op.bucket "op joined an entry that does not hold its bucket";
      table[e].ops := table[e].ops + 1;
      pending[pending_count].op := op;
      pending[pending_count].entry := e;
      pending_count := pending_count + 1;
      issued := true;
      issued_entry := e;
    elsif found_free & slot_free & (!Carries(commands[1], WRITE) | BUG_READ_AFTER_WRITE) then
      table[free_entry].used := true;
      table[free_entry].bucket := op.bucket;
      undefine table[free_entry].copy;
      table[free_entry].halves := 0;
      table[free_entry].ops := 1;
      table[free_entry].writes := 0;
      if !issued_write then
        command[0].kind := READ;
      end;
      command[1].kind := READ;
      assert !WriteOutstanding(op.bucket) "read issued for a bucket with a write outstanding";
      new_read.valid := true;
      new_read.entry := free_entry;
      new_read.half := 0;
      new_read.data[0] := sram[op.bucket][0];
      new_read.data[1] := sram[op.bucket][1];
      second_read.valid := true;
      second_read.entry := free_entry;
      pending[pending_count].op := op;
      pending[pending_count].entry := free_entry;
      pending_count := pending_count + 1;
      issued := true;
      issued_entry := free_entry;
    end;

    allocation_wait := !hit & !issued & issued_write & command[1].kind = WRITE
                       & start_queue_count > 0 & queue[0].bucket = op.bucket;
    if issued then progress := true; end;
  end;

  -- COMPARE
  -- The head is compared with every entry and with the op in the issue
  -- stage, again in every cycle that it waits.
  held_by_compare := false;
  undefine held_entry;
  if start_queue_count > 0 then
    op := queue[0];
    match_table := false;
    undefine match_entry;
    for i: EntryIndex do
      if table[i].used then
        if table[i].bucket = op.bucket then
          match_table := true;
          match_entry := i;
        end;
      end;
    end;
    match_issue := issue.valid & issue.op.bucket = op.bucket;

    held_by_compare := match_table & !BUG_FREE_MATCHED;
    if match_table then held_entry := match_entry; end;
    if compared.valid then
      match_table := compared.hit;
      match_issue := compared.follows;
      undefine match_entry;
      if match_table then match_entry := compared.entry; end;
      if BUG_COMPARE_HOLD_ONCE then held_by_compare := false; end;
    end;

    if !issue.valid | issued then
      issue.valid := true;
      issue.op := op;
      if match_issue then
        issue.hit := true;
        issue.entry := issued_entry;
      elsif match_table then
        issue.hit := true;
        issue.entry := match_entry;
      else
        issue.hit := false;
        undefine issue.entry;
      end;
      ClearCompared();
      for i: 0..QUEUE_DEPTH - 2 do queue[i] := queue[i + 1]; end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
      progress := true;
    elsif BUG_COMPARE_ONCE & !compared.valid then
      compared.valid := true;
      compared.hit := match_table;
      compared.follows := match_issue;
      if match_table then compared.entry := match_entry; end;
    end;
  elsif issued then
    ClearIssue();
  end;

  -- WRITE QUEUE PUSH
  for i: 0..WAYS - 1 do
    if i < new_beat_count then
      PushBeat(new_beats[i]);
    end;
  end;

  if write_count = 1 & start_write_count = 1 & !issued_write then
    if lone_wait < LONE_TIMEOUT then lone_wait := lone_wait + 1; end;
  else
    lone_wait := 0;
  end;

  -- READ RETURN
  delivered := reads[1];
  if delivered.valid then
    e := delivered.entry;
    assert table[e].used & table[e].halves = delivered.half "read data with no read outstanding";
    table[e].copy[2 * delivered.half] := delivered.data[0];
    table[e].copy[2 * delivered.half + 1] := delivered.data[1];
    table[e].halves := table[e].halves + 1;
    progress := true;
  end;
  for i: 1..READ_LATENCY - 1 do reads[i] := reads[i + 1]; end;
  reads[READ_LATENCY] := new_read;

  -- LATE WRITE DATA AND BUS DIRECTION
  assert !(Carries(commands[1], READ) & Carries(commands[1], WRITE))
    "read and write data on the bus in one core cycle";
  assert !(Carries(command, READ) & Carries(commands[1], WRITE))
    "read pair in the cycle after a write";
  for h: Half do
    if commands[1][h].kind = WRITE then
      sram[commands[1][h].beat.bucket][commands[1][h].beat.way] := commands[1][h].beat.value;
    end;
  end;

  -- RETIREMENT
  for h: Half do
    if !BUG_EARLY_RETIRE & commands[2][h].kind = WRITE then
      e := commands[2][h].beat.entry;
      table[e].writes := table[e].writes - 1;
      progress := true;
    end;
    if BUG_EARLY_RETIRE & command[h].kind = WRITE then
      e := command[h].beat.entry;
      table[e].writes := table[e].writes - 1;
    end;
  end;
  commands[2] := commands[1];
  commands[1] := command;
  if issued_write then progress := true; end;

  -- COPY WRITE AND STAGE REGISTERS
  if result_stage.valid then
    if table[result_stage.entry].used & !(BUG_FORGET_COPY & result_stage.op.kind = FORGET) then
      table[result_stage.entry].copy := result_stage.result;
    end;
  end;

  if new_copy_read_valid & !pre_decide then
    copy_read.valid := true;
    copy_read.slot := pick;
    copy_read.entry := pending[pick].entry;
    copy_read.data := new_copy_read_data;
  else
    ClearCopyRead();
  end;

  late_result := result_stage;
  if late_result.valid then
    undefine late_result.op;
    undefine late_result.written;
  end;
  result_stage := decision_2;
  undefine result_stage.base;
  if decision_2.valid then progress := true; end;

  -- The forwarding select loads the input register while the op ahead is
  -- in decision 2, which is the fold's one-cycle loop.
  decision_2 := new_decision_2;
  if pre_decide then
    input.valid := true;
    input.op := pending[pick].op;
    input.entry := pending[pick].entry;
    input.data := new_input_data;
    input.flagged := new_input_flagged;
    input.path := new_input_path;
    input.waited := false;
    for i: Slot do
      if i >= pick & i < DECISION_DEPTH - 1 then pending[i] := pending[i + 1]; end;
    end;
    undefine pending[DECISION_DEPTH - 1];
    pending_count := pending_count - 1;
    progress := true;
  elsif enter_decision then
    ClearInput();
  elsif input.valid then
    input.waited := true;
  end;

  -- ENTRY FREE
  -- An entry with no op and no write is kept while the compare of this cycle
  -- matches it or the op in the issue stage has it.
  for i: EntryIndex do
    if (LATE_FREE & drained[i]) | (!LATE_FREE & Drained(i)) then
      if held_by_compare & held_entry = i then
        kept_by_compare := true;
      elsif held_by_issue & issue_entry = i then
        kept_by_issue := true;
      else
        FreeEntry(i);
      end;
    end;
  end;

  -- ARRIVAL
  if choice > 0 & start_queue_count < QUEUE_DEPTH then
    arrived := arrived + 1;
    queue[queue_count].id := arrived;
    queue[queue_count].bucket := (choice - 1) / KINDS;
    switch (choice - 1) % KINDS
    case 0: queue[queue_count].kind := LOOKUP_NONE;
    case 1: queue[queue_count].kind := LOOKUP_WAY1;
    case 2: queue[queue_count].kind := LOOKUP_WAY2;
    case 3:
      queue[queue_count].kind := AGE;
      if FORGETS then aged[arrived] := true; end;
    else    queue[queue_count].kind := FORGET;
    end;
    queue_count := queue_count + 1;
  end;

  if last_write_op != 0 then
    if write_count = 0 then
      last_write_op := 0;
    elsif write_queue[0].op != last_write_op then
      last_write_op := 0;
    end;
  end;

  -- The room flag is a cycle old. The planted fault uses the count of the
  -- cycle before that.
  if BUG_ROOM_LATE then
    write_room := room_history;
    room_history := start_write_count <= ROOM_THRESHOLD;
  else
    write_room := start_write_count <= ROOM_THRESHOLD;
  end;

  -- COVERS
  cover !COVERS | gap_two "decisions on one bucket two cycles apart";
  cover !COVERS | gap_three "decisions on one bucket three cycles apart";
  cover !COVERS | gap_four "decisions on one bucket four cycles apart";
  cover !COVERS | allocation_wait
    "write pair in the allocation cycle of a miss, with an op on its bucket behind it";
  cover !COVERS | kept_by_compare "entry kept by the compare stage";
  cover !COVERS | kept_by_issue "entry kept by the issue stage";
  cover !COVERS | room_hold "decision 1 held for write room";
  cover !COVERS | !MEM_STALLS | write_count = ROOM_THRESHOLD + 2 * WAYS "write queue at its room bound";
  cover !COVERS | !FORGETS | forget_gap_two "op two cycles behind a FORGET that hit";
  cover !COVERS | !FORGETS | forget_gap_three "op three cycles behind a FORGET that hit";
  cover !COVERS | !FORGETS | forget_gap_four "op four cycles behind a FORGET that hit";
  cover !COVERS | !FORGETS | reinserted "source inserted anew after a FORGET";
  cover !COVERS | !FORGETS | RESETS = 0 | forget_lost "FORGET lost in a core reset";
  forget_lost := false;

  -- PROGRESS BOUND
  if progress | Quiet() then
    stall := 0;
  elsif ready & memory then
    assert stall < STALL_BOUND "engine made no progress";
    stall := stall + 1;
  end;
end;
end;

-- CORE RESET

rule "core reset"
  resets_left > 0
==>
begin
  if CHECK_OP_ATOMIC_RESET & last_write_op != 0 & write_count > 0 then
    assert write_queue[0].op != last_write_op "reset split the write beats of one op";
  end;

  -- The controller takes its reset only after the data beats of writes
  -- already issued.
  for h: Half do
    if commands[1][h].kind = WRITE then
      if BUG_RESET_CUTS_WRITE then
        sram[commands[1][h].beat.bucket][commands[1][h].beat.way] := OPS + 1;
      else
        sram[commands[1][h].beat.bucket][commands[1][h].beat.way] := commands[1][h].beat.value;
      end;
    end;
  end;
  for i: 1..2 do ClearCommand(commands[i]); end;

  if RESET_KEEPS_READS then
    for i: 1..READ_LATENCY - 1 do reads[i] := reads[i + 1]; end;
    ClearRead(reads[READ_LATENCY]);
  else
    for i: 1..READ_LATENCY do ClearRead(reads[i]); end;
  end;

  ClearEngine();
  golden := sram;
  next_decision := arrived + 1;

  -- A FORGET whose beat was still queued is lost, and its entry stays.
  for b: BucketIndex do
    forget_last[b] := false;
    if forgotten[b] != INVALID & exists w: WayIndex do sram[b][w] = forgotten[b] end then
      forgotten[b] := INVALID;
      forget_lost := true;
    end;
  end;
  resets_left := resets_left - 1;
end;

-- PROPERTIES

invariant "no word is ever cut"
  forall b: BucketIndex do forall w: WayIndex do sram[b][w] <= OPS end end;

invariant "one entry per bucket"
  forall i: EntryIndex do forall j: EntryIndex do
    (i != j & table[i].used & table[j].used) -> table[i].bucket != table[j].bucket
  end end;

invariant "write queue within its room margin"
  write_count <= ROOM_THRESHOLD + 2 * WAYS;

invariant "bank holds the last decided state when quiet"
  Quiet() -> sram = golden;

invariant "every arrived op decided when quiet"
  Quiet() -> next_decision = arrived + 1;

liveness "every op decided and every write retired"
  !CHECK_LIVENESS | (arrived = OPS & Quiet());
