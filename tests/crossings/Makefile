ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/crossings
CASES := $(ROOT)/tests/cases/crossings
CHECK := python3 $(ROOT)/scripts/check_crossings.py --clocks $(CASES)/clocks.txt

# handshake variants that the check must take and refuse
GOOD_HANDSHAKES := THIRD_STAGE
BAD_HANDSHAKES := FREE_SOURCE UNQUALIFIED ENABLED_STAGES

.PHONY: check

$(BUILD)/good.json $(BUILD)/bad.json: $(CASES)/two_clocks.v
	mkdir -p $(BUILD)
	yosys -q -p "read_verilog $<; synth_ecp5 -top two_clocks -json $(BUILD)/good.json"
	yosys -q -p "read_verilog -DBAD $<; synth_ecp5 -top two_clocks -json $(BUILD)/bad.json"

$(BUILD)/gray.json: $(CASES)/gray_pointer.v
	mkdir -p $(BUILD)
	yosys -q -p "read_verilog $<; synth_ecp5 -top gray_pointer -json $@"

$(BUILD)/handshake.json: $(CASES)/handshake.v
	mkdir -p $(BUILD)
	yosys -q -p "read_verilog $<; synth_ecp5 -top handshake -json $@"

$(BUILD)/handshake_%.json: $(CASES)/handshake.v
	mkdir -p $(BUILD)
	yosys -q -p "read_verilog -D$* $<; synth_ecp5 -top handshake -json $@"

