source [file join [file dirname [info script]] clock_figures_lemhi_roc.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/4_clock_tree.txt
file delete $report

# clock wires as extracted
# With the platform's met3 figures the estimate put a routed top's subtree
# 0.3 ns later than its extraction with the kit's rules. These figures came
# within 0.1 ns of it on every branch except the relay capture branch.
set_wire_rc -clock -resistance $::env(LEMHI_CLOCK_WIRE_R) -capacitance $::env(LEMHI_CLOCK_WIRE_C)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register clock pins below a net, through clock buffers but not through gates
proc tree_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *clkbuf* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match *dlclkp* $master]} {
        lappend found [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  mean [lmap pin $pins { dict get [clock_arrival $pin] slow }]
}

# sinks far from their leaf
# The tree builder hung a lockup latch on a leaf buffer 500 um away, and a
# register straight on a net of 15 leaf buffers, which slowed their clock
# edges. A sink on an inner net of the tree, or more than 150 um from its
# leaf buffer, moves to the nearest leaf of the same tree. Clock gates stay,
# because the next step sets their level.
proc tree_of {name} {
  if {[regexp {(clk_core_net\w*)$} $name -> tree]} { return $tree }
  return ""
}

proc distance {inst iterm} {
  lassign [centre [$inst getBBox]] x y
  lassign [centre [$iterm getBBox]] sink_x sink_y
  expr {abs($x - $sink_x) + abs($y - $sink_y)}
}

set leaves {}
set sinks {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [tree_of [$inst getName]] eq ""} continue
  if {[string match clkbuf_leaf_* [$inst getName]]} { dict set leaves [$inst getName] $inst }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master findMTerm X] eq "NULL" && [$master findMTerm Y] eq "NULL"
        && ![string match *dlclkp* [$master getName]]} {
      lappend sinks [list $iterm $inst]
    }
  }
}
set moved 0
foreach entry $sinks {
  lassign $entry iterm driver
  set inner [expr {![string match clkbuf_leaf_* [$driver getName]]}]
  if {!$inner && [distance $driver $iterm] <= 150.0} continue
  set tree [tree_of [$driver getName]]
  set nearest ""
  dict for {name leaf} $leaves {
    if {[tree_of $name] ne $tree} continue
    if {$nearest eq "" || [distance $leaf $iterm] < [distance $nearest $iterm]} { set nearest $leaf }
  }
  if {$nearest eq "" || $nearest eq $driver} continue
  puts [format "%s moves from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] [$driver getName] \
    [distance $driver $iterm] [$nearest getName] [distance $nearest $iterm]]
  set net [[$nearest findITerm X] getNet]
  $iterm disconnect
  $iterm connect $net
  incr moved
}
puts "$moved sinks moved to a nearer leaf"
estimate_parasitics -placement

# Each gate and its own tree come after the free registers. A late gate is
# moved up the tree one buffer level at a time while its registers stay late
# and the new driver is within 800 um, which lets the outer receive queues
# reach a buffer near the middle of the band.
set free_mean [mean_arrival [tree_registers [$block findNet clk_core_net]]]
set stage_guess 0.34
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match *u_capture_gate* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set registers [tree_registers [[$inst findITerm GCLK] getNet]]
  set levels 0
  while {[set late [expr {[mean_arrival $registers] - $free_mean}]] > $stage_guess / 2} {
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      puts "[$inst getName] stops below [$driver getName]"
      break
    }
    set parent [[$driver findITerm A] getNet]
    set parent_driver ""
    foreach iterm [$parent getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set parent_driver [$iterm getInst] }
    }
    if {$parent_driver eq ""} break
    lassign [$parent_driver getLocation] x y
    lassign [$inst getLocation] gate_x gate_y
    set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    if {$distance > 800} {
      puts [format "%s stops below %s, %.0f um away" [$inst getName] [$parent_driver getName] $distance]
      break
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    estimate_parasitics -placement
    incr levels
  }
  puts [format "%s up %d levels, its registers %.3f ns after the free ones" [$inst getName] $levels $late]
}

repair_clock_slew

