ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/buffers/tests/tile
MODEL := $(ROOT)/build/model/librdoq_model.a

RTL := $(ROOT)/rtl/common/rdoq_pkg.sv $(ROOT)/rtl/tile/rdoq_scan_pkg.sv \
       $(ROOT)/rtl/tile/rdoq_secded_pkg.sv $(ROOT)/rtl/tile/rdoq_secded_decode.sv \
       $(ROOT)/rtl/tile/rdoq_tile_buffer.sv
ASIC_MEM := $(ROOT)/rtl/mem/sram_1r1w.sv
FPGA_MEM := $(wildcard $(ROOT)/rtl/mem/fpga/*.sv) $(ROOT)/sim/ecp5/DP16KD.v

VERILATOR := verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
             --top-module tile_top -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include" \
             -LDFLAGS "$(MODEL)"

.PHONY: check model clean
check: model
	@mkdir -p $(BUILD); pass=0; fail=0; \
	for view in asic fpga; do \
	  if [ $$view = asic ]; then mem="$(ASIC_MEM)"; else mem="$(FPGA_MEM)"; fi; \
	  if $(VERILATOR) --Mdir $(BUILD)/$$view -o tile_tb tile_top.sv $(RTL) $$mem tile_tb.cpp \
	       > $(BUILD)/$$view.build.log 2>&1; then \
	    $(BUILD)/$$view/tile_tb > $(BUILD)/$$view.log 2>&1; \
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
	sed 's/half_rows\[(row + 1) % 4\]/half_rows[row]/' \
	  $(ROOT)/rtl/tile/rdoq_tile_buffer.sv > $(BUILD)/planted_source/rdoq_tile_buffer.sv; \
	if cmp -s $(ROOT)/rtl/tile/rdoq_tile_buffer.sv $(BUILD)/planted_source/rdoq_tile_buffer.sv; then \
	  echo "  FAIL planted_rotation (the planted line is gone)"; fail=$$((fail+1)); \
	elif $(VERILATOR) --Mdir $(BUILD)/planted -o tile_tb tile_top.sv \
	       $(filter-out %/rdoq_tile_buffer.sv,$(RTL)) $(BUILD)/planted_source/rdoq_tile_buffer.sv \
	       $(ASIC_MEM) tile_tb.cpp > $(BUILD)/planted.build.log 2>&1 && \
	     ! $(BUILD)/planted/tile_tb > $(BUILD)/planted.log 2>&1 && grep -q "FAIL reorder" $(BUILD)/planted.log; then \
	  echo "  pass planted_rotation (caught)"; pass=$$((pass+1)); \
	else \
	  echo "  FAIL planted_rotation (not caught)"; fail=$$((fail+1)); \
	fi; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

model:
	@$(MAKE) -s -C $(ROOT)/model BUILD=$(patsubst %/,%,$(dir $(MODEL))) $(MODEL) > /dev/null

clean:
	rm -rf $(BUILD)
