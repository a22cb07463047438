yosys -import
source [file join [file dirname [info script]] .. .. flow yosys carry.tcl]

set top $::env(OOC_TOP)
set out $::env(OOC_OUT)
set sources $::env(OOC_SOURCES)

# DP16KD has no black box of its own, so it is taken from the simulation library
set library [file join [exec yosys-config --datdir] ecp5]
set handle [open $library/cells_sim.v]
regexp {\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule} [read $handle] dp16kd
close $handle
set handle [open $out/dp16kd.v w]
puts $handle $dp16kd
close $handle

read_slang --top $top -D SYNTHESIS -v $library/cells_bb.v -v $out/dp16kd.v {*}$sources
hierarchy -check -top $top

synth_ecp5_carry -nowidelut -top $top
tee -q -o $out/utilization.txt stat
check -assert
write_netlist $out/$top.json
