# ECO ON THE ROUTED DATABASE
# Sourced after detailed routing, in the route stage's own session: the
# detailed router keeps its state between calls here and routes only what
# changed, whereas in a new session it routed every net again over the old
# wires (runs/011). The repairs of the earlier stages saw estimated
# parasitics only, and in run 011 extraction read setup 40 ps slower and
# slews over the limit on 153 crossbar pins.
#
# The ECO runs as one procedure. If it stops on an error, the session ends
# with an error, and the route rule (flow.mk) takes the database saved
# before the ECO, with the failure in its log.

# This script's folder, for the extraction and skew scripts beside it.
set ::eco_dir [file dirname [file normalize [info script]]]
source $::eco_dir/eco_skew.tcl
source $::eco_dir/eco_slew.tcl

proc ::eco_report {label} {
  # with_output_to_variable puts the report into the variable that it names.
  sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [regexp -all VIOLATED $text]
  set skew [lindex [::eco_skew_edges [all_registers -clock_pins -clock [get_clocks $::env(LDC_ECO_SKEW_CLOCK)]]] 0]
  puts [format "eco %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; %d slew or capacitance violations; %s skew %.1f ps" \
    $label [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] $slews $::env(LDC_ECO_SKEW_CLOCK) $skew]
  return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $skew > $::env(LDC_ECO_SKEW_TARGET)}]
}

# ONE PASS
# Repair on the parasitics read last, legalization of the changed cells
# and routing of the nets that they touch.
proc ::eco_pass {pass} {
  set block [ord::get_db_block]
  set reports $::env(REPORTS_DIR)

  # CLOCK SKEW
  # Flavour changes only (eco_skew.tcl), ahead of the timing repairs, which
  # then see the new clock arrivals. No cell moves, so none counts as
  # changed below.
  ::eco_skew_balance $::env(LDC_ECO_SKEW_CLOCK) $::env(LDC_ECO_SKEW_TARGET) $::env(LDC_ECO_SKEW_MOVES)

  # STATE BEFORE
  # Master, location and pins of every cell and net, to find what the
  # repairs and the legalization changed.
  proc ::eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  array unset ::eco_cell_before
  array set ::eco_cell_before {}
  foreach inst [$block getInsts] {
    set ::eco_cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  array unset ::eco_net_before
  array set ::eco_net_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set ::eco_net_before([$net getName]) [::eco_net_pins $net]
  }

  # REPAIR
  # Slew and capacitance first (the crossbar's nets), then setup at the slow
  # corner and hold at the fast one, each with a small margin over the
  # extracted figures. What repair_design leaves, judged on its own wire
  # estimate, is repaired on the extraction by eco_slew.tcl.
  global_route -start_incremental
  repair_design -slew_margin $::env(LDC_ECO_SLEW_MARGIN) -cap_margin $::env(LDC_ECO_SLEW_MARGIN)
  # An error there is logged and the pass goes on: the ECO's other repairs
  # are worth more than the slew, and what is left shows in the next
  # extraction's figures and at sign-off.
  if {[catch {::eco_slew_repair $::env(LDC_ECO_SLEW_BUFFER)} message]} {
    puts "eco_slew: FAILED: $message; the pass goes on without it"
  }
  repair_timing -setup -setup_margin $::env(LDC_ECO_SETUP_MARGIN) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(LDC_ECO_HOLD_MARGIN)

  # LEGALIZATION
  # Untouched cells are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::eco_cell_before($name)]} continue
    if {[lindex $::eco_cell_before($name) 0] ne [[$inst getMaster] getName]} continue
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
  # loses its wires and gets new guides.
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists ::eco_cell_before($name)] && $::eco_cell_before($name) eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  # A net without wires is routed too: a repair that undoes itself can
  # leave a net rebuilt with its old pins and no wires (a trial on the
  # platform's small example, run to this script's second pass).
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [::eco_net_pins $net]
    if {![info exists ::eco_net_before($name)] || $::eco_net_before($name) ne $pins} {
      dict set touched $name 1
    } elseif {[$net getWire] eq "NULL" && [llength $pins] > 1} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: pass $pass: $changed cells new, resized or moved, [dict size $touched] nets to route again"
  if {[dict size $touched] == 0} {
    global_route -end_incremental
    return 0
  }

  # ROUTING
  global_connect
  global_route -end_incremental -congestion_report_file $reports/congestion_eco$pass.rpt
  detailed_route {*}$::all_args
  if {[repair_antennas]} {
    detailed_route {*}$::all_args
  }
  return [dict size $touched]
}

proc ::ldc_eco {} {
  set block [ord::get_db_block]
  set reports $::env(REPORTS_DIR)
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

  # PARASITICS
  # Extraction runs in a session of its own on a copy of the database
  # (eco_extract.tcl), since it drops the router's patches from the
  # database that it reads; this session reads the SPEF for every corner.
  proc ::eco_extract {name} {
    set odb $::env(RESULTS_DIR)/5_2_route_eco_extract.odb
    set spef $::env(REPORTS_DIR)/$name.spef
    write_db $odb
    exec env ECO_ODB=$odb ECO_SPEF=$spef RCX_RULES=$::env(RCX_RULES) \
      openroad -no_splash -no_init -threads 1 -exit $::eco_dir/eco_extract.tcl \
      >& $::env(LOG_DIR)/5_2_route_$name.log
    file delete $odb
    foreach corner [sta::scenes] {
      read_spef -corner $corner $spef
    }
  }

  # CONSTRAINTS
  # The stage's constraints are the flow's, both modes merged, as the clock
  # tree stage wrote them with the tree built, so the shift-mode hold on the
  # reset ports and s_axil_* is repaired too. Reading the SDC again on top
  # of them crashed the timer (signal 11 in the arrival search, a trial on
  # run 011's global route).
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # PASSES
  # Each pass extracts and, while anything fails, repairs, legalizes and
  # routes what changed. A repair sees no parasitics on the nets that it
  # creates itself (EST-0027: they use wire-load models). In run 015 one
  # pass left hold at -5.9 ps on two macro inputs and 16 slew or
  # capacitance violations; the next pass reads the new nets extracted.
  set passes $::env(LDC_ECO_PASSES)
  for {set pass 1} {1} {incr pass} {
    ::eco_extract eco_pass$pass
    set label [expr {$pass == 1 ? "before" : "pass $pass"}]
    set open [::eco_report $label]
    if {$pass == 1} {
      report_checks -path_delay max -group_path_count 5 -format end > $reports/eco_before_setup.rpt
      report_checks -path_delay min -group_path_count 5 -format end > $reports/eco_before_hold.rpt
    }
    if {!$open || $pass > $passes} break
    # A pass that routes nothing would change nothing again, but its
    # repairs can still have changed the timer's view, so the result is
    # extracted once more.
    if {[::eco_pass $pass] == 0} {
      ::eco_extract eco_pass[expr {$pass + 1}]
      incr pass
      break
    }
  }

  # RESULT
  # The last extraction is the result.
  file copy -force $reports/eco_pass$pass.spef $reports/eco_after.spef
  ::eco_report after
  report_checks -path_delay max -group_path_count 5 -format end > $reports/eco_after_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $reports/eco_after_hold.rpt
}

if {[catch {::ldc_eco} message]} {
  puts "eco: FAILED: $message"
  exit 1
}
