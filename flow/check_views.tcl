set top aachen_ldc
set step $::env(VIEWS_CHECK)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set corners {slow fast typical}
set passed 0
set failed 0

proc item {ok text} {
  upvar #0 passed passed failed failed
  if {$ok} {
    puts "PASS  $text"
    incr passed
  } else {
    puts "FAIL  $text"
    incr failed
  }
}

proc finish {} {
  upvar #0 passed passed failed failed step step
  puts "check_views $step: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc physical_only {master} {
  regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP.*|COVER.*|RING|PAD_SPACER)$} \
    [$master getType]
}

# Runs a command and returns the warnings and errors that it logged.
proc complaints {command} {
  utl::teeStringBegin
  set status [catch {uplevel #0 $command} message]
  set log [utl::teeStringEnd]
  set found [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR}]
  if {$status} {
    lappend found "error: $message"
  }
  return $found
}

proc report_complaints {text found} {
  item [expr {[llength $found] == 0}] "$text: [llength $found] warnings or errors"
  foreach line [lrange $found 0 9] {
    puts "      $line"
  }
}

proc layers {shapes} {
  set names {}
  foreach shape $shapes {
    lappend names [[$shape getTechLayer] getName]
  }
  lsort -unique $names
}

source $platform/liberty_suppressions.tcl

if {$step eq "abstract"} {
  foreach name [list $top.gds $top.lef $top.v ${top}_func.sdc ${top}_shift.sdc \
                  {*}[lmap corner $corners {string cat ${top}_$corner.spef}] \
                  {*}[lmap corner $corners {string cat ${top}_$corner.lib}]] {
    set file $out/$name
    item [expr {[file isfile $file] && [file size $file] > 0}] "$file exists and is not empty"
  }

  # DESIGN PORTS
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ports [dict create]
  set supplies {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      lappend shapes {*}[$bpin getBoxes]
    }
    dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [layers $shapes]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    }
  }
  item [expr {[llength $supplies] > 0}] "$::env(VIEWS_ODB) has [dict size $ports] ports, supplies $supplies"

  # ABSTRACT
  report_complaints "read_lef $out/$top.lef" [complaints [list read_lef $out/$top.lef]]
  set master NULL
  foreach library [[ord::get_db] getLibs] {
    if {[$library findMaster $top] ne "NULL"} {
      set master [$library findMaster $top]
    }
  }
  item [expr {$master ne "NULL"}] "$top.lef holds the macro $top"
  if {$master eq "NULL"} {
    finish
  }
  item [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "$top.lef size [$master getWidth] x [$master getHeight] matches the die [$die dx] x [$die dy] (DBU)"
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [layers $shapes]]
  }
  set mismatched {}
  dict for {name port} $ports {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $port} {
      lappend mismatched $name
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  item [expr {[llength $mismatched] == 0 && [llength $extra] == 0}] \
    "$top.lef has [dict size $pins] pins for [dict size $ports] ports with the same direction, use and layers\
     ([llength $mismatched] missing or different, [llength $extra] extra)"
  foreach name [lrange [concat $mismatched $extra] 0 9] {
    puts "      $name: database [expr {[dict exists $ports $name] ? [dict get $ports $name] : {none}}],\
      LEF [expr {[dict exists $pins $name] ? [dict get $pins $name] : {none}}]"
  }
  foreach name $supplies {
    item [expr {[dict exists $pins $name] && [lindex [dict get $pins $name] 2] ne ""}] \
      "supply pin $name on [expr {[dict exists $pins $name] ? [lindex [dict get $pins $name] 2] : {no layer}}]"
  }
  set covered [layers [$master getObstructions]]
  set open {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $covered} {
      lappend open $layer
    }
  }
  item [expr {[llength $open] == 0}] "$top.lef obstructs M1 to M9 (not obstructed: $open)"

  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocked {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $obstructions $layer]} continue
        foreach rect [dict get $obstructions $layer] {
          lassign $rect x0 y0 x1 y1
          if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend blocked [$mterm getName]
            break
          }
        }
      }
    }
  }
  set blocked [lsort -unique $blocked]
  item [expr {[llength $blocked] == 0}] "$top.lef: [llength $blocked] pins lie under an obstruction [lrange $blocked 0 4]"

  # LIBERTY
  set directions {INPUT input OUTPUT output INOUT bidirectional}
  foreach corner $corners {
    set model $out/${top}_$corner.lib
    report_complaints "read_liberty $model" [complaints [list read_liberty $model]]
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    item [expr {$cell ne ""}] "$model holds the cell ${top}_$corner/$top"
    if {$cell eq ""} continue
    set file [open $model]
    set text [read $file]
    close $file
    set different {}
    set found {}
    foreach pin [get_lib_pins ${top}_$corner/$top/*] {
      if {[$pin is_bus]} continue
      set name [get_name $pin]
      lappend found $name
      if {![dict exists $ports $name] || $name in $supplies} {
        lappend different "$name (not a signal port)"
        continue
      }
      set expected [dict get $directions [lindex [dict get $ports $name] 0]]
      if {[get_property $pin direction] ne $expected} {
        lappend different "$name ([get_property $pin direction], expected $expected)"
      }
    }
    dict for {name port} $ports {
      if {$name ni $found && $name ni $supplies} {
        lappend different "$name (missing)"
      }
    }
    # OpenSTA lists no pg_pin, so the supplies are found in the text.
    foreach name $supplies {
      set pg_type [expr {[lindex [dict get $ports $name] 1] eq "POWER" ? "primary_power" : "primary_ground"}]
      set voltage_map [format {\n  voltage_map\(%s, [0-9.]+\);} $name]
      set pg_pin [format {\n    pg_pin\("%s"\) \{\n      voltage_name : %s;\n      pg_type : %s;} $name $name $pg_type]
      if {![regexp $voltage_map $text] || ![regexp $pg_pin $text]} {
        lappend different "$name (no $pg_type pg_pin)"
      }
    }
    item [expr {[llength $different] == 0}] \
      "$model has [llength $found] signal pins and [llength $supplies] pg_pins for [dict size $ports] ports\
       ([llength $different] different)"
    foreach name [lrange $different 0 9] {
      puts "      $name"
    }

    set roles [dict create]
    foreach arc_set [lindex [get_timing_edges -of_objects $cell] 0] {
      dict incr roles [$arc_set role]
    }
    dict set arcs $corner $roles
    foreach role {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}} {
      set count [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
      item [expr {$count > 0}] "$model: $count $role arcs"
    }

    # The mean clock-to-output delay at the smallest load.
    set type ""
    set table ""
    set sum 0.0
    set count 0
    foreach line [split $text "\n"] {
      if {[string match {*timing() \{} $line]} {
        set type ""
      }
      regexp {timing_type : (\w+);} $line -> type
      regexp {^\s*(\w+)\(\S*\) \{$} $line -> table
      if {$type eq "rising_edge" && $table in {cell_rise cell_fall} && [regexp {values\("([-0-9.]+)} $line -> value]} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
    dict set clock_to_output $corner [expr {$count ? $sum / $count : 0.0}]
    puts [format "%s: mean clock-to-output %.1f ps over %d tables" $model [dict get $clock_to_output $corner] $count]
  }
  set complete [expr {[info exists arcs] && [dict size $arcs] == [llength $corners]}]
  item [expr {$complete && [dict get $arcs slow] eq [dict get $arcs fast] && [dict get $arcs slow] eq [dict get $arcs typical]}] \
    "the three models have the same arcs"
  if {$complete} {
    lassign [lmap corner {fast typical slow} {dict get $clock_to_output $corner}] fast typical slow
    item [expr {$fast > 0 && $fast < $typical && $typical < $slow}] \
      [format "clock-to-output grows from fast %.1f ps over typical %.1f ps to slow %.1f ps" $fast $typical $slow]
  } else {
    item 0 "clock-to-output of the three models: some model could not be read"
  }
  finish
}

if {$step eq "netlist"} {
  set mode $::env(VIEWS_MODE)

  # NETLIST
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(VIEWS_MACRO_LEF)
  foreach file $::env(VIEWS_LIBS_slow) {
    read_liberty $file
  }
  set start [clock milliseconds]
  report_complaints "read_verilog $out/$top.v" [complaints [list read_verilog $out/$top.v]]
  report_complaints "link_design $top" [complaints [list link_design $top]]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    finish
  }
  set physical 0
  foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} {
      incr physical
    }
  }
  item [expr {$physical == 0}] "$top.v: [llength [$block getInsts]] instances, $physical of them physical-only"
  puts [format "views: netlist read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

  # PARASITICS
  # Every driver whose net has a load must be annotated. Unused inputs and
  # the tree's dummy loads drive nothing and are not in the SPEF.
  set start [clock milliseconds]
  set spef $out/${top}_slow.spef
  report_complaints "read_spef $spef" [complaints [list read_spef $spef]]
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  set counts 0
  set missing {}
  set partial ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      incr counts
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set net NULL
    set bterm [$block findBTerm $name]
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } elseif {$split > 0 && $inst ne "NULL" && [$inst findITerm [string range $name [expr {$split + 1}] end]] ne "NULL"} {
      set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    } else {
      lappend missing "$name (not found in the netlist)"
      continue
    }
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          incr loads
        }
      }
    }
    if {$partial ne "" || $loads > 0} {
      lappend missing $name
    }
  }
  item [expr {$counts == 2}] "report_parasitic_annotation read ($counts counts)"
  item [expr {[llength $missing] == 0}] "$spef: [llength $missing] drivers with loads have no or partial parasitics"
  foreach name [lrange $missing 0 9] {
    puts "      $name"
  }
  puts [format "views: parasitics read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

  # CONSTRAINTS
  set sdc $out/${top}_$mode.sdc
  report_complaints "read_sdc $sdc" [complaints [list read_sdc $sdc]]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  item [expr {$clocks eq {cfg_clk core_clk}}] "$sdc defines the clocks $clocks"

  # Shift mode holds every clock gate open, and OpenSTA then passes no clock
  # edge through the gates, so only the functional mode is checked whole.
  # The timing update comes first, so that its warning on cfg_clk (a clock
  # generated from another port, with no path between them) stays out of
  # the check_setup report.
  if {$mode eq "func"} {
    set start [clock milliseconds]
    puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps at slow, from the views" \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    utl::redirectStringBegin
    check_setup -verbose
    set setup [string trim [utl::redirectStringEnd]]
    item [expr {$setup eq ""}] "check_setup on $sdc is clean"
    foreach line [lrange [split $setup "\n"] 0 9] {
      puts "      $line"
    }
    puts [format "views: timing in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  }
  finish
}

error "unknown VIEWS_CHECK $step"
