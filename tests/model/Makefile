ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/model-tests
MODEL ?= $(ROOT)/model
MODEL_BUILD ?= $(BUILD)/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra

TESTS := lane_test decision_test sign_hiding_test scan_test format_test link_test engine_test
BINARIES := $(addprefix $(BUILD)/,$(TESTS))
LIBRARY := $(MODEL_BUILD)/librdoq_model.a
MODEL_FILES := $(wildcard $(MODEL)/src/*.cpp $(MODEL)/include/rdoq/*.h) $(MODEL)/Makefile
SUPPORT := check.h check_main.cpp support.h $(wildcard $(MODEL)/include/rdoq/*.h)

MAKEFLAGS += --no-print-directory

.PHONY: all check plant

all: $(BINARIES)

# the model is built into our own folder so that a planted copy never mixes with it
$(LIBRARY): $(MODEL_FILES)
	$(MAKE) -C $(MODEL) BUILD=$(MODEL_BUILD) $(LIBRARY)

$(BUILD)/%: %.cpp $(SUPPORT) $(LIBRARY)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -I$(MODEL)/include $< check_main.cpp $(LIBRARY) -o $@

check:
	@sh run.sh "$(BUILD)" "$(MODEL)" $(TESTS)

plant:
	@sh plant.sh "$(BUILD)"
