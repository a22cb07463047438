#include "kernel/yosys.h"
#include "kernel/sigtools.h"
#include "kernel/ff.h"
#include "kernel/ffinit.h"
#include "kernel/mem.h"
#include "kernel/newcelltypes.h"

USING_YOSYS_NAMESPACE
PRIVATE_NAMESPACE_BEGIN

struct Sink {
	Cell *cell;
	IdString port;
	int offset;
};

struct GateConverter {
	Design *design;
	IdString gate_type;
	std::vector<std::string> problems;
	pool<std::pair<IdString, std::pair<IdString, int>>> checked_ports;
	int clone_count = 0;

	GateConverter(Design *design, IdString gate_type) : design(design), gate_type(gate_type) {}

	// read_slang --keep-hierarchy names each instance's module clock_gate$<path>
	bool is_gate_type(IdString type)
	{
		return type == gate_type || type.begins_with((gate_type.str() + "$").c_str());
	}

	bool is_gate(Cell *cell)
	{
		return is_gate_type(cell->type);
	}

	bool is_memory(Cell *cell)
	{
		return cell->type.in(ID($mem), ID($mem_v2), ID($memrd), ID($memrd_v2), ID($memwr), ID($memwr_v2));
	}

	bool is_hard_ram(Cell *cell)
	{
		return cell->type.in(ID(DP16KD), ID(PDPW16KD));
	}

	Module *submodule(Cell *cell)
	{
		Module *child = design->module(cell->type);
		if (child == nullptr || child->get_blackbox_attribute())
			return nullptr;
		return child;
	}

	std::string describe(Module *module, Cell *cell, IdString port)
	{
		return stringf("%s.%s (%s) port %s", log_id(module), log_id(cell), log_id(cell->type), log_id(port));
	}

	// every cell pin and module output that the bit reaches
	std::vector<Sink> sinks_of(Module *module, SigMap &sigmap, SigBit bit, std::vector<std::string> *outputs = nullptr)
	{
		std::vector<Sink> sinks;
		for (auto cell : module->cells())
			for (auto &conn : cell->connections()) {
				if (cell->output(conn.first) && !cell->input(conn.first) && cell->known())
					continue;
				SigSpec sig = sigmap(conn.second);
				for (int i = 0; i < GetSize(sig); i++)
					if (sig[i] == bit) {
						if (is_gate(cell) && conn.first == ID(clk_out))
							continue;
						sinks.push_back({cell, conn.first, i});
					}
			}
		if (outputs != nullptr)
			for (auto wire : module->wires())
				if (wire->port_output)
					for (auto &wire_bit : sigmap(SigSpec(wire)))
						if (wire_bit == bit) {
							outputs->push_back(stringf("%s output port %s", log_id(module), log_id(wire)));
							break;
						}
		return sinks;
	}

	bool ram_clock(Cell *cell, IdString port, IdString &reset, IdString &mux, std::string &mux_default)
	{
		static const dict<IdString, std::pair<IdString, IdString>> pins = {
			{ID(CLKA), {ID(RSTA), ID(CLKAMUX)}}, {ID(CLKB), {ID(RSTB), ID(CLKBMUX)}},
			{ID(CLKW), {ID(RST), ID(CLKWMUX)}}, {ID(CLKR), {ID(RST), ID(CLKRMUX)}},
		};
		if (!pins.count(port))
			return false;
		if (cell->type == ID(DP16KD) && !port.in(ID(CLKA), ID(CLKB)))
			return false;
		if (cell->type == ID(PDPW16KD) && !port.in(ID(CLKW), ID(CLKR)))
			return false;
		reset = pins.at(port).first;
		mux = pins.at(port).second;
		mux_default = port.str().substr(1);
		return true;
	}

