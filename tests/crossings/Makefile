ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/crossings
CASES := $(ROOT)/tests/cases/crossings
CHECK := python3 $(ROOT)/scripts/check_crossings.py --top two_clocks --clocks $(CASES)/clocks.txt

.PHONY: check

$(BUILD)/good.json $(BUILD)/bad.json: $(CASES)/two_clocks.v
	mkdir -p $(BUILD)
	yosys -q -p "read_verilog $<; synth_ecp5 -top two_clocks -json $(BUILD)/good.json"
	yosys -q -p "read_verilog -DBAD $<; synth_ecp5 -top two_clocks -json $(BUILD)/bad.json"

check: $(BUILD)/good.json $(BUILD)/bad.json
	@passed=0; failed=0; \
	if $(CHECK) --json $(BUILD)/good.json > $(BUILD)/good.log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: a two-flop synchronizer was refused"; cat $(BUILD)/good.log; fi; \
	if $(CHECK) --json $(BUILD)/bad.json > $(BUILD)/bad.log; then failed=$$((failed + 1)); \
	echo "FAIL: an unsynchronized crossing passed"; cat $(BUILD)/bad.log; else passed=$$((passed + 1)); fi; \
	if grep -q "usb      core     synchronizer" $(BUILD)/good.log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: the synchronizer is not listed"; fi; \
	if $(CHECK) --json $(BUILD)/good.json --clocks /dev/null > $(BUILD)/noclock.log; then failed=$$((failed + 1)); \
	echo "FAIL: unknown clock nets passed"; else passed=$$((passed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
