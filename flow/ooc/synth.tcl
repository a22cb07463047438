yosys -import
source [file join [file dirname [info script]] .. yosys carry.tcl]

set top $::env(OOC_TOP)
set out $::env(OOC_OUT)
set sources $::env(OOC_SOURCES)
set includes {}
foreach dir $::env(OOC_INCLUDES) {
  lappend includes -I $dir
}

# DP16KD is declared only in the simulation library, so its black box is cut out of it
set library [file join [exec yosys-config --datdir] ecp5]
set handle [open $library/cells_sim.v]
regexp {\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule} [read $handle] dp16kd
close $handle
set handle [open $out/dp16kd.v w]
puts $handle $dp16kd
close $handle

read_slang --top $top -D SYNTHESIS {*}$includes -v $library/cells_bb.v -v $out/dp16kd.v -v [file join [file dirname [info script]] .. yosys ccu2c_bb.v] -v [file join [file dirname [info script]] .. yosys trellis_bb.v] {*}$sources
hierarchy -check -top $top

synth_ecp5_carry -nowidelut -top $top
tee -q -o $out/utilization.txt stat
check -assert
write_netlist $out/$top.json
