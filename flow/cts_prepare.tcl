# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um and 0.145 fF/um, and M5's
# values read run 011's tree 92 ps later than extraction, by 60 to 137 ps
# from one gated tree to the next. Extraction gave the routed trunk 17.8
# ohm/um and 0.117 fF/um (M4 and M5 with double spacing). With these the
# placement estimate followed every sink's extracted latency with a
# standard deviation of 9.7 ps, 6.9 ps early on average.
set_wire_rc -clock -resistance $::env(LDC_CLOCK_WIRE_R) -capacitance $::env(LDC_CLOCK_WIRE_C)

# MACRO CLOCK PINS
# The tree builder would give the twelve macros a tree of their own, which
# clocks them well ahead of the registers beside them. Their clock pins are
# taken off the gated nets here and hung on the register tree's leaves once
# the tree is built (cts_repair.tcl).
set ::cts_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set iterm [$inst findITerm clk]
  lappend ::cts_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $::cts_macro_clocks] macro clock pins taken off for the tree"