# long clock nets of one load
# The tree builder joins each of the relay buffer's two capture gates, at
# opposite ends of the die, to a clkbuf_16 about 930 um away by one net. The
# placement estimate kept that net under its aim, and extraction put the
# gate's CLK at 0.408 ns at ss, over the 0.4 ns to which the trees are built
# inside. A net of the tree builder or of the slew repair whose one load lies
# more than LEMHI_CAPTURE_SPAN (Manhattan) from its driver gets clkbuf_16
# repeaters at even steps between them, before the balancing below.
proc repeat_long_clock_nets {span} {
  set added 0
  foreach driver [clock_tree_drivers] {
    set inst [$driver getInst]
    if {![regexp {^(clkbuf_|clock_slew_)} [$inst getName]]} continue
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    lassign [centre [$inst getBBox]] x0 y0
    lassign [centre [load_box $load]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $span)) - 1}]
    if {$count < 1} continue
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set target $load
    for {set k $count} {$k >= 1} {incr k -1} {
      set f [expr {double($k) / ($count + 1)}]
      insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins "[[$target getInst] getName]/[[$target getMTerm] getName]"] \
        -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]] \
        -buffer_name clock_repeat_[incr added] -net_name clock_repeat_${added}_net
      set repeater ""
      foreach iterm [[$target getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set repeater [$iterm getInst] }
      }
      if {$repeater eq ""} { error "clock repeat: no driver on the net of $load_name" }
      set target [$repeater findITerm A]
    }
    puts [format "clock repeat: %s %.0f um from %s, now behind %d clkbuf_16" $load_name $length [$inst getName] $count]
  }
  update_clock_slews
  puts "clock repeat: $added buffers added"
}
repeat_long_clock_nets $::env(LEMHI_CAPTURE_SPAN)

