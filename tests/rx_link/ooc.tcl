yosys -import
source [file join [file dirname [info script]] .. .. flow yosys carry.tcl]

set out $::env(OOC_OUT)
set library [file join [exec yosys-config --datdir] ecp5]

# the DP16KD black box lives only in the simulation library
set handle [open $library/cells_sim.v]
regexp {\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule} [read $handle] dp16kd
close $handle
set handle [open $out/dp16kd.v w]
puts $handle $dp16kd
close $handle

read_slang --top rdoq_rx_fabric -D SYNTHESIS -v $library/cells_bb.v -v $out/dp16kd.v \
  rtl/common/rdoq_pkg.sv rtl/mem/fpga/ebr_tile.sv rtl/mem/fpga/sram_1r1w_2clk.sv rtl/mem/fpga/sram_1r1w.sv \
  rtl/link/rdoq_rx_train.sv rtl/link/rdoq_rx_check.sv rtl/link/rdoq_rx_release.sv \
  rtl/link/rdoq_rx_regs.sv rtl/link/rdoq_rx_clock_monitor.sv rtl/link/rdoq_rx_fabric.sv
hierarchy -check -top rdoq_rx_fabric
synth_ecp5_carry -nowidelut -top rdoq_rx_fabric
tee -o $out/utilization.txt stat
check -assert
write_netlist $out/rx_fabric.json
