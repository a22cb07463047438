ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top/tests/regs

SOURCES := $(ROOT)/rtl/common/rdoq_pkg.sv $(ROOT)/rtl/common/cdc_sync.sv \
  $(ROOT)/rtl/top/rdoq_reg_decoder.sv $(ROOT)/rtl/top/rdoq_global_regs.sv $(ROOT)/rtl/top/rdoq_bridge_regs.sv

.PHONY: check clean

$(BUILD)/tb_regs: tb_regs.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_regs \
	  --Mdir $(BUILD)/obj -o $@ $(SOURCES) tb_regs.sv > $(BUILD)/verilate.log 2>&1 || (tail -20 $(BUILD)/verilate.log; exit 1)

# the planted run expects a wrong ID and must fail
check: $(BUILD)/tb_regs
	$(BUILD)/tb_regs | tee $(BUILD)/run.log
	grep -q "^PASS register path" $(BUILD)/run.log
	$(BUILD)/tb_regs +plant > $(BUILD)/plant.log 2>&1 || true
	grep -q "^FAIL ID" $(BUILD)/plant.log
	@echo "2 passed, 0 failed"

clean:
	rm -rf $(BUILD)
