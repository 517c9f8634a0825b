BUILD ?= build
ENGINE_TB_BUILD = $(BUILD)/enginetb
ENGINE_TB_JOBS ?= 3
ENGINE_TB_MODEL_DIR = $(abspath $(ENGINE_TB_BUILD))/cmodel
ENGINE_TB_MODEL_LIB = $(ENGINE_TB_MODEL_DIR)/libddosmodel.a

# The CI set clears 4096 pairs, buckets 0 to 2047, and keeps its ops there.
ENGINE_TB_SHORT_CLEAR ?= 4096
ENGINE_TB_SEED ?= 1
ENGINE_TB_ENGINE ?= rtl/bucket_engine.sv

ENGINE_TB_RTL = rtl/ddos_pkg.sv $(ENGINE_TB_ENGINE) rtl/engine_decide.sv rtl/engine_fifo.sv \
  rtl/engine_write_queue.sv rtl/sram_ctrl.sv
ENGINE_TB_SIM = sim/ecp5/ODDRX1F.sv sim/ecp5/IDDRX1F.sv sim/ecp5/OB.sv sim/ecp5/BB.sv sim/ecp5/DELAYG.v \
  sim/ecp5/OFS1P3BX.sv sim/sram_part.sv
ENGINE_TB_SV = tb/engine/engine_tb_memory.sv tb/engine/engine_tb_top.sv
ENGINE_TB_CPP = tb/engine/engine_tb.cpp tb/engine/engine_bench.cpp
ENGINE_TB_DEPS = $(ENGINE_TB_RTL) $(ENGINE_TB_SIM) $(ENGINE_TB_SV) $(ENGINE_TB_CPP) \
  tb/engine/engine_bench.h $(ENGINE_TB_MODEL_LIB)

.PHONY: engine-tb-build engine-tb engine-tb-long engine-tb-memory engine-spacing-breaks

