ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/top/tests/fourstate
END_US ?= 80
RUN_ARGS ?=
LONG_US ?= 260

RTL_DIRS := common mem engine link bridge tile level host trace top
RTL_ALL := $(foreach dir,$(RTL_DIRS),$(wildcard $(ROOT)/rtl/$(dir)/*.sv))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
INCLUDES := $(addprefix -I$(ROOT)/rtl/,$(RTL_DIRS))
PRIMITIVES := $(wildcard $(ROOT)/sim/ecp5/*.v)
TESTBENCH := x_check.sv tb_fourstate.sv
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: check long clean netlist-check

# Icarus 13 cannot read parts of the RTL, so the design is also elaborated by
# slang and written out as plain Verilog with the hierarchy kept. The ECP5
# cells stay black boxes there and take the project models in simulation.
$(BUILD)/rdoq_top_elab.v: $(RTL) $(wildcard $(ROOT)/rtl/*/*.svh)
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "read_slang --top rdoq_top --keep-hierarchy \
	  --allow-use-before-declare -D SYNTHESIS $(INCLUDES) -v $(CELLS) $(RTL); \
	  hierarchy -check -top rdoq_top; simplemap t:\$$bwmux; write_verilog -noattr $@"

$(BUILD)/elab.vvp: $(BUILD)/rdoq_top_elab.v $(TESTBENCH) $(PRIMITIVES)
	iverilog -g2012 -o $@ -s tb_fourstate $(TESTBENCH) $(PRIMITIVES) $(BUILD)/rdoq_top_elab.v \
	  > $(BUILD)/elab_compile.log 2>&1 || { grep -v "sorry: constant selects" $(BUILD)/elab_compile.log | head -20; exit 1; }

# the direct run compiles the RTL source itself and is a listed miss while
# Icarus rejects it. The planted runs force a strobe to x, leave a counter
# behind a status pin at x and hold the board reset, and each must fail.
check: $(BUILD)/elab.vvp
	@for plant in x_strobe x_state no_release; do \
	  vvp -n $(BUILD)/elab.vvp +end_us=3 +plant=$$plant > $(BUILD)/plant_$$plant.log 2>&1 & \
	done; \
	passed=0; failed=0; known=0; \
	if iverilog -g2012 -o $(BUILD)/rtl.vvp -s tb_fourstate $(INCLUDES) $(TESTBENCH) $(PRIMITIVES) $(RTL) \
	  > $(BUILD)/rtl_compile.log 2>&1 && vvp -n $(BUILD)/rtl.vvp +end_us=$(END_US) > $(BUILD)/rtl.log 2>&1 \
	  && grep -q "^PASS four-state" $(BUILD)/rtl.log; then \
	  passed=$$((passed + 1)); echo "rtl: pass"; \
	elif grep -q "^rtl " known_misses.txt; then \
	  known=$$((known + 1)); echo "rtl: KNOWN MISS, $$(grep "^rtl " known_misses.txt | cut -d' ' -f2-)"; \
	  grep -E "error|sorry: (un)?packed|sorry: Subroutine" $(BUILD)/rtl_compile.log | sort -u | head -8; \
	else \
	  failed=$$((failed + 1)); echo "rtl: FAIL"; grep -E "error|sorry|^FAIL" $(BUILD)/rtl_compile.log $(BUILD)/rtl.log | head -8; \
	fi; \
	if vvp -n $(BUILD)/elab.vvp +end_us=$(END_US) $(RUN_ARGS) > $(BUILD)/elab.log 2>&1 && grep -q "^PASS four-state" $(BUILD)/elab.log; then \
	  passed=$$((passed + 1)); echo "elaborated: pass"; \
	else \
	  failed=$$((failed + 1)); echo "elaborated: FAIL"; grep "^FAIL" $(BUILD)/elab.log | head -8; \
	fi; \
	grep -E "^(released|samples)" $(BUILD)/elab.log; \
	wait; \
	missed=0; sh plants.sh $(BUILD) || missed=$$?; \
	passed=$$((passed + 3 - missed)); failed=$$((failed + missed)); \
	echo "$$known known misses, listed in tests/fourstate/known_misses.txt"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# through the SDRAM power-up wait and its first commands, outside CI
long: $(BUILD)/elab.vvp
	vvp -n $(BUILD)/elab.vvp +end_us=$(LONG_US) > $(BUILD)/long.log 2>&1; tail -n 4 $(BUILD)/long.log
	grep -q "^PASS four-state" $(BUILD)/long.log

clean:
	rm -rf $(BUILD)

# The same testbench around the synthesized image, outside CI. The aliases
# that synthesis left are purged except the nets that the testbench probes,
# to shorten the Icarus compile, which took 45 minutes with them. LUT4 and
# CCU2C take the select-tree models in cells/, the other cells the models in
# sim/ecp5.
NETLIST_JSON ?= $(ROOT)/build/full/rdoq_top.json
NETLIST := $(BUILD)/netlist
NETLIST_END_US ?= $(END_US)
PROBED := core_rst_n rx_rst_n tx_rst_n sdram_rst_n usb_rst_n sdram_locked clk_core clk_tx_pll clk_sdram clk_usb
NETLIST_CELLS := $(wildcard cells/*.v) $(filter-out $(addprefix %/,$(notdir $(wildcard cells/*.v))),$(PRIMITIVES))

$(NETLIST)/rdoq_top.v: $(NETLIST_JSON) $(ROOT)/tests/top/netlist.py $(PRIMITIVES)
	mkdir -p $(NETLIST)
	python3 $(ROOT)/tests/top/netlist.py --json $(NETLIST_JSON) --primitives $(ROOT)/sim/ecp5 \
	  --output $(NETLIST)/rdoq_top.json > $(NETLIST)/cells.txt
	TMPDIR=/tmp yosys -q -p "read_json $(NETLIST)/rdoq_top.json; setattr -set keep 1 $(addprefix w:,$(PROBED)); \
	  opt_clean -purge; splitnets; write_verilog -noattr $@"

# the flop behind led[0] carries the planted heartbeat fault
$(NETLIST)/heartbeat_flop: $(NETLIST)/rdoq_top.v
	python3 heartbeat_flop.py $(NETLIST)/rdoq_top.json > $@

$(NETLIST)/tb.vvp: $(NETLIST)/rdoq_top.v $(NETLIST)/heartbeat_flop $(TESTBENCH) $(NETLIST_CELLS)
	/usr/bin/time -f '%e s, %M kB' -o $(NETLIST)/compile.time \
	  iverilog -g2012 -DNETLIST -DHEARTBEAT_FLOP=$$(cat $(NETLIST)/heartbeat_flop) -o $@ -s tb_fourstate \
	  $(TESTBENCH) $(NETLIST_CELLS) $(NETLIST)/rdoq_top.v > $(NETLIST)/compile.log 2>&1 || { head -20 $(NETLIST)/compile.log; exit 1; }
	@echo "netlist testbench compiled in $$(cat $(NETLIST)/compile.time)"

netlist-check: $(NETLIST)/tb.vvp
	@for plant in x_strobe x_state no_release; do \
	  vvp -n $(NETLIST)/tb.vvp +end_us=3 +plant=$$plant > $(NETLIST)/plant_$$plant.log 2>&1 & \
	done; \
	passed=0; failed=0; \
	if /usr/bin/time -f '%e s, %M kB' -o $(NETLIST)/run.time vvp -n $(NETLIST)/tb.vvp +end_us=$(NETLIST_END_US) \
	  > $(NETLIST)/run.log 2>&1 && grep -q "^PASS four-state" $(NETLIST)/run.log; then \
	  passed=$$((passed + 1)); echo "netlist: pass"; \
	else \
	  failed=$$((failed + 1)); echo "netlist: FAIL"; grep "^FAIL" $(NETLIST)/run.log | head -8; \
	fi; \
	grep -E "^(released|samples)" $(NETLIST)/run.log; echo "  ran in $$(cat $(NETLIST)/run.time)"; \
	wait; \
	missed=0; sh plants.sh $(NETLIST) || missed=$$?; \
	passed=$$((passed + 3 - missed)); failed=$$((failed + missed)); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
