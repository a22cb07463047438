ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_top
MODEL_DIR ?= $(ROOT)/model
MODEL_BUILD ?= $(ROOT)/build/model
MODEL_LIB := $(MODEL_BUILD)/librdoq_model.a
JOBS ?= 8

RTL_ALL := $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/mem/*.sv) \
           $(foreach unit,engine link bridge tile level host trace top,$(wildcard $(ROOT)/rtl/$(unit)/*.sv))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
PRIMITIVES := $(wildcard $(ROOT)/sim/ecp5/*.v)
SCENARIOS ?= clean matched faults drift full_rate_4x4 table_commit short_stop clock_stop resets stall_256 trace registers \
             trace_wrap trace_usb_reset inject single_overflow single_overflow_onset rx_stop_in_release \
             short_blocks_behind_long single_burst_32x32 frame_1080p $(POWER_UP_SCENARIOS)

# a name.n runs scenario name from the random power-up state of Verilator seed n
POWER_UP_SCENARIOS := $(foreach seed,1 2 3 4,usb_reset_strobes.$(seed) trace_high_water_reset.$(seed)) \
                      usb_reset_late_clock.1 usb_reset_late_clock.2
RUN_SCENARIO = run={}; name=$${run%%.*}; power_up=; \
  [ "$$name" = "$$run" ] || power_up="+verilator+rand+reset+2 +verilator+seed+$${run\#\#*.}"

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --top-module tb_top -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique -O2 $(addprefix -I,$(sort $(dir $(RTL)))) \
  -CFLAGS "-std=c++17 -O2 -I$(MODEL_DIR)/include" -LDFLAGS "$(MODEL_LIB)"

.PHONY: all check coverage clean netlist-check full-length full-length-frame

all: $(BUILD)/tb_top

$(MODEL_LIB):
	$(MAKE) -C $(MODEL_DIR) BUILD=$(MODEL_BUILD)

$(BUILD)/tb_top: tb_top.sv tb_sdram.sv tb_dpi.cpp $(RTL) $(PRIMITIVES) $(MODEL_LIB)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o $@ \
	  $(PRIMITIVES) $(RTL) tb_sdram.sv tb_top.sv $(abspath tb_dpi.cpp)

check: $(BUILD)/tb_top
	@printf '%s\n' $(SCENARIOS) | xargs -P $(JOBS) -I{} sh -c \
	  '$(RUN_SCENARIO); timeout 1500 $(BUILD)/tb_top +scenario=$$name +seed=1 $$power_up > $(BUILD)/{}.log 2>&1; \
	  echo $$? > $(BUILD)/{}.code'
	@passed=0; failed=0; known=0; \
	for scenario in $(SCENARIOS); do \
	  name=$${scenario%%.*}; \
	  if [ "$$(cat $(BUILD)/$$scenario.code)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "scenario $$scenario: pass"; \
	  elif grep -q "^$$name " known_misses.txt; then \
	    known=$$((known + 1)); echo "scenario $$scenario: KNOWN MISS, $$(grep "^$$name " known_misses.txt | cut -d' ' -f2-)"; \
	    grep -E "^FAIL|Error" $(BUILD)/$$scenario.log | head -4; \
	  else \
	    failed=$$((failed + 1)); echo "scenario $$scenario: FAIL"; grep -E "^FAIL|Error|fatal" $(BUILD)/$$scenario.log | head -8; \
	  fi; \
	  grep -E "candidate [01],|realigned|register|epoch" $(BUILD)/$$scenario.log | grep -v "^FAIL"; \
	done; \
	echo "$$known known misses, listed in tests/top/known_misses.txt"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# full_rate_4x4 over one 1080p frame of luma 4x4 TUs per candidate, outside CI
FULL_TUS ?= 129600

full-length: $(BUILD)/tb_top
	/usr/bin/time -f '%e s, %M kB' -o $(BUILD)/full_rate_4x4_$(FULL_TUS).time \
	  $(BUILD)/tb_top +scenario=full_rate_4x4 +seed=1 +tus=$(FULL_TUS) > $(BUILD)/full_rate_4x4_$(FULL_TUS).log 2>&1; \
	  code=$$?; grep -E "^FAIL|Error|fatal" $(BUILD)/full_rate_4x4_$(FULL_TUS).log | head -8; \
	  grep -E "register 03|candidate [01],|peak|passed" $(BUILD)/full_rate_4x4_$(FULL_TUS).log; \
	  echo "ran in $$(tail -n 1 $(BUILD)/full_rate_4x4_$(FULL_TUS).time)"; test $$code -eq 0

# frame_1080p over the whole frame, whose candidate 1 has 79,602 TUs, outside CI
FRAME_TUS ?= 79602

full-length-frame: $(BUILD)/tb_top
	/usr/bin/time -f '%e s, %M kB' -o $(BUILD)/frame_1080p_$(FRAME_TUS).time \
	  $(BUILD)/tb_top +scenario=frame_1080p +seed=1 +tus=$(FRAME_TUS) > $(BUILD)/frame_1080p_$(FRAME_TUS).log 2>&1; \
	  code=$$?; grep -E "^FAIL|Error|fatal" $(BUILD)/frame_1080p_$(FRAME_TUS).log | head -8; \
	  grep -E "frame,|high-water|refused|result|candidate [01],|passed" $(BUILD)/frame_1080p_$(FRAME_TUS).log \
	  | grep -v "^FAIL"; \
	  echo "ran in $$(tail -n 1 $(BUILD)/frame_1080p_$(FRAME_TUS).time)"; test $$code -eq 0

# line coverage, built and run beside the check binary
COVERAGE := $(BUILD)/coverage

$(COVERAGE)/tb_top: tb_top.sv tb_sdram.sv tb_dpi.cpp $(RTL) $(PRIMITIVES) $(MODEL_LIB)
	mkdir -p $(COVERAGE)
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(COVERAGE)/obj -o $@ \
	  $(PRIMITIVES) $(RTL) tb_sdram.sv tb_top.sv $(abspath tb_dpi.cpp)

# the annotation marks a line covered after one hit, as the table counts it, not after ten
coverage: $(COVERAGE)/tb_top
	rm -f $(COVERAGE)/*.dat $(COVERAGE)/*.code $(COVERAGE)/lines.txt
	@printf '%s\n' $(SCENARIOS) | xargs -P $(JOBS) -I{} sh -c \
	  '$(RUN_SCENARIO); timeout 1500 $(COVERAGE)/tb_top +scenario=$$name +seed=1 $$power_up \
	  +verilator+coverage+file+$(COVERAGE)/{}.dat > $(COVERAGE)/{}.log 2>&1; echo $$? > $(COVERAGE)/{}.code'
	@failed=0; for scenario in $(SCENARIOS); do \
	  name=$${scenario%%.*}; \
	  if [ "$$(cat $(COVERAGE)/$$scenario.code)" = 0 ]; then echo "scenario $$scenario: pass"; \
	  elif grep -q "^$$name " known_misses.txt; then echo "scenario $$scenario: KNOWN MISS, counted"; \
	  else failed=$$((failed + 1)); echo "scenario $$scenario: FAIL"; \
	    grep -E "^FAIL|Error|fatal" $(COVERAGE)/$$scenario.log | head -8; fi; \
	done; test $$failed -eq 0
	# a listed miss that stops at its first failure leaves no coverage file
	verilator_coverage --write $(COVERAGE)/merged.dat $$(ls $(addprefix $(COVERAGE)/,$(addsuffix .dat,$(SCENARIOS))) 2> /dev/null)
	rm -rf $(COVERAGE)/annotated
	verilator_coverage --annotate-min 1 --annotate-all --annotate $(COVERAGE)/annotated $(COVERAGE)/merged.dat \
	  > $(COVERAGE)/annotate.log
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/merged.dat
	python3 $(ROOT)/scripts/coverage_table.py --root $(ROOT) --merged $(COVERAGE)/merged.dat \
	  --info $(COVERAGE)/merged.info --goal 90 \
	  $(addprefix --source ,$(RTL)) $$(ls $(addprefix $(COVERAGE)/,$(addsuffix .dat,$(SCENARIOS))) 2> /dev/null) \
	  > $(COVERAGE)/lines.txt
	@cat $(COVERAGE)/lines.txt

clean:
	rm -rf $(BUILD)

# gate-level smoke test of the synthesized image, outside CI
NETLIST_JSON ?= $(ROOT)/build/full/rdoq_top.json
NETLIST_SCENARIOS ?= clean registers
NETLIST_JOBS ?= 4
NETLIST_FAULT ?=
NETLIST := $(BUILD)/netlist$(if $(NETLIST_FAULT),-fault)

NETLIST_FLAGS := --binary --timing -j $(NETLIST_JOBS) --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD --x-assign unique --x-initial unique -O2 -DNETLIST \
  -CFLAGS "-std=c++17 -O2 -I$(MODEL_DIR)/include" -LDFLAGS "$(MODEL_LIB)"

$(NETLIST)/rdoq_top.v: $(NETLIST_JSON) netlist.py $(PRIMITIVES)
	mkdir -p $(NETLIST)
	python3 netlist.py --json $(NETLIST_JSON) --primitives $(ROOT)/sim/ecp5 --output $(NETLIST)/rdoq_top.json \
	  $(if $(NETLIST_FAULT),--flip-lut '$(NETLIST_FAULT)') | tee $(NETLIST)/cells.txt
	TMPDIR=/tmp yosys -q -p 'read_json $(NETLIST)/rdoq_top.json; write_verilog -noattr $@'

$(NETLIST)/tb_top: $(NETLIST)/rdoq_top.v tb_top.sv tb_sdram.sv tb_dpi.cpp $(PRIMITIVES) $(MODEL_LIB)
	/usr/bin/time -f '%e s, %M kB' -o $(NETLIST)/build.time \
	  verilator $(NETLIST_FLAGS) --Mdir $(NETLIST)/obj -o $@ \
	  $(PRIMITIVES) $(NETLIST)/rdoq_top.v tb_sdram.sv tb_top.sv $(abspath tb_dpi.cpp)
	@echo "netlist testbench built in $$(cat $(NETLIST)/build.time)"

netlist-check: $(NETLIST)/tb_top
	@printf '%s\n' $(NETLIST_SCENARIOS) | xargs -P 2 -I{} sh -c \
	  '/usr/bin/time -f "%e s, %M kB" -o $(NETLIST)/{}.time timeout 7200 $(NETLIST)/tb_top +scenario={} +seed=1 \
	  > $(NETLIST)/{}.log 2>&1; echo $$? > $(NETLIST)/{}.code'
	@failed=0; for scenario in $(NETLIST_SCENARIOS); do \
	  if [ "$$(cat $(NETLIST)/$$scenario.code)" = 0 ]; then echo "scenario $$scenario: pass"; \
	  else failed=$$((failed + 1)); echo "scenario $$scenario: FAIL"; \
	    grep -E "^FAIL|Error|fatal" $(NETLIST)/$$scenario.log | head -8; fi; \
	  grep -E "candidate [01],|register|passed" $(NETLIST)/$$scenario.log | grep -v "^FAIL"; \
	  echo "  ran in $$(tail -n 1 $(NETLIST)/$$scenario.time)"; \
	done; test $$failed -eq 0
