BUILD := $(CURDIR)/build
TOP_BUILD := $(BUILD)/top
FULL := $(BUILD)/full
DEVICE := --85k --package CABGA554 --speed 7
LPF := constraints/rdoq_top.lpf
# the committed seed, the first of the release seeds
SEED ?= 2
ROUTER ?= router1
TIMING_ALLOW_FAIL ?= 0
PLACER ?= static
PLACER_DENSITY ?= 0.9
# the committed seed first, then three others, never the same seed twice
RELEASE_SEEDS := $(SEED) $(wordlist 1,3,$(filter-out $(SEED),1 2 3 4))
# per seed, a duration for timeout(1)
PNR_TIME_LIMIT ?= 5h

# sources, packages first
RTL_DIRS := common mem engine link bridge tile level host trace top
ALL_RTL := $(foreach dir,$(RTL_DIRS),$(wildcard rtl/$(dir)/*.sv))
FPGA_VIEWS := $(foreach dir,$(RTL_DIRS),$(wildcard rtl/$(dir)/fpga/*.sv))
PACKAGES := rtl/common/rdoq_pkg.sv $(filter-out rtl/common/rdoq_pkg.sv,$(filter %_pkg.sv,$(ALL_RTL)))
INCLUDES := $(addprefix -I,$(wildcard $(addprefix rtl/,$(RTL_DIRS))))
PRIMITIVES := $(wildcard sim/ecp5/*.v)

# stand-in units replace the unit files of the same name
STANDIN_DIR ?=
STANDINS := $(if $(STANDIN_DIR),$(wildcard $(STANDIN_DIR)/*.sv))
UNIT_RTL := $(filter-out $(PACKAGES) $(addprefix %/,$(notdir $(STANDINS))),$(ALL_RTL)) $(STANDINS)

# the fpga view of a file replaces the file of the same name one level up
SIM_RTL := $(PACKAGES) $(UNIT_RTL)
SYNTH_RTL := $(PACKAGES) $(FPGA_VIEWS) \
  $(filter-out $(foreach view,$(FPGA_VIEWS),$(dir $(patsubst %/,%,$(dir $(view))))$(notdir $(view))),$(UNIT_RTL))

.PHONY: all lint test coverage synth pins crossings pack pnr pnr-seeds place route bitstream model release pin-table \
  clean-top clean-full FORCE

all: test

# errors fail the lint, warnings are listed by file
lint:
	mkdir -p $(TOP_BUILD)/lint
	verilator --lint-only --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY -Wno-MULTITOP --Mdir $(TOP_BUILD)/lint --top-module rdoq_top \
	  $(INCLUDES) $(PRIMITIVES) $(SIM_RTL) > $(TOP_BUILD)/lint/lint.log 2>&1; \
	  status=$$?; grep -E '^%(Error|Warning)' $(TOP_BUILD)/lint/lint.log | sed -E 's/:[0-9]+:[0-9]+:.*//' | sort | uniq -c; \
	  ! grep -q '^%Error' $(TOP_BUILD)/lint/lint.log && test $$status -eq 0

test:
	bash scripts/run_ci.sh

# line coverage, outside CI
coverage:
	$(MAKE) -C tests/top coverage BUILD=$(BUILD)/tb_top MODEL_BUILD=$(BUILD)/model

# full image, redone when the content of its inputs changes rather than their
# dates, so that a build folder kept across checkouts is reused and a source
# edited during a run is not missed
SYNTH_INPUTS := flow/full/synth.tcl flow/yosys/carry.tcl flow/yosys/carry_map.v flow/yosys/clock_gate.tcl \
  flow/yosys/clock_gate_to_enable.cc flow/yosys/ccu2c_bb.v flow/yosys/trellis_bb.v scripts/carry_ends.py \
  scripts/unit_report.py scripts/check_index_signs.py scripts/check_pad_groups.py \
  $(SYNTH_RTL)

$(FULL)/inputs.sha256: FORCE
	@mkdir -p $(FULL)
	@sha256sum $(SYNTH_INPUTS) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FULL)/rdoq_top.json: $(FULL)/inputs.sha256
	mkdir -p $(FULL)
	SYNTH_SOURCES="$(SYNTH_RTL)" SYNTH_INCLUDES="$(INCLUDES)" SYNTH_OUT=$(FULL) yosys -q -l $(FULL)/synth.log -c flow/full/synth.tcl
	python3 scripts/unit_report.py --netlist $@ --top rdoq_top > $(FULL)/units.txt || { cat $(FULL)/units.txt; rm -f $@; exit 1; }
	cat $(FULL)/units.txt
	python3 scripts/check_pad_groups.py --json $@ || { rm -f $@; exit 1; }
	# a narrow signed index reads differently in synthesis and in Verilator
	TMPDIR=/tmp python3 scripts/check_index_signs.py --top rdoq_top --keep-hierarchy --allow-use-before-declare \
	  -D SYNTHESIS $(INCLUDES) -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v $(FULL)/dp16kd.v \
	  -v flow/yosys/ccu2c_bb.v -v flow/yosys/trellis_bb.v $(SYNTH_RTL) || { rm -f $@; exit 1; }

synth: $(FULL)/rdoq_top.json

pins: $(FULL)/rdoq_top.json
	python3 scripts/check_pins.py --lpf $(LPF) --rtl rtl/top/rdoq_top.sv
	python3 scripts/check_pins.py --lpf $(LPF) --json $(FULL)/rdoq_top.json

crossings: $(FULL)/rdoq_top.json
	python3 scripts/check_crossings.py --json $< --clocks flow/checks/clocks.txt \
	  --waivers flow/checks/crossing_waivers.txt --list $(FULL)/crossings.txt

pin-table:
	python3 scripts/pin_table.py --lpf $(LPF) --output doc/pin_table.rst

# the packed image against the first release's limits of the specification
pack: $(FULL)/rdoq_top.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	  --report $(FULL)/pack.json -l $(FULL)/pack.log -q
	python3 scripts/check_utilization.py --log $(FULL)/pack.log

# TIMING_ALLOW_FAIL=1 only for a first run, whose record must say so; place and
# route split the run, so that a kept placement can be routed again
PNR_SETTINGS := FULL=$(FULL) LPF=$(LPF) ROUTER=$(ROUTER) TIMING_ALLOW_FAIL=$(TIMING_ALLOW_FAIL) \
  PNR_TIME_LIMIT=$(PNR_TIME_LIMIT) PLACER=$(PLACER) PLACER_DENSITY=$(PLACER_DENSITY)
PNR := SEED=$(SEED) $(PNR_SETTINGS) bash flow/full/pnr.sh
seed_dir = $(FULL)/seed$(1)$(if $(filter-out router1,$(ROUTER)),-$(ROUTER))$(if $(filter heap,$(PLACER)),-heap$(PLACER_DENSITY))

# a run that fails timing still leaves its report, which the summary reads
pnr: crossings
	status=0; $(PNR) || status=$$?; \
	  $(if $(filter place,$(STAGE)),,python3 scripts/pnr_summary.py $(call seed_dir,$(SEED))/report.json &&) \
	  test $$status -eq 0

# The release seeds run side by side, one nextpnr process each, and a seed that
# fails leaves the others running. The summary then applies the release bar to
# the first seed and the others.
pnr-seeds: crossings
	-$(MAKE) -k -j$(words $(RELEASE_SEEDS)) $(addprefix pnr-seed-,$(RELEASE_SEEDS))
	python3 scripts/pnr_summary.py --bar $(foreach seed,$(RELEASE_SEEDS),$(call seed_dir,$(seed))/report.json)

# the post-route crossing check reads the crossing list, so a seed started alone makes it first
pnr-seed-%: crossings
	SEED=$* PNR_QUIET=1 $(PNR_SETTINGS) bash flow/full/pnr.sh

place: crossings
	STAGE=place $(PNR)

# no synthesis here: the kept placement is of the netlist that make place had
route:
	status=0; STAGE=route $(PNR) || status=$$?; \
	  python3 scripts/pnr_summary.py $(call seed_dir,$(SEED))/report.json && test $$status -eq 0

# packs the routed image that make pnr or make pnr-seeds left for SEED
bitstream:
	test -f $(call seed_dir,$(SEED))/rdoq_top.config || { echo "no routed image of seed $(SEED)"; exit 1; }
	ecppack --compress --input $(call seed_dir,$(SEED))/rdoq_top.config --bit $(FULL)/rdoq_top.bit

model:
	$(MAKE) -C formal/link

# the top-level testbench around the synthesized netlist, outside CI
.PHONY: netlist-smoke
netlist-smoke: $(FULL)/rdoq_top.json
	$(MAKE) -C tests/top netlist-check BUILD=$(BUILD)/tb_top MODEL_BUILD=$(BUILD)/model NETLIST_JSON=$(FULL)/rdoq_top.json

release:
	test "$(TIMING_ALLOW_FAIL)" = 0
	test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release needs a clean checkout"; exit 1; }
	bash flow/full/release.sh $(BUILD)

clean-top:
	rm -rf $(TOP_BUILD)

clean-full:
	rm -rf $(FULL)

print-sources:
	@echo sim: $(SIM_RTL)
	@echo synth: $(SYNTH_RTL)
