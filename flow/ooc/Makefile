# out-of-context timing of one unit: make -j2 UNIT=engine [FREQ=72] [SEEDS="1 2"] [RUN=name]
ROOT := $(abspath ../..)
UNIT ?= engine
TOP ?= rdoq_$(UNIT)
FREQ ?= 72
SEEDS ?= 1 2
ROUTER ?= router1
MULTIPLIERS ?= $(if $(filter engine,$(UNIT)),48)
RUN ?= $(UNIT)
OUT := $(ROOT)/build/ooc/$(RUN)

SOURCES := $(addprefix $(ROOT)/,$(shell cat $(UNIT).f))
INCLUDES := $(sort $(dir $(SOURCES)))

.PHONY: all synth pnr report clean

all: report

synth: $(OUT)/$(TOP).json

$(OUT)/$(TOP).json: $(SOURCES) $(UNIT).f synth.tcl ../yosys/carry.tcl ../yosys/carry_map.v
	@mkdir -p $(OUT)
	OOC_TOP=$(TOP) OOC_OUT=$(OUT) OOC_SOURCES="$(SOURCES)" OOC_INCLUDES="$(INCLUDES)" \
	    yosys -q -l $(OUT)/synth.log -c synth.tcl > /dev/null

$(OUT)/seed%.json: $(OUT)/$(TOP).json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	    --router $(ROUTER) --json $< --freq $(FREQ) --seed $* --report $@ -l $(OUT)/seed$*.log \
	    > /dev/null 2>&1 || { tail -20 $(OUT)/seed$*.log; exit 1; }

pnr: $(foreach seed,$(SEEDS),$(OUT)/seed$(seed).json)

report: pnr
	MULTIPLIERS=$(MULTIPLIERS) sh summary.sh $(OUT) $(FREQ) $(SEEDS)

clean:
	rm -rf $(OUT)
