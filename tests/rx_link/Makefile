ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/rx_link
MODEL_BUILD := $(ROOT)/build/model
MODEL := $(MODEL_BUILD)/librdoq_model.a
SIM := $(BUILD)/sim/Vtb_rx_link
PLANTED := $(BUILD)/planted
PLANTS := $(shell sed -n 's/^\([a-z_]*\) .*/\1/p' plants.txt)

RTL := $(ROOT)/rtl/common/rdoq_pkg.sv $(ROOT)/rtl/mem/sram_1r1w.sv \
       $(addprefix $(ROOT)/sim/ecp5/,DELAYF.v IDDRX2F.v ECLKSYNCB.v CLKDIVF.v) \
       $(addprefix $(ROOT)/rtl/link/,rdoq_rx_train.sv rdoq_rx_check.sv rdoq_rx_release.sv \
         rdoq_rx_regs.sv rdoq_rx_clock_monitor.sv rdoq_rx_fabric.sv rdoq_rx_link.sv)

# the group_jitter case runs once per seed
JITTER_SEEDS := $(shell seq 1 32)
SCENARIOS := faults clock_stop rx_reset rx_reset_lost rx_reset_restart core_reset overflow overflow_short retrain matched matched_jitter \
             restart_dropped restart_lost error_unknown retrain_open refused_wrap \
             counters waiting header_length header_length_rounds burst short_blocks one_word_blocks $(addprefix group_jitter:,$(JITTER_SEEDS))

.PHONY: all check model ooc clean full-length

all: $(SIM)

model:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD)

$(MODEL): model

VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_rx_link -j 4 -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include" -o Vtb_rx_link

$(SIM): $(RTL) tb_rx_link.sv tb_model.cpp $(MODEL)
	mkdir -p $(BUILD)
	$(VERILATE) -Mdir $(BUILD)/sim $(RTL) tb_rx_link.sv tb_model.cpp $(MODEL) > $(BUILD)/verilate.log 2>&1 \
	  || (tail -30 $(BUILD)/verilate.log; exit 1)

# a copy of the RTL with one fault from plants.txt; a rule that no longer matches fails the build
$(PLANTED)/%/sim/Vtb_rx_link: $(RTL) tb_rx_link.sv tb_model.cpp plants.txt $(MODEL)
	rm -rf $(PLANTED)/$* && mkdir -p $(PLANTED)/$*
	grep "^$* " plants.txt | { read -r name scenario file expr; \
	  planted=$(PLANTED)/$*/$$(basename $$file); \
	  sed "$$expr" $(ROOT)/rtl/$$file > $$planted; \
	  if cmp -s $$planted $(ROOT)/rtl/$$file; then echo "plant $*: expression no longer matches"; exit 1; fi; \
	  sources=$$(for source in $(RTL); do \
	    if [ $$source = $(ROOT)/rtl/$$file ]; then echo $$planted; else echo $$source; fi; done); \
	  $(VERILATE) -Mdir $(PLANTED)/$*/sim $$sources tb_rx_link.sv tb_model.cpp $(MODEL) \
	    > $(PLANTED)/$*/verilate.log 2>&1 || { tail -30 $(PLANTED)/$*/verilate.log; exit 1; }; }

check: $(SIM) $(foreach plant,$(PLANTS),$(PLANTED)/$(plant)/sim/Vtb_rx_link)
	sh run.sh $(SIM) $(BUILD)/runs $(PLANTED) $(SCENARIOS)

# refused_wrap with 65,536 blocks of candidate 0 refused in a row, outside CI
REFUSED_BLOCKS ?= 65536
FULL := $(BUILD)/full

full-length: $(SIM)
	mkdir -p $(FULL)
	/usr/bin/time -f '%e s, %M kB' -o $(FULL)/refused_wrap.time \
	  $(SIM) +scenario=refused_wrap +seed=3 +refused_blocks=$(REFUSED_BLOCKS) > $(FULL)/refused_wrap.log 2>&1 || true
	@grep -E "^(PASS|FAIL|     )" $(FULL)/refused_wrap.log | head -40
	@echo "ran in $$(tail -n 1 $(FULL)/refused_wrap.time)"
	@grep -q "^PASS refused_wrap$$" $(FULL)/refused_wrap.log && ! grep -q "^FAIL" $(FULL)/refused_wrap.log

# out of context at 160 MHz, two seeds side by side: make -j2 ooc
SEEDS := 1 2
OOC := $(BUILD)/ooc

ooc: $(foreach seed,$(SEEDS),$(OOC)/seed$(seed).log)
	@for seed in $(SEEDS); do \
	  echo "seed $$seed:" $$(grep -h "Max frequency for clock" $(OOC)/seed$$seed.log | tail -2 | \
	    sed -E "s/.*clock +'([a-z_]+)': ([0-9.]+) MHz.*/\\1 \\2 MHz/"), \
	    $$(grep -h "TRELLIS_COMB:" $(OOC)/seed$$seed.log | tail -1 | awk '{print $$3}' | tr -d /) TRELLIS_COMB; \
	done

$(OOC)/rx_fabric.json: $(filter $(ROOT)/rtl/%,$(RTL)) ooc.tcl
	@mkdir -p $(OOC)
	cd $(ROOT) && OOC_OUT=$(OOC) yosys -q -l $(OOC)/yosys.log -c tests/rx_link/ooc.tcl

$(OOC)/seed%.log: $(OOC)/rx_fabric.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 160 \
	  --json $< --report $(OOC)/timing$*.json -l $@.part --seed $* > /dev/null 2>&1 || \
	  { grep "Max frequency" $@.part | tail -2; exit 1; }
	mv $@.part $@

clean:
	rm -rf $(BUILD)/sim $(BUILD)/runs
