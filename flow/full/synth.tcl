yosys -import
source flow/yosys/carry.tcl

set out $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)
set includes $::env(SYNTH_INCLUDES)

# primitives come from the tool library and stay black boxes
set library [file join [exec yosys-config --datdir] ecp5]
# DP16KD is declared only in the simulation library, so its black box is cut out of it
set handle [open $library/cells_sim.v]
regexp {\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule} [read $handle] dp16kd
close $handle
set handle [open $out/dp16kd.v w]
puts $handle $dp16kd
close $handle

read_slang --top rdoq_top --keep-hierarchy --allow-use-before-declare -D SYNTHESIS {*}$includes -v $library/cells_bb.v -v $out/dp16kd.v -v flow/yosys/ccu2c_bb.v -v flow/yosys/trellis_bb.v {*}$sources
hierarchy -check -top rdoq_top

# clock gates become enables before anything else touches them
if {[file exists flow/yosys/clock_gate.tcl]} {
  source flow/yosys/clock_gate.tcl
}

# Flattened before mapping, so that constants and unused outputs are
# optimized across unit boundaries; the unit report counts cells by the
# instance path in their names.
synth_ecp5_carry -nowidelut -top rdoq_top
hierarchy -top rdoq_top -purge_lib
opt_clean
stat
check -assert
write_netlist $out/rdoq_top.json
