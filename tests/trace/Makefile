ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/trace
RTL := $(ROOT)/rtl/common/rdoq_pkg.sv \
       $(ROOT)/rtl/common/cdc_sync.sv \
       $(ROOT)/rtl/common/cdc_sync_reset.sv \
       $(ROOT)/rtl/common/reset_sync.sv \
       $(ROOT)/rtl/common/rdoq_flop_bank.sv \
       $(ROOT)/rtl/common/rdoq_tristate_pads.sv \
       $(ROOT)/rtl/mem/sram_1r1w_2clk.sv \
       $(ROOT)/rtl/bridge/cdc_reset_handshake.sv \
       $(ROOT)/rtl/bridge/cdc_fifo_bank.sv \
       $(ROOT)/rtl/bridge/cdc_fifo.sv \
       $(ROOT)/rtl/trace/rdoq_trace_readback_fifo.sv \
       $(ROOT)/rtl/trace/rdoq_sdram_ctrl.sv \
       $(ROOT)/rtl/trace/rdoq_trace_ring.sv \
       $(ROOT)/rtl/trace/rdoq_trace_capture.sv \
       $(ROOT)/rtl/trace/rdoq_trace.sv
MODEL := $(ROOT)/sim/sdram/sdram_model.sv

# run name, ring size in words (log2), initialization cycles, test
RUNS := rate:24:25000:rate wrap:12:2500:wrap reset:12:2500:reset

# pad delay corners of the interface budget at the chosen phase, on the wrap test
CORNERS := slow:+clock_out=5.0+data_out=5.0+data_in=2.0 \
           fast:+clock_out=3.5+data_out=3.5+data_in=1.0 \
           late_clock:+clock_out=5.0+data_out=3.5+data_in=2.0 \
           early_clock:+clock_out=3.5+data_out=5.0+data_in=1.0

# phases outside the budget's range, which the testbench must fail, as it must
# a host that starts a readback in the cycle that it sees present
BAD_PHASES := early:+phase=3.0+clock_out=3.5+data_out=3.5+data_in=1.0 \
              late:+phase=6.2+clock_out=5.0+data_out=3.5+data_in=2.0

.PHONY: check lint timing clean

