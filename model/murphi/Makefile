BUILD ?= ../../build/murphi
CHECK = BUILD=$(BUILD) ./check.sh
BUCKET = bucket_pipeline.m
LINK = link_messages.m

set = 's/^\(  $(1):\).*;/\1 $(2);/'
quiet_link = $(call set,CLOCK_STOPS,0) $(call set,SEARCH_MISSES,0) \
             $(call set,TX_RESETS,0) $(call set,BAD_CRCS,0)

full = $(call set,CHECK_LIVENESS,false)
reduced = $(call set,OPS,3) $(call set,COVERS,false) $(call set,MEM_STALLS,true)
stalls = $(call set,MEM_STALLS,true) $(call set,RESETS,0)
rtl_timing = $(call set,LATE_FREE,true) $(call set,WAY_FLAGS,true)
latency = $(call set,READ_LATENCY,6)

# Configurations of the bucket runs that the planted faults are repeated on
way_flags = $(full) $(rtl_timing)
way_flags_stalls = $(full) $(stalls) $(rtl_timing)
read_latency = $(full) $(rtl_timing) $(latency) $(call set,OPS,3) $(call set,MEM_STALLS,true)
read_latency_four = $(full) $(rtl_timing) $(latency) $(call set,RESETS,0)

# Configurations with FORGET, all with the note's timing. The runs of four ops
# offer no lookup that misses without inserting.
forget = $(full) $(rtl_timing) $(call set,FORGETS,true) $(call set,MISSES,false)
forget_stalls = $(full) $(rtl_timing) $(call set,FORGETS,true) $(call set,OPS,3) $(call set,MEM_STALLS,true)
forget_latency = $(forget_stalls) $(latency)
forget_latency_four = $(forget) $(latency) $(call set,RESETS,0)

RUNS = bucket_pipeline bucket_memory_stalls bucket_liveness bucket_one_entry \
       bucket_way_flags bucket_way_flags_stalls bucket_read_latency bucket_read_latency_four \
       bucket_forget bucket_forget_stalls bucket_forget_latency bucket_forget_latency_four \
       link_messages link_policy

# PLANTED FAULTS, BUCKET PIPELINE
# Each fault is the error it must cause and the edits that plant it.
plant.op_atomic_reset = 'reset split the write beats of one op' $(call set,CHECK_OP_ATOMIC_RESET,true)
plant.no_coalesce = 'one entry per bucket' $(call set,BUG_NO_COALESCE,true)
plant.no_forward = 'did not see every earlier op' $(call set,BUG_NO_FORWARD,true)
plant.count_at_command = 'write outstanding|overflow in subtraction in expression \(table\[e\]\.writes - 1\)' \
  $(call set,BUG_COUNT_AT_COMMAND,true)
plant.mixed_pair = 'read and write data on the bus' $(call set,BUG_MIXED_PAIR,true)
plant.reset_cuts_write = 'no word is ever cut' $(call set,BUG_RESET_CUTS_WRITE,true)
plant.no_lone_timeout = 'engine made no progress' $(call set,BUG_NO_LONE_TIMEOUT,true)
plant.decide_ahead = 'op decided out of order' $(call set,BUG_DECIDE_AHEAD,true)
plant.stale_bank = 'bank holds the last decided state' \
  's/^      sram\[commands\[1\]\[h\]\.beat\.bucket\]\[commands\[1\]\[h\]\.beat\.way\] := commands\[1\]\[h\]\.beat\.value;/      sram[commands[1][h].beat.bucket][commands[1][h].beat.way] := 0;/'
plant.lost_op = 'every arrived op decided' \
  '/queue\[queue_count\]\.kind := AGE;/,/queue_count := queue_count + 1;/s/queue_count := queue_count + 1;/queue_count := queue_count;/'
plant.reset_keeps_reads = 'read data with no read outstanding' $(call set,RESET_KEEPS_READS,true)
plant.write_depth = 'write queue overflow' $(call set,WRITE_DEPTH,8)
plant.no_result_bypass = 'did not see every earlier op' $(call set,BUG_NO_RESULT_BYPASS,true)
plant.no_second_result_bypass = 'did not see every earlier op' $(call set,BUG_NO_SECOND_RESULT_BYPASS,true)
plant.compare_once = 'op joined an entry that does not hold its bucket' \
  $(call set,BUG_COMPARE_ONCE,true) $(call set,BUG_COMPARE_HOLD_ONCE,true)
