# synth_ecp5 with the project's carry map ahead of the library's, and a
# netlist whose chains have open ends, because nextpnr pads every chain whose
# ends are connected with a carry cell at each end
set carry_dir [file dirname [file normalize [info script]]]

proc synth_ecp5_carry {args} {
  global carry_dir
  synth_ecp5 {*}$args -run :map_gates
  techmap -map +/techmap.v -map $carry_dir/carry_map.v
  synth_ecp5 {*}$args -run map_gates:
}

proc write_netlist {path} {
  global carry_dir
  write_json $path
  yosys log [exec python3 $carry_dir/../../scripts/carry_ends.py $path]
}
