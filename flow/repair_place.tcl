# TIE CELLS
# Hierarchical synthesis shares one tie cell for a constant across module
# boundaries, and the floorplan's tie repair leaves such a cell with its
# loads (run 010: 131, 126 and 68 loads in the walkers, slew up to 0.65 ns
# at SS). Here, with the cells placed, each load gets a tie of its own.
foreach variable {LDC_TIELO LDC_TIEHI} {
  lassign $::env($variable) cell pin
  if {$cell eq "" || $pin eq ""} {
    utl::error FLW 930 "$variable names no tie cell and pin"
  }
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(LDC_TIE_SEPARATION) $library/$cell/$pin
}

# SETUP REPAIR
# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup
