# CLOCK TREE BALANCE
# The tree builder balances its trees by its own delay estimate. It put five
# delay buffers ahead of the mesh and BIST gates and eight on the register
# tree's trunk, which left mesh_clk 90 ps after pipe_clk and the register
# tree 100 ps wide (runs/006). Here its delay buffers come out, and both
# clocks' trees are aligned by the timer instead: first each tree as a whole
# by a chain at its root, then each far leaf by a nearer parent, and each
# early leaf by buffers between its driver and its sinks. cfg_clk is timed with core_clk, so both
# are aligned to one target.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::balance_corner slow
set root_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# A macro's clock pin loads as much as fifty flops, so buffers ahead of a
# macro are BUFx8. In run 015 this step's BUFx4, placed at the macro's
# centre and legalized beside it, left tile banks 4 and 0 at 125.0 and
# 91.5 ps of clock slew at TT.
set ::macro_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Latency of every register and macro clock pin at the balance corner, in
# ps, keyed by instance and pin name. Both clocks go into one table.
proc sink_latencies {} {
  global balance_corner
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $balance_corner]} continue
      dict set found [string map {\\ ""} [sta::get_full_name $pin]] [expr {[dict get $corners $balance_corner] * 1e12}]
    }
  }
  return $found
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The database escapes brackets in flat names, and the timer does not.
proc iterm_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Centre of a list of pins, in database units (integer mean of their
# boxes' centres).
proc pins_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Sink pins below a net, through buffers, inverters and clock gates.
proc sinks_below {net} {
  set found {}
  foreach item [tree_nets $net] {
    lassign $item tree_net count
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && ![clock_passes [$iterm getInst]]} {
        lappend found [iterm_name $iterm]
      }
    }
  }
  return $found
}

