# ECO ON THE ROUTED DATABASE
# The routed design is extracted, and slew, setup and hold are repaired at
# both corners on those parasitics, which the repairs of the earlier stages
# only estimated (run 010: 8 setup and 35 hold endpoints, 582 slew pins
# missed at sign-off after a clean global-route repair). Only the new,
# resized and moved cells are legalized, and only the nets whose pins
# changed are routed again.
#
# In: LDC_ODB (routed database), LDC_OUT, LDC_REPORTS, LDC_SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LDC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(LDC_REPORTS)
file mkdir $reports

# PARASITICS
# One extraction serves both corners: the kit has one set of rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_before.spef

# CONSTRAINTS
# The SDC is read again once the parasitics are in, so that the port
# budgets follow the routed tree.
read_sdc $::env(LDC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(LDC_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_report {label} {
  set slew_text [sta::with_output_to_variable text {report_check_types -max_slew -violators}]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps; %d slew violations" \
    $label [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {$hold * 1e12}] [regexp -all VIOLATED $text]]
}
eco_report before

# STATE BEFORE
# Master and location of every cell, and the pins of every net, to find
# afterwards what the repairs and the legalization changed.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set net_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set net_before([$net getName]) [net_pins $net]
}

# REPAIR
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# LEGALIZATION
# Cells that the repairs did not touch are locked, so that only the new and
# resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} continue
  if {[lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or that reaches a new, resized or moved cell,
# loses its wires and is routed again.
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists cell_before($name)] && $cell_before($name) eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists net_before($name)] || $net_before($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $changed_cells cells new, resized or moved; $rerouted nets to route again"

# ROUTING
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after the ECO"
}

# RESULT
# Extracted again, so that the log shows what the ECO gained.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_after.spef
}
eco_report after
write_db $::env(LDC_OUT)
