yosys -import
source [file join [file dirname [info script]] .. .. flow yosys carry.tcl]

set out $::env(OOC_OUT)
set sources $::env(OOC_SOURCES)

# DP16KD is declared only in the simulation library, so its black box is cut out of it
set library [file join [exec yosys-config --datdir] ecp5]
set handle [open $library/cells_sim.v]
regexp {\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule} [read $handle] dp16kd
close $handle
set handle [open $out/dp16kd.v w]
puts $handle $dp16kd
close $handle

read_slang --top rdoq_trace -D SYNTHESIS -v $library/cells_bb.v -v $out/dp16kd.v -v [file join [file dirname [info script]] .. .. flow yosys trellis_bb.v] {*}$sources
hierarchy -check -top rdoq_trace

# without pads the data bus tristate has nowhere to go, so it becomes a plain
# output and the read capture sees that output, and the pad paths are budgeted by hand
yosys proc
tribuf -formal
chformal -remove

synth_ecp5_carry -nowidelut -top rdoq_trace

# the sdram pad registers have no pads to join here, and nextpnr stops on an
# i/o cell register that it cannot place, so they stay fabric flops
setattr -unset syn_useioff

tee -q -o $out/utilization.txt stat
check -assert
write_netlist $out/rdoq_trace.json
