# SLEW AND CAPACITANCE REPAIR ON EXTRACTION (sourced by eco_route.tcl)
# repair_design judges a net by its own Steiner estimate of the wire, and a
# routed net can be far longer: in run 017 the ECO read 32 and then 36 slew
# or capacitance violations on extraction, all on three crossbar nets, and
# repair_design changed none of them. Here each violating net is repaired
# on the parasitics that the session has read (the extraction):
#   1. its driver is sized up, one equivalent cell at a time in order of
#      area, until the timer reads no violation on the net at any corner;
#   2. if even the largest size leaves a violation, the driver keeps its
#      size and the loads are split in two groups by location (a two-means
#      clustering), and a buffer placed at the centre of the group farther
#      from the driver drives that group.
# On run 017's final database with sign-off's SS and FF parasitics (a probe
# outside the flow), the first extraction's 36 violating pins lay on six
# nets: four drivers were sized up one step (three BUFx2 to BUFx3 on
# crossbar nets, an INVx1 to INVx2 at a mesh bank's BIST read data), an
# OR4x1 to OR4x2, and the loads of net17554 (a BUFx6f driving 56 loads,
# still 321.8 ps at SS with a BUFx16f against the limit of 320 ps) were
# split, 32 of 56 to a new buffer; the timer then read no violation (35 s).
# A split net has no parasitics in this session until the next pass
# extracts it, so its result shows in the next pass. On the platform's
# small example with a slew limit of 45 ps and repair_design left out (a
# test of this script's mechanics), 67 violating pins on two nets went to
# none in the next extraction, with a split and a driver sizing, routed
# without violations.

# The violating pins at any corner, by the timer's own limits. Every line
# that marks a violation must parse, or the repair stops with an error.
proc ::eco_slew_violators {{net ""}} {
  set options {-max_slew -max_capacitance -violators -max_count 1000000}
  if {$net ne ""} {
    lappend options -net $net
  }
  # sta::with_output_to_variable would hide an error of the report (it
  # catches it), so the redirection is done here.
  sta::redirect_string_begin
  set code [catch {report_check_types {*}$options} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error "eco_slew: report_check_types failed: $message"
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 5 || [sta::find_pin [lindex $words 0]] eq "NULL"} {
      error "eco_slew: cannot parse the violation line '$line'"
    }
    lappend pins [lindex $words 0]
  }
  return [lsort -unique $pins]
}

# Larger masters of the same function and threshold-voltage flavour as an
# instance's, smallest first, without the cells that the flow does not use.
# The kit names a cell by function, drive strength and flavour
# (BUFx6f_ASAP7_75t_L), and the sizes of one function share their pins.
proc ::eco_slew_sizes {inst} {
  set master [$inst getMaster]
  if {![regexp {^([A-Z0-9]+)x[0-9a-z]+_ASAP7_75t_(R|L|SL)$} [$master getName] -> function flavour]} {
    return {}
  }
  set terms {}
  foreach mterm [$master getMTerms] {
    lappend terms [$mterm getName]
  }
  set terms [lsort $terms]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${function}x\[0-9a-z\]+_ASAP7_75t_${flavour}\$" $name]} continue
      set skip 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {$skip} continue
      set other_terms {}
      foreach mterm [$other getMTerms] {
        lappend other_terms [$mterm getName]
      }
      if {[lsort $other_terms] ne $terms} continue
      set other_area [expr {[$other getWidth] * [$other getHeight]}]
      if {$other_area <= $area} continue
      lappend sizes [list $other_area $name $other]
    }
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $sizes]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Two groups of load terminals by location: start from the two loads
# farthest apart along the wider side of their box, then assign each load
# to the nearer centre, ten times. Returns the two groups with their
# centres in database units.
proc ::eco_slew_groups {loads} {
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer -index 1 $points]
  set ys [lsort -integer -index 2 $points]
  set dx [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set dy [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$dx >= $dy ? $xs : $ys}]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set round 0} {$round < 10} {incr round} {
    set groups {{} {}}
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance ""
      foreach centre $centres index {0 1} {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      if {[llength $group] == 0} {
        return {}
      }
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set result {}
  foreach group $groups centre $centres {
    set iterms {}
    foreach point $group {
      lappend iterms [lindex $point 0]
    }
    lappend result [list $iterms $centre]
  }
  return $result
}

# Repair of every signal net with a violation. Returns the number of nets
# changed.
proc ::eco_slew_repair {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [::eco_slew_violators]
  set nets [dict create]
  foreach name $pins {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_slew: no net at the violating pin $name"
    }
    dict lappend nets [[$iterm getNet] getName] $name
  }
  puts "eco_slew: [llength $pins] violating pins on [dict size $nets] nets"
  set changed 0
  dict for {net_name net_pins} $nets {
    set net [$block findNet $net_name]
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco_slew: $net_name: a clock net, left to the clock tree ([llength $net_pins] pins)"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco_slew: $net_name: driven by a port, not repaired ([llength $net_pins] pins)"
      continue
    }
    set inst [$driver getInst]
    set original [$inst getMaster]

    # 1. Driver sizing.
    set fixed 0
    foreach master [::eco_slew_sizes $inst] {
      $inst swapMaster $master
      if {[llength [::eco_slew_violators $net_name]] == 0} {
        puts "eco_slew: $net_name: driver [$inst getName] [$original getName] -> [$master getName]"
        set fixed 1
        break
      }
    }
    incr changed
    if {$fixed} continue
    if {[$inst getMaster] ne $original} {
      $inst swapMaster $original
    }

    # 2. Split of the loads.
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [$driver getAvgXY] ok dx dy
    if {[llength $loads] == 1} {
      # One load: the buffer goes halfway along the way to it.
      lassign [[lindex $loads 0] getAvgXY] ok lx ly
      set far_loads $loads
      set centre [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
    } else {
      set groups [::eco_slew_groups $loads]
      if {[llength $groups] != 2} {
        puts "eco_slew: $net_name: loads not separable by location, not repaired"
        continue
      }
      set far ""
      foreach group $groups {
        lassign [lindex $group 1] cx cy
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$far eq "" || $distance > $far_distance} {
          set far $group
          set far_distance $distance
        }
      }
      lassign $far far_loads centre
    }
    set load_pins {}
    foreach iterm $far_loads {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "eco_slew: no timer pin $name"
      }
      lappend load_pins $pin
    }
    set index [incr ::eco_slew_count]
    set x [expr {double([lindex $centre 0]) / $dbu}]
    set y [expr {double([lindex $centre 1]) / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -location [list $x $y] \
      -buffer_name eco_slew_buf$index -net_name eco_slew_net$index
    # insert_buffer appends a number to the names; the new net is the one
    # that the moved loads now sit on.
    set new_net [[lindex $far_loads 0] getNet]
    set new_driver [$new_net getFirstOutput]
    if {$new_driver eq "NULL" || [[[$new_driver getInst] getMaster] getName] ne $buffer_cell} {
      error "eco_slew: $net_name: no $buffer_cell found driving the split loads"
    }
    puts [format "eco_slew: %s: %d of %d loads to %s (%s) at (%.1f, %.1f) um, net %s" \
      $net_name [llength $far_loads] [llength $loads] [[$new_driver getInst] getName] \
      $buffer_cell $x $y [$new_net getName]]
  }
  return $changed
}
set ::eco_slew_count 0
