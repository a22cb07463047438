ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/buffers/tests/gate_pass
PLUGIN := $(ROOT)/build/buffers/yosys/clock_gate_to_enable.so
YOSYS := yosys -m $(PLUGIN)
GATE := $(ROOT)/rtl/common/clock_gate.sv
FPGA_MEM := $(wildcard $(ROOT)/rtl/mem/fpga/*.sv)
DP16KD := $(ROOT)/sim/ecp5/DP16KD.v

REFUSED := drives_logic falling_edge latch gate_loop black_box leaves_module

.PHONY: check plugin clean
check: plugin
	@mkdir -p $(BUILD); pass=0; fail=0; \
	report() { if [ $$2 = $$3 ]; then echo "pass $$1"; pass=$$((pass+1)); \
	           else echo "FAIL $$1 ($$2, expected $$3)"; fail=$$((fail+1)); fi; }; \
	equivalence() { sed -e "s|@SOURCES@|$(GATE) cases/convert.sv|" -e "s|@READ@|$$2|" \
	                    -e "s|@PLANT@|$$3|" equivalence.ys.in > $(BUILD)/$$1.ys; \
	  if timeout 900 $(YOSYS) -s $(BUILD)/$$1.ys > $(BUILD)/$$1.log 2>&1 && \
	     grep -q "SAT proof finished - no model found: SUCCESS" $(BUILD)/$$1.log; \
	  then echo equal; else echo different; fi; }; \
	slang="read_slang --keep-hierarchy $(GATE) cases/convert.sv --top convert"; \
	native="read_verilog -sv $(GATE) cases/convert.sv"; \
	report equivalence_slang $$(equivalence equivalence_slang "$$slang" "") equal; \
	report equivalence_native $$(equivalence equivalence_native "$$native" "") equal; \
	report planted_enable_polarity \
	  $$(equivalence planted_enable_polarity "$$slang" "setparam -set EN_POLARITY 0 convert/t:\$$dffe %R1") different; \
	report ram_simulation $$($(MAKE) -s ram_compare NAME=ram_simulation PLANT= >/dev/null 2>&1 && echo equal || echo different) equal; \
	report planted_read_enable $$($(MAKE) -s ram_compare NAME=planted_read_enable \
	  PLANT="cd ebr_tile\$$ram_gate.ram.ram.g_tile[0].tile; connect -port tile CEB 1'1; cd" >/dev/null 2>&1 \
	  && echo equal || echo different) different; \
	for name in $(REFUSED); do \
	  if $(YOSYS) -p "read_slang --keep-hierarchy --empty-blackboxes $(GATE) cases/$$name.sv --top $$name; \
	       hierarchy -top $$name; proc; clock_gate_to_enable" > $(BUILD)/refuse_$$name.log 2>&1; then \
	    result=accepted; \
	  elif grep -q "clock gate problem" $(BUILD)/refuse_$$name.log; then result=refused; \
	  else result=crashed; fi; \
	  report refuse_$$name $$result refused; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# gold simulation with the latch gate against the converted netlist
ram_compare:
	@mkdir -p $(BUILD)/$(NAME)/gold $(BUILD)/$(NAME)/converted
	iverilog -g2012 -o $(BUILD)/$(NAME)/gold/sim ram_gate_tb.sv cases/ram_gate.sv $(GATE) $(FPGA_MEM) $(DP16KD)
	cd $(BUILD)/$(NAME)/gold && vvp -n sim
	$(YOSYS) -q -p "read_slang --keep-hierarchy --blackboxed-module DP16KD -v $(DP16KD) $(GATE) $(FPGA_MEM) \
	  cases/ram_gate.sv --top ram_gate; hierarchy -top ram_gate; proc; clock_gate_to_enable; $(PLANT); \
	  select -assert-count 1 t:DP16KD; write_verilog -noattr $(BUILD)/$(NAME)/converted/netlist.v"
	iverilog -g2012 -o $(BUILD)/$(NAME)/converted/sim ram_gate_tb.sv $(BUILD)/$(NAME)/converted/netlist.v $(DP16KD)
	cd $(BUILD)/$(NAME)/converted && vvp -n sim
	test $$(wc -l < $(BUILD)/$(NAME)/gold/trace.txt) -eq 3000
	cmp $(BUILD)/$(NAME)/gold/trace.txt $(BUILD)/$(NAME)/converted/trace.txt

plugin:
	@$(MAKE) -s -C $(ROOT)/flow/yosys

clean:
	rm -rf $(BUILD)