$(ENGINE_TB_MODEL_LIB): $(wildcard model/*.cpp) model/ddos_model.h model/Makefile
	$(MAKE) -C model lib BUILD=$(ENGINE_TB_MODEL_DIR)

# One binary per configuration: the clear length and the memory are parameters.
define engine_tb_binary
$(ENGINE_TB_BUILD)/$(1)/Vengine_tb_top: $(ENGINE_TB_DEPS)
	verilator --cc --exe --build --timing -j $(ENGINE_TB_JOBS) --top-module engine_tb_top \
	  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --assert \
	  -GCLEAR_PAIRS=$(2) $(3) \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath model) -I$(abspath tb/engine)" \
	  -LDFLAGS "$(ENGINE_TB_MODEL_LIB)" \
	  --Mdir $(ENGINE_TB_BUILD)/$(1) -o Vengine_tb_top \
	  $(ENGINE_TB_SIM) $(ENGINE_TB_RTL) $(ENGINE_TB_SV) $(abspath $(ENGINE_TB_CPP))
endef

$(eval $(call engine_tb_binary,short,$(ENGINE_TB_SHORT_CLEAR),))
$(eval $(call engine_tb_binary,full,1048576,))
$(eval $(call engine_tb_binary,memory,$(ENGINE_TB_SHORT_CLEAR),+define+ENGINE_TB_BEHAVIORAL))
$(eval $(call engine_tb_binary,break_match,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_MATCH))
$(eval $(call engine_tb_binary,break_write_room,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_WRITE_ROOM))
$(eval $(call engine_tb_binary,break_verdict_room,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_VERDICT_ROOM))
$(eval $(call engine_tb_binary,break_write_room_one,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_WRITE_ROOM_ONE))
$(eval $(call engine_tb_binary,break_issue_compare,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_ISSUE_COMPARE))
$(eval $(call engine_tb_binary,break_free_held,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_FREE_HELD))
$(eval $(call engine_tb_binary,break_gap3,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_GAP3))
$(eval $(call engine_tb_binary,break_gap4,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_GAP4))
$(eval $(call engine_tb_binary,break_fifo_full,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_FIFO_FULL))
$(eval $(call engine_tb_binary,break_forget_forward,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_FORGET_FORWARD))
$(eval $(call engine_tb_binary,break_forget_written,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_FORGET_WRITTEN))
$(eval $(call engine_tb_binary,break_free_known,$(ENGINE_TB_SHORT_CLEAR),+define+BREAK_ENGINE_FREE_KNOWN))

engine-tb-build: $(ENGINE_TB_BUILD)/short/Vengine_tb_top $(ENGINE_TB_BUILD)/memory/Vengine_tb_top

engine-tb: engine-tb-build
	$(ENGINE_TB_BUILD)/short/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases

engine-tb-memory: $(ENGINE_TB_BUILD)/memory/Vengine_tb_top
	$(ENGINE_TB_BUILD)/memory/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases

engine-tb-long: $(ENGINE_TB_BUILD)/full/Vengine_tb_top
	$(ENGINE_TB_BUILD)/full/Vengine_tb_top +set=long +seed=$(ENGINE_TB_SEED) +cases=tests/cases

# Planted spacing breaks, outside CI, run by spacing-breaks. The forwarding
# breaks of the folded engine (issue compare, held entry, gaps of three and
# four) have no assertion, so each must fail its directed test on a read, a
# verdict or a write beat against the model.
engine-spacing-breaks: $(ENGINE_TB_BUILD)/break_match/Vengine_tb_top $(ENGINE_TB_BUILD)/break_write_room/Vengine_tb_top \
                       $(ENGINE_TB_BUILD)/break_verdict_room/Vengine_tb_top $(ENGINE_TB_BUILD)/break_write_room_one/Vengine_tb_top \
                       $(ENGINE_TB_BUILD)/break_issue_compare/Vengine_tb_top $(ENGINE_TB_BUILD)/break_free_held/Vengine_tb_top \
                       $(ENGINE_TB_BUILD)/break_gap3/Vengine_tb_top $(ENGINE_TB_BUILD)/break_gap4/Vengine_tb_top \
                       $(ENGINE_TB_BUILD)/break_fifo_full/Vengine_tb_top $(ENGINE_TB_BUILD)/break_forget_forward/Vengine_tb_top \
                       $(ENGINE_TB_BUILD)/break_forget_written/Vengine_tb_top $(ENGINE_TB_BUILD)/break_free_known/Vengine_tb_top
	! $(ENGINE_TB_BUILD)/break_match/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  > $(ENGINE_TB_BUILD)/break_match/run.log 2>&1
	grep "bucket_engine: early hit" $(ENGINE_TB_BUILD)/break_match/run.log
	! $(ENGINE_TB_BUILD)/break_write_room/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  > $(ENGINE_TB_BUILD)/break_write_room/run.log 2>&1
	grep "engine_write_queue: " $(ENGINE_TB_BUILD)/break_write_room/run.log
	! $(ENGINE_TB_BUILD)/break_verdict_room/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  > $(ENGINE_TB_BUILD)/break_verdict_room/run.log 2>&1
	grep "bucket_engine: verdict pushed" $(ENGINE_TB_BUILD)/break_verdict_room/run.log
	! $(ENGINE_TB_BUILD)/break_write_room_one/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=write_room_bound > $(ENGINE_TB_BUILD)/break_write_room_one/run.log 2>&1
	grep "write queue overflow" $(ENGINE_TB_BUILD)/break_write_room_one/run.log
	grep "engine_write_queue: " $(ENGINE_TB_BUILD)/break_write_room_one/run.log
	! $(ENGINE_TB_BUILD)/break_issue_compare/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=coalesce_behind_write_pair > $(ENGINE_TB_BUILD)/break_issue_compare/run.log 2>&1
	grep "one read is 2 pairs" $(ENGINE_TB_BUILD)/break_issue_compare/run.log
	! $(ENGINE_TB_BUILD)/break_free_held/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=retire_before_issue > $(ENGINE_TB_BUILD)/break_free_held/run.log 2>&1
	grep "expected tag=" $(ENGINE_TB_BUILD)/break_free_held/run.log
	! $(ENGINE_TB_BUILD)/break_gap3/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=one_source_24m > $(ENGINE_TB_BUILD)/break_gap3/run.log 2>&1
	grep "write beat of op" $(ENGINE_TB_BUILD)/break_gap3/run.log
	! $(ENGINE_TB_BUILD)/break_gap4/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=gaps_two_to_six > $(ENGINE_TB_BUILD)/break_gap4/run.log 2>&1
	grep "write beat of op" $(ENGINE_TB_BUILD)/break_gap4/run.log
	! $(ENGINE_TB_BUILD)/break_fifo_full/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=mix_full_rate > $(ENGINE_TB_BUILD)/break_fifo_full/run.log 2>&1
	grep -m1 "engine_fifo: full flag" $(ENGINE_TB_BUILD)/break_fifo_full/run.log
	! $(ENGINE_TB_BUILD)/break_forget_forward/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=source_ops > $(ENGINE_TB_BUILD)/break_forget_forward/run.log 2>&1
	grep -m1 "bucket_engine: early hit" $(ENGINE_TB_BUILD)/break_forget_forward/run.log
	! $(ENGINE_TB_BUILD)/break_forget_forward/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=source_gaps_two_to_six > $(ENGINE_TB_BUILD)/break_forget_forward/gaps.log 2>&1
	grep -m1 "write beat of op" $(ENGINE_TB_BUILD)/break_forget_forward/gaps.log
	! $(ENGINE_TB_BUILD)/break_forget_written/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=source_ops > $(ENGINE_TB_BUILD)/break_forget_written/run.log 2>&1
	grep -m1 "bucket_engine: .* decided FORGET ops without source_written" $(ENGINE_TB_BUILD)/break_forget_written/run.log
	! $(ENGINE_TB_BUILD)/break_free_known/Vengine_tb_top +set=ci +seed=$(ENGINE_TB_SEED) +cases=tests/cases \
	  +only=entry_limit > $(ENGINE_TB_BUILD)/break_free_known/run.log 2>&1
	grep -m1 "bucket_engine: free entry flag set with every entry in flight" $(ENGINE_TB_BUILD)/break_free_known/run.log
