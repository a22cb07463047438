ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/buffers/tests/gate_pass
PLUGIN := $(ROOT)/build/buffers/yosys/clock_gate_to_enable.so
YOSYS := yosys -m $(PLUGIN)
CASES_DIR := $(ROOT)/tests/cases/gate_pass
GATE := $(ROOT)/rtl/common/clock_gate.sv
FPGA_MEM := $(wildcard $(ROOT)/rtl/mem/fpga/*.sv)
ASIC_MEM := $(ROOT)/rtl/mem/sram_1r1w.sv
DP16KD := $(ROOT)/sim/ecp5/DP16KD.v
CHECK := python3 $(ROOT)/flow/yosys/check_stat.py

REFUSED := drives_logic falling_edge latch gate_loop black_box leaves_module

.PHONY: check plugin clean
check: plugin
	@mkdir -p $(BUILD); pass=0; fail=0; \
	report() { if [ $$2 = $$3 ]; then echo "pass $$1"; pass=$$((pass+1)); \
	           else echo "FAIL $$1 ($$2, expected $$3)"; fail=$$((fail+1)); fi; }; \
	equivalence() { sed -e "s|@SOURCES@|$(GATE) $(CASES_DIR)/convert.sv|" -e "s|@READ@|$$2|" \
	                    -e "s|@PLANT@|$$3|" equivalence.ys.in > $(BUILD)/$$1.ys; \
	  if timeout 900 $(YOSYS) -s $(BUILD)/$$1.ys > $(BUILD)/$$1.log 2>&1 && \
	     grep -q "SAT proof finished - no model found: SUCCESS" $(BUILD)/$$1.log; \
	  then echo equal; else echo different; fi; }; \
	slang="read_slang --keep-hierarchy $(GATE) $(CASES_DIR)/convert.sv --top convert"; \
	native="read_verilog -sv $(GATE) $(CASES_DIR)/convert.sv"; \
	report equivalence_slang $$(equivalence equivalence_slang "$$slang" "") equal; \
	report equivalence_native $$(equivalence equivalence_native "$$native" "") equal; \
	report planted_enable_polarity \
	  $$(equivalence planted_enable_polarity "$$slang" "setparam -set EN_POLARITY 0 convert/t:\$$dffe %R1") different; \
	report ram_simulation $$($(MAKE) -s ram_compare NAME=ram_simulation PLANT= >/dev/null 2>&1 && echo equal || echo different) equal; \
	report planted_read_enable $$($(MAKE) -s ram_compare NAME=planted_read_enable \
	  PLANT="cd ebr_tile\$$ram_gate.ram.ram.g_tile[0].tile; connect -port tile CEB 1'1; cd" >/dev/null 2>&1 \
	  && echo equal || echo different) different; \
	for name in $(REFUSED); do \
	  if $(YOSYS) -p "read_slang --keep-hierarchy --empty-blackboxes $(GATE) $(CASES_DIR)/$$name.sv --top $$name; \
	       hierarchy -top $$name; proc; clock_gate_to_enable" > $(BUILD)/refuse_$$name.log 2>&1; then \
	    result=accepted; \
	  elif grep -q "clock gate problem" $(BUILD)/refuse_$$name.log; then result=refused; \
	  else result=crashed; fi; \
	  report refuse_$$name $$result refused; \
	done; \
	report check_good $$($(MAKE) -s unit_check NAME=check_good MEM="$(FPGA_MEM)" EBR=1 >/dev/null 2>&1 \
	  && echo accepted || echo refused) accepted; \
	report check_ebr_count $$($(MAKE) -s unit_check NAME=check_ebr_count MEM="$(FPGA_MEM)" EBR=2 >/dev/null 2>&1 \
	  && echo accepted || echo refused) refused; \
	report check_asic_memory $$($(MAKE) -s unit_check NAME=check_asic_memory MEM="$(ASIC_MEM)" EBR=1 >/dev/null 2>&1 \
	  && echo accepted || echo refused) refused; \
	good=$(BUILD)/check_good/ram_gate; \
	for fixture in logic_ram:$$good.pre.json:$(CASES_DIR)/stat_logic_ram.json \
	               gate_left:$(CASES_DIR)/stat_gate_left.json:$$good.post.json \
	               truncated:$$good.pre.json:$(CASES_DIR)/stat_truncated.json \
	               missing:$$good.pre.json:$(BUILD)/no_such_file.json; do \
	  set -- $$(echo $$fixture | tr ':' ' '); \
	  if $(CHECK) --unit $$1 --pre $$2 --post $$3 > $(BUILD)/check_$$1.log 2>&1; \
	  then result=accepted; else result=refused; fi; \
	  report check_$$1 $$result refused; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# build check on one small unit
unit_check:
	@rm -rf $(BUILD)/$(NAME)
	cd $(ROOT) && UNIT_TOP=ram_gate UNIT_OUT=$(BUILD)/$(NAME) \
	  UNIT_SOURCES="$(GATE) $(MEM) $(CASES_DIR)/ram_gate.sv" \
	  yosys -q -c flow/yosys/unit_stat.tcl > $(BUILD)/$(NAME).log 2>&1
	$(CHECK) --unit $(NAME) --pre $(BUILD)/$(NAME)/ram_gate.pre.json \
	  --post $(BUILD)/$(NAME)/ram_gate.post.json --ebr $(EBR)

# gold simulation with the latch gate against the converted netlist
ram_compare:
	@mkdir -p $(BUILD)/$(NAME)/gold $(BUILD)/$(NAME)/converted
	iverilog -g2012 -o $(BUILD)/$(NAME)/gold/sim ram_gate_tb.sv $(CASES_DIR)/ram_gate.sv $(GATE) $(FPGA_MEM) $(DP16KD)
	cd $(BUILD)/$(NAME)/gold && vvp -n sim
	$(YOSYS) -q -p "read_slang --keep-hierarchy --blackboxed-module DP16KD -v $(DP16KD) $(GATE) $(FPGA_MEM) \
	  $(CASES_DIR)/ram_gate.sv --top ram_gate; hierarchy -top ram_gate; proc; clock_gate_to_enable; $(PLANT); \
	  select -assert-count 1 t:DP16KD; write_verilog -noattr $(BUILD)/$(NAME)/converted/netlist.v"
	iverilog -g2012 -o $(BUILD)/$(NAME)/converted/sim ram_gate_tb.sv $(BUILD)/$(NAME)/converted/netlist.v $(DP16KD)
	cd $(BUILD)/$(NAME)/converted && vvp -n sim
	test $$(wc -l < $(BUILD)/$(NAME)/gold/trace.txt) -eq 3000
	cmp $(BUILD)/$(NAME)/gold/trace.txt $(BUILD)/$(NAME)/converted/trace.txt

plugin:
	@$(MAKE) -s -C $(ROOT)/flow/yosys

clean:
	rm -rf $(BUILD)