plant.free_matched = 'op joined an entry that does not hold its bucket' $(call set,BUG_FREE_MATCHED,true)
# With the late free, an entry freed in the cycle of its join loses the op,
# which then waits for data forever.
plant.free_in_issue = 'op joined an entry that does not hold its bucket|engine made no progress' \
  $(call set,BUG_FREE_IN_ISSUE,true)
plant.count_at_decision = 'result written to an entry that does not hold its bucket' $(call set,BUG_COUNT_AT_DECISION,true)
plant.read_after_write = 'read pair in the cycle after a write' $(call set,BUG_READ_AFTER_WRITE,true)
plant.room_late = 'write queue within its room margin' $(call set,BUG_ROOM_LATE,true)
plant.flag_unwritten = 'early way flags differ' $(call set,BUG_FLAG_UNWRITTEN,true)
plant.flag_age = 'early way flags differ' $(call set,BUG_FLAG_AGE,true)
plant.forget_unforwarded = 'op saw the entry of a source forgotten before it' $(call set,BUG_FORGET_UNFORWARDED,true)
plant.forget_flag_hit = 'early way flags differ' $(call set,BUG_FORGET_FLAG_HIT,true)
plant.forget_copy = 'op saw the entry of a source forgotten before it' $(call set,BUG_FORGET_COPY,true)

# Faults caught again on the runs with the RTL's free timing, way flags and
# read latency. A fault is left off a run that cannot reach its case: a reset
# fault without a reset, a write queue fault with mem_ready always high or
# with three ops, which push at most the 12 beats of the room margin.
# compare_once is an equivalent run where mem_ready stays high.
RESET_FAULTS = op_atomic_reset reset_cuts_write reset_keeps_reads
STALL_FAULTS = write_depth room_late
REPEATED = $(RESET_FAULTS) no_coalesce no_forward count_at_command mixed_pair no_lone_timeout decide_ahead \
           stale_bank lost_op $(STALL_FAULTS) no_result_bypass no_second_result_bypass compare_once \
           free_matched free_in_issue count_at_decision read_after_write flag_unwritten flag_age

WAY_FLAGS_FAULTS = $(patsubst %,fault_%.way_flags,$(filter-out $(STALL_FAULTS) compare_once,$(REPEATED)))
WAY_FLAGS_STALLS_FAULTS = $(patsubst %,fault_%.way_flags_stalls,$(filter-out $(RESET_FAULTS),$(REPEATED)))
READ_LATENCY_FAULTS = $(patsubst %,fault_%.read_latency,$(filter-out room_late,$(REPEATED)))
READ_LATENCY_FOUR_FAULTS = $(patsubst %,fault_%.read_latency_four, \
                             $(filter-out $(RESET_FAULTS) $(STALL_FAULTS) compare_once,$(REPEATED)))
REPEATS = $(WAY_FLAGS_FAULTS) $(WAY_FLAGS_STALLS_FAULTS) $(READ_LATENCY_FAULTS) $(READ_LATENCY_FOUR_FAULTS)

# FORGET faults, on bucket_forget and repeated on the other FORGET runs
FORGET_FAULTS = forget_unforwarded forget_flag_hit forget_copy
FORGET_REPEATS = $(foreach run,forget_stalls forget_latency forget_latency_four,$(patsubst %,fault_%.$(run),$(FORGET_FAULTS)))

FAULTS = fault_reset_clears_swap fault_op_atomic_reset fault_no_coalesce fault_no_forward fault_count_at_command fault_mixed_pair \
         fault_reset_cuts_write fault_no_lone_timeout fault_lone_liveness \
         fault_decide_ahead fault_stale_bank fault_lost_op fault_reset_keeps_reads \
         fault_write_depth fault_no_result_bypass fault_no_second_result_bypass fault_compare_once \
         fault_free_matched fault_free_in_issue fault_count_at_decision fault_read_after_write fault_room_late fault_cover_unreached \
         $(REPEATS) $(addprefix fault_,$(FORGET_FAULTS)) $(FORGET_REPEATS) fault_time_limit \
         fault_write_side_loads fault_sync_in_reset fault_no_core_crc \
         fault_swap_mid_lookup fault_heartbeat_in_reset fault_no_restart_repeat \
         fault_double_outcome fault_overwrite fault_untimely_release fault_swap_stuck \
         fault_polls_reset_clears_swap

RTL_RUNS = way_flags way_flags_stalls read_latency read_latency_four
EARLY_RETIRE_REPEATS = $(addprefix fault_early_retire.,$(RTL_RUNS))
OUTCOME_KEPT_REPEATS = $(addprefix fault_compare_outcome_kept.,$(RTL_RUNS))
COMPARE_ONCE_REPEATS = fault_compare_once.way_flags fault_compare_once.read_latency_four
EQUIVALENT = fault_cpu_polls_pending fault_early_retire fault_compare_outcome_kept \
             $(EARLY_RETIRE_REPEATS) $(OUTCOME_KEPT_REPEATS) $(COMPARE_ONCE_REPEATS)

