yosys -import

# each $alu case mapped with the project's carry map, on the carry cell of the
# synthesis library's simulation model, against yosys's own gate mapping. The
# carry into the first cell is left undriven, so the proof holds for any
# carry from the cell to the west.
set map [lindex $argv 0]
set work [lindex $argv 1]
set library [file join [exec yosys-config --datdir] ecp5]
set proved 0

# a and b widths, y width, signedness of a and b, carry in and invert: 0, 1,
# or C and B for a signal
foreach {a_width b_width y_width a_signed b_signed carry invert} {
  5 5 5 0 0 0 0
  6 6 6 0 0 1 1
  5 4 6 1 1 0 1
  8 8 8 0 0 C 0
  8 8 9 1 1 1 B
  17 12 17 1 0 C B
  16 16 17 0 0 1 1
  20 20 20 1 1 0 0
  24 7 24 0 1 1 1
} {
  set carry_in [expr {$carry eq "C" ? "\\CI" : "1'$carry"}]
  set invert_in [expr {$invert eq "B" ? "\\BI" : "1'$invert"}]
  set handle [open $work/case.il w]
  puts $handle "module \\top
  wire width $a_width input 1 \\A
  wire width $b_width input 2 \\B
  wire input 3 \\CI
  wire input 4 \\BI
  wire width $y_width output 5 \\X
  wire width $y_width output 6 \\Y
  wire width $y_width output 7 \\CO
  cell \$alu \\adder
    parameter \\A_SIGNED $a_signed
    parameter \\B_SIGNED $b_signed
    parameter \\A_WIDTH $a_width
    parameter \\B_WIDTH $b_width
    parameter \\Y_WIDTH $y_width
    connect \\A \\A
    connect \\B \\B
    connect \\CI $carry_in
    connect \\BI $invert_in
    connect \\X \\X
    connect \\Y \\Y
    connect \\CO \\CO
  end
end"
  close $handle

  design -reset
  read_rtlil $work/case.il
  techmap
  yosys rename top gold
  design -stash gold

  read_rtlil $work/case.il
  techmap -map $map
  techmap
  read_verilog -I $library $library/common_sim.vh $library/ccu2c_sim.vh
  hierarchy -top top
  yosys proc
  flatten -wb
  opt_clean
  yosys rename top gate
  design -stash gate

  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  miter -equiv -flatten -make_assert gold gate miter
  hierarchy -top miter
  sat -verify -prove-asserts -show-inputs miter
  incr proved
  yosys log "carry map $a_width $b_width $y_width $a_signed $b_signed $carry $invert: equivalent"
}
yosys log "carry map cases proved: $proved"