	// check phase: nothing in the design is changed
	void check_clock(Module *module, SigBit bit, const std::string &source)
	{
		SigMap sigmap(module);
		bit = sigmap(bit);
		std::vector<std::string> outputs;
		std::vector<Sink> sinks = sinks_of(module, sigmap, bit, &outputs);
		for (auto &output : outputs)
			problems.push_back(stringf("%s leaves the module through %s", source.c_str(), output.c_str()));

		FfInitVals initvals;
		initvals.set(&sigmap, module);
		for (auto &sink : sinks) {
			Cell *cell = sink.cell;
			std::string where = describe(module, cell, sink.port);
			if (is_gate(cell)) {
				if (sink.port != ID(clk_in))
					problems.push_back(stringf("%s drives %s, which is not a clock input", source.c_str(), where.c_str()));
				continue;
			}
			if (StaticCellTypes::categories.is_ff(cell->type)) {
				FfData ff(&initvals, cell);
				if (!ff.has_clk)
					problems.push_back(stringf("%s drives the latch %s", source.c_str(), where.c_str()));
				else if (sigmap(ff.sig_clk) != SigSpec(bit) || !sink.port.in(ID(CLK), ID(C)))
					problems.push_back(stringf("%s is used as data or control on %s", source.c_str(), where.c_str()));
				else if (!ff.pol_clk)
					problems.push_back(stringf("%s clocks the falling-edge flop %s", source.c_str(), where.c_str()));
				continue;
			}
			if (is_memory(cell)) {
				if (!sink.port.in(ID(CLK), ID(WR_CLK), ID(RD_CLK)))
					problems.push_back(stringf("%s is used as data on the memory %s", source.c_str(), where.c_str()));
				continue;
			}
			if (is_hard_ram(cell)) {
				IdString reset, mux;
				std::string mux_default;
				if (!ram_clock(cell, sink.port, reset, mux, mux_default))
					problems.push_back(stringf("%s is used as data on %s", source.c_str(), where.c_str()));
				else if (cell->getParam(mux).decode_string() == "INV")
					problems.push_back(stringf("%s clocks the inverted pin %s", source.c_str(), where.c_str()));
				else if (cell->hasPort(reset) && sigmap(cell->getPort(reset)) != SigSpec(State::S0))
					problems.push_back(stringf("%s clocks %s, whose output reset is in use", source.c_str(), where.c_str()));
				continue;
			}
			Module *child = submodule(cell);
			if (child != nullptr) {
				Wire *port = child->wire(sink.port);
				if (port == nullptr || !port->port_input || port->port_output) {
					problems.push_back(stringf("%s drives %s, which is not an input", source.c_str(), where.c_str()));
					continue;
				}
				auto key = std::make_pair(child->name, std::make_pair(sink.port, sink.offset));
				if (checked_ports.count(key))
					continue;
				checked_ports.insert(key);
				check_clock(child, SigBit(port, sink.offset), stringf("%s through %s", source.c_str(), where.c_str()));
				continue;
			}
			if (design->module(cell->type) != nullptr)
				problems.push_back(stringf("%s enters the black box %s", source.c_str(), where.c_str()));
			else
				problems.push_back(stringf("%s drives logic at %s", source.c_str(), where.c_str()));
		}

		for (auto &mem : Mem::get_all_memories(module)) {
			for (auto &port : mem.wr_ports)
				if (port.clk_enable && sigmap(port.clk) == SigSpec(bit) && !port.clk_polarity)
					problems.push_back(stringf("%s clocks a write port of %s.%s on its falling edge", source.c_str(), log_id(module), log_id(mem.memid)));
			for (auto &port : mem.rd_ports)
				if (port.clk_enable && sigmap(port.clk) == SigSpec(bit) && !port.clk_polarity)
					problems.push_back(stringf("%s clocks a read port of %s.%s on its falling edge", source.c_str(), log_id(module), log_id(mem.memid)));
		}
	}

	void check_gate(Module *module, Cell *gate)
	{
		std::string source = stringf("clock gate %s.%s", log_id(module), log_id(gate));
		for (auto port : {ID(clk_in), ID(enable), ID(test_enable), ID(clk_out)})
			if (!gate->hasPort(port) || GetSize(gate->getPort(port)) != 1) {
				problems.push_back(stringf("%s has no single-bit port %s", source.c_str(), log_id(port)));
				return;
			}

		// a chain of gates must end at a clock that no gate drives
		SigMap sigmap(module);
		dict<SigBit, Cell *> gate_of_output;
		for (auto cell : module->cells())
			if (is_gate(cell) && cell->hasPort(ID(clk_out)))
				gate_of_output[sigmap(cell->getPort(ID(clk_out)))[0]] = cell;
		pool<Cell *> seen;
		for (Cell *step = gate; step != nullptr;) {
			if (seen.count(step)) {
				problems.push_back(stringf("%s is part of a loop of clock gates", source.c_str()));
				return;
			}
			seen.insert(step);
			SigBit input = sigmap(step->getPort(ID(clk_in)))[0];
			step = gate_of_output.count(input) ? gate_of_output.at(input) : nullptr;
		}

		checked_ports.clear();
		check_clock(module, gate->getPort(ID(clk_out))[0], source);
	}

	// conversion phase
	Wire *push_into(Module *module, Cell *cell, IdString port_name, int offset)
	{
		Module *child = design->module(cell->type);
		int instances = 0;
		for (auto other_module : design->modules())
			for (auto other : other_module->cells())
				if (other->type == child->name)
					instances++;
		if (instances > 1 || child->get_bool_attribute(ID::top)) {
			IdString name;
			do
				name = RTLIL::escape_id(stringf("%s__gated%d", child->name.c_str() + 1, ++clone_count));
			while (design->module(name) != nullptr);
			Module *copy = child->clone();
			copy->name = name;
			copy->attributes.erase(ID::top);
			design->add(copy);
			child = copy;
			cell->type = name;
		}

		// the old port becomes the gated net and a new port takes its place
		Wire *gated = child->wire(port_name);
		child->rename(gated, NEW_ID);
		Wire *ungated = child->addWire(port_name, gated->width);
		ungated->port_input = true;
		gated->port_input = false;
		for (int i = 0; i < gated->width; i++)
			if (i != offset)
				child->connect(SigBit(gated, i), SigBit(ungated, i));

		IdString enable_name = RTLIL::escape_id(stringf("%s__clock_enable%d", port_name.c_str() + 1, offset));
		while (child->wire(enable_name) != nullptr)
			enable_name = RTLIL::escape_id(stringf("%s_", enable_name.c_str() + 1));
		Wire *enable = child->addWire(enable_name);
		enable->port_input = true;
		child->fixup_ports();

		Cell *gate = child->addCell(NEW_ID, gate_type);
		gate->setPort(ID(clk_in), SigBit(ungated, offset));
		gate->setPort(ID(enable), enable);
		gate->setPort(ID(test_enable), State::S0);
		gate->setPort(ID(clk_out), SigBit(gated, offset));
		log("  pushed into %s port %s[%d] of %s\n", log_id(cell), log_id(port_name), offset, log_id(child));
		return enable;
	}

	void convert_gate(Module *module, Cell *gate)
	{
		SigMap sigmap(module);
		SigBit clk_in = sigmap(gate->getPort(ID(clk_in)))[0];
		SigBit clk_out = sigmap(gate->getPort(ID(clk_out)))[0];
		SigSpec test_enable = sigmap(gate->getPort(ID(test_enable)));
		SigSpec enable = gate->getPort(ID(enable));
		if (test_enable != SigSpec(State::S0))
			enable = module->Or(NEW_ID, enable, test_enable);
		log("Converting clock gate %s.%s on %s.\n", log_id(module), log_id(gate), log_signal(clk_in));

		std::vector<Sink> sinks = sinks_of(module, sigmap, clk_out);
		FfInitVals initvals;
		initvals.set(&sigmap, module);
		int flops = 0, rams = 0, chained = 0, pushed = 0;

		for (auto &sink : sinks) {
			Cell *cell = sink.cell;
			if (is_gate(cell)) {
				SigSpec own = cell->getPort(ID(enable));
				SigSpec own_test = sigmap(cell->getPort(ID(test_enable)));
				if (own_test != SigSpec(State::S0))
					own = module->Or(NEW_ID, own, own_test);
				cell->setPort(ID(clk_in), clk_in);
				cell->setPort(ID(enable), module->And(NEW_ID, own, enable));
				cell->setPort(ID(test_enable), State::S0);
				chained++;
			} else if (StaticCellTypes::categories.is_ff(cell->type)) {
				FfData ff(&initvals, cell);
				SigSpec active_ce = State::S1;
				if (ff.has_ce)
					active_ce = ff.pol_ce ? ff.sig_ce : module->Not(NEW_ID, ff.sig_ce);
				SigSpec new_ce;
				if (ff.has_srst && !(ff.has_ce && ff.ce_over_srst)) {
					// the sync reset used to act on every gated edge, so it
					// must now be held back by the gate as well
					SigSpec active_srst = ff.pol_srst ? ff.sig_srst : module->Not(NEW_ID, ff.sig_srst);
					SigSpec load = ff.has_ce ? module->Or(NEW_ID, active_ce, active_srst) : SigSpec(State::S1);
					new_ce = ff.has_ce ? module->And(NEW_ID, load, enable) : enable;
					ff.ce_over_srst = true;
				} else {
					new_ce = ff.has_ce ? module->And(NEW_ID, active_ce, enable) : enable;
				}
				ff.has_ce = true;
				ff.sig_ce = new_ce;
				ff.pol_ce = true;
				ff.sig_clk = clk_in;
				ff.emit();
				flops++;
			} else if (is_hard_ram(cell)) {
				static const dict<IdString, std::vector<IdString>> enables = {
					{ID(CLKA), {ID(CEA), ID(OCEA)}}, {ID(CLKB), {ID(CEB), ID(OCEB)}},
					{ID(CLKW), {ID(CEW)}}, {ID(CLKR), {ID(CER), ID(OCER)}},
				};
				for (auto pin : enables.at(sink.port))
					cell->setPort(pin, module->And(NEW_ID, cell->getPort(pin), enable));
				cell->setPort(sink.port, clk_in);
				rams++;
			} else if (submodule(cell) != nullptr) {
				Wire *child_enable = push_into(module, cell, sink.port, sink.offset);
				SigSpec connection = cell->getPort(sink.port);
				connection[sink.offset] = clk_in;
				cell->setPort(sink.port, connection);
				cell->setPort(child_enable->name, enable);
				pushed++;
			} else if (!is_memory(cell)) {
				log_error("Clock gate %s.%s reaches %s, which the check should have refused.\n",
					  log_id(module), log_id(gate), describe(module, cell, sink.port).c_str());
			}
		}

		for (auto &mem : Mem::get_all_memories(module)) {
			bool changed = false;
			for (auto &port : mem.wr_ports)
				if (port.clk_enable && sigmap(port.clk) == SigSpec(clk_out)) {
					port.clk = clk_in;
					port.en = module->And(NEW_ID, port.en, enable.repeat(GetSize(port.en)));
					changed = true;
				}
			for (auto &port : mem.rd_ports)
				if (port.clk_enable && sigmap(port.clk) == SigSpec(clk_out)) {
					port.clk = clk_in;
					if (port.srst != SigSpec(State::S0) && !port.ce_over_srst) {
						port.en = module->And(NEW_ID, module->Or(NEW_ID, port.en, port.srst), enable);
						port.ce_over_srst = true;
					} else {
						port.en = module->And(NEW_ID, port.en, enable);
					}
					changed = true;
				}
			if (changed) {
				mem.emit();
				rams++;
			}
		}

		log("  %d flops, %d memories, %d chained gates, %d submodule clocks\n", flops, rams, chained, pushed);
		module->remove(gate);
	}

