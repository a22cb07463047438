ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top/tests/host

SOURCES := $(ROOT)/rtl/common/rdoq_pkg.sv $(ROOT)/rtl/common/cdc_sync.sv $(ROOT)/rtl/common/cdc_sync_reset.sv \
  $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/rdoq_flop_bank.sv $(ROOT)/rtl/common/rdoq_tristate_pads.sv \
  $(ROOT)/rtl/mem/sram_1r1w_2clk.sv \
  $(ROOT)/rtl/bridge/cdc_reset_handshake.sv $(ROOT)/rtl/bridge/cdc_fifo_bank.sv $(ROOT)/rtl/bridge/cdc_fifo.sv \
  $(wildcard $(ROOT)/rtl/host/*.sv)
# An asynchronous reset that is low from time 0 acts in Verilator only with
# --x-initial-edge, as it would in hardware. The power-up runs start every
# flop without a reset from its own random value, one seed each.
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-initial-edge \
  --top-module tb_host
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: check clean

$(BUILD)/tb_host: tb_host.sv $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --Mdir $(BUILD)/obj -o $@ $(SOURCES) tb_host.sv

# a copy of the control part that carries on behind a refused word instead
# of rewinding to it; the sed must change the line
$(BUILD)/no_rewind/rdoq_usb_control.sv: $(ROOT)/rtl/host/rdoq_usb_control.sv
	mkdir -p $(dir $@)
	sed "s/from_head = refusing;/from_head = 1'b0;/" $< > $@
	! cmp -s $< $@

$(BUILD)/tb_host_no_rewind: tb_host.sv $(SOURCES) $(BUILD)/no_rewind/rdoq_usb_control.sv
	$(VERILATOR) --Mdir $(BUILD)/no_rewind_obj -o $@ $(filter-out %/rdoq_usb_control.sv,$(SOURCES)) \
	  $(BUILD)/no_rewind/rdoq_usb_control.sv tb_host.sv

# the second run breaks the fifo model's full flag, the third the trace
# model's readback rule and the fourth the control part's rewind, and all
# three must fail
check: $(BUILD)/tb_host $(BUILD)/tb_host_no_rewind
	$(BUILD)/tb_host | tee $(BUILD)/run.log
	grep -q "^PASS host bridge" $(BUILD)/run.log
	failed=0; for seed in $(POWER_UP_SEEDS); do \
	  $(BUILD)/tb_host +power_up +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/power_up_$$seed.log 2>&1; \
	  grep -q "^PASS host bridge power-up" $(BUILD)/power_up_$$seed.log || \
	    { failed=$$((failed + 1)); grep "^FAIL" $(BUILD)/power_up_$$seed.log | head -2 | sed "s/^/seed $$seed: /"; }; \
	done; echo "power-up: $$failed of $(words $(POWER_UP_SEEDS)) seeds failed"; test $$failed -eq 0
	$(BUILD)/tb_host +single_edge_full > $(BUILD)/single_edge_full.log 2>&1 || true
	grep "^FAIL" $(BUILD)/single_edge_full.log | head -3
	grep -q "^FAIL host bridge" $(BUILD)/single_edge_full.log
	$(BUILD)/tb_host +late_judge > $(BUILD)/late_judge.log 2>&1 || true
	grep "^FAIL" $(BUILD)/late_judge.log | head -3
	grep -q "^FAIL trace handshake" $(BUILD)/late_judge.log
	$(BUILD)/tb_host_no_rewind > $(BUILD)/no_rewind.log 2>&1 || true
	grep "^FAIL" $(BUILD)/no_rewind.log | head -3
	grep -q "^FAIL \(host bridge\|time-out\)" $(BUILD)/no_rewind.log
	@echo "5 passed, 0 failed"

clean:
	rm -rf $(BUILD)
