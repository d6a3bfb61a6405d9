# SCAN CHAINS
# Sixteen chains from scan_in[i] to scan_out[i], stitched by location after
# global placement. The core_clk flops share the first fifteen and the cfg_clk
# flops take the last one alone, because a chain never mixes clocks and they
# are too few to fill a chain as long as the others. SDFH has only QN, so
# every chain inverts from one flop to the next.
set block [ord::get_db_block]
set chains 16

# Output pin that drives a net, or its input port.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : $driver}]
}

# Input port that a pin's net comes from through buffers, inverters and
# clock gates, or "" when it comes from other logic. Nets already traced are
# remembered, because clock nets have thousands of pins.
array set ::scan_traced {}
proc source_port {iterm {depth 12}} {
  set net [$iterm getNet]
  set path {}
  set port ""
  set finished 0
  for {set step 0} {$step < $depth && $net ne "NULL"} {incr step} {
    if {[info exists ::scan_traced($net)]} {
      set port $::scan_traced($net)
      set finished 1
      break
    }
    lappend path $net
    set finished 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set port [$driver getName]
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
    set finished 0
  }
  if {$finished} {
    foreach seen $path {
      set ::scan_traced($seen) $port
    }
  }
  return $port
}

# Orders flops so that a chain goes up the left half of its band and comes
# back down the right half, snaking through 2 um slices on the way.
proc snake {flops upward} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set slice [expr {$y / 2160}]
    set along [expr {$slice % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $slice : -$slice}] $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# DOMAINS
set domains [dict create core_clk {} cfg_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [source_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
  # A flop loaded straight from a reset pin is a synchronizer's first stage.
  if {[string match *_rst_n [source_port [$inst findITerm D] 3]]} {
    lappend first_stages $inst
  }
}
set core_flops [dict get $domains core_clk]
set cfg_flops [dict get $domains cfg_clk]

# STITCHING
set scan_and [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$scan_and eq "NULL" || $scan_buffer eq "NULL"} {
  utl::error FLW 921 "no AND2x2_ASAP7_75t_L or BUFx2_ASAP7_75t_L in the libraries"
}
set port 0
set lengths {}
foreach {clock flops count} [list core_clk $core_flops [expr {$chains - 1}] cfg_clk $cfg_flops 1] {
  set by_x [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]
  set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] [snake [lrange $band $half end] 0]]
    if {[lindex $order end] in $first_stages} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
      set previous [$output getNet]
    }

    # The RTL ties scan_out low. The chain's last flop now reaches the port
    # through an AND with its scan enable, so that outside shift the port
    # stays low and known from reset as the RTL's tie kept it, and then
    # through a buffer that drives the port alone. A port buffer that the
    # flow already put behind the tie serves as that buffer.
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set out_net [$out_bterm getNet]
    set driver [net_driver $out_net]
    set last [lindex $order end]
    lassign [$last getLocation] x y
    set gate [odb::dbInst_create $block $scan_and "scan_out_gate_$port"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$last findITerm SE] getNet]
    [$gate findITerm Y] connect $gated
    if {[string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tie [$driver getInst]
      if {[llength [$out_net getITerms]] == 1} {
        $driver disconnect
        set port_net $out_net
      } else {
        set port_net [odb::dbNet_create $block "scan_out_port_$port"]
        $out_bterm connect $port_net
      }
      set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$port"]
      $buffer setLocation {*}[$tie getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $port_net
    } else {
      set buffer_input [[$driver getInst] findITerm A]
      set tie [[net_driver [$buffer_input getNet]] getInst]
      $buffer_input connect $gated
    }
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      set tie_net [[$tie findITerm L] getNet]
      if {$tie_net eq "NULL"} {
        odb::dbInst_destroy $tie
      } elseif {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }

    lappend lengths "$clock:[llength $order]"
    incr port
  }
}
puts "scan: [llength $core_flops] core_clk and [llength $cfg_flops] cfg_clk flops in $port chains"
puts "scan: chain lengths $lengths"

# SUPPLIES
# Port buffers and the stitch changed the cells since the grid was built.
global_connect