# padding against the partitions' registers
# A chain is a global list of buffer names, the last of which drives the
# sinks. A stage is added or taken off at its end.
proc add_stage {chain} {
  upvar #0 $chain cells
  set block [ord::get_db_block]
  set last [$block findInst [lindex $cells end]]
  regsub {_[0-9]+$} [lindex $cells end] "" prefix
  set name ${prefix}_[llength $cells]
  set inst [odb::dbInst_create $block [$last getMaster] $name]
  lassign [$last getLocation] x y
  $inst setLocation [expr {$x + [[$last getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  set sinks [[$last findITerm X] getNet]
  set link [odb::dbNet_create $block [lindex $cells end]_net]
  $link setSigType CLOCK
  [$last findITerm X] disconnect
  [$last findITerm X] connect $link
  [$inst findITerm A] connect $link
  [$inst findITerm X] connect $sinks
  lappend cells $name
  lappend ::lemhi_clock_cells $name
}

proc remove_stage {chain} {
  upvar #0 $chain cells
  set block [ord::get_db_block]
  set last [$block findInst [lindex $cells end]]
  set link [[$last findITerm A] getNet]
  set sinks [[$last findITerm X] getNet]
  set driver [$block findInst [lindex $cells end-1]]
  set ::lemhi_clock_cells [lsearch -all -inline -not -exact $::lemhi_clock_cells [$last getName]]
  odb::dbInst_destroy $last
  [$driver findITerm X] disconnect
  odb::dbNet_destroy $link
  [$driver findITerm X] connect $sinks
  set cells [lrange $cells 0 end-1]
}

# The chain's length is set so that the mean of its registers meets the target.
proc balance_chain {chain registers target stage} {
  upvar #0 $chain cells
  for {set round 0} {$round < 40} {incr round} {
    set error [expr {$target - [mean_arrival $registers]}]
    puts [format "%s of %d: registers %.3f ns from the target" $chain [llength $cells] $error]
    if {abs($error) <= $stage / 2} break
    if {$error > 0} {
      add_stage $chain
    } elseif {[llength $cells] > 1} {
      remove_stage $chain
    } else {
      break
    }
    estimate_parasitics -placement
  }
}

# A whole stage is about 0.5 ns, so the last one is then sized for the rest,
# among the sizes that keep its net within the slew aim.
proc trim_chain {chain registers target} {
  upvar #0 $chain cells
  set last [lindex $cells end]
  set net [[[[ord::get_db_block] findInst $last] findITerm X] getNet]
  set best ""
  foreach size {1 2 4 8 16} {
    replace_cell $last sky130_fd_sc_hd__clkbuf_$size
    update_clock_slews
    if {$size < 16 && [lindex [clock_net_excess $net] 0] > 0} continue
    set error [expr {abs($target - [mean_arrival $registers])}]
    if {$best eq "" || $error < [lindex $best 1]} { set best [list $size $error] }
  }
  replace_cell $last sky130_fd_sc_hd__clkbuf_[lindex $best 0]
  estimate_parasitics -placement
  puts [format "%s ends on clkbuf_%d, registers %.3f ns from the target" $chain {*}$best]
}

set pin_mean [mean [lmap pin [macro_clock_pins channel_group clk] { dict get [clock_arrival $pin] slow }]]
set target [expr {$pin_mean + [partition_latency]}]
set first [get_pins [lindex $::lemhi_padding_cells 0]/A]
set last_out [get_pins [lindex $::lemhi_padding_cells end]/X]
set stage [expr {([dict get [clock_arrival $last_out] slow] - [dict get [clock_arrival $first] slow]) / [llength $::lemhi_padding_cells]}]
puts [format "partition pins at %.3f ns, registers wanted at %.3f ns, %.3f ns a padding stage" $pin_mean $target $stage]

set free_registers [tree_registers [$block findNet clk_core_net]]
balance_chain ::lemhi_padding_cells $free_registers $target $stage
trim_chain ::lemhi_padding_cells $free_registers $target

set relay_capture_registers {}
foreach inst [$block getInsts] {
  if {[string match u_router.*u_capture_gate* [$inst getName]]} {
    lappend relay_capture_registers {*}[tree_registers [[$inst findITerm GCLK] getNet]]
  }
}
foreach entry $::lemhi_capture_chains {
  lassign $entry chain gate
  set registers [tree_registers [[[$block findInst $gate] findITerm GCLK] getNet]]
  balance_chain $chain $registers $target $stage
  trim_chain $chain $registers $target
}

# The relay capture tree spans the die and extracts later than its estimate,
# so it is aimed earlier by LEMHI_RELAY_CAPTURE_EARLY.
set relay_target [expr {$target - $::env(LEMHI_RELAY_CAPTURE_EARLY)}]
balance_chain ::lemhi_relay_capture_cells $relay_capture_registers $relay_target $stage
trim_chain ::lemhi_relay_capture_cells $relay_capture_registers $relay_target

# SRAM clock pins
# The tree builder gives the SRAMs a macro tree of their own, which arrives
# early, so each clk0 gets clock buffers in front of it until it meets the
# registers' target. A buffer goes in on the pin's net, or on SOURCE.
proc pad_pin {iterm name {source ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $name]
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outside 3000
  set edges [list [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $outside - [[$inst getMaster] getWidth]}] $y] \
                  [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $outside}] $y] \
                  [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $outside}]] \
                  [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $outside}]]]
  set best [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  $inst setLocation {*}$best
  $inst setPlacementStatus PLACED
  set net [expr {$source eq "" ? [$iterm getNet] : $source}]
  set link [odb::dbNet_create $block ${name}_net]
  $link setSigType CLOCK
  $iterm disconnect
  $iterm connect $link
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $link
  lappend ::lemhi_clock_cells $name
}

# A clk0 that shares its net with other sinks takes their load and slew: the
# slew repair above left one SRAM of release 2.0 on a clkbuf_16 with 12
# registers, at 0.200 ns at tt against the 150 ps clock-pin limit. Such a pin
# first gets a buffer of its own beside it, fed from the net ahead of its
# clock buffer, so that it keeps its number of stages. Returns the number of
# other sinks that it leaves.
proc isolate_pin {iterm name} {
  set net [$iterm getNet]
  set self "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set others 0
  set driver ""
  foreach other [$net getITerms] {
    if {"[[$other getInst] getName]/[[$other getMTerm] getName]" eq $self} continue
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } elseif {[$other isInputSignal]} {
      incr others
    }
  }
  if {!$others} { return 0 }
  set source $net
  if {$driver ne "" && [string match *clkbuf* [[$driver getMaster] getName]]} {
    set source [[$driver findITerm A] getNet]
  }
  pad_pin $iterm $name $source
  return $others
}

foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  set inst_name [$inst getName]
  set iterm [$inst findITerm clk0]
  set pin [get_pins "$inst_name/clk0"]
  set count 0
  set others [isolate_pin $iterm clk_sram_pad_[llength $::lemhi_clock_cells]]
  if {$others} {
    estimate_parasitics -placement
    puts "$inst_name/clk0 leaves $others other sinks on a buffer of its own"
    incr count
  }
  set step 0.2
  while {[set error [expr {$target - [dict get [clock_arrival $pin] slow]}]] > $step / 2 && $count < 12} {
    pad_pin $iterm clk_sram_pad_[llength $::lemhi_clock_cells]
    estimate_parasitics -placement
    set step [expr {$error - ($target - [dict get [clock_arrival $pin] slow])}]
    incr count
  }
  puts [format "%s/clk0 at %.3f ns behind %d buffers" $inst_name [dict get [clock_arrival $pin] slow] $count]
}
update_clock_slews
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm clk0] getNet]
  set sinks [llength [lmap other [$net getITerms] { if {[$other isInputSignal]} { set other } else continue }]]
  puts [format "%s/clk0: %d sinks on its net, slew %.3f ns at the slow corner" [$inst getName] $sinks \
    [get_property [get_pins "[$inst getName]/clk0"] slew_max]]
}

# double width and spacing on the trunk and the H-tree
if {$::env(LEMHI_CLOCK_NDR)} {
  create_ndr -name clock_trunk -spacing {*2} -width {*2}
  foreach net [$block getNets] {
    if {[regexp {^clk(_trunk_[0-9]+_net|_tap_net|_htree_[a-z]+_net|_branch_[a-z]+_net)?$} [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}

clock_figures "clock tree after balancing" $report

source [file join [file dirname [info script]] post_cts.tcl]

# relay output hold
# The neighbour chip samples relay_tx and relay_rx_hold up to 1.5 ns after
# the mean clock, while their setup leaves about 5.9 ns at the slow corner.
# A path slows about 3.4 times from fast to slow, close to that window, so
# hold repair left these 0.14 ns short once extracted. A delay cell goes in
# at the port, of the largest size that keeps the setup margin.
proc port_slack {port} {
  set hold [get_property [find_timing_paths -to $port -path_delay min -corner fast] slack]
  set setup [get_property [find_timing_paths -to $port -path_delay max -corner slow] slack]
  list $hold $setup
}

foreach port [get_ports {relay_tx[*] relay_rx_hold[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  lassign [centre [$bterm getBBox]] port_x port_y
  for {set count 0} {$count < 3} {incr count} {
    if {[lindex [port_slack $port] 0] >= $::env(LEMHI_RELAY_HOLD_MARGIN)} break
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -buffer_name hold_relay -net_name hold_relay_net -location [list $port_x [expr {$port_y + 20.0}]]
    set cell ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set cell [[$iterm getInst] getName] }
    }
    set fits 0
    foreach master {dlygate4sd3_1 dlygate4sd1_1 buf_1} {
      replace_cell $cell sky130_fd_sc_hd__$master
      estimate_parasitics -placement
      if {[lindex [port_slack $port] 1] >= $::env(LEMHI_RELAY_SETUP_MARGIN)} { set fits 1; break }
    }
    if {!$fits} {
      remove_buffers [get_cells $cell]
      estimate_parasitics -placement
      break
    }
  }
  puts [format "%s hold slack %.3f ns at the fast corner, setup slack %.3f ns at the slow corner" \
    [get_full_name $port] {*}[port_slack $port]]
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_figures "clock tree after timing repair" $report
