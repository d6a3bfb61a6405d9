# CROSSBAR SPREAD (before global placement)
# The crossbar's cells gather below tile banks 5 and 2, where the bank row's
# south face meets the middle of the bank crossbar. In run 014 every
# detailed-route violation left after twelve iterations (1,180) lay in the
# box x 200 to 240, y 115 to 135 um below these two banks. The placed cells
# there filled 44% of the area, less than elsewhere, but they are the
# crossbar's AO32, AO221 and OR4 cells, so the box held 19 signal pins per
# um2 (15 in the box x 280 to 320 below tile banks 3 and 7, which routed
# clean) and its nets took 33 times the M4 guides of that box.
# Global placement therefore sees half the sites of that box, widened by
# 5 um to each side and 15 um downwards, as taken: at the density target the
# crossbar then fills about 31% of it, and its pins per um2 come down to
# those of the boxes that route clean. The sites are taken by fixed
# DECAPx4 cells in a checkerboard of ten-site blocks, not by a partial
# placement blockage: with a partial blockage, the global placer also put
# the blockage's dummy cells into the clock-gate region (59,796 of them)
# and diverged at its first iteration (GPL-0304). place_finish.tcl removes
# the cells after global placement, so that legalization and the later
# repairs see the whole row.
source $::env(LDC_BUILD)/floorplan.tcl

set spread_region {195.0 100.0 245.0}

# The box was measured on run 014's floorplan; a moved bank row or tile
# bank needs a new measurement, not a silently misplaced box.
set expected {5 189.486 2 224.208}
foreach {index x} $expected {
  set slot [lsearch -inline -regexp $::floorplan_macros "^tile $index "]
  if {$slot eq "" || abs([lindex $slot 2] - $x) > 0.01} {
    utl::error FLW 910 "tile bank $index is not at x $x um, where the crossbar spread box was measured"
  }
}
set row_y0 [lindex $::floorplan_bank_row 1]
if {abs($row_y0 - 134.688) > 0.01} {
  utl::error FLW 912 "bank row starts at y $row_y0 um, not at 134.688 um, where the crossbar spread box was measured"
}
set y1 $row_y0
lassign $spread_region x0 y0 x1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster DECAPx4_ASAP7_75t_R]
if {$master eq "NULL"} {
  utl::error FLW 913 "no DECAPx4_ASAP7_75t_R master for the crossbar spread"
}
set block_sites 10
set count 0
set row_index 0
foreach row [$block getRows] {
  set site [$row getSite]
  set sw [$site getWidth]
  if {[$master getWidth] != $block_sites * $sw} {
    utl::error FLW 914 "DECAPx4_ASAP7_75t_R is not $block_sites sites wide"
  }
  lassign [$row getOrigin] rx ry
  if {$ry < round($y0 * $dbu) || $ry + [$site getHeight] > round($y1 * $dbu)} continue
  set first [expr {max(0, int(ceil((round($x0 * $dbu) - $rx) / double($sw))))}]
  set last [expr {min([$row getSiteCount], int(floor((round($x1 * $dbu) - $rx) / double($sw))))}]
  # Every other block of ten sites, shifted by one block from row to row.
  set phase [expr {(($ry / [$site getHeight]) % 2) * $block_sites}]
  for {set s [expr {$first + $phase}]} {$s + $block_sites <= $last} {incr s [expr {2 * $block_sites}]} {
    set inst [odb::dbInst_create $block $master crossbar_spread_$count]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$rx + $s * $sw}] $ry
    $inst setPlacementStatus FIRM
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 915 "crossbar spread placed no cells"
}
puts [format "crossbar spread: %d fixed cells, %.1f um2, in {%s %s %s %s} before global placement" \
  $count [expr {$count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] $x0 $y0 $x1 $y1]