proc mean_of {latencies pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      set sum [expr {$sum + [dict get $latencies $pin]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# A buffer ahead of an input pin, at the pin's cell.
proc buffer_ahead {iterm master name} {
  set source [$iterm getNet]
  set net [add_clock_net ${name}_net]
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  add_buffer $name $master $x $y $source $net
  $iterm connect $net
}

# BUILDER'S DELAY BUFFERS
set removed 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} continue
  set input [[signal_pin $inst Input] getNet]
  set output [[signal_pin $inst Output] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: $removed delay buffers of the tree builder removed"

# TREE ROOTS
# The four clock gates, the root buffer of the register tree and that of
# cfg_clk. Each root's input pin takes the chain.
set roots {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [$inst findITerm CLK]
  }
}
lappend roots [signal_pin [[[$block findNet core_clk_regs] getFirstOutput] getInst] Input]
foreach iterm [[$block findNet cfg_clk] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
set tree_sinks [dict create]
foreach root $roots {
  set output [signal_pin [$root getInst] Output]
  dict set tree_sinks [iterm_name $root] [sinks_below [$output getNet]]
}

# The late edge of each tree: the latency that 98% of its sinks meet.
proc tree_edges {latencies} {
  upvar tree_sinks tree_sinks
  set edges [dict create]
  dict for {root pins} $tree_sinks {
    set values {}
    foreach pin $pins {
      if {[dict exists $latencies $pin]} {
        lappend values [dict get $latencies $pin]
      }
    }
    set sorted [lsort -real $values]
    dict set edges $root [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
  }
  return $edges
}

# TREE LEVEL
# Every tree's late edge is brought to the latest one. One buffer goes
# ahead of each tree that is early by more than a buffer's worth, the gain
# is measured, and the rest of each chain follows.
set latencies [sink_latencies]
set edges [tree_edges $latencies]
set target [tcl::mathfunc::max {*}[dict values $edges]]
dict for {root value} $edges {
  puts [format "cts: tree at %s, %d sinks, late edge %.1f ps" $root [llength [dict get $tree_sinks $root]] $value]
}
set chain 0
set root_steps [dict create]
set first [dict create]
foreach root $roots {
  set name [iterm_name $root]
  if {$target - [dict get $edges $name] > 15.0} {
    buffer_ahead $root $root_master balance_root_$chain
    dict set first $name [dict get $edges $name]
    incr chain
  }
}
if {[dict size $first] > 0} {
  set latencies [sink_latencies]
  set edges [tree_edges $latencies]
  foreach root $roots {
    set name [iterm_name $root]
    if {![dict exists $first $name]} continue
    set step [expr {[dict get $edges $name] - [dict get $first $name]}]
    set count [expr {$step > 1.0 ? round(($target - [dict get $edges $name]) / $step) : 0}]
    for {set index 0} {$index < $count} {incr index} {
      buffer_ahead $root $root_master balance_root_$chain
      incr chain
    }
    dict set root_steps $name $step
    puts [format "cts: %s gains %.1f ps a buffer, %d more" $name $step $count]
  }
}
puts "cts: $chain root buffers, late edge [format %.1f $target] ps"

# Clock nets below both roots with the register and macro pins on each.
proc leaf_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {core_clk cfg_clk} {
    foreach item [tree_nets [$block findNet $port]] {
      set net [lindex $item 0]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![clock_passes [$iterm getInst]]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] > 0} {
        lappend found [list $net $sinks]
      }
    }
  }
  return $found
}

# LEAF BUFFERS AT THEIR SINKS
# The builder places a sparse tree's leaf buffers at its own tap points,
# not at their sinks: on run 017's routed database seven of the BIST
# tree's sixteen leaf buffers lay 21.6 to 73.6 um from the centre of their
# clock pins (of all other leaves, only the two at the core_clk root, which
# also feed the tree below a clock gate, lay over 20 um), and their
# registers read up to 94.7 ps of clock slew at TT, against 60, on 27 pins
# (clknet_4_1__leaf_bist_clk: a BUFx8 at (49.4, 99.8) um driving nine
# registers at (43, 48 to 50) and one at (43.2, 9.9); a BUFx24 took it
# only to 87.8 ps, so the wire, not the driver, sets the slew). A leaf
# buffer that drives only clock pins (and the builder's dummy loads) and
# lies more than 20 um from their centre moves there, with its dummy
# loads; its parent's wire grows instead, at a pin that the clock slew
# limit does not judge, and the steps below give it a nearer parent and
# pad it. In a trial of this stage on run 018's placement (four threads),
# six leaf buffers moved (21.7 to 73.7 um), and at TT on the placement
# estimate the clock pins over 60 ps fell from 26 to 1 (the pipe tree's
# clock gate at 81.0 ps, the same in both, on a net that the step leaves
# alone), with 7,973 hold buffers against 8,006, and global route then
# gave 1,401,565 um of wire against 1,401,959 and 73 slew repairs
# against 75.
set leaf_moves 0
foreach item [leaf_nets] {
  lassign $item net sinks
  if {[$net getFirstOutput] eq "NULL"} continue
  set leaf [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  if {[string match macro_clkbuf_* [$leaf getName]]} continue
  # Loads that pass the clock on must be dummies: no net, or no load, at
  # their output.
  set dummies {}
  set mixed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![clock_passes $inst]} continue
    set output [signal_pin $inst Output]
    if {$output ne "" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      set mixed 1
    } else {
      lappend dummies $inst
    }
  }
  if {$mixed} continue
  lassign [pins_centre $sinks] x y
  lassign [centre [$leaf getBBox]] leaf_x leaf_y
  set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  if {$distance <= 20 * $dbu} continue
  foreach inst [concat [list $leaf] $dummies] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr leaf_moves
  puts [format "cts: %s moved %.1f um to the centre of its %d clock pins (%d dummy loads with it)" \
    [$leaf getName] [expr {double($distance) / $dbu}] [llength $sinks] [llength $dummies]]
}
puts "cts: $leaf_moves leaf buffers moved to their clock pins"

# FAR LEAVES
# The builder's clustering left a few leaf buffers more than 60 um from
# their parent (the cfg_clk reset synchronizer, 140 um away, came 100 ps
# late). Such a leaf takes its input from the nearest buffered net of the
# same tree at its parent's depth or one above, or at any depth above when
# none of those is within 60 um. The early leaves are padded afterwards.
#
# Depth and tree of every clock net, from both ports down through buffers,
# inverters and gates. A gate starts a tree of its own.
proc clock_net_info {} {
  set block [ord::get_db_block]
  set info [dict create]
  foreach port {core_clk cfg_clk} {
    set queue [list [list [$block findNet $port] 0 $port]]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net depth tree
      set queue [lrange $queue 1 end]
      dict set info [$net getName] [list $net $depth $tree]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![clock_passes $inst]} continue
        set next_tree [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : $tree}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}] $next_tree]
          }
        }
      }
    }
  }
  return $info
}