	std::pair<Module *, Cell *> find_gate()
	{
		for (auto module : design->modules())
			if (!is_gate_type(module->name))
				for (auto cell : module->cells())
					if (is_gate(cell))
						return {module, cell};
		return {nullptr, nullptr};
	}

	void run()
	{
		for (auto module : design->modules())
			if (module->has_processes() && !is_gate_type(module->name))
				log_error("Module %s still has processes, run proc before this pass.\n", log_id(module));

		int gates = 0;
		for (auto module : design->modules())
			for (auto cell : module->cells())
				if (is_gate(cell) && !is_gate_type(module->name)) {
					check_gate(module, cell);
					gates++;
				}
		if (!problems.empty()) {
			for (auto &problem : problems)
				log_warning("%s\n", problem.c_str());
			log_error("%d clock gate problem(s) found, the design is left unchanged: %s\n",
				  GetSize(problems), problems.front().c_str());
		}

		int converted = 0;
		for (auto found = find_gate(); found.first != nullptr; found = find_gate()) {
			convert_gate(found.first, found.second);
			converted++;
		}

		std::vector<Module *> gate_modules;
		for (auto module : design->modules())
			if (is_gate_type(module->name))
				gate_modules.push_back(module);
		for (auto module : gate_modules) {
			log("Removed the module %s.\n", log_id(module));
			design->remove(module);
		}
		log("Converted %d clock gate(s) in %d step(s).\n", gates, converted);
	}
};

struct ClockGateToEnablePass : public Pass {
	ClockGateToEnablePass() : Pass("clock_gate_to_enable", "turn clock gate cells into clock enables") {}

	void help() override
	{
		log("\n");
		log("    clock_gate_to_enable [options]\n");
		log("\n");
		log("Every flop and memory port clocked by the clk_out of a clock gate cell is\n");
		log("clocked by the gate's clk_in instead, with its enable ANDed with\n");
		log("(enable | test_enable). A gate that clocks another gate is merged into it,\n");
		log("and a gated clock that enters a submodule is followed into it, copying\n");
		log("the submodule when it has other instances. DP16KD and PDPW16KD tiles get\n");
		log("the gate on their clock enables.\n");
		log("\n");
		log("Anything else on a gated clock stops the pass with an error before the\n");
		log("design is changed: logic, a module output, a latch, a falling-edge flop or\n");
		log("memory port, an inverted or reset RAM clock, a black box, or a loop of\n");
		log("gates. Run proc first.\n");
		log("\n");
		log("    -type <name>\n");
		log("        cell type of the clock gate (default: clock_gate)\n");
		log("\n");
	}

	void execute(std::vector<std::string> args, RTLIL::Design *design) override
	{
		log_header(design, "Executing CLOCK_GATE_TO_ENABLE pass.\n");
		IdString gate_type = ID(clock_gate);
		size_t argidx;
		for (argidx = 1; argidx < args.size(); argidx++) {
			if (args[argidx] == "-type" && argidx + 1 < args.size()) {
				gate_type = RTLIL::escape_id(args[++argidx]);
				continue;
			}
			break;
		}
		extra_args(args, argidx, design, false);
		GateConverter(design, gate_type).run();
	}
} ClockGateToEnablePass;

PRIVATE_NAMESPACE_END
