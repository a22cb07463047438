ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/bridge
RTL := $(ROOT)/rtl/common/rdoq_pkg.sv \
       $(ROOT)/rtl/common/cdc_sync.sv \
       $(ROOT)/rtl/common/cdc_sync_reset.sv \
       $(ROOT)/rtl/mem/sram_1r1w_2clk.sv \
       $(ROOT)/rtl/bridge/cdc_reset_handshake.sv \
       $(ROOT)/rtl/bridge/cdc_fifo_bank.sv \
       $(ROOT)/rtl/bridge/cdc_fifo.sv \
       $(ROOT)/rtl/bridge/rdoq_bridge_tail.sv \
       $(ROOT)/rtl/bridge/rdoq_bridge.sv

# nominal clocks, then the out-of-context targets, then a slow core
RUNS := nominal:+seed=1 \
        fast:+seed=2+rx_period=6.25+core_period=13.9+tx_period=6.25 \
        slow_core:+seed=3+core_period=25.0+rx_period=7.9

.PHONY: check lint clean

check: $(BUILD)/tb_bridge.vvp
	@rm -f $(BUILD)/results.txt
	@for run in $(RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr '+' ' ' | sed 's/ / +/g'); \
	  echo "== $$name"; \
	  ( cd $(BUILD) && timeout 1200 vvp -n tb_bridge.vvp $$args > $$name.log 2>&1 ); status=$$?; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/$$name.log | sed "s/^/$$name: /"; \
	  if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$$name.log || [ $$status -ne 0 ]; then \
	    echo "$$name: run did not finish (status $$status)"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; \
	  else grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$$name.log | tail -1 >> $(BUILD)/results.txt; fi; \
	done
	@iverilog -g2012 -o $(BUILD)/skew.vvp -s tb_gray_skew tb_gray_skew.sv 2>/dev/null; \
	( cd $(BUILD) && timeout 600 vvp -n skew.vvp > skew.log 2>&1 ); \
	grep -E '^(PASS|FAIL)' $(BUILD)/skew.log | sed "s/^/gray skew: /"; \
	if grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/skew.log; then \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/skew.log >> $(BUILD)/results.txt; \
	else echo "gray skew: run did not finish"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi
	@grep -v '^#' plants.txt | while read -r name file expr; do \
	  dir=$(BUILD)/planted/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  for f in $(RTL); do cp $$f $$dir/; done; \
	  sed -i "$$expr" $$dir/$$(basename $$file); \
	  if cmp -s $$dir/$$(basename $$file) $(ROOT)/rtl/$$file; then \
	    echo "FAIL planted $$name: expression no longer matches"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; continue; fi; \
	  iverilog -g2012 -o $$dir/tb.vvp -s tb_bridge $(addprefix $$dir/,$(notdir $(RTL))) tb_bridge.sv 2>/dev/null; \
	  ( cd $$dir && timeout 600 vvp -n tb.vvp +seed=1 > run.log 2>&1 ); \
	  if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$dir/run.log; then \
	    echo "PASS planted $$name caught"; echo "1 passed, 0 failed" >> $(BUILD)/results.txt; \
	  else echo "FAIL planted $$name not caught"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi; \
	done
	@awk '{p += $$1; f += $$3} END {printf "%d passed, %d failed\n", p, f; exit (f != 0 || p == 0)}' $(BUILD)/results.txt

$(BUILD)/tb_bridge.vvp: tb_bridge.sv $(RTL) | $(BUILD)
	iverilog -g2012 -o $@ -s tb_bridge $(RTL) tb_bridge.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module rdoq_bridge $(RTL)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

# out-of-context place and route at a third above the link and core clocks
FPGA_RTL := $(filter-out $(ROOT)/rtl/mem/sram_1r1w_2clk.sv,$(RTL)) \
            $(ROOT)/rtl/mem/fpga/ebr_tile.sv $(ROOT)/rtl/mem/fpga/sram_1r1w_2clk.sv
SEEDS ?= 1 2
PLACER ?= heap

.PHONY: timing
timing: | $(BUILD)
	mkdir -p $(BUILD)/ooc
	OOC_TOP=rdoq_bridge OOC_OUT=$(BUILD)/ooc OOC_SOURCES="$(FPGA_RTL)" \
	  yosys -q -l $(BUILD)/ooc/synth.log -c ooc_synth.tcl > /dev/null
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer $(PLACER) \
	    --json $(BUILD)/ooc/rdoq_bridge.json --pre-pack ooc_clocks.py --seed $$seed \
	    --report $(BUILD)/ooc/seed$$seed.json -l $(BUILD)/ooc/seed$$seed.log > /dev/null 2>&1; \
	  grep -q "Program finished normally" $(BUILD)/ooc/seed$$seed.log || echo "seed $$seed: place and route failed"; \
	  grep -E "Max frequency for clock" $(BUILD)/ooc/seed$$seed.log | tail -3 | sed "s/^/seed $$seed: /"; \
	done
	grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|DPR16X4" $(BUILD)/ooc/utilization.txt | head -8