set info [clock_net_info]
set buffered {}
dict for {name entry} $info {
  lassign $entry net depth tree
  if {[$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    lappend buffered [list $net $depth $tree $driver]
  }
}
# Nets that feed a tree root (a clock gate or the register tree's root
# buffer) are the trunk of every tree below them, so no leaf joins them: in
# run 011, 25 register-tree leaves moved onto the trunk 60 to 137 um away
# and made every tree later (sinks 580 to 707 ps after balance).
set trunk_nets {}
foreach root $roots {
  set net [$root getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    lappend trunk_nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![clock_passes $inst]} break
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[signal_pin $inst Input] getNet]
    }
  }
}
# A leaf net never becomes a parent, since the leaf would then hang one
# stage below the registers beside it: in run 023 the buffers of tile
# banks 3 and 7 moved onto bank 6's macro clock net, and bank 3's clock
# pin came 151 ps after the earliest register at SS on extraction.
array unset leaf_net_names
foreach item [leaf_nets] {
  set leaf_net_names([[lindex $item 0] getName]) 1
}
set moved 0
foreach item [leaf_nets] {
  set net [lindex $item 0]
  if {[$net getFirstOutput] eq "NULL"} continue
  set leaf [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set parent_net [[signal_pin $leaf Input] getNet]
  if {[$parent_net getFirstOutput] eq "NULL"} continue
  set parent [[$parent_net getFirstOutput] getInst]
  lassign [$leaf getLocation] x y
  lassign [$parent getLocation] parent_x parent_y
  set best_distance [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
  if {$best_distance <= 60 * $dbu} continue
  lassign [dict get $info [$parent_net getName]] unused depth tree
  set best $parent_net
  foreach lowest [list [expr {$depth - 1}] 0] {
    foreach candidate $buffered {
      lassign $candidate candidate_net candidate_depth candidate_tree driver
      if {$candidate_depth > $depth || $candidate_depth < $lowest || $candidate_tree ne $tree} continue
      if {[$candidate_net getName] in $trunk_nets} continue
      if {[info exists leaf_net_names([$candidate_net getName])]} continue
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance < $best_distance} {
        set best $candidate_net
        set best_distance $distance
      }
    }
    if {$best_distance <= 60 * $dbu} break
  }
  if {$best ne $parent_net} {
    set input [signal_pin $leaf Input]
    $input disconnect
    $input connect $best
    incr moved
    puts [format "cts: %s now on %s, %.1f um away" [$leaf getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
puts "cts: $moved far leaf buffers moved"

# LEAVES ACROSS A BANK
# A leaf net whose clock pins lie on both sides of a bank, at heights
# that the bank spans, is routed round the bank, where the estimate draws
# it straight across. In run 015 seven BIST-tree leaves were routed so (169.6
# um for a 63.7 um box) and their registers read up to 96.7 ps of clock
# slew at TT, against 60. The pins on the far side of the bank from the
# leaf buffer get a buffer of their own, of the leaf's size, fed from the
# leaf's parent net and placed at the centre of those pins. The early
# leaves are padded afterwards.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The bank that separates the pins of a net, as {x_min y_min x_max y_max},
# or "" when none does.
proc separating_bank {banks points} {
  foreach bank $banks {
    lassign $bank x0 y0 x1 y1
    set left 0
    set right 0
    foreach point $points {
      lassign $point x y
      if {$y < $y0 || $y > $y1} continue
      if {$x < $x0} {
        incr left
      } elseif {$x > $x1} {
        incr right
      }
    }
    if {$left > 0 && $right > 0} {
      return $bank
    }
  }
  return ""
}
proc leaves_across_banks {banks} {
  set found {}
  foreach item [leaf_nets] {
    lassign $item net sinks
    if {[$net getFirstOutput] eq "NULL"} continue
    set leaf [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set points [lmap iterm $sinks {centre [$iterm getBBox]}]
    set bank [separating_bank $banks $points]
    if {$bank ne ""} {
      lappend found [list $net $sinks $leaf $bank]
    }
  }
  return $found
}
set split 0
set across [leaves_across_banks $banks]
puts "cts: [llength $across] leaf nets with clock pins on both sides of a bank"
# A net across two banks is split once for each, so up to three passes.
for {set pass 0} {$pass < 3 && [llength $across] > 0} {incr pass} {
  foreach item $across {
    lassign $item net sinks leaf bank
    lassign $bank x0 y0 x1 y1
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set leaf_side [expr {$leaf_x < ($x0 + $x1) / 2}]
    set far {}
    foreach iterm $sinks {
      lassign [centre [$iterm getBBox]] x y
      if {($x < ($x0 + $x1) / 2) != $leaf_side} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $sinks]} continue
    lassign [pins_centre $far] x y
    set parent [[signal_pin $leaf Input] getNet]
    set new_net [add_clock_net balance_split_${split}_net]
    add_buffer balance_split_$split [$leaf getMaster] $x $y $parent $new_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    incr split
  }
  set across [leaves_across_banks $banks]
}
puts "cts: $split leaf nets split at a bank,\
 [llength $across] left with clock pins on both sides of one"

# EARLY LEAVES
# Sinks on one net whose mean lies more than the window before the late
# edge get buffers of their own, placed at the centre of their clock pins
# (a bank's centre lies 50 um from its clock pin), that drive only
# them. A buffer adds 20 to 30 ps before registers and more before a
# macro's clock pin, so each pass counts 30 ps (50 ps before a macro) a
# buffer and stays short of the window. Padding a leaf also unloads its
# parent, which makes the siblings earlier. The window is 30 ps, because
# extraction follows the estimate with a standard deviation of about 10 ps
# and the skew limit is 80 ps.
set window 30.0
set ::leaf_buffers 0
proc pad_early_leaves {target window} {
  set latencies [sink_latencies]
  set padded 0
  foreach item [leaf_nets] {
    lassign $item net sinks
    set mean [mean_of $latencies [lmap iterm $sinks {iterm_name $iterm}]]
    if {$mean eq "" || $target - $mean <= $window} continue
    set step 30.0
    set master $::leaf_master
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set step 50.0
        set master $::macro_leaf_master
      }
    }
    set count [expr {max(1, int(($target - $window / 2 - $mean) / $step))}]
    lassign [pins_centre $sinks] x y
    set source $net
    for {set index 0} {$index < $count} {incr index} {
      set next [add_clock_net balance_leaf_${::leaf_buffers}_net]
      add_buffer balance_leaf_$::leaf_buffers $master $x $y $source $next
      set source $next
      incr ::leaf_buffers
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $source
    }
    incr padded
  }
  return $padded
}

# Up to four passes follow each other until no leaf is early.
proc pad_passes {target window} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set padded [pad_early_leaves $target $window]
    puts "cts: $padded leaf nets padded in pass [expr {$pass + 1}], $::leaf_buffers leaf buffers in all"
    if {$padded == 0} break
  }
}
pad_passes $target $window

# LATE TREES
# The trees are aligned at their 98% edges, so a tree with a long tail can
# still end after every other one. On run 011's placement the register
# tree's last sinks (raster parameters, reset copies) came 25 to 35 ps
# after every other tree's. Such a tree loses chain buffers until its 99.5%
# point meets the others', and its early leaves are padded again to the
# same target. A target taken again from the new edges padded 1,365 leaf
# nets in a trial and moved the median 23 ps later.
proc tree_point {latencies pins fraction} {
  set values {}
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      lappend values [dict get $latencies $pin]
    }
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Balance buffers ahead of a root, nearest the root first.
proc root_chain {root} {
  set chain {}
  set net [$root getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match balance_root_* [$inst getName]]} break
    lappend chain $inst
    set net [[signal_pin $inst Input] getNet]
  }
  return $chain
}

