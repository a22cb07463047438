ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/engine
MODEL_BUILD := $(BUILD)/model
MODEL_LIB := $(MODEL_BUILD)/librdoq_model.a
SIM := $(BUILD)/sim/Vrdoq_engine

RTL := $(ROOT)/rtl/common/rdoq_pkg.sv \
       $(ROOT)/rtl/engine/rdoq_engine_pkg.sv \
       $(ROOT)/rtl/mem/sram_1r1w.sv \
       $(ROOT)/rtl/mem/sram_1rw1r.sv \
       $(ROOT)/rtl/engine/rdoq_lane_product.sv \
       $(ROOT)/rtl/engine/rdoq_gated_add.sv \
       $(ROOT)/rtl/engine/rdoq_flip_add.sv \
       $(ROOT)/rtl/engine/rdoq_select_sub.sv \
       $(ROOT)/rtl/engine/rdoq_select_add.sv \
       $(ROOT)/rtl/engine/rdoq_magnitude.sv \
       $(ROOT)/rtl/engine/rdoq_lane.sv \
       $(ROOT)/rtl/engine/rdoq_engine_last_file.sv \
       $(ROOT)/rtl/engine/rdoq_engine_delay.sv \
       $(ROOT)/rtl/engine/rdoq_engine_tables.sv \
       $(ROOT)/rtl/engine/rdoq_engine.sv
HEADERS := $(ROOT)/rtl/engine/rdoq_engine_defaults.svh

# a drain too short for the pipeline, which the engine's assertion must catch
SIM_SHORT := $(BUILD)/sim_short/Vrdoq_engine

# a queue credit that leaves out the two slots after a tu, which the
# overflow assertion must catch while the head is held
SIM_QUEUE := $(BUILD)/sim_queue/Vrdoq_engine

# the fpga views of the products, the lane table rams and the fused adders, on
# models of the multiplier, block ram and carry cells, as engine 1
SIM_FPGA := $(BUILD)/sim_fpga/Vrdoq_engine
RTL_FPGA := $(subst $(ROOT)/rtl/mem/sram_1rw1r.sv,$(ROOT)/rtl/mem/fpga/sram_1rw1r.sv $(ROOT)/sim/ecp5/DP16KD.v, \
              $(subst $(ROOT)/rtl/engine/rdoq_lane_product.sv,$(ROOT)/rtl/engine/fpga/rdoq_lane_product.sv \
              $(ROOT)/sim/ecp5/MULT18X18D.v, \
              $(subst $(ROOT)/rtl/engine/rdoq_gated_add.sv,$(ROOT)/rtl/engine/fpga/rdoq_gated_add.sv \
              $(ROOT)/rtl/engine/fpga/rdoq_carry_chain.sv $(ROOT)/sim/ecp5/CCU2C.v, \
              $(subst $(ROOT)/rtl/engine/rdoq_flip_add.sv,$(ROOT)/rtl/engine/fpga/rdoq_flip_add.sv, \
              $(subst $(ROOT)/rtl/engine/rdoq_select_sub.sv,$(ROOT)/rtl/engine/fpga/rdoq_select_sub.sv, \
              $(subst $(ROOT)/rtl/engine/rdoq_select_add.sv,$(ROOT)/rtl/engine/fpga/rdoq_select_add.sv, \
              $(subst $(ROOT)/rtl/engine/rdoq_magnitude.sv,$(ROOT)/rtl/engine/fpga/rdoq_magnitude.sv,$(RTL))))))))

VERILATOR_FLAGS := --cc --exe --build -j 4 --assert -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
                   --top-module rdoq_engine -I$(ROOT)/rtl/engine \
                   -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include" -O3

SEEDS := 1 2 3 4 5 6
PLANTS := record level trace register lost

.PHONY: all sim sim-fpga sim-short sim-queue check fused defaults lint clean

all: sim

