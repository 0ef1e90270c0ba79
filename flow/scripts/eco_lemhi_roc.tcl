# A macro input whose wire breaks the antenna rule gets a buffer just outside
# the macro edge beside its pin, so that only the buffer's short wire reaches
# the pin. Diodes did not mend such a net: net6269, an SRAM data input on met5,
# stayed over the rule with 45 diodes beside the pin and 11 more each round.
set report $::env(ECO_DIR)/antennas_routed.rpt
check_antennas -report_file $report
set stream [open $report]
set net_name ""
set loads {}
foreach line [split [read $stream] \n] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} continue
  if {$net_name ne "" && [regexp {^\s+Pin: +(\S+)/([^/\s]+) } $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { lappend loads [list $net_name $inst $pin_name] }
  }
}
close $stream

set count 0
foreach entry [lsort -unique $loads] {
  lassign $entry net_name inst pin_name
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set macro [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set edges [list \
    [expr {$y - [ord::dbu_to_microns [$macro yMin]]}] [list $x [expr {[ord::dbu_to_microns [$macro yMin]] - 4.0}]] \
    [expr {[ord::dbu_to_microns [$macro yMax]] - $y}] [list $x [expr {[ord::dbu_to_microns [$macro yMax]] + 2.0}]] \
    [expr {$x - [ord::dbu_to_microns [$macro xMin]]}] [list [expr {[ord::dbu_to_microns [$macro xMin]] - 6.0}] $y] \
    [expr {[ord::dbu_to_microns [$macro xMax]] - $x}] [list [expr {[ord::dbu_to_microns [$macro xMax]] + 2.0}] $y]]
  set location [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  set load ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq $pin_name} { set load $pin }
  }
  if {$load eq ""} { error "eco: no pin $pin_name on [$inst getName]" }
  insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins $load -buffer_cell sky130_fd_sc_hd__buf_4 \
    -location $location -buffer_name antenna_buffer -net_name antenna_buffer_net
  puts [format "eco: %s/%s on %s buffered at %.1f %.1f for its antenna ratio" [$inst getName] $pin_name $net_name {*}$location]
  incr count
}
puts "eco: $count macro inputs buffered for their antennas"

# relay output window
# The neighbour chip samples relay_tx and relay_rx_hold against the block's
# mean clock: hold up to 1.5 ns after it at ff, setup 6.2 ns before the next
# edge at ss. This session counts from the mean over the top's registers,
# since the partition views hide theirs, whereas flat timing, which accepts
# the work, counts from the mean over every register of the block; with the
# partitions' registers clocked earlier than the top's, flat setup reads
# lower. Hold is judged here as the top's sign-off reads it, with 0.05 ns of
# margin at ff, and setup as flat timing reads it, with 0.1 ns of margin at
# ss, which covers the wires of cells that this step changes or places and
# that are not routed yet. The delay cells that hold repair and the tree step
# left on each output's path are resized to put the port in the middle of
# that window, and a delay cell goes in beside the port while hold is short.

# the mean clock arrival over both levels at ss, in ns
# The partitions' registers sit behind their clock pin by the mean insertion
# that the partition's slow view session measured.
proc flat_clock_mean {} {
  set sinks [dict get [::clock_arrival::latencies {channel_group}] clk]
  set count [dict size $sinks]
  set sum 0.0
  dict for {pin corners} $sinks { set sum [expr {$sum + [dict get $corners slow]}] }
  set figures [dict create {*}[exec cat $::env(ECO_PARTITION_CLOCK)]]
  foreach key {registers insertion} {
    if {![dict exists $figures $key]} { error "eco: no $key in $::env(ECO_PARTITION_CLOCK)" }
  }
  set insertion [expr {[dict get $figures insertion] * 1e-9}]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == channel_group" *] -filter "lib_pin_name == clk"] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set sum [expr {$sum + [dict get $figures registers] * ($arrival + $insertion)}]
    incr count [dict get $figures registers]
  }
  list [expr {$sum / $count * 1e9}] $sinks
}

# the reference pin that this session's constraints chose, and its arrival
set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] != 1} { error "eco: the constraints chose [llength $references] reference pins for clk" }
set reference_name [string range [lindex $references 0] 4 end]
lassign [flat_clock_mean] flat_mean sinks
set reference_arrival ""
dict for {pin corners} $sinks {
  if {[get_full_name $pin] eq $reference_name} { set reference_arrival [expr {[dict get $corners slow] * 1e9}] }
}
if {$reference_arrival eq ""} { error "eco: no arrival at the reference pin $reference_name" }
set ::flat_shift [expr {$flat_mean - $reference_arrival}]
puts [format "eco: mean clock at ss %.3f ns over both levels, %.3f ns at the reference pin %s, setup read %+.3f ns as flat" \
  $flat_mean $reference_arrival $reference_name $flat_shift]

set ::relay_hold_margin 0.05
set ::relay_setup_margin 0.1
set ::relay_masters {dlygate4sd3_1 dlygate4sd2_1 dlygate4sd1_1 dlymetal6s6s_1 dlymetal6s4s_1 dlymetal6s2s_1
  clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkdlybuf4s50_2 clkdlybuf4s25_2 clkdlybuf4s18_2
  clkdlybuf4s15_2 buf_1 buf_2}

# hold at ff as sign-off reads it, setup at ss as flat timing reads it
proc relay_slack {port} {
  set hold [get_property [find_timing_paths -to $port -path_delay min -corner fast] slack]
  set setup [get_property [find_timing_paths -to $port -path_delay max -corner slow] slack]
  list $hold [expr {$setup + $::flat_shift}]
}

