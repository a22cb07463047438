ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/buffers/tests/level
MODEL := $(ROOT)/build/model/librdoq_model.a

RTL := $(ROOT)/rtl/common/rdoq_pkg.sv $(ROOT)/rtl/tile/rdoq_scan_pkg.sv \
       $(ROOT)/rtl/level/rdoq_level_buffer.sv
ASIC_MEM := $(ROOT)/rtl/mem/sram_1r1w.sv
FPGA_MEM := $(wildcard $(ROOT)/rtl/mem/fpga/*.sv) $(ROOT)/sim/ecp5/DP16KD.v

VERILATOR := verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
             --top-module rdoq_level_buffer -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include" \
             -LDFLAGS "$(MODEL)"

.PHONY: check model clean
check: model
	@mkdir -p $(BUILD); pass=0; fail=0; \
	for view in asic fpga; do \
	  if [ $$view = asic ]; then mem="$(ASIC_MEM)"; else mem="$(FPGA_MEM)"; fi; \
	  if $(VERILATOR) --Mdir $(BUILD)/$$view -o level_tb $(RTL) $$mem level_tb.cpp \
	       > $(BUILD)/$$view.build.log 2>&1; then \
	    $(BUILD)/$$view/level_tb > $(BUILD)/$$view.log 2>&1; \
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
	mkdir -p $(BUILD)/planted_source; \
	sed 's/read_op.levels \&\& read_op.keep\[4\*w + column\] \&\&/read_op.levels \&\&/' \
	  $(ROOT)/rtl/level/rdoq_level_buffer.sv > $(BUILD)/planted_source/rdoq_level_buffer.sv; \
	if cmp -s $(ROOT)/rtl/level/rdoq_level_buffer.sv $(BUILD)/planted_source/rdoq_level_buffer.sv; then \
	  echo "  FAIL planted_zeroing (the planted line is gone)"; fail=$$((fail+1)); \
	elif $(VERILATOR) --Mdir $(BUILD)/planted -o level_tb \
	       $(filter-out %/rdoq_level_buffer.sv,$(RTL)) $(BUILD)/planted_source/rdoq_level_buffer.sv \
	       $(ASIC_MEM) level_tb.cpp > $(BUILD)/planted.build.log 2>&1 && \
	     ! $(BUILD)/planted/level_tb > $(BUILD)/planted.log 2>&1 && grep -q "FAIL scan\|FAIL raster" $(BUILD)/planted.log; then \
	  echo "  pass planted_zeroing (caught)"; pass=$$((pass+1)); \
	else \
	  echo "  FAIL planted_zeroing (not caught)"; fail=$$((fail+1)); \
	fi; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

model:
	@$(MAKE) -s -C $(ROOT)/model BUILD=$(patsubst %/,%,$(dir $(MODEL))) $(MODEL) > /dev/null

clean:
	rm -rf $(BUILD)
