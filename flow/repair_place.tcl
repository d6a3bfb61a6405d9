# TIE CELLS
# Hierarchical synthesis shares one tie cell for a constant across module
# boundaries, and the floorplan's tie repair leaves such a cell with its
# loads (run 010: 131, 126 and 68 loads in the walkers, slew up to 0.65 ns
# at SS). Here, with the cells placed, each load gets a tie of its own.
foreach {variable pin} {TIELO_CELL_AND_PORT L TIEHI_CELL_AND_PORT H} {
  set cell [lindex $::env($variable) 0]
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/[lindex $::env($variable) 1]
}

# SETUP REPAIR
# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup
