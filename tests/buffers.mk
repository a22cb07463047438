MODEL := $(ROOT)/build/model/librdoq_model.a
ASIC_MEM := $(ROOT)/rtl/mem/sram_1r1w.sv
FPGA_MEM := $(wildcard $(ROOT)/rtl/mem/fpga/*.sv) $(ROOT)/sim/ecp5/DP16KD.v
UNIT_SOURCE := $(filter %/$(UNIT).sv,$(RTL))
OTHER_RTL := $(filter-out %/$(UNIT).sv,$(RTL))

VERILATOR := verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
             --top-module $(TOP) -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include" \
             -LDFLAGS "$(MODEL)"

# the netlist keeps the sram arrays as behavioural memories, so the fine stage
# of synth runs here without memory_map, which would turn every bank into
# flops and take minutes
NETLIST_SYNTH = TMPDIR=/tmp yosys -q -l $(2).log -p "read_slang --top $(TOP) -D SYNTHESIS $(WRAPPER) $(1); \
                synth -flatten -top $(TOP) -run :fine; opt -fast -full; opt -full; techmap; opt -fast; \
                abc; opt -fast; write_verilog -noattr $(2)"
INDEX_SIGNS := python3 $(ROOT)/scripts/check_index_signs.py --top $(UNIT)

.PHONY: check model clean
check: model
	@mkdir -p $(BUILD); pass=0; fail=0; \
	for view in asic fpga netlist; do \
	  if [ $$view = asic ]; then sources="$(WRAPPER) $(RTL) $(ASIC_MEM)"; \
	  elif [ $$view = fpga ]; then sources="$(WRAPPER) $(RTL) $(FPGA_MEM)"; \
	  else sources=$(BUILD)/netlist.v; $(call NETLIST_SYNTH,$(RTL) $(ASIC_MEM),$$sources) > /dev/null 2>&1 || sources=; fi; \
	  if [ -z "$$sources" ]; then \
	    echo "  netlist synthesis failed, see $(BUILD)/netlist.v.log"; fail=$$((fail+1)); \
	  elif $(VERILATOR) --Mdir $(BUILD)/$$view -o $(HARNESS) $$sources $(HARNESS).cpp \
	       > $(BUILD)/$$view.build.log 2>&1; then \
	    $(BUILD)/$$view/$(HARNESS) > $(BUILD)/$$view.log 2>&1; \
	    sed 's/^/  '$$view' /' $(BUILD)/$$view.log | grep -v "passed, .* failed"; \
	    line=$$(tail -n 1 $(BUILD)/$$view.log); \
	    p=$$(echo "$$line" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1/p'); \
	    f=$$(echo "$$line" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\2/p'); \
	    if [ -z "$$p" ]; then echo "  $$view harness ended without a result"; fail=$$((fail+1)); \
	    else pass=$$((pass+p)); fail=$$((fail+f)); fi; \
	  else \
	    echo "  $$view build failed, see $(BUILD)/$$view.build.log"; fail=$$((fail+1)); \
	  fi; \
	done; \
	if $(INDEX_SIGNS) $(RTL) $(ASIC_MEM) > $(BUILD)/index_signs.log 2>&1; then \
	  echo "  pass index_signs"; pass=$$((pass+1)); \
	else \
	  sed 's/^/  /' $(BUILD)/index_signs.log; echo "  FAIL index_signs"; fail=$$((fail+1)); \
	fi; \
	mkdir -p $(BUILD)/planted_source; \
	sed '$(PLANTED_EDIT)' $(UNIT_SOURCE) > $(BUILD)/planted_source/$(UNIT).sv; \
	if cmp -s $(UNIT_SOURCE) $(BUILD)/planted_source/$(UNIT).sv; then \
	  echo "  FAIL $(PLANTED) (the planted line is gone)"; fail=$$((fail+1)); \
	elif $(VERILATOR) --Mdir $(BUILD)/planted -o $(HARNESS) $(WRAPPER) \
	       $(OTHER_RTL) $(BUILD)/planted_source/$(UNIT).sv \
	       $(ASIC_MEM) $(HARNESS).cpp > $(BUILD)/planted.build.log 2>&1 && \
	     ! $(BUILD)/planted/$(HARNESS) > $(BUILD)/planted.log 2>&1 && grep -q "$(CAUGHT_BY)" $(BUILD)/planted.log; then \
	  echo "  pass $(PLANTED) (caught)"; pass=$$((pass+1)); \
	else \
	  echo "  FAIL $(PLANTED) (not caught)"; fail=$$((fail+1)); \
	fi; \
	mkdir -p $(BUILD)/planted_cast/source; \
	sed "s/\[(\([a-z]*\) + \([0-9]\)) % 4\]/[2'(\1 + \2)]/" \
	  $(UNIT_SOURCE) > $(BUILD)/planted_cast/source/$(UNIT).sv; \
	cast_rtl="$(OTHER_RTL) $(BUILD)/planted_cast/source/$(UNIT).sv $(ASIC_MEM)"; \
	if cmp -s $(UNIT_SOURCE) $(BUILD)/planted_cast/source/$(UNIT).sv; then \
	  echo "  FAIL planted_index_cast (the planted lines are gone)"; fail=$$((fail+1)); \
	elif ! $(VERILATOR) --Mdir $(BUILD)/planted_cast/rtl -o $(HARNESS) $(WRAPPER) $$cast_rtl $(HARNESS).cpp \
	       > $(BUILD)/planted_cast/rtl.build.log 2>&1 || ! $(BUILD)/planted_cast/rtl/$(HARNESS) > $(BUILD)/planted_cast/rtl.log 2>&1; then \
	  echo "  FAIL planted_index_cast (the rtl view of the copy does not pass)"; fail=$$((fail+1)); \
	elif $(call NETLIST_SYNTH,$$cast_rtl,$(BUILD)/planted_cast/netlist.v) > /dev/null 2>&1 && \
	     $(VERILATOR) --Mdir $(BUILD)/planted_cast/netlist -o $(HARNESS) $(BUILD)/planted_cast/netlist.v $(HARNESS).cpp \
	       > $(BUILD)/planted_cast/netlist.build.log 2>&1 && \
	     ! $(BUILD)/planted_cast/netlist/$(HARNESS) > $(BUILD)/planted_cast/netlist.log 2>&1 && \
	     grep -q "$(CAUGHT_BY)" $(BUILD)/planted_cast/netlist.log; then \
	  echo "  pass planted_index_cast (caught by the netlist view, the rtl view passes)"; pass=$$((pass+1)); \
	else \
	  echo "  FAIL planted_index_cast (not caught by the netlist view)"; fail=$$((fail+1)); \
	fi; \
	if [ -f $(BUILD)/planted_cast/source/$(UNIT).sv ] && \
	   ! $(INDEX_SIGNS) $$cast_rtl > $(BUILD)/planted_cast/index_signs.log 2>&1 && \
	   grep -q "signed 2-bit index" $(BUILD)/planted_cast/index_signs.log; then \
	  echo "  pass planted_index_cast_lint (caught)"; pass=$$((pass+1)); \
	else \
	  echo "  FAIL planted_index_cast_lint (not caught)"; fail=$$((fail+1)); \
	fi; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

model:
	@$(MAKE) -s -C $(ROOT)/model BUILD=$(patsubst %/,%,$(dir $(MODEL))) $(MODEL) > /dev/null

clean:
	rm -rf $(BUILD)
