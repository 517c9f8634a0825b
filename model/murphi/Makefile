BUILD ?= ../../build/murphi
CHECK = BUILD=$(BUILD) ./check.sh
BUCKET = bucket_pipeline.m
LINK = link_messages.m

set = 's/^\(  $(1):\).*;/\1 $(2);/'
quiet_link = $(call set,CLOCK_STOPS,0) $(call set,SEARCH_MISSES,0) \
             $(call set,TX_RESETS,0) $(call set,BAD_CRCS,0)

RUNS = bucket_pipeline bucket_one_entry link_messages link_policy
FAULTS = fault_reset_clears_swap fault_op_atomic_reset fault_no_coalesce fault_no_forward fault_early_retire fault_mixed_pair \
         fault_reset_cuts_write fault_no_lone_timeout fault_lone_liveness \
         fault_decide_ahead fault_stale_bank fault_lost_op fault_reset_keeps_reads \
         fault_write_depth \
         fault_write_side_loads fault_sync_in_reset fault_no_core_crc \
         fault_swap_mid_lookup fault_heartbeat_in_reset fault_no_restart_repeat \
         fault_double_outcome fault_overwrite fault_untimely_release fault_swap_stuck \
         fault_polls_reset_clears_swap

EQUIVALENT = fault_cpu_polls_pending

.PHONY: all faults equivalent $(RUNS) $(FAULTS) $(EQUIVALENT)

all: $(RUNS)

faults: $(FAULTS)

equivalent: $(EQUIVALENT)

# MODELS
bucket_pipeline:
	$(CHECK) $@ $(BUCKET) pass

bucket_one_entry:
	$(CHECK) $@ $(BUCKET) pass $(call set,ENTRIES,1)

link_messages:
	$(CHECK) $@ $(LINK) pass

link_policy:
	$(CHECK) $@ $(LINK) pass $(call set,SWAPS,2) $(quiet_link)

# PLANTED FAULTS, BUCKET PIPELINE

fault_op_atomic_reset:
	$(CHECK) $@ $(BUCKET) 'reset split the write beats of one op' $(call set,CHECK_OP_ATOMIC_RESET,true)

fault_no_coalesce:
	$(CHECK) $@ $(BUCKET) 'one entry per bucket' $(call set,BUG_NO_COALESCE,true)

fault_no_forward:
	$(CHECK) $@ $(BUCKET) 'did not see every earlier op' $(call set,BUG_NO_FORWARD,true)

fault_early_retire:
	$(CHECK) $@ $(BUCKET) 'write outstanding' $(call set,BUG_EARLY_RETIRE,true)

fault_mixed_pair:
	$(CHECK) $@ $(BUCKET) 'read and write data on the bus' $(call set,BUG_MIXED_PAIR,true)

fault_reset_cuts_write:
	$(CHECK) $@ $(BUCKET) 'no word is ever cut' $(call set,BUG_RESET_CUTS_WRITE,true)

fault_no_lone_timeout:
	$(CHECK) $@ $(BUCKET) 'engine made no progress' $(call set,BUG_NO_LONE_TIMEOUT,true)

fault_lone_liveness:
	$(CHECK) $@ $(BUCKET) 'every op decided and every write retired' \
	  $(call set,BUG_NO_LONE_TIMEOUT,true) '/engine made no progress/d' \
	  's/^    stall := stall + 1;/    if stall < STALL_BOUND then stall := stall + 1; end;/'

fault_decide_ahead:
	$(CHECK) $@ $(BUCKET) 'op decided out of order' $(call set,BUG_DECIDE_AHEAD,true)

fault_stale_bank:
	$(CHECK) $@ $(BUCKET) 'bank holds the last decided state' \
	  's/^      sram\[commands\[1\]\[h\]\.beat\.bucket\]\[commands\[1\]\[h\]\.beat\.way\] := commands\[1\]\[h\]\.beat\.value;/      sram[commands[1][h].beat.bucket][commands[1][h].beat.way] := 0;/'

fault_lost_op:
	$(CHECK) $@ $(BUCKET) 'every arrived op decided' \
	  '/queue\[queue_count\]\.kind := AGE;/,/queue_count := queue_count + 1;/s/queue_count := queue_count + 1;/queue_count := queue_count;/'

fault_reset_keeps_reads:
	$(CHECK) $@ $(BUCKET) 'read data with no read outstanding' $(call set,RESET_KEEPS_READS,true)

fault_write_depth:
	$(CHECK) $@ $(BUCKET) 'write queue overflow' $(call set,WRITE_DEPTH,8)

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
