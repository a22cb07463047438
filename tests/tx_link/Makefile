ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/tx_link
MODELS := $(ROOT)/sim/ecp5/ODDRX2F.v \
          $(ROOT)/sim/ecp5/EHXPLLL.v \
          $(ROOT)/sim/ecp5/ECLKSYNCB.v \
          $(ROOT)/sim/ecp5/CLKDIVF.v \
          $(ROOT)/sim/ecp5/DELAYF.v
RTL := $(ROOT)/rtl/common/rdoq_pkg.sv \
       $(ROOT)/rtl/common/cdc_sync.sv \
       $(ROOT)/rtl/common/cdc_sync_reset.sv \
       $(ROOT)/rtl/common/reset_sync.sv \
       $(ROOT)/rtl/bridge/cdc_reset_handshake.sv \
       $(ROOT)/rtl/mem/sram_1r1w_2clk.sv \
       $(ROOT)/rtl/link/rdoq_tx_gearing.sv \
       $(ROOT)/rtl/link/rdoq_tx_framer.sv \
       $(ROOT)/rtl/link/rdoq_tx_regs.sv \
       $(ROOT)/rtl/link/rdoq_tx_control.sv \
       $(ROOT)/rtl/link/rdoq_tx_link.sv

.PHONY: check lint clean

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
             --top-module tb_tx_link

check: $(BUILD)/sim/tb
	@rm -f $(BUILD)/results.txt
	@( cd $(BUILD) && timeout 1200 ./sim/tb +out=. > sim.log 2>&1 ) || echo "simulation exited with an error"
	@python3 check_link.py $(BUILD) > $(BUILD)/check.log 2>&1; cat $(BUILD)/check.log
	@if grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/check.log; then \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/check.log >> $(BUILD)/results.txt; \
	else echo "FAIL link check did not finish"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi
	@$(MAKE) -s -C $(ROOT)/model > $(BUILD)/model_build.log 2>&1 && \
	  $(CXX) -std=c++17 -O2 -I$(ROOT)/model/include model_check.cpp $(ROOT)/build/model/librdoq_model.a \
	    -o $(BUILD)/model_check > $(BUILD)/model_check_build.log 2>&1 && \
	  $(BUILD)/model_check $(BUILD) > $(BUILD)/model.log 2>&1; \
	sed 's/^/model: /' $(BUILD)/model.log 2>/dev/null; \
	if grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/model.log 2>/dev/null; then \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/model.log >> $(BUILD)/results.txt; \
	else echo "FAIL model decoder check did not run"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi
	@rm -rf $(BUILD)/model_bad; mkdir -p $(BUILD)/model_bad; cp $(BUILD)/offered*.txt $(BUILD)/model_bad/; \
	python3 flip_payload_bit.py $(BUILD)/link_words.txt $(BUILD)/model_bad/link_words.txt; \
	if [ -x $(BUILD)/model_check ] && ! $(BUILD)/model_check $(BUILD)/model_bad > $(BUILD)/model_bad/model.log 2>&1 \
	    && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/model_bad/model.log; then \
	  echo "PASS model check fails on a flipped payload bit"; echo "1 passed, 0 failed" >> $(BUILD)/results.txt; \
	else echo "FAIL model check missed a flipped payload bit"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi
	@grep -v '^#' plants.txt | while read -r name file expr; do \
	  dir=$(BUILD)/planted/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  for f in $(RTL); do cp $$f $$dir/; done; \
	  sed -i "$$expr" $$dir/$$(basename $$file); \
	  if cmp -s $$dir/$$(basename $$file) $(ROOT)/rtl/$$file; then \
	    echo "FAIL planted $$name: expression no longer matches"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; continue; fi; \
	  $(VERILATOR) -Mdir $$dir/sim -o tb $(MODELS) $(addprefix $$dir/,$(notdir $(RTL))) tb_tx_link.sv > $$dir/build.log 2>&1; \
	  ( cd $$dir && timeout 1200 ./sim/tb +out=. > sim.log 2>&1 ); \
	  python3 check_link.py $$dir > $$dir/check.log 2>&1; \
	  if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$dir/check.log; then \
	    echo "PASS planted $$name caught"; echo "1 passed, 0 failed" >> $(BUILD)/results.txt; \
	  else echo "FAIL planted $$name not caught"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi; \
	done
	@awk '{p += $$1; f += $$3} END {printf "%d passed, %d failed\n", p, f; exit (f != 0 || p == 0)}' $(BUILD)/results.txt

$(BUILD)/sim/tb: tb_tx_link.sv $(RTL) $(MODELS) | $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/sim -o tb $(MODELS) $(RTL) tb_tx_link.sv > $(BUILD)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/build.log; exit 1; }

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module rdoq_tx_control $(filter-out %gearing.sv %tx_link.sv,$(RTL))

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

# out-of-context place and route with the word clock at 160 MHz
# the gearing sits in the I/O cells and is timed with the pins in the full image
FPGA_RTL := $(filter-out $(ROOT)/rtl/mem/sram_1r1w_2clk.sv $(ROOT)/rtl/link/rdoq_tx_gearing.sv $(ROOT)/rtl/link/rdoq_tx_link.sv,$(RTL)) \
            $(ROOT)/rtl/mem/fpga/ebr_tile.sv $(ROOT)/rtl/mem/fpga/sram_1r1w_2clk.sv
SEEDS ?= 1 2
PLACER ?= heap

.PHONY: timing
timing: | $(BUILD)
	mkdir -p $(BUILD)/ooc
	OOC_TOP=rdoq_tx_control OOC_OUT=$(BUILD)/ooc OOC_SOURCES="$(FPGA_RTL)" \
	  yosys -q -l $(BUILD)/ooc/synth.log -c ../bridge/ooc_synth.tcl > /dev/null
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer $(PLACER) \
	    --json $(BUILD)/ooc/rdoq_tx_control.json --pre-pack ooc_clocks.py --seed $$seed \
	    --report $(BUILD)/ooc/seed$$seed.json -l $(BUILD)/ooc/seed$$seed.log > /dev/null 2>&1; \
	  grep -q "Program finished normally" $(BUILD)/ooc/seed$$seed.log || echo "seed $$seed: place and route failed"; \
	  grep -E "Max frequency for clock" $(BUILD)/ooc/seed$$seed.log | tail -4 | sed "s/^/seed $$seed: /"; \
	done
	grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|DPR16X4" $(BUILD)/ooc/utilization.txt | head -8