proc remove_buffer {inst} {
  set input [[signal_pin $inst Input] getNet]
  set output [[signal_pin $inst Output] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set latencies [sink_latencies]
set tails [dict create]
dict for {root pins} $tree_sinks {
  dict set tails $root [tree_point $latencies $pins 0.995]
}
set trimmed 0
foreach root $roots {
  set name [iterm_name $root]
  set others {}
  dict for {other tail} $tails {
    if {$other ne $name} {
      lappend others $tail
    }
  }
  set excess [expr {[dict get $tails $name] - [tcl::mathfunc::max {*}$others]}]
  set step [expr {[dict exists $root_steps $name] ? [dict get $root_steps $name] : 21.0}]
  set count [expr {int($excess / $step + 0.5)}]
  set chain [root_chain $root]
  for {set index 0} {$index < $count && $index < [llength $chain]} {incr index} {
    remove_buffer [lindex $chain $index]
    incr trimmed
  }
  puts [format "cts: tree at %s, 99.5%% point %.1f ps, %.1f ps past the others, %d chain buffers out" \
    $name [dict get $tails $name] $excess [expr {min(max($count, 0), [llength $chain])}]]
}
if {$trimmed > 0} {
  pad_passes $target $window
}

set latencies [sink_latencies]
set values [dict values $latencies]
puts [format "cts: sinks after balance from %.1f to %.1f ps, median %.1f ps" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [median $values]]
detailed_placement
