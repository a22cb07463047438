ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/buffers/yosys
PLUGIN := $(BUILD)/clock_gate_to_enable.so

.PHONY: all clean
all: $(PLUGIN)

$(PLUGIN): clock_gate_to_enable.cc
	@mkdir -p $(BUILD)
	yosys-config --build $@ $< -O2

clean:
	rm -f $(PLUGIN)
