ifndef MODEL_TEST_MK
MODEL_TEST_MK = 1
BUILD ?= build
TB_BUILD ?= $(BUILD)/tb
TB_MODEL_DIR = $(abspath $(TB_BUILD))/cmodel
TB_MODEL_LIB = $(TB_MODEL_DIR)/libddosmodel.a

.PHONY: model-test

$(TB_MODEL_LIB): $(wildcard model/*.cpp) model/ddos_model.h model/Makefile
	$(MAKE) -C model lib BUILD=$(TB_MODEL_DIR)

$(TB_BUILD)/model_test/model_test: tests/model/model_test.cpp model/ddos_model.h $(TB_MODEL_LIB)
	mkdir -p $(TB_BUILD)/model_test
	$(CXX) -std=c++17 -O2 -Wall -Imodel -o $@ tests/model/model_test.cpp $(TB_MODEL_LIB)

$(TB_BUILD)/model_test/list_test: tests/model/list_test.cpp model/ddos_model.h $(TB_MODEL_LIB)
	mkdir -p $(TB_BUILD)/model_test
	$(CXX) -std=c++17 -O2 -Wall -pthread -Imodel -o $@ tests/model/list_test.cpp $(TB_MODEL_LIB)

# Both programs run even when the first fails, so every miss is printed.
model-test: $(TB_BUILD)/model_test/model_test $(TB_BUILD)/model_test/list_test
	status=0; $(TB_BUILD)/model_test/model_test || status=1; $(TB_BUILD)/model_test/list_test || status=1; exit $$status

endif
