FOUR_STATE_BUILD = $(BUILD)/four_state

ICARUS_PACKAGES = rtl/ddos_pkg.sv $(filter-out rtl/ddos_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
ICARUS_RTL = $(ICARUS_PACKAGES) $(filter-out $(ICARUS_PACKAGES),$(sort $(wildcard rtl/*.sv)))
ICARUS_CELLS = $(sort $(wildcard sim/ecp5/*.sv sim/ecp5/*.v))
SRAM_BENCH_SOURCES = rtl/ddos_pkg.sv rtl/sram_ctrl.sv sim/ecp5/ODDRX1F.sv sim/ecp5/IDDRX1F.sv sim/ecp5/DELAYG.v \
  sim/ecp5/OB.sv sim/ecp5/BB.sv sim/ecp5/OFS1P3BX.sv sim/sram_part.sv \
  tb/four_state/sram_bench_bank.sv tb/four_state/sram_bench.sv
TOP_BENCH_SOURCES = $(ICARUS_RTL) $(ICARUS_CELLS) sim/sram_part.sv tb/four_state/top_bench.sv

SRAM_4STATE_COMMANDS ?= 4000

.PHONY: icarus-read sram-4state sram-4state-faults four-state four-state-plant

# Icarus prints one "sorry" line for every constant select in an always_comb,
# meaning only that the block wakes on any bit of the vector. Those lines
# stay in the log, and everything else is shown.
define icarus_compile
	mkdir -p $(FOUR_STATE_BUILD)
	iverilog -g2012 $(2) -o $@ -s $(1) $^ > $@.log 2>&1 || { grep -v "sorry: constant selects" $@.log; exit 1; }
	grep -v "sorry: constant selects" $@.log || true
endef

# ELABORATION OF THE SYNTHESIS VIEW
$(FOUR_STATE_BUILD)/ddos_top.vvp: $(ICARUS_RTL) $(ICARUS_CELLS)
	$(call icarus_compile,ddos_top,-DSYNTHESIS)

icarus-read: $(FOUR_STATE_BUILD)/ddos_top.vvp

# SRAM CONTROLLERS WITH THEIR PARTS, pin delays kept
$(FOUR_STATE_BUILD)/sram_bench.vvp: $(SRAM_BENCH_SOURCES)
	$(call icarus_compile,sram_bench,)

sram-4state: $(FOUR_STATE_BUILD)/sram_bench.vvp
	vvp -n $< +commands=$(SRAM_4STATE_COMMANDS) > $(FOUR_STATE_BUILD)/sram.log 2>&1 || { tail -40 $(FOUR_STATE_BUILD)/sram.log; exit 1; }
	grep "^sram_bench:" $(FOUR_STATE_BUILD)/sram.log
	grep -q "^sram_bench: PASS" $(FOUR_STATE_BUILD)/sram.log

# Each planted bus fault must stop the bench with the part flag it plants.
sram-4state-faults: $(FOUR_STATE_BUILD)/sram_bench.vvp
	! vvp -n $< +commands=1000 +fault=undriven > $(FOUR_STATE_BUILD)/sram_undriven.log 2>&1
	grep -q "write data undriven or unknown" $(FOUR_STATE_BUILD)/sram_undriven.log
	grep -q "sram_bench: FAIL" $(FOUR_STATE_BUILD)/sram_undriven.log
	! vvp -n $< +commands=1000 +fault=turnaround > $(FOUR_STATE_BUILD)/sram_turnaround.log 2>&1
	grep -q "DQ contention" $(FOUR_STATE_BUILD)/sram_turnaround.log
	grep -q "sram_bench: FAIL" $(FOUR_STATE_BUILD)/sram_turnaround.log
	@echo "sram-4state-faults: the undriven write pair and the read after a write pair both fail"

# WHOLE DEVICE, unknown control outputs after each reset
$(FOUR_STATE_BUILD)/top_bench.vvp: $(TOP_BENCH_SOURCES)
	$(call icarus_compile,top_bench,)

four-state: $(FOUR_STATE_BUILD)/top_bench.vvp
	vvp -n $< > $(FOUR_STATE_BUILD)/top.log 2>&1 || { grep -v "CE_n unknown\|^ *Time:" $(FOUR_STATE_BUILD)/top.log | tail -40; exit 1; }
	grep "^top_bench:" $(FOUR_STATE_BUILD)/top.log
	grep -q "^top_bench: PASS" $(FOUR_STATE_BUILD)/top.log

four-state-plant: $(FOUR_STATE_BUILD)/top_bench.vvp
	! vvp -n $< +plant=x > $(FOUR_STATE_BUILD)/top_plant.log 2>&1
	grep -q "verdict link {clk, data} unknown" $(FOUR_STATE_BUILD)/top_plant.log
	grep -q "top_bench: FAIL" $(FOUR_STATE_BUILD)/top_plant.log
	@echo "four-state-plant: the scrambler state left unknown through reset is caught at the verdict link pins"

# CI ADDITIONS
# The whole-device run takes over a minute in Icarus and stays a release check.
ci: icarus-read sram-4state sram-4state-faults