.PHONY: all faults equivalent $(RUNS) $(FAULTS) $(EQUIVALENT)

all: $(RUNS)

faults: $(FAULTS)

equivalent: $(EQUIVALENT)

# MODELS
bucket_pipeline:
	$(CHECK) $@ $(BUCKET) pass $(full)

bucket_memory_stalls:
	$(CHECK) $@ $(BUCKET) pass $(full) $(stalls)

bucket_liveness:
	$(CHECK) $@ $(BUCKET) pass $(reduced)

# A table of one entry deadlocks: the compare stage holds the only entry for
# the op behind a miss that waits for it. The design has 16 entries.
bucket_one_entry:
	$(CHECK) $@ $(BUCKET) 'engine made no progress' $(call set,ENTRIES,1) $(call set,COVERS,false)

bucket_way_flags:
	$(CHECK) $@ $(BUCKET) pass $(way_flags)

bucket_way_flags_stalls:
	$(CHECK) $@ $(BUCKET) pass $(way_flags_stalls)

bucket_read_latency:
	$(CHECK) $@ $(BUCKET) pass $(read_latency)

bucket_read_latency_four:
	$(CHECK) $@ $(BUCKET) pass $(read_latency_four)

bucket_forget bucket_forget_stalls bucket_forget_latency bucket_forget_latency_four: bucket_%:
	$(CHECK) $@ $(BUCKET) pass $($*)

link_messages:
	$(CHECK) $@ $(LINK) pass

link_policy:
	$(CHECK) $@ $(LINK) pass $(call set,SWAPS,2) $(quiet_link)

# BUCKET FAULTS ON BUCKET_PIPELINE
fault_op_atomic_reset fault_no_coalesce fault_no_forward fault_count_at_command fault_mixed_pair \
fault_reset_cuts_write fault_no_lone_timeout fault_decide_ahead fault_stale_bank fault_lost_op \
fault_reset_keeps_reads fault_no_result_bypass fault_no_second_result_bypass fault_compare_once \
fault_free_matched fault_free_in_issue fault_count_at_decision fault_read_after_write: fault_%:
	$(CHECK) $@ $(BUCKET) $(plant.$*) $(full)

fault_write_depth fault_room_late: fault_%:
	$(CHECK) $@ $(BUCKET) $(plant.$*) $(full) $(stalls)

fault_lone_liveness:
	$(CHECK) $@ $(BUCKET) 'every op decided and every write retired' $(reduced) \
	  $(call set,BUG_NO_LONE_TIMEOUT,true) '/engine made no progress/d' \
	  's/^    stall := stall + 1;/    if stall < STALL_BOUND then stall := stall + 1; end;/'

# Three ops cannot fill the decision queue behind an op that joins an entry
# with no op and no write left, so a run with covers must fail.
fault_cover_unreached:
	$(CHECK) $@ $(BUCKET) 'cover "entry kept by the issue stage" not hit' $(full) $(call set,OPS,3)

# REPEATED BUCKET FAULTS
$(WAY_FLAGS_FAULTS): fault_%.way_flags:
	$(CHECK) $@ $(BUCKET) $(plant.$*) $(way_flags)

$(WAY_FLAGS_STALLS_FAULTS): fault_%.way_flags_stalls:
	$(CHECK) $@ $(BUCKET) $(plant.$*) $(way_flags_stalls)

$(READ_LATENCY_FAULTS): fault_%.read_latency:
	$(CHECK) $@ $(BUCKET) $(plant.$*) $(read_latency)

$(READ_LATENCY_FOUR_FAULTS): fault_%.read_latency_four:
	$(CHECK) $@ $(BUCKET) $(plant.$*) $(read_latency_four)

# FORGET FAULTS
$(addprefix fault_,$(FORGET_FAULTS)): fault_%:
	$(CHECK) $@ $(BUCKET) $(plant.$*) $(forget)

$(FORGET_REPEATS): fault_%:
	$(CHECK) $@ $(BUCKET) $(plant.$(basename $*)) $($(patsubst .%,%,$(suffix $*)))