# the delay cells of hold repair and of this flow between the port and the
# register that launches it; the port buffer is passed, not changed
proc relay_delay_cells {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match hold* $name] && [regexp {^sky130_fd_sc_hd__(dly|clkdlybuf|buf_)} $master]} {
      lappend cells $name
    } elseif {![string match output* $name]} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

# How well a port sits in its window: below the hold margin, by how much it
# misses it less 10 ns, so that any change that meets hold ranks higher;
# else the lesser of the hold margin's excess and a quarter of the setup
# margin's. A delay cell on these paths is about three times slower at ss
# than at ff, so the port sits in the middle of its window with setup given
# a little more of it than hold.
proc relay_score {port} {
  lassign [relay_slack $port] hold setup
  set hold_excess [expr {$hold - $::relay_hold_margin}]
  if {$hold_excess < 0} { return [expr {$hold_excess - 10.0}] }
  expr {min($hold_excess, ($setup - $::relay_setup_margin) / 4.0)}
}

# One delay cell of the path, or else two together, take the masters that
# raise the score most, until no such change raises it.
proc relay_climb {port} {
  set block [ord::get_db_block]
  set changes 0
  for {set step 0} {$step < 16} {incr step} {
    set score [relay_score $port]
    set cells [relay_delay_cells $port]
    set best ""
    foreach cell $cells {
      set master [[[$block findInst $cell] getMaster] getName]
      foreach other $::relay_masters {
        if {"sky130_fd_sc_hd__$other" eq $master} continue
        replace_cell $cell sky130_fd_sc_hd__$other
        set other_score [relay_score $port]
        if {$other_score > $score + 1e-4 && ($best eq "" || $other_score > [lindex $best 0])} {
          set best [list $other_score $cell $other]
        }
      }
      replace_cell $cell $master
    }
    set single [expr {$best ne ""}]
    for {set first 0} {!$single && $first < [llength $cells]} {incr first} {
      set cell [lindex $cells $first]
      set master [[[$block findInst $cell] getMaster] getName]
      foreach second [lrange $cells [expr {$first + 1}] end] {
        set second_master [[[$block findInst $second] getMaster] getName]
        foreach other $::relay_masters {
          if {"sky130_fd_sc_hd__$other" eq $master} continue
          replace_cell $cell sky130_fd_sc_hd__$other
          foreach second_other $::relay_masters {
            if {"sky130_fd_sc_hd__$second_other" eq $second_master} continue
            replace_cell $second sky130_fd_sc_hd__$second_other
            set other_score [relay_score $port]
            if {$other_score > $score + 1e-4 && ($best eq "" || $other_score > [lindex $best 0])} {
              set best [list $other_score $cell $other $second $second_other]
            }
          }
          replace_cell $second $second_master
        }
        replace_cell $cell $master
      }
    }
    if {$best eq ""} break
    foreach {cell other} [lrange $best 1 end] { replace_cell $cell sky130_fd_sc_hd__$other }
    incr changes [expr {([llength $best] - 1) / 2}]
  }
  return $changes
}

set added 0
set resized 0
foreach port [get_ports {relay_tx[*] relay_rx_hold[*]}] {
  set port_name [get_full_name $port]
  set bterm [$block findBTerm $port_name]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] + 20.0}]]
  incr resized [relay_climb $port]
  # A delay cell goes in beside the port while the path's cells cannot meet hold.
  for {set count 0} {$count < 4 && [lindex [relay_slack $port] 0] < $relay_hold_margin} {incr count} {
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -buffer_name hold_relay_eco -net_name hold_relay_eco_net -location $location
    set cell ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set cell [[$iterm getInst] getName] }
    }
    if {![string match hold_relay_eco* $cell]} { error "eco: $port_name is driven by $cell, not the new delay cell" }
    incr added
    incr resized [relay_climb $port]
  }
  set chain {}
  foreach cell [relay_delay_cells $port] { lappend chain [string map {sky130_fd_sc_hd__ ""} [[[$block findInst $cell] getMaster] getName]] }
  puts [format "eco: %s hold %.3f ns at ff, setup %.3f ns at ss as flat, delay cells %s" $port_name {*}[relay_slack $port] $chain]
}
puts "eco: $added delay cells added and $resized changed at relay outputs"

# cells on the nets of the partitions' met3 pins
# A partition pin on the south edge can carry met3 inside the partition that
# joins its own gates or driver only through met4. A top cell on the same net
# meets that metal in the GDS, where check_antennas, which reads the
# partition's abstract, does not see it. Each top cell input on such a net
# gets an antenna diode beside it, unless a diode of that net is within 10 um,
# so that the gate never floats on met3 or above; the ECO places the diodes
# and routes their nets again.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set reach [ord::microns_to_dbu 10.0]
set pin_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "channel_group"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # An output's net to its buffer is kept from changes, with its own diode.
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    if {[lsort -unique $layers] ne "met3"} continue
    set gates {}
    set diodes {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_master [$other_inst getMaster]
      if {[$other_master isBlock]} continue
      if {[$other_master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$other_inst getLocation]
      } elseif {[$other isInputSignal]} {
        lappend gates $other_inst
      }
    }
    foreach gate $gates {
      lassign [$gate getLocation] x y
      set covered 0
      foreach place $diodes {
        lassign $place diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} { set covered 1; break }
      }
      if {$covered} continue
      set diode [odb::dbInst_create $block $diode_master pin_net_diode_[incr pin_diodes]]
      $diode setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend diodes [$diode getLocation]
    }
  }
}
puts "eco: $pin_diodes diodes beside cells on the nets of partition met3 pins"
