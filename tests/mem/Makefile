ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/mem
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style

ASIC_SOURCES := $(ROOT)/rtl/mem/sram_1r1w.sv $(ROOT)/rtl/mem/sram_1r1w_2clk.sv \
                $(ROOT)/rtl/mem/sram_1r1w_2clk_mixed.sv
FPGA_SOURCES := $(wildcard $(ROOT)/rtl/mem/fpga/*.sv) $(ROOT)/sim/ecp5/DP16KD.v
ICARUS := iverilog -g2012 -s sram_1rw1r_tb
TOPS := sram_1r1w sram_1r1w_2clk sram_1r1w_2clk_mixed sram_1r1w_2clk_mixed

# Each case is name:view:depth:width:kind:outreg. The asic and fpga views are
# simulated as written. The yosys view is the asic view after synth_ecp5 up to
# LUT mapping, run on the DP16KD model, which checks the model against the
# tile configurations that Yosys itself chooses. The pdpw view runs the
# PDPW16KD model alone. With outreg set the output register is on and the
# testbench drives oce at random. The planted views hold a fault and must
# fail: a read address fault, an output register that ignores oce in the asic
# view, and OCEB tied high in the fpga view.
#
# The rw views (kind 5) run sram_1rw1r_tb on sram_1rw1r, whose fpga view is one
# 1,024 x 18 tile, so only shapes up to 1,024 deep and 18 wide are legal. The
# 4state views run under Icarus, where the asic view must return x wherever
# the value is undefined. The planted rw views hold port b's address bit 0 at
# zero in the fpga view, and return old data on a port b read of the address
# being written in the asic view.
CASES := asic_1024x72_1clk:asic:1024:72:0:0 fpga_1024x72_1clk:fpga:1024:72:0:0 \
         asic_512x36_1clk:asic:512:36:0:0 fpga_512x36_1clk:fpga:512:36:0:0 \
         fpga_256x36_1clk:fpga:256:36:0:0 fpga_256x64_1clk:fpga:256:64:0:0 \
         fpga_4096x10_1clk:fpga:4096:10:0:0 fpga_16384x3_1clk:fpga:16384:3:0:0 \
         asic_2048x72_2clk:asic:2048:72:1:0 fpga_2048x72_2clk:fpga:2048:72:1:0 \
         asic_2048x72_up:asic:2048:72:2:0 fpga_2048x72_up:fpga:2048:72:2:0 \
         asic_2048x72_down:asic:2048:72:3:0 fpga_2048x72_down:fpga:2048:72:3:0 \
         asic_512x64_1clk_outreg:asic:512:64:0:1 fpga_512x64_1clk_outreg:fpga:512:64:0:1 \
         asic_1024x72_1clk_outreg:asic:1024:72:0:1 fpga_1024x72_1clk_outreg:fpga:1024:72:0:1 \
         asic_1024x72_2clk_outreg:asic:1024:72:1:1 fpga_1024x72_2clk_outreg:fpga:1024:72:1:1 \
         asic_1024x65_2clk_outreg:asic:1024:65:1:1 fpga_1024x65_2clk_outreg:fpga:1024:65:1:1 \
         asic_512x32_2clk_outreg:asic:512:32:1:1 fpga_512x32_2clk_outreg:fpga:512:32:1:1 \
         fpga_4096x10_2clk_outreg:fpga:4096:10:1:1 \
         yosys_512x36_1clk:yosys:512:36:0:0 yosys_1024x72_1clk:yosys:1024:72:0:0 \
         yosys_2048x72_up:yosys:2048:72:2:0 yosys_2048x72_down:yosys:2048:72:3:0 \
         yosys_512x64_1clk_outreg:yosys:512:64:0:1 yosys_1024x72_2clk_outreg:yosys:1024:72:1:1 \
         model_pdpw16kd_512x36:pdpw:512:36:4:0 \
         planted_256x36_1clk:planted:256:36:0:0 \
         planted_asic_oce_1024x72_2clk:planted_asic_oce:1024:72:1:1 \
         planted_fpga_oce_512x64_1clk:planted_fpga_oce:512:64:0:1 \
         asic_64x18_1rw1r:rw_asic:64:18:5:0 fpga_64x18_1rw1r:rw_fpga:64:18:5:0 \
         asic_1024x18_1rw1r:rw_asic:1024:18:5:0 fpga_1024x18_1rw1r:rw_fpga:1024:18:5:0 \
         asic_600x11_1rw1r:rw_asic:600:11:5:0 fpga_600x11_1rw1r:rw_fpga:600:11:5:0 \
         asic_64x18_1rw1r_4state:rw_asic_4state:64:18:5:0 \
         fpga_1024x18_1rw1r_4state:rw_fpga_4state:1024:18:5:0 \
         planted_fpga_port_b_64x18_1rw1r:planted_rw_port_b:64:18:5:0 \
         planted_asic_hazard_64x18_1rw1r:planted_rw_hazard:64:18:5:0

.PHONY: check clean
check:
	@mkdir -p $(BUILD); pass=0; fail=0; \
	for c in $(CASES); do \
	  set -- $$(echo $$c | tr ':' ' '); \
	  name=$$1; view=$$2; depth=$$3; width=$$4; kind=$$5; outreg=$$6; defines=""; ok=1; \
	  params="-GDEPTH=$$depth -GWIDTH=$$width -GKIND=$$kind -GOUTREG=$$outreg"; \
	  case $$view in \
	    asic) src="$(ASIC_SOURCES)";; \
	    fpga) src="$(FPGA_SOURCES)";; \
	    pdpw) src="pdpw_ram.sv $(ROOT)/sim/ecp5/PDPW16KD.v";; \
	    planted) src="$(ROOT)/tests/cases/mem/planted_sram_1r1w.sv";; \
	    planted_asic_oce) mkdir -p $(BUILD)/$$name; src="$(BUILD)/$$name/sram_1r1w_2clk.sv"; \
	      sed 's/if (oce)/if (1'"'"'b1)/' $(ROOT)/rtl/mem/sram_1r1w_2clk.sv > $$src; \
	      ! cmp -s $$src $(ROOT)/rtl/mem/sram_1r1w_2clk.sv || ok=0;; \
	    planted_fpga_oce) mkdir -p $(BUILD)/$$name; src="$(BUILD)/$$name/ebr_tile.sv $(ROOT)/rtl/mem/fpga/sram_1r1w.sv \
	        $(ROOT)/rtl/mem/fpga/sram_1r1w_2clk.sv $(ROOT)/sim/ecp5/DP16KD.v"; \
	      sed 's/\.OCEB(OUTPUT_REGISTER ? oce : 1'"'"'b1)/.OCEB(1'"'"'b1)/' $(ROOT)/rtl/mem/fpga/ebr_tile.sv > $(BUILD)/$$name/ebr_tile.sv; \
	      ! cmp -s $(BUILD)/$$name/ebr_tile.sv $(ROOT)/rtl/mem/fpga/ebr_tile.sv || ok=0;; \
	    yosys) top=$$(echo $(TOPS) | cut -d' ' -f$$((kind+1))); \
	      words="-G WRITE_WORDS=$$([ $$kind = 3 ] && echo 2 || echo 1) -G READ_WORDS=$$([ $$kind = 2 ] && echo 2 || echo 1)"; \
	      [ $$kind -lt 2 ] && words=""; [ $$outreg = 1 ] && words="-G OUTPUT_REGISTER=1"; \
	      yosys -q -p "read_slang --top $$top -G DEPTH=$$depth -G WIDTH=$$width $$words $(ASIC_SOURCES); \
	        synth_ecp5 -top $$top -run :map_ffs; select -assert-min 1 t:DP16KD; \
	        write_verilog -noattr $(BUILD)/$$name.v" > $(BUILD)/$$name.yosys.log 2>&1 || ok=0; \
	      src="$(BUILD)/$$name.v $(ROOT)/sim/ecp5/DP16KD.v"; defines="-DNETLIST";; \
	    rw_asic) src="sram_1rw1r_tb.sv $(ROOT)/rtl/mem/sram_1rw1r.sv";; \
	    rw_fpga) src="sram_1rw1r_tb.sv $(ROOT)/rtl/mem/fpga/sram_1rw1r.sv $(ROOT)/sim/ecp5/DP16KD.v";; \
	    rw_asic_4state) defines="-GX_ON_HAZARD=1"; src="sram_1rw1r_tb.sv $(ROOT)/rtl/mem/sram_1rw1r.sv";; \
	    rw_fpga_4state) src="sram_1rw1r_tb.sv $(ROOT)/rtl/mem/fpga/sram_1rw1r.sv $(ROOT)/sim/ecp5/DP16KD.v";; \
	    planted_rw_port_b) mkdir -p $(BUILD)/$$name; src="sram_1rw1r_tb.sv $(BUILD)/$$name/sram_1rw1r.sv $(ROOT)/sim/ecp5/DP16KD.v"; \
	      sed 's/assign address_b = 14'"'"'(addr_b) << 4;/assign address_b = 14'"'"'(addr_b) >> 1 << 5;/' \
	        $(ROOT)/rtl/mem/fpga/sram_1rw1r.sv > $(BUILD)/$$name/sram_1rw1r.sv; \
	      ! cmp -s $(BUILD)/$$name/sram_1rw1r.sv $(ROOT)/rtl/mem/fpga/sram_1rw1r.sv || ok=0;; \
	    planted_rw_hazard) mkdir -p $(BUILD)/$$name; defines="-GX_ON_HAZARD=1"; \
	      src="sram_1rw1r_tb.sv $(BUILD)/$$name/sram_1rw1r.sv"; \
	      sed 's/rdata_b <= '"'"'x;/rdata_b <= mem[addr_b];/' $(ROOT)/rtl/mem/sram_1rw1r.sv > $(BUILD)/$$name/sram_1rw1r.sv; \
	      ! cmp -s $(BUILD)/$$name/sram_1rw1r.sv $(ROOT)/rtl/mem/sram_1rw1r.sv || ok=0;; \
	  esac; \
	  case $$view in \
	    rw_*4state|planted_rw_hazard) mkdir -p $(BUILD)/$$name; \
	      build="$(ICARUS) $$(echo -GDEPTH=$$depth -GWIDTH=$$width $$defines | sed 's/-G/-Psram_1rw1r_tb./g') \
	        -o $(BUILD)/$$name/sim $$src";; \
	    rw_*|planted_rw_*) build="$(VERILATOR) --top-module sram_1rw1r_tb -GDEPTH=$$depth -GWIDTH=$$width \
	        --Mdir $(BUILD)/$$name -o sim $$src";; \
	    *) build="$(VERILATOR) --top-module mem_tb $$defines $$params --Mdir $(BUILD)/$$name -o sim mem_tb.sv $$src";; \
	  esac; \
	  if [ $$ok = 1 ] && $$build > $(BUILD)/$$name.build.log 2>&1 && \
	     $(BUILD)/$$name/sim > $(BUILD)/$$name.log 2>&1; then result=pass; else result=fail; fi; \
	  expected=pass; case $$view in planted*) expected=fail;; esac; \
	  if [ $$ok = 0 ] && [ $$view != yosys ]; then \
	    echo "FAIL $$name (planted fault no longer matches)"; fail=$$((fail+1)); \
	  elif [ $$result = $$expected ]; then \
	    echo "pass $$name ($$result as expected)"; pass=$$((pass+1)); \
	  else \
	    echo "FAIL $$name ($$result, see $(BUILD)/$$name.log)"; fail=$$((fail+1)); \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

clean:
	rm -rf $(BUILD)
