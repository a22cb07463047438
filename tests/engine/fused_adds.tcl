yosys -import

# the fpga view of each fused adder against its asic view, with the carry cell
# taken from the synthesis library's own simulation model
set root [lindex $argv 0]
set views [lindex $argv 1]
set library [file join [exec yosys-config --datdir] ecp5]

foreach {module width} {rdoq_gated_add 20 rdoq_gated_add 17 rdoq_flip_add 16 rdoq_select_sub 20 rdoq_select_sub 11 rdoq_select_add 20 rdoq_magnitude 16} {
  design -reset
  read_verilog -sv $root/rtl/engine/$module.sv
  chparam -set WIDTH $width $module
  hierarchy -top $module
  yosys proc
  flatten
  yosys rename -top gold
  design -stash gold

  read_verilog -I $library $library/common_sim.vh $library/ccu2c_sim.vh
  read_verilog -sv $views/rdoq_carry_chain.sv $views/$module.sv
  chparam -set WIDTH $width $module
  hierarchy -top $module
  yosys proc
  flatten -wb
  yosys rename -top gate
  design -stash gate

  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  miter -equiv -flatten -make_assert gold gate miter
  hierarchy -top miter
  sat -verify -prove-asserts -show-inputs miter
  yosys log "fused adder $module width $width: equivalent"
}
