set block [ord::get_db_block]
set db [ord::get_db]

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {![string match {*buf*} [$master getName]] && ![string match {*dly*} [$master getName]]} { return 0 }
  return [expr {[$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL" && [$master findMTerm B] eq "NULL"}]
}

# input ports may sit behind the buffers that buffer_ports added
proc buffered_net {net} {
  while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} break
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} { return }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# A synchronizer's first-stage net is held against repair, and the stitch
# joins the second stage's SCD to it all the same.
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# scan flops and their shift-enable
set flops [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : ""}
}] {}]
set scan_en [[$block findBTerm scan_en] getNet]
set scan_en_nets [list $scan_en]
for {set index 0} {$index < [llength $scan_en_nets]} {incr index} {
  foreach iterm [[lindex $scan_en_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend scan_en_nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
foreach inst $flops {
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ni $scan_en_nets} {
    $sce disconnect
    $sce connect $scan_en
  }
}

# A synchronizer's first stage may feed only its second stage, so the pair
# is kept together and the first stage's Q drives both D and SCD of the second.
set follower [dict create]
foreach inst $flops {
  if {![string match {*sync.meta*} [$inst getName]] && ![string match {*sync.stage1*} [$inst getName]]} continue
  set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] {}]
  set second [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || $second ni $flops} {
    error "synchronizer stage [$inst getName] does not feed exactly one scan flop"
  }
  dict set follower $inst $second
}
set seconds [dict values $follower]

# serpentine order over columns, west to east
set core [$block getCoreArea]
set flop_pitch [expr {sqrt(double([$core dx]) * [$core dy] / [llength $flops])}]
set column_width [expr {2.0 * $flop_pitch}]
set units {}
foreach inst $flops {
  if {$inst in $seconds} continue
  lassign [$inst getLocation] x y
  set column [expr {int(($x - [$core xMin]) / $column_width)}]
  set rank [expr {$column % 2 ? -$y : $y}]
  set members [list $inst]
  if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
  lappend units [list $column $rank $members]
}
set units [lsort -integer -index 1 $units]
set units [lsort -integer -index 0 $units]

# chains of equal length
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set total [llength $flops]
set order {}
set deferred {}
set chain 0
set members {}
foreach unit $units {
  lappend deferred [lindex $unit 2]
  while {[llength $deferred] > 0 && $chain < $chains} {
    set target [expr {$total / $chains + ($chain < $total % $chains)}]
    set room [expr {$target - [llength $members]}]
    set fits -1
    for {set position 0} {$position < [llength $deferred]} {incr position} {
      if {[llength [lindex $deferred $position]] <= $room} { set fits $position; break }
    }
    if {$fits < 0} break
    lappend members {*}[lindex $deferred $fits]
    set deferred [lreplace $deferred $fits $fits]
    if {[llength $members] == $target} {
      lappend order $members
      set members {}
      incr chain
    }
  }
}
if {[llength $deferred] > 0 || [llength $order] != $chains} {
  error "scan flops could not be split into $chains chains of equal length"
}

# A flop without reset at the end would leave scan_out unknown after reset,
# so the last flop of each chain is one with an asynchronous reset or set.
proc can_end {inst follower seconds} {
  expr {([$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL")
        && ![dict exists $follower $inst] && $inst ni $seconds}
}

# A chain over a region without such flops trades its last flop for the
# nearest one of another chain that has more than one.
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  if {[llength [lmap inst $members { expr {[can_end $inst $follower $seconds] ? $inst : [continue]} }]]} continue
  set slot [llength $members]
  while {[incr slot -1] > 0} {
    set last [lindex $members $slot]
    if {![dict exists $follower $last] && $last ni $seconds} break
  }
  lassign [$last getLocation] last_x last_y
  set best {}
  for {set other 0} {$other < $chains} {incr other} {
    if {$other == $chain} continue
    set candidates [lmap inst [lindex $order $other] { expr {[can_end $inst $follower $seconds] ? $inst : [continue]} }]
    if {[llength $candidates] < 2} continue
    foreach inst $candidates {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $other $inst] }
    }
  }
  if {![llength $best]} break
  lassign $best distance other inst
  set others [lindex $order $other]
  set position [lsearch -exact $others $inst]
  lset order $other [lreplace $others $position $position $last]
  lset order $chain [lreplace $members $slot $slot $inst]
}

