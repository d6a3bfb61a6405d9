set name check_skew
set corner $::env(SKEW_CORNER)
set limit_ps $::env(SKEW_LIMIT_PS)
set max_fanout $::env(SKEW_MAX_FANOUT)
set passed 0
set failed 0

proc item {ok text} {
  upvar passed passed failed failed
  if {$ok} {
    puts "PASS  $text"
    incr passed
  } else {
    puts "FAIL  $text"
    incr failed
  }
}

proc finish {} {
  upvar passed passed failed failed name name
  puts "$name: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {R L SL} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                 SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT_${process}_nldm]
  }
}
read_liberty $::env(SKEW_MACRO_LIB)

# DESIGN
read_db $::env(SKEW_ODB)
foreach sdc $::env(SKEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "SPEF $::env(SKEW_SPEF)"
} else {
  # Clock wires as the flow's clock tree stage estimates them (config.mk).
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -resistance 0.0178 -capacitance 0.117
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires at 17.8 ohm/um and 0.117 fF/um"
}
puts "corner $corner, database $::env(SKEW_ODB), parasitics $parasitics"

# TREE
# An unbuffered clock net gives a propagated arrival too, so the tree is
# checked first by the fanout of the nets that reach the sinks.
set widest 0
set widest_net ""
set sink_nets [dict create]
set sinks [all_registers -clock_pins]
foreach pin $sinks {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set net_name [get_full_name $net]
  if {[dict exists $sink_nets $net_name]} {
    continue
  }
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  dict set sink_nets $net_name $loads
  if {$loads > $widest} {
    set widest $loads
    set widest_net $net_name
  }
}
set buffers 0
foreach net_name [dict keys $sink_nets] {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  if {$driver ne ""} {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      incr buffers
    }
  }
}
set tree [expr {[llength $sinks] > 0 && $widest <= $max_fanout && $buffers > 0}]
item $tree "$corner clock tree: [llength $sinks] sinks on [dict size $sink_nets] nets,\
 $buffers driven by buffers or inverters, widest $widest_net with $widest loads (at most $max_fanout)"
if {!$tree} {
  finish
}

# ARRIVALS
# The latency report brings the arrivals up to date and stays in the log for
# comparison.
report_clock_latency -digits 1

# With SKEW_DUMP set, every sink's arrival is written there too (clock,
# analysis, pin, arrival in ps), for scripts/clock_correlation.py.
set dump ""
if {[info exists ::env(SKEW_DUMP)] && $::env(SKEW_DUMP) ne ""} {
  set dump [open $::env(SKEW_DUMP) w]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins [all_registers -clock_pins -clock $clock]
  if {[llength $pins] == 0} {
    item 0 "$corner $clock_name: no sinks"
    continue
  }
  foreach analysis {max min} {
    set latest -1e30
    set earliest 1e30
    set missing 0
    foreach pin $pins {
      set arrival ""
      foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $analysis]
        if {$path ne "NULL"} {
          set arrival [expr {[$path arrival] * 1e12}]
        }
      }
      if {$arrival eq ""} {
        incr missing
        continue
      }
      if {$dump ne ""} {
        puts $dump [format "%s %s %s %.2f" $clock_name $analysis [get_full_name $pin] $arrival]
      }
      if {$arrival > $latest} {
        set latest $arrival
        set late_pin [get_full_name $pin]
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set early_pin [get_full_name $pin]
      }
    }
    if {$missing > 0} {
      item 0 "$corner $clock_name $analysis: $missing of [llength $pins] sinks have no arrival"
      continue
    }
    set skew [expr {$latest - $earliest}]
    item [expr {$skew <= $limit_ps}] [format "%s %s %s: %d sinks, latest %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps (at most %g)" \
      $corner $clock_name $analysis [llength $pins] $latest $late_pin $earliest $early_pin $skew $limit_ps]
  }
}

if {$dump ne ""} {
  close $dump
}
finish
