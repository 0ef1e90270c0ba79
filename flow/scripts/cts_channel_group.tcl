source [file join [file dirname [info script]] legalize.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]

# clock sinks by kind
set gate_pins {}
set register_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
  }
}
puts "clock sinks: [llength $gate_pins] clock gates, [llength $register_pins] registers"

# one root buffer for the clock gates and one for the free registers, at the pin
set roots {}
lappend roots [insert_buffer -net clk -load_pins $gate_pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
  -location [list $x $y] -buffer_name clock_gate_root -net_name clock_gate_tap]
lappend roots [insert_buffer -net clk -load_pins $register_pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
  -location [list [expr {$x + 4.6}] $y] -buffer_name clock_register_root -net_name clock_register_tap]

# A buffer ahead of the free root evens out the mean arrivals of the free and
# gated registers, which only extraction shows. In routed trials the free
# registers arrived 0.08 ns after the gated ones with a clkbuf_4 there (skew
# 0.279 ns at ss) and 0.02 ns after with a clkbuf_2 (0.253 ns).
set register_root [lindex $roots end]
set delay [insert_buffer -net clk -load_pins [get_pins [get_full_name $register_root]/A] \
  -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location [list [expr {$x + 9.2}] $y] \
  -buffer_name clock_register_delay -net_name clock_register_feed]
global_connect

# The tree builder skips a net whose driver came from timing repair, and it
# would move the roots to the middle of their sinks. The roots and the delay
# are therefore marked as netlist cells and held at the pin once legal.
detailed_placement
foreach cell [concat $roots [list $delay]] {
  set inst [$block findInst [get_full_name $cell]]
  $inst setSourceType NETLIST
  $inst setPlacementStatus FIRM
  set_dont_touch $cell
}
set tree_nets [lmap root $roots { [[$block findInst [get_full_name $root]] findITerm X] getNet }]

# trees below both taps and below every clock gate
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets [join [lmap net $tree_nets {$net getName}]]]
puts "clock trees below [llength $tree_nets] nets"