check: $(BUILD)/good.json $(BUILD)/bad.json $(BUILD)/handshake.json $(BUILD)/gray.json \
       $(foreach variant,$(GOOD_HANDSHAKES) $(BAD_HANDSHAKES),$(BUILD)/handshake_$(variant).json)
	@passed=0; failed=0; \
	if $(CHECK) --top two_clocks --json $(BUILD)/good.json > $(BUILD)/good.log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: a two-flop synchronizer was refused"; cat $(BUILD)/good.log; fi; \
	if $(CHECK) --top two_clocks --json $(BUILD)/bad.json > $(BUILD)/bad.log; then failed=$$((failed + 1)); \
	echo "FAIL: an unsynchronized crossing passed"; cat $(BUILD)/bad.log; else passed=$$((passed + 1)); fi; \
	if grep -q "usb      core     synchronizer" $(BUILD)/good.log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: the synchronizer is not listed"; fi; \
	if $(CHECK) --top two_clocks --json $(BUILD)/good.json --clocks /dev/null > $(BUILD)/noclock.log; then \
	failed=$$((failed + 1)); echo "FAIL: unknown clock nets passed"; else passed=$$((passed + 1)); fi; \
	if $(CHECK) --top handshake --json $(BUILD)/handshake.json > $(BUILD)/handshake.log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: a qualified handshake or a 36-bit block RAM was refused"; \
	cat $(BUILD)/handshake.log; fi; \
	if grep -q "core     usb      handshake          8" $(BUILD)/handshake.log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: the handshake is not listed"; fi; \
	if grep -q "core     usb      fifo-memory" $(BUILD)/handshake.log && \
	  ! grep -q "pad      usb" $(BUILD)/handshake.log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: the block RAM ports are given the wrong clocks"; fi; \
	for variant in $(GOOD_HANDSHAKES); do \
	  if $(CHECK) --top handshake --json $(BUILD)/handshake_$$variant.json > $(BUILD)/handshake_$$variant.log && \
	    grep -q "core     usb      handshake" $(BUILD)/handshake_$$variant.log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL: handshake variant $$variant refused"; \
	    cat $(BUILD)/handshake_$$variant.log; fi; \
	done; \
	for variant in $(BAD_HANDSHAKES); do \
	  if $(CHECK) --top handshake --json $(BUILD)/handshake_$$variant.json > $(BUILD)/handshake_$$variant.log; then \
	    failed=$$((failed + 1)); echo "FAIL: handshake variant $$variant passed"; \
	  else passed=$$((passed + 1)); fi; \
	done; \
	if $(CHECK) --top two_clocks --json $(BUILD)/good.json --list $(BUILD)/routes_list.txt > /dev/null && \
	  CROSSINGS=$(BUILD)/routes_list.txt CROSSING_REPORT=$(BUILD)/routes.txt \
	  nextpnr-ecp5 --85k --out-of-context --json $(BUILD)/good.json \
	    --post-route $(ROOT)/flow/full/crossing_routes.py -l $(BUILD)/routes.log > /dev/null 2>&1 && \
	  grep -q "^usb    core   synchronizer       1 .* met$$" $(BUILD)/routes.txt && \
	  grep -qx "crossing routes: 2 arcs, 0 failed" $(BUILD)/routes.txt; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: the routed synchronizer was not measured within its bounds"; \
	  cat $(BUILD)/routes.txt; fi; \
	sed 's/stage_TRELLIS_FF_Q /absent_cell /' $(BUILD)/routes_list.txt > $(BUILD)/routes_bad_list.txt; \
	if CROSSINGS=$(BUILD)/routes_bad_list.txt CROSSING_REPORT=$(BUILD)/routes_bad.txt \
	  nextpnr-ecp5 --85k --out-of-context --json $(BUILD)/good.json \
	    --post-route $(ROOT)/flow/full/crossing_routes.py -l $(BUILD)/routes_bad.log > /dev/null 2>&1 && \
	  grep -qx "crossing routes: 1 arcs, 1 failed" $(BUILD)/routes_bad.txt; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: a crossing whose sink is missing was not counted as failed"; \
	  cat $(BUILD)/routes_bad.txt; fi; \
	{ cat $(BUILD)/routes_list.txt; echo "usb core fifo-memory absent_ram absent_ram DOB0"; } \
	  > $(BUILD)/routes_memory_list.txt; \
	if CROSSINGS=$(BUILD)/routes_memory_list.txt CROSSING_REPORT=$(BUILD)/routes_memory.txt \
	  nextpnr-ecp5 --85k --out-of-context --json $(BUILD)/good.json \
	    --post-route $(ROOT)/flow/full/crossing_routes.py -l $(BUILD)/routes_memory.log > /dev/null 2>&1 && \
	  grep -q "^usb    core   fifo-memory        1       - .* not bounded$$" $(BUILD)/routes_memory.txt && \
	  grep -qx "crossing routes: 3 arcs, 0 failed" $(BUILD)/routes_memory.txt; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: an unbounded memory crossing without a routed sink was not listed apart"; \
	  cat $(BUILD)/routes_memory.txt; fi; \
	if $(CHECK) --top gray_pointer --json $(BUILD)/gray.json --list $(BUILD)/gray_list.txt > /dev/null && \
	  CROSSINGS=$(BUILD)/gray_list.txt CROSSING_REPORT=$(BUILD)/gray.txt \
	  nextpnr-ecp5 --85k --out-of-context --json $(BUILD)/gray.json \
	    --post-route $(ROOT)/flow/full/crossing_routes.py -l $(BUILD)/gray.log > /dev/null 2>&1 && \
	  grep -q "^usb    core   stage  *4  *[0-9.]*  *10.00  met$$" $(BUILD)/gray.txt && \
	  grep -q "^synchronized buses: 1," $(BUILD)/gray.txt && \
	  grep -qx "crossing routes: 11 arcs, 0 failed" $(BUILD)/gray.txt; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: the routed gray pointer was not measured within its skew bound"; \
	  cat $(BUILD)/gray.txt; fi; \
	skew=$$(awk '$$3 == "stage" && $$4 == 4 { print $$5 }' $(BUILD)/gray.txt); \
	planted=$$(awk -v skew="$$skew" 'BEGIN { if (skew > 0) printf "%.3f", skew / 2 }'); \
	if [ -n "$$planted" ] && CROSSING_PERIODS=usb:$$planted CROSSINGS=$(BUILD)/gray_list.txt \
	  CROSSING_REPORT=$(BUILD)/gray_planted.txt nextpnr-ecp5 --85k --out-of-context --json $(BUILD)/gray.json \
	    --post-route $(ROOT)/flow/full/crossing_routes.py -l $(BUILD)/gray_planted.log > /dev/null 2>&1 && \
	  grep -q "^usb    core   stage  *4  *$$skew  *$$(printf '%.2f' $$planted)  FAILED$$" $(BUILD)/gray_planted.txt && \
	  grep -q "^usb    core   synchronizer .* met$$" $(BUILD)/gray_planted.txt && \
	  grep -qx "crossing routes: 11 arcs, 1 failed" $(BUILD)/gray_planted.txt; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL: a gray pointer skew of $$skew ns passed a planted source period of $$planted ns"; \
	  cat $(BUILD)/gray_planted.txt; fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