set ends {}
foreach members $order {
  set last [lindex $members end]
  if {[$last findITerm RESET_B] eq "NULL" && [$last findITerm SET_B] eq "NULL"} {
    for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
      set inst [lindex $members $position]
      if {[$inst findITerm RESET_B] eq "NULL" && [$inst findITerm SET_B] eq "NULL"} continue
      if {[dict exists $follower $inst] || $inst in $seconds} continue
      set members [linsert [lreplace $members $position $position] end $inst]
      break
    }
  }
  lappend ends $members
}
set order $ends

# stitch, and at the top start each chain in its partition
set clock [[$block findBTerm clk] getNet]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [buffered_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set partition_pin NULL
  foreach iterm [$previous getITerms] {
    if {[string match {scan_in*} [[$iterm getMTerm] getName]]} { set partition_pin $iterm }
  }
  set last [lindex $order $chain end]
  lappend report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength [lindex $order $chain]]"

  # The port drives the partition's scan_in as in the RTL. The partition's
  # tree is not the top's, so a latch open on the low phase holds the
  # partition's last bit until the top segment's first flop has taken it.
  if {$partition_pin ne "NULL"} {
    set partition [$partition_pin getInst]
    set pin_name [string map {scan_in scan_out} [[$partition_pin getMTerm] getName]]
    set previous [[$partition findITerm $pin_name] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$partition getName]_$chain"]
      [$partition findITerm $pin_name] connect $previous
    }
    # The latch stands below the partition's scan_out pin, among the top's
    # registers, so that the tree builder hangs it on a leaf nearby.
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    set pin_box [[$partition findITerm $pin_name] getBBox]
    $lockup setLocation [$pin_box xMin] [expr {[[$partition getBBox] yMin] - 4 * [$lockup_master getHeight]}]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] connect $previous
    [$lockup findITerm GATE_N] connect $clock
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$lockup findITerm Q] connect $previous
    lappend report "  partition [$partition getName] [[$partition_pin getMTerm] getName] $pin_name"
  }

  foreach inst [lindex $order $chain] {
    set scd [$inst findITerm SCD]
    $scd disconnect
    connect_held $scd $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # the RTL ties the port low, so its tie gives way to the chain's end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set net [$port getNet]
  set source [driver $net]
  while {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set sink [[$source getInst] findITerm A]
    set net [$sink getNet]
    set source [driver $net]
  }
  if {$source ne "NULL" && ![string match {sky130_fd_sc_hd__conb_*} [[[$source getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [[$source getInst] getName], not by a tie cell"
  }
  if {$sink ne $port} {
    $sink disconnect
    connect_held $sink $previous
  } else {
    if {[llength [$net getITerms]] > 0} {
      set tie_net [odb::dbNet_create $block "scan_out_tie_$chain"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
  }
  if {$source ne "NULL"} {
    remove_if_unused [$source getInst]
  }
  foreach inst [lindex $order $chain] {
    lappend report "  [$inst getName]"
  }
}

# chain ends
foreach members $order {
  set last [lindex $members end]
  if {[dict exists $follower $last]} {
    error "a chain ends on the synchronizer stage [$last getName]"
  }
  if {[$last findITerm RESET_B] eq "NULL" && [$last findITerm SET_B] eq "NULL"} {
    error "a chain ends on [$last getName], which has no reset"
  }
}

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chain_file scan_chains.txt
}
set channel [open $chain_file w]
puts $channel [join $report \n]
close $channel
foreach line [lsearch -all -inline -glob $report {chain *}] { puts "scan_stitch: $line" }