check: $(foreach run,$(RUNS),$(BUILD)/$(word 1,$(subst :, ,$(run))).vvp) $(BUILD)/tb_sdram_model.vvp
	@rm -f $(BUILD)/results.txt
	@for run in $(RUNS); do \
	  name=$$(echo $$run | cut -d: -f1); test=$$(echo $$run | cut -d: -f4); \
	  echo "== $$name"; \
	  ( cd $(BUILD) && timeout 900 vvp -n $$name.vvp +$$test > $$name.log 2>&1 ); status=$$?; \
	  grep -E '^(PASS|FAIL|  )' $(BUILD)/$$name.log | sed "s/^/$$name: /"; \
	  if grep -q '^ERROR' $(BUILD)/$$name.log; then \
	    grep '^ERROR' $(BUILD)/$$name.log | head -3 | sed "s/^/$$name: /"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi; \
	  if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$$name.log || [ $$status -ne 0 ]; then \
	    echo "$$name: run did not finish (status $$status)"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; \
	  else grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$$name.log | tail -1 >> $(BUILD)/results.txt; fi; \
	done
	@for corner in $(CORNERS); do \
	  name=$${corner%%:*}; args=$$(echo $${corner#*:} | sed 's/+/ +/g'); \
	  echo "== corner $$name"; \
	  ( cd $(BUILD) && timeout 600 vvp -n wrap.vvp +wrap $$args > corner_$$name.log 2>&1 ); status=$$?; \
	  grep -E '^(PASS|FAIL|  corner)' $(BUILD)/corner_$$name.log | sed "s/^/$$name: /"; \
	  if grep -q '^ERROR' $(BUILD)/corner_$$name.log; then echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi; \
	  if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/corner_$$name.log || [ $$status -ne 0 ]; then \
	    echo "$$name: run did not finish (status $$status)"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; \
	  else grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/corner_$$name.log | tail -1 >> $(BUILD)/results.txt; fi; \
	done
	@for bad in $(BAD_PHASES); do \
	  name=$${bad%%:*}; args=$$(echo $${bad#*:} | sed 's/+/ +/g'); \
	  ( cd $(BUILD) && timeout 600 vvp -n wrap.vvp +wrap $$args > bad_phase_$$name.log 2>&1 ); \
	  if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/bad_phase_$$name.log; then \
	    echo "PASS phase outside the range caught: $$name"; echo "1 passed, 0 failed" >> $(BUILD)/results.txt; \
	  else echo "FAIL phase outside the range not caught: $$name"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi; \
	done
	@( cd $(BUILD) && timeout 600 vvp -n wrap.vvp +wrap +eager_start > eager_start.log 2>&1 ); \
	if grep -q '^FAIL handshake' $(BUILD)/eager_start.log; then \
	  echo "PASS host breaking the readback rule caught"; echo "1 passed, 0 failed" >> $(BUILD)/results.txt; \
	else echo "FAIL host breaking the readback rule not caught"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; fi
	@echo "== sdram model"
	@( cd $(BUILD) && timeout 300 vvp -n tb_sdram_model.vvp > sdram_model.log 2>&1 ); status=$$?; \
	grep -E '^(PASS|FAIL)' $(BUILD)/sdram_model.log | sed "s/^/sdram model: /"; \
	if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/sdram_model.log || [ $$status -ne 0 ]; then \
	  echo "sdram model: run did not finish (status $$status)"; echo "0 passed, 1 failed" >> $(BUILD)/results.txt; \
	else grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/sdram_model.log | tail -1 >> $(BUILD)/results.txt; fi
	@awk '{p += $$1; f += $$3} END {printf "%d passed, %d failed\n", p, f; exit (f != 0 || p == 0)}' $(BUILD)/results.txt

define run_rule
$(BUILD)/$(word 1,$(subst :, ,$(1))).vvp: tb_trace.sv $(RTL) $(MODEL) | $(BUILD)
	iverilog -g2012 -o $$@ -s tb_trace -Ptb_trace.RING_LOG2=$(word 2,$(subst :, ,$(1))) \
	  -Ptb_trace.INIT_CYCLES=$(word 3,$(subst :, ,$(1))) $(RTL) $(MODEL) tb_trace.sv
endef
$(foreach run,$(RUNS),$(eval $(call run_rule,$(run))))

$(BUILD)/tb_sdram_model.vvp: tb_sdram_model.sv $(MODEL) | $(BUILD)
	iverilog -g2012 -o $@ -s tb_sdram_model $(MODEL) tb_sdram_model.sv

# out of context at the unit targets, sdram side 167 MHz and core side 72 MHz
OOC := $(BUILD)/ooc
SEEDS ?= 1 2
# the pads keep their generic view, whose tristate ooc.tcl turns into a plain output
SYNTH_RTL := $(subst /rtl/common/rdoq_flop_bank.sv,/rtl/common/fpga/rdoq_flop_bank.sv,$(subst /rtl/mem/sram_1r1w_2clk.sv,/rtl/mem/fpga/ebr_tile.sv $(ROOT)/rtl/mem/fpga/sram_1r1w_2clk.sv,$(RTL)))

$(OOC)/rdoq_trace.json: ooc.tcl $(SYNTH_RTL)
	mkdir -p $(OOC)
	OOC_OUT=$(OOC) OOC_SOURCES="$(SYNTH_RTL)" yosys -q -l $(OOC)/synth.log -c ooc.tcl > /dev/null

$(OOC)/seed%.json: $(OOC)/rdoq_trace.json ooc_clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --json $< \
	  --pre-pack ooc_clocks.py --seed $* --report $@ -l $(OOC)/seed$*.log > /dev/null 2>&1 || true

timing: $(foreach seed,$(SEEDS),$(OOC)/seed$(seed).json)
	@grep -A12 'Local Count' $(OOC)/utilization.txt | grep -E 'LUT4|CCU2C|TRELLIS|DP16KD'
	@for seed in $(SEEDS); do grep 'Max frequency' $(OOC)/seed$$seed.log | tail -2 | sed "s/^/seed $$seed: /"; done
	@for seed in $(SEEDS); do \
	  test "$$(grep 'Max frequency' $(OOC)/seed$$seed.log | tail -2 | grep -c 'PASS at')" -eq 2 || exit 1; \
	done

lint:
	verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY --top-module rdoq_trace $(RTL)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
