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

# relay output hold
# Setup repair at global route can take the delay cells back out of a relay
# output's path, and hold repair then leaves the port short (RSZ-0064):
# relay_rx_hold[0] was 0.27 ns short at ff in release 3.0's first routed
# top. Such a port gets delay cells beside it, ahead of the ECO's repair,
# each of the largest size that keeps 0.1 ns of setup at ss.

proc relay_slack {port} {
  set hold [get_property [find_timing_paths -to $port -path_delay min -corner fast] slack]
  set setup [get_property [find_timing_paths -to $port -path_delay max -corner slow] slack]
  list $hold $setup
}

set added 0
foreach port [get_ports {relay_tx[*] relay_rx_hold[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] + 20.0}]]
  for {set count 0} {$count < 4} {incr count} {
    if {[lindex [relay_slack $port] 0] >= 0.05} break
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -buffer_name hold_relay_eco -net_name hold_relay_eco_net -location $location
    set cell ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set cell [[$iterm getInst] getName] }
    }
    if {![string match hold_relay_eco* $cell]} { error "eco: [get_full_name $port] is driven by $cell, not the new delay cell" }
    set fits 0
    foreach master {dlygate4sd3_1 dlygate4sd1_1 buf_1} {
      replace_cell $cell sky130_fd_sc_hd__$master
      if {[lindex [relay_slack $port] 1] >= 0.1} { set fits 1; break }
    }
    if {!$fits} {
      remove_buffers [get_cells $cell]
      break
    }
    incr added
  }
  puts [format "eco: %s hold slack %.3f ns at ff, setup slack %.3f ns at ss" [get_full_name $port] {*}[relay_slack $port]]
}
puts "eco: $added delay cells at relay outputs"

# cells on the nets of the partitions' met3 pins
# A partition pin on the south edge can carry met3 inside the partition that
# joins its own gates or driver only through met4, and a top cell on the same
# net meets that metal in the GDS where check_antennas does not see it: in the
# first routed top with the output buffers, a repair buffer on the net of
# u_group2's input cfg_wdata[6] read 403 against 400 there, 316 in
# check_antennas. Each top cell input on such a net gets an antenna diode
# beside it, unless a diode of that net is within 10 um, so that the gate
# never floats on met3 or above; the ECO places the diodes and routes their
# nets again.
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
