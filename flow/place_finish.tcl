# AFTER GLOBAL PLACEMENT
# The fixed cells of crossbar_spread.tcl served global placement only: they
# are removed, and the scan chains are stitched on the placed cells.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match crossbar_spread_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 911 "no crossbar spread cells found after global placement"
}
puts "crossbar spread: $removed fixed cells removed"
source $::env(LDC_FLOW_DIR)/scan_stitch.tcl
