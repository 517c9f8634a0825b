NETLIST_BUILD ?= $(BUILD)/netlist
NETLIST_JOBS ?= 8
YOSYS_DATDIR := $(shell yosys-config --datdir)

# Yosys's cell library is read from its install location as a library, so a
# module of sim/ecp5 with the same name is read first and wins. That holds
# for DP16KD, which Yosys ships as a black box, and TRELLIS_IO, whose Yosys
# model Verilator cannot build. NO_INCLUDES leaves out Yosys's I/O buffer and
# I/O flop wrappers, which the netlist does not use.
NETLIST_CELLS = -DNO_INCLUDES +incdir+$(YOSYS_DATDIR)/ecp5 -v $(YOSYS_DATDIR)/ecp5/cells_sim.v -v $(YOSYS_DATDIR)/simcells.v
NETLIST_SIM = $(sort $(wildcard sim/ecp5/*.sv sim/ecp5/*.v)) sim/sram_part.sv
NETLIST_TB = rtl/ddos_pkg.sv tb/tb_top.sv flow/netlist.vlt $(NETLIST_SIM) $(TB_SOURCES) $(wildcard tb/*.h) $(TB_MODEL_LIB) \
             $(TB_DRIVER_OBJ)

.PHONY: netlist-smoke netlist-smoke-full netlist-fault tb-pins-only

# NETLISTS
# full is the JSON that nextpnr places, written out as Verilog unchanged.
# short comes from the same synthesis with the table clear cut to the CI
# bench's 4096 pairs, so it differs from the placed netlist in the clear
# counter. fault is short with one LUT inverted.
$(NETLIST_BUILD)/full/ddos_top.json: $(BUILD)/synth/ddos_top.json
	mkdir -p $(dir $@)
	cp $< $@

$(NETLIST_BUILD)/short/ddos_top.json: $(RTL) flow/synth.ys
	mkdir -p $(dir $@)
	yosys -l $(dir $@)yosys.log -p "$(subst read_slang,read_slang -G CLEAR_PAIRS=$(TB_SHORT_CLEAR),$(READ_RTL)); script flow/synth.ys; write_json $@.tmp" > /dev/null
	mv $@.tmp $@

$(NETLIST_BUILD)/fault/ddos_top.json: $(NETLIST_BUILD)/short/ddos_top.json scripts/netlist_fault.py
	mkdir -p $(dir $@)
	python3 scripts/netlist_fault.py $< $@

$(NETLIST_BUILD)/%/ddos_top.v: $(NETLIST_BUILD)/%/ddos_top.json
	yosys -q -p "read_json $<; hierarchy -top ddos_top; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# BENCH BINARIES
# Splitting the generated functions keeps the C++ compile to minutes.
define netlist_binary
$(NETLIST_BUILD)/$(1)/obj/Vtb_top: $(NETLIST_BUILD)/$(1)/ddos_top.v $(NETLIST_TB)
	rm -f $$@
	verilator --cc --exe --build --timing -j $(NETLIST_JOBS) --top-module tb_top \
	  -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial fast \
	  --timescale 1ns/1ps +define+NETLIST+SIM_ZERO_DELAY -GCLEAR_PAIRS=$(2) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1" \
	  -CFLAGS "-std=c++17 -O2 -DTB_NETLIST -I$(abspath model) -I$(abspath sw)" \
	  -LDFLAGS "$(abspath $(TB_DRIVER_OBJ)) $(TB_MODEL_LIB)" \
	  --Mdir $(NETLIST_BUILD)/$(1)/obj -o Vtb_top \
	  flow/netlist.vlt $(NETLIST_SIM) $(NETLIST_BUILD)/$(1)/ddos_top.v rtl/ddos_pkg.sv tb/tb_top.sv \
	  $(abspath $(TB_SOURCES)) $(NETLIST_CELLS)
endef

$(eval $(call netlist_binary,full,1048576))
$(eval $(call netlist_binary,short,$(TB_SHORT_CLEAR)))
$(eval $(call netlist_binary,fault,$(TB_SHORT_CLEAR)))

.PRECIOUS: $(NETLIST_BUILD)/%/ddos_top.json $(NETLIST_BUILD)/%/ddos_top.v

# SMOKE TESTS ON THE SYNTHESIZED NETLIST, outside CI
netlist-smoke: $(NETLIST_BUILD)/short/obj/Vtb_top
	$< +test=smoke

# Two full table clears take most of this run.
netlist-smoke-full: $(NETLIST_BUILD)/full/obj/Vtb_top
	$< +test=smoke

# The smoke test on the netlist with one LUT inverted must fail.
netlist-fault: $(NETLIST_BUILD)/fault/obj/Vtb_top
	! $< +test=smoke > $(NETLIST_BUILD)/fault/smoke.log 2>&1
	grep -E "^(ERROR|TEST)" $(NETLIST_BUILD)/fault/smoke.log | head -20
	@echo "netlist-fault: the smoke test fails on the netlist with the planted fault"

# The netlist bench's pins-only mode on the RTL, and its scoreboard failing on
# a planted policy fault in the model.
# The pins-only scoreboard predicts each verdict at the time its descriptor is
# sent, so this binary keeps the specified tick, under which the tick cannot
# change between the send and the lookup in a run this short.
tb-pins-only: $(TB_BUILD)/pins_only/Vtb_top
	$(TB_BUILD)/pins_only/Vtb_top +test=smoke +pins_only=1
	! $(TB_BUILD)/pins_only/Vtb_top +test=smoke +pins_only=1 +plant=policy > $(TB_BUILD)/pins_only_plant.log
	grep -m1 "^ERROR" $(TB_BUILD)/pins_only_plant.log
