set top aachen_ldc
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set platform $::env(PLATFORM_DIR)
set failures {}

proc elapsed {label start} {
  puts [format "views: %s took %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc read_corner_libs {corner args} {
  foreach file $::env(VIEWS_LIBS_$corner) {
    read_liberty {*}$args $file
  }
}

source $platform/liberty_suppressions.tcl
set start [clock milliseconds]
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
elapsed "read_db $::env(VIEWS_ODB)" $start

if {$step eq "layout"} {
  # ABSTRACT
  # write_abstract_lef covers every layer that the block uses, pin layers
  # included. The pin shapes are cut out of those covers again, so that the
  # M9 supply straps and the edge pins stay reachable from the chip.
  set start [clock milliseconds]
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_shapes [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_shapes [[$box getTechLayer] getName] \
          [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file [open $out/$top.lef]
  set lef [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $lef -> body]} {
    error "$out/$top.lef has no OBS section"
  }
  set obstructions ""
  foreach line [split [string range $lef {*}$body] "\n"] {
    if {![regexp {^\s*LAYER (\S+) ;$} $line -> layer]} continue
    set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[dict exists $pin_shapes $layer]} {
      foreach shape [dict get $pin_shapes $layer] {
        set cover [odb::subtractSet $cover $shape]
      }
    }
    append obstructions "    LAYER $layer ;\n"
    foreach rect [odb::getRectangles $cover] {
      set corners {}
      foreach value [list [expr {[$rect xMin] - [$die xMin]}] [expr {[$rect yMin] - [$die yMin]}] \
                          [expr {[$rect xMax] - [$die xMin]}] [expr {[$rect yMax] - [$die yMin]}]] {
        lappend corners [format %.3f [expr {double($value) / $dbu}]]
      }
      append obstructions "     RECT  $corners ;\n"
    }
  }
  set lef [string replace $lef {*}$body [string trimright $obstructions "\n"]]
  set file [open $out/$top.lef w]
  puts -nonewline $file $lef
  close $file
  elapsed write_abstract_lef $start

  # NETLIST
  set start [clock milliseconds]
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP.*|COVER.*|RING|PAD_SPACER)$} \
             [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
      incr removed
    }
  }
  write_verilog -remove_cells $physical_only $out/$top.v
  puts "views: netlist without $removed physical-only instances of [llength [$block getInsts]]"
  elapsed write_verilog $start
}

if {$step eq "spef"} {
  # PARASITICS
  # Every corner is extracted in a session of its own and written under its
  # own name. The kit's rules hold a single model (index 0), so the three
  # files agree apart from their header.
  set start [clock milliseconds]
  set corner $::env(VIEWS_CORNER)
  set spef $out/${top}_$corner.spef
  file delete $spef
  if {$::env(VIEWS_ESTIMATE) eq "1"} {
    read_corner_libs $corner
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    set source "estimated from placement"
  } else {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    set source "extracted"
  }
  set nets 0
  if {[file exists $spef]} {
    set file [open $spef]
    while {[gets $file line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        incr nets
      }
    }
    close $file
  }
  puts "views: $nets nets in $spef, $source at $corner"
  if {$nets == 0} {
    lappend failures "no parasitics in $spef"
  }
  elapsed "parasitics at $corner" $start
}

if {$step eq "sdc"} {
  # One reference pin is chosen for every corner, so all three are read.
  # Each corner's SPEF is read with -corner. Read once without it, the SPEF
  # leaves the fast and typical corners timed differently from a session of
  # their own.
  set start [clock milliseconds]
  define_corners slow fast typical
  foreach corner {slow fast typical} {
    read_corner_libs $corner -corner $corner
    read_spef -corner $corner $out/${top}_$corner.spef
  }
  elapsed "libraries and parasitics" $start

  set start [clock milliseconds]
  set mode $::env(VIEWS_MODE)
  set ::clock_tree_built 1
  read_sdc flow/constraints/$mode.sdc
  write_sdc -no_timestamp $out/${top}_$mode.sdc
  elapsed "SDC of mode $mode" $start
}

if {$step eq "model"} {
  set start [clock milliseconds]
  set corner $::env(VIEWS_CORNER)
  read_corner_libs $corner
  read_spef $out/${top}_$corner.spef
  elapsed "libraries and parasitics" $start

  # The model is written without set_driving_cell, because
  # write_timing_model adds the clock port's drive into every arc.
  set file [open $out/${top}_func.sdc]
  set constraints {}
  set dropping 0
  while {[gets $file line] >= 0} {
    if {[string match set_driving_cell* $line]} {
      set dropping 1
    }
    if {!$dropping} {
      lappend constraints $line
    }
    if {![string match {*\\} $line]} {
      set dropping 0
    }
  }
  close $file
  set model_sdc $work/${top}_func_model_$corner.sdc
  set file [open $model_sdc w]
  puts $file [join $constraints "\n"]
  close $file
  read_sdc $model_sdc

  set start [clock milliseconds]
  set model $out/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $model
  elapsed "write_timing_model at $corner" $start

  # SUPPLY PINS
  # write_timing_model gives VDD and VSS as plain inputs. They become
  # pg_pin groups at the corner's voltage, as the LEF has them.
  set file [open $model]
  set text [read $file]
  close $file
  if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text line voltage]} {
    error "$model has no nom_voltage"
  }
  set voltage_maps ""
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set first [string first "\n    pin(\"$name\") \{\n" $text]
    set last [string first "\n    \}\n" $text $first]
    if {$first < 0 || $last < 0} {
      error "$model has no pin $name"
    }
    set level [expr {$type eq "POWER" ? $voltage : "0.00"}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map($name, $level);\n"
    set text [string replace $text $first [expr {$last + 5}] \
      "\n    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"]
  }
  set text [string map [list $line "$line$voltage_maps"] $text]
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}

foreach failure $failures {
  puts "FAIL: $failure"
}
exit [expr {[llength $failures] > 0}]