# The runner must stop a run at its time limit and fail it.
fault_time_limit:
	@mkdir -p $(BUILD)
	@LIMIT=5 $(CHECK) $@ $(BUCKET) pass $(full) > $(BUILD)/$@.out; \
	if grep -q '^$@: FAIL, time-out after 5 s' $(BUILD)/$@.out; then \
	  echo "$@: CAUGHT, $$(cat $(BUILD)/$@.out)"; \
	else \
	  echo "$@: FAIL, expected a time-out but got: $$(cat $(BUILD)/$@.out)"; exit 1; \
	fi

# PLANTED FAULTS, LINK MESSAGES
fault_reset_clears_swap:
	$(CHECK) $@ $(LINK) 'every swap completes' $(call set,RESET_CLEARS_SWAP,true)

fault_write_side_loads:
	$(CHECK) $@ $(LINK) 'stale entry replayed' $(call set,BUG_WRITE_SIDE_LOADS,true)

fault_sync_in_reset:
	$(CHECK) $@ $(LINK) 'stale entry replayed' $(call set,BUG_SYNC_IN_RESET,true)

fault_no_core_crc:
	$(CHECK) $@ $(LINK) 'verdict for a damaged descriptor' $(call set,BUG_NO_CORE_CRC,true)

fault_swap_mid_lookup:
	$(CHECK) $@ $(LINK) 'torn or older policy entry' $(call set,SWAPS,2) $(quiet_link) \
	  $(call set,BUG_SWAP_MID_LOOKUP,true)

fault_heartbeat_in_reset:
	$(CHECK) $@ $(LINK) 'every descriptor settled' $(call set,BUG_HEARTBEAT_IN_RESET,true)

fault_no_restart_repeat:
	$(CHECK) $@ $(LINK) 'every descriptor settled' $(call set,BUG_NO_RESTART_REPEAT,true)

fault_double_outcome:
	$(CHECK) $@ $(LINK) 'second outcome for one descriptor' \
	  '/rule "tx reset asserted"/,/^end;/{/ClearMessage(verdict_wire);/d;/verdict_wire_full := false;/d;}'

fault_overwrite:
	$(CHECK) $@ $(LINK) 'entry overwritten before it was read' \
	  '/procedure ReadSideRelease/,/^end;/{/fresh := false;/d;}'

fault_untimely_release:
	$(CHECK) $@ $(LINK) 'verdict for a packet that is not parked' \
	  's/  return fate\[s\] = DISCARDED | fate\[s\] = LOST;/  return fate[s] != UNSENT;/'

fault_swap_stuck:
	$(CHECK) $@ $(LINK) 'every swap completes' $(call set,SWAPS,2) $(quiet_link) \
	  's/^  swap_request & (core.stage != ADDRESS | BUG_SWAP_MID_LOOKUP)$$/  swap_request \& false/'

fault_polls_reset_clears_swap:
	$(CHECK) $@ $(LINK) 'swap reported done but not made' $(call set,SWAPS,2) $(quiet_link) \
	  $(call set,CPU_POLLS_PENDING,true) $(call set,RESET_CLEARS_SWAP,true)

# EQUIVALENT FAULTS
# A CPU that polls swap_pending is safe once a core reset keeps the pending
# swap, so this run must explore every state without an error.
fault_cpu_polls_pending:
	$(CHECK) $@ $(LINK) pass $(call set,SWAPS,2) $(quiet_link) $(call set,CPU_POLLS_PENDING,true)

# A beat retired in its command cycle frees its entry early, but no read
# pair may follow a write, and the late data beat is in the bank by the
# earliest read of the same bucket.
fault_early_retire:
	$(CHECK) $@ $(BUCKET) pass $(full) $(call set,BUG_EARLY_RETIRE,true)

$(EARLY_RETIRE_REPEATS): fault_early_retire.%:
	$(CHECK) $@ $(BUCKET) pass $($*) $(call set,BUG_EARLY_RETIRE,true)

# Keeping the outcome of the first compare through a wait is safe while the
# compare of every cycle still holds the matched entry.
fault_compare_outcome_kept:
	$(CHECK) $@ $(BUCKET) pass $(full) $(call set,BUG_COMPARE_ONCE,true)

$(OUTCOME_KEPT_REPEATS): fault_compare_outcome_kept.%:
	$(CHECK) $@ $(BUCKET) pass $($*) $(call set,BUG_COMPARE_ONCE,true)

# The compare made once, with its hold cut to the first cycle, finds no error
# with the late free while mem_ready stays high. It is caught on the runs
# where mem_ready can be low.
$(COMPARE_ONCE_REPEATS): fault_compare_once.%:
	$(CHECK) $@ $(BUCKET) pass $($*) $(call set,BUG_COMPARE_ONCE,true) $(call set,BUG_COMPARE_HOLD_ONCE,true)
