source $::env(LDC_BUILD)/floorplan.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# BUMP MESH
# M9 and M8 straps come in VDD/VSS pairs at a sixth of the bump pitch, 2 um
# apart and centred on the bump columns and rows, so that every 16 um pad
# covers two whole M9 straps of its own net. With one strap under a pad, more
# than half of the drop at the clock cells was in the mesh around the feed.
# Straps over the bank row are 2 um wide (the layers' maximum), elsewhere
# 1.6 um.
#
# Adds one set of bump-mesh straps to the core grid. Straps whose pair centre
# lies in [from, to) get the given width. The offset is that of the first
# strap's centre line.
proc add_mesh_straps {layer centre core_start core_end from to width} {
  set pitch [expr {$::floorplan_bump_pitch / 6}]
  set spacing 2.0
  set first [expr {$centre - $pitch * floor(($centre - $core_start) / $pitch)}]
  set count 0
  set start ""
  for {set position $first} {$position < $to} {set position [expr {$position + $pitch}]} {
    set half [expr {$width + $spacing / 2}]
    if {$position < $from || $position - $half < $core_start || $position + $half > $core_end} continue
    if {$start eq ""} {
      set start $position
    }
    incr count
  }
  if {$count == 0} return
  set offset [expr {$start - ($width + $spacing) / 2 - $core_start}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count -starts_with POWER
}

lassign $::floorplan_core core_x0 core_y0 core_x1 core_y1
lassign $::floorplan_bank_row row_x0 row_y0 row_x1 row_y1
lassign $::floorplan_centre centre_x centre_y
add_mesh_straps M9 $centre_x $core_x0 $core_x1 $core_x0 $row_x0 1.6
add_mesh_straps M9 $centre_x $core_x0 $core_x1 $row_x0 $core_x1 2.0
add_mesh_straps M8 $centre_y $core_y0 $core_y1 $core_y0 $row_y0 1.6
add_mesh_straps M8 $centre_y $core_y0 $core_y1 $row_y0 $core_y1 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's 45 nm cut spacing, and its V8
# arrays the wire rules, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The banks' supply pins run across the macro on M4 and meet the core grid's
# M5 straps, which pass over the macros at their full pitch.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -orient {R0 MY} \
  -halo [lrepeat 4 $::floorplan_halo] -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
