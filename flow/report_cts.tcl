source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LDC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -resistance $::env(LDC_CLOCK_WIRE_R) -capacitance $::env(LDC_CLOCK_WIRE_C)
set block [ord::get_db_block]

# CONSTRAINTS
# The clocks must exist before the clock wires are estimated, and the port
# budgets need those estimates, so the SDC is read twice, as in the flow.
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst and total negative slack of one path group at one corner.
proc group_slack {group corner side} {
  set paths [find_timing_paths -path_group $group -corner $corner -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [lindex [find_timing_paths -path_group $group -corner $corner -path_delay $side] 0]
  return [list [get_property $worst slack] $total [llength $paths]]
}

# Buffers and inverters of one database, and those on the clock nets.
proc buffer_count {block} {
  set count 0
  set clock 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
    incr count
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock
        break
      }
    }
  }
  return [list $count $clock]
}

set report [open $::env(LDC_REPORTS)/cts_timing.rpt w]
puts $report "Stage cts, mode func, slow and fast corners"
puts $report "5% OCV on cells and nets, 10% on the macros, 30 ps setup and 8 ps hold uncertainty"
puts $report "Parasitics estimated from placement, clock wires at $::env(LDC_CLOCK_WIRE_R) kohm/um and $::env(LDC_CLOCK_WIRE_C) fF/um, propagated clocks\n"

# SLACK PER CLOCK AND CORNER
puts $report [format "%-10s %-6s %10s %12s %8s %10s %12s %8s" \
  clock corner setup_wns setup_tns failing hold_wns hold_tns failing]
foreach corner {slow fast} {
  foreach group {core_clk cfg_clk} {
    lassign [group_slack $group $corner max] setup_worst setup_total setup_failing
    lassign [group_slack $group $corner min] hold_worst hold_total hold_failing
    puts $report [format "%-10s %-6s %10.1f %12.1f %8d %10.1f %12.1f %8d" $group $corner \
      $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    puts [format "cts %s at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $group $corner $setup_worst $setup_total $hold_worst $hold_total]
  }
}

# BUFFERS
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(LDC_BASE_ODB)
lassign [buffer_count [[$base_db getChip] getBlock]] base_count base_clock
lassign [buffer_count $block] count clock
puts $report "\nBuffers and inverters\n"
puts $report [format "%-22s %10s %10s %10s" "" placed cts added]
puts $report [format "%-22s %10d %10d %10d" "on clock nets" $base_clock $clock [expr {$clock - $base_clock}]]
puts $report [format "%-22s %10d %10d %10d" "all" $base_count $count [expr {$count - $base_count}]]
puts "cts: [expr {$count - $base_count}] buffers and inverters added, [expr {$clock - $base_clock}] of them on clock nets"

# SKEW AND INSERTION DELAY
# Report output as text. A failing report is written into the text, so
# that it shows in the report instead of leaving a gap.
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "FAILED: $command: $message\n"
    puts "cts report: $command failed: $message"
  }
  return $text
}

set tables {}
set latency_rows {}
foreach corner {slow fast} {
  append tables "\nClock skew at $corner (report_clock_skew -setup)\n"
  append tables [capture "report_clock_skew -setup -scenes $corner -digits 1"]
  foreach clock_name {core_clk cfg_clk} {
    set latency [capture "report_clock_latency -clocks $clock_name -scenes $corner -digits 1"]
    append tables "\n$clock_name sink arrivals at $corner (report_clock_latency)\n$latency"
    if {[regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency} $latency -> earliest latest] &&
        [regexp -line {^\s*([-\d.]+) skew} $latency -> skew]} {
      lappend latency_rows [format "%-10s %-6s %10.1f %10.1f %10.1f" $clock_name $corner \
        $earliest $latest $skew]
      puts [format "cts %s at %s: sink arrivals %.1f to %.1f ps, skew %.1f ps" \
        $clock_name $corner $earliest $latest $skew]
    }
  }
}
puts $report "\nSink arrivals, rising edge\n"
puts $report [format "%-10s %-6s %10s %10s %10s" clock corner earliest latest skew]
foreach row $latency_rows {
  puts $report $row
}
puts $report $tables

# WORST PATHS
foreach corner {slow fast} side {max min} {
  set path [capture "report_checks -corner $corner -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1"]
  puts $report "\nWorst path, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]\n$path"
}
close $report
