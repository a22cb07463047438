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

# per-unit EBR check and out-of-context timing of the buffers
UNITS := tile level
UNIT_DIR := $(ROOT)/build/buffers/units
COMMON := rtl/common/rdoq_pkg.sv rtl/common/clock_gate.sv rtl/tile/rdoq_scan_pkg.sv rtl/mem/fpga/ebr_tile.sv \
          rtl/mem/fpga/sram_1r1w.sv rtl/mem/fpga/sram_1r1w_2clk.sv rtl/mem/fpga/sram_1r1w_2clk_mixed.sv
tile_TOP := rdoq_tile_buffer
tile_SOURCES := rtl/tile/rdoq_secded_pkg.sv rtl/tile/rdoq_secded_decode.sv rtl/tile/rdoq_tile_buffer.sv
tile_EBR := 17
level_TOP := rdoq_level_buffer
level_SOURCES := rtl/level/rdoq_level_buffer.sv
level_EBR := 17
FREQUENCY := 72
SEED := 1

.PHONY: units timing
units: $(PLUGIN)
	@fail=0; for unit in $(UNITS); do \
	  $(MAKE) -s unit UNIT=$$unit || fail=1; \
	done; test $$fail -eq 0

unit:
	@mkdir -p $(UNIT_DIR)/$(UNIT)
	cd $(ROOT) && UNIT_TOP=$($(UNIT)_TOP) UNIT_OUT=$(UNIT_DIR)/$(UNIT) \
	  UNIT_SOURCES="$(COMMON) $($(UNIT)_SOURCES)" \
	  yosys -q -l $(UNIT_DIR)/$(UNIT)/yosys.log -c flow/yosys/unit_stat.tcl > /dev/null
	python3 check_stat.py --unit $(UNIT) --pre $(UNIT_DIR)/$(UNIT)/$($(UNIT)_TOP).pre.json \
	  --post $(UNIT_DIR)/$(UNIT)/$($(UNIT)_TOP).post.json --ebr $($(UNIT)_EBR)

timing: units
	@for unit in $(UNITS); do \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(FREQUENCY) --seed $(SEED) \
	      --json $(UNIT_DIR)/$$unit/$$($(MAKE) -s print-top UNIT=$$unit).json \
	      --report $(UNIT_DIR)/$$unit/timing.json \
	      --log $(UNIT_DIR)/$$unit/nextpnr.log > /dev/null 2>&1; \
	    echo "$$unit: nextpnr exit $$?"; \
	    grep -E "Max frequency for clock|Info: Device utilisation" -A0 $(UNIT_DIR)/$$unit/nextpnr.log | tail -n 2 ) & \
	done; wait

print-top:
	@echo $($(UNIT)_TOP)
