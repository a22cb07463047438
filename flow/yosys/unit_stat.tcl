yosys -import
source [file join [file dirname [info script]] carry.tcl]

set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)
set sources $::env(UNIT_SOURCES)
file mkdir $out

# DP16KD is declared only in the simulation library, so its black box is cut out of it
set library [file join [exec yosys-config --datdir] ecp5]
set handle [open $library/cells_sim.v]
regexp {\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule} [read $handle] dp16kd
close $handle
set handle [open $out/dp16kd.v w]
puts $handle $dp16kd
close $handle

read_slang --top $top --keep-hierarchy -D SYNTHESIS -v $library/cells_bb.v -v $out/dp16kd.v {*}$sources
hierarchy -check -top $top
source [file join [file dirname [info script]] clock_gate.tcl]

# memories that did not come through a wrapper show up here
tee -q -o $out/$top.pre.json stat -json

synth_ecp5_carry -nowidelut -top $top
tee -q -o $out/$top.post.json stat -json
tee -q -o $out/$top.stat.txt stat
write_netlist $out/$top.json