$(MODEL_LIB): $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/rdoq/*.h)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(MODEL_LIB)

sim: $(SIM)

$(SIM): $(RTL) $(HEADERS) tb_engine.cpp $(MODEL_LIB)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/sim $(RTL) tb_engine.cpp \
	    -LDFLAGS "$(MODEL_LIB)" -o Vrdoq_engine > $(BUILD)/verilator.log 2>&1 || \
	    { tail -40 $(BUILD)/verilator.log; exit 1; }

sim-fpga: $(SIM_FPGA)

$(SIM_FPGA): $(RTL_FPGA) $(HEADERS) tb_engine.cpp $(MODEL_LIB)
	verilator $(VERILATOR_FLAGS) -GENGINE_ID=1 --Mdir $(BUILD)/sim_fpga $(RTL_FPGA) tb_engine.cpp \
	    -LDFLAGS "$(MODEL_LIB)" -o Vrdoq_engine > $(BUILD)/verilator_fpga.log 2>&1 || \
	    { tail -40 $(BUILD)/verilator_fpga.log; exit 1; }

sim-short: $(SIM_SHORT)

$(SIM_SHORT): $(RTL) $(HEADERS) tb_engine.cpp $(MODEL_LIB)
	verilator $(VERILATOR_FLAGS) -GDRAIN_CYCLES=4 --Mdir $(BUILD)/sim_short $(RTL) tb_engine.cpp \
	    -LDFLAGS "$(MODEL_LIB)" -o Vrdoq_engine > $(BUILD)/verilator_short.log 2>&1 || \
	    { tail -40 $(BUILD)/verilator_short.log; exit 1; }

sim-queue: $(SIM_QUEUE)

$(SIM_QUEUE): $(RTL) $(HEADERS) tb_engine.cpp $(MODEL_LIB)
	verilator $(VERILATOR_FLAGS) -GQUEUE_SLOTS=26 --Mdir $(BUILD)/sim_queue $(RTL) tb_engine.cpp \
	    -LDFLAGS "$(MODEL_LIB)" -o Vrdoq_engine > $(BUILD)/verilator_queue.log 2>&1 || \
	    { tail -40 $(BUILD)/verilator_queue.log; exit 1; }

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module rdoq_engine -I$(ROOT)/rtl/engine $(RTL)

$(BUILD)/gen_defaults: gen_defaults.cpp $(MODEL_LIB)
	@mkdir -p $(BUILD)
	$(CXX) -std=c++17 -O2 -I$(ROOT)/model/include $< $(MODEL_LIB) -o $@

defaults: $(BUILD)/gen_defaults
	$< > $(ROOT)/rtl/engine/rdoq_engine_defaults.svh

check: $(SIM) $(SIM_FPGA) $(SIM_SHORT) $(SIM_QUEUE) $(BUILD)/gen_defaults fused
	sh check.sh $(SIM) $(SIM_FPGA) $(SIM_SHORT) $(SIM_QUEUE) $(BUILD)/gen_defaults $(ROOT)/rtl/engine/rdoq_engine_defaults.svh \
	    "$(SEEDS)" "$(PLANTS)" $(BUILD)/check

# the fused adders' fpga views proved equal to their asic views, and a view
# with one wrong lut bit that the proof must reject
fused:
	@mkdir -p $(BUILD)/fused_planted
	TMPDIR=/tmp yosys -q -l $(BUILD)/fused.log -c fused_adds.tcl -- $(ROOT) $(ROOT)/rtl/engine/fpga > /dev/null
	@grep -c ": equivalent" $(BUILD)/fused.log | grep -qx 7 || { echo "fused adder proof incomplete"; exit 1; }
	cp $(ROOT)/rtl/engine/fpga/rdoq_gated_add.sv $(ROOT)/rtl/engine/fpga/rdoq_flip_add.sv \
	    $(ROOT)/rtl/engine/fpga/rdoq_select_sub.sv $(ROOT)/rtl/engine/fpga/rdoq_select_add.sv \
	    $(ROOT)/rtl/engine/fpga/rdoq_magnitude.sv $(ROOT)/rtl/engine/fpga/rdoq_carry_chain.sv $(BUILD)/fused_planted/
	sed -i "s/16'h6AAA/16'h6AAE/" $(BUILD)/fused_planted/rdoq_gated_add.sv
	@if TMPDIR=/tmp yosys -q -l $(BUILD)/fused_planted.log -c fused_adds.tcl -- $(ROOT) $(BUILD)/fused_planted \
	    > /dev/null 2>&1; then echo "planted fused adder fault not caught"; exit 1; fi
	@grep -q "SAT proof finished - model found: FAIL" $(BUILD)/fused_planted.log || \
	    { echo "planted fused adder run ended without a failed proof"; exit 1; }
	@echo "fused adders: 7 proofs pass, the planted fault fails"

clean:
	rm -rf $(BUILD)/sim $(BUILD)/sim_fpga $(BUILD)/sim_short $(BUILD)/sim_queue $(BUILD)/check $(BUILD)/gen_defaults
