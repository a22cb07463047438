ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top/tests/resets

SOURCES := $(ROOT)/rtl/common/cdc_sync.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/top/rdoq_reset_block.sv

.PHONY: check clean

$(BUILD)/tb_resets: tb_resets.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_resets \
	  --Mdir $(BUILD)/obj -o $@ $(SOURCES) tb_resets.sv > $(BUILD)/verilate.log 2>&1 || (tail -20 $(BUILD)/verilate.log; exit 1)

# the planted run inverts one expectation and must fail
check: $(BUILD)/tb_resets
	$(BUILD)/tb_resets | tee $(BUILD)/run.log
	grep -q "^PASS reset block" $(BUILD)/run.log
	$(BUILD)/tb_resets +plant > $(BUILD)/plant.log 2>&1 || true
	grep -q "^FAIL all released" $(BUILD)/plant.log
	@echo "2 passed, 0 failed"

clean:
	rm -rf $(BUILD)
