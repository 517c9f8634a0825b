BUILD ?= ../build/cmodel
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror

MODEL_SOURCES := ddos_model.cpp ddos_table.cpp exempt_list.cpp
MODEL_OBJECTS := $(MODEL_SOURCES:%.cpp=$(BUILD)/%.o)

.PHONY: lib statistic clean

lib: $(BUILD)/libddosmodel.a

$(BUILD)/%.o: %.cpp ddos_model.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libddosmodel.a: $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/statistic: statistic.cpp ddos_model.h $(BUILD)/libddosmodel.a
	$(CXX) $(CXXFLAGS) statistic.cpp -o $@ -L$(BUILD) -lddosmodel

# STATISTIC RUNS
# Run 1 has the program's default key and seed. The keys are consecutive
# 128-bit blocks of the hex digits of pi, the default key being the first.
RUNS ?= 1 2 3 4 5 6
KEY_1 ?= 243F6A8885A308D313198A2E03707344
KEY_2 ?= A4093822299F31D0082EFA98EC4E6C89
KEY_3 ?= 452821E638D01377BE5466CF34E90C6C
KEY_4 ?= C0AC29B7C97C50DD3F84D5B5B5470917
KEY_5 ?= 9216D5D98979FB1BD1310BA698DFB5AC
KEY_6 ?= 2FFD72DBD01ADFB7B8E1AFED6A267E96
SEED_1 ?= 1
SEED_2 ?= 2
SEED_3 ?= 3
SEED_4 ?= 4
SEED_5 ?= 5
SEED_6 ?= 6
BOUND ?= 1
SCENARIO ?=
JOBS ?= 6

REPORTS = $(RUNS:%=$(BUILD)/run_%.txt)

$(BUILD)/run_%.txt: $(BUILD)/statistic
	$(BUILD)/statistic $(SCENARIO) --key $(KEY_$*) --seed $(SEED_$*) --bound $(BOUND) --report $@ > /dev/null

# A run that misses or fails still lets the others finish, and the summary
# then fails on its report.
statistic: $(BUILD)/statistic
	rm -f $(REPORTS)
	$(MAKE) --no-print-directory -k -j$(JOBS) $(REPORTS); status=$$?; \
	  python3 ../scripts/statistic_summary.py --bound $(BOUND) $(REPORTS) > $(BUILD)/summary.md; summary=$$?; \
	  cat $(BUILD)/summary.md; test $$summary -eq 0 -a $$status -eq 0

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODEL_OBJECTS) $(BUILD)/libddosmodel.a $(BUILD)/statistic $(BUILD)/run_*.txt $(BUILD)/summary.md
