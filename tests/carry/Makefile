# the project's carry map for $alu proved equal to yosys's own mapping, and a
# map with one wrong lut bit that the proof must reject
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/carry
MAP := $(ROOT)/flow/yosys/carry_map.v

.PHONY: check clean

check:
	@mkdir -p $(BUILD)/planted
	TMPDIR=/tmp yosys -q -l $(BUILD)/prove.log -c prove.tcl -- $(MAP) $(BUILD) > /dev/null
	@grep -qx "carry map cases proved: 9" $(BUILD)/prove.log || { echo "carry map proof incomplete"; exit 1; }
	sed "s/16'h600A/16'h6002/" $(MAP) > $(BUILD)/planted/carry_map.v
	@! cmp -s $(MAP) $(BUILD)/planted/carry_map.v || { echo "planted carry map fault not applied"; exit 1; }
	@if TMPDIR=/tmp yosys -q -l $(BUILD)/planted.log -c prove.tcl -- $(BUILD)/planted/carry_map.v $(BUILD)/planted \
	    > /dev/null 2>&1; then echo "planted carry map fault not caught"; exit 1; fi
	@grep -q "SAT proof finished - model found: FAIL" $(BUILD)/planted.log || \
	    { echo "planted carry map run ended without a failed proof"; exit 1; }
	@echo "carry map: 9 proofs pass, the planted fault fails"

clean:
	rm -rf $(BUILD)
