source [file join [file dirname [info script]] legalize.tcl]

# partition input buffers
# A partition input driven from afar is long on met3, and the partition
# abstract gives its pin only a nominal gate area, so diodes could not repair
# it. A buffer beside each such pin leaves the pin on a short wire.
proc location {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set buffer_master sky130_fd_sc_hd__buf_2
set reach [ord::microns_to_dbu 200.0]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "channel_group"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    foreach bterm [$net getBTerms] { set driver $bterm }
    if {$driver eq ""} continue
    lassign [location $iterm] x y
    lassign [location $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $reach} continue
    set name pin_buffer_[incr buffered]
    set box [$iterm getBBox]
    insert_buffer -load_pins [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]] \
      -buffer_cell $buffer_master -buffer_name $name -net_name ${name}_net \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns [$box yMin]] - 8.0}]]
  }
}
puts "inserted $buffered buffers at partition input pins"

# partition output buffers
# Inside the partition an output's driver can join its met3 pin on the south
# edge only through met4, and the pin then carries met3 that the abstract does
# not show: up to 347 um2 of side area on hit_data[37], which one flop's D
# pin cannot take (ratio 2,750 against 400) and check_antennas does not see. Each such output that reaches a cell of the top therefore
# drives only a buf_4 beside its pin, with an antenna diode beside the buffer,
# so the pin's met3 meets 0.2475 um2 of gate and 0.43 um2 of diffusion within
# a few um of the edge (about 1,450 against 2,774). The buffer and the short
# net to the pin are kept from repair, which could size the buffer down,
# remove it or put another cell on that net. The front-end outputs on the
# north edge end on met2 with at most 30 um2 of side area unjoined, and drive
# the top's port buffers directly above them.
proc pin_layers {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
  }
  lsort -unique $layers
}

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set output_buffers 0
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "channel_group"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[pin_layers $iterm] ne "met3"} continue
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
    if {$loads eq {}} continue
    foreach bterm [$net getBTerms] { lappend loads [get_ports [$bterm getName]] }
    set name partition_out_buffer_[incr output_buffers]
    set box [$iterm getBBox]
    lassign [location $iterm] x y
    set x [ord::dbu_to_microns $x]
    set y [expr {[ord::dbu_to_microns [$box yMin]] - 8.0}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 \
      -buffer_name $name -net_name ${name}_net -location [list $x $y]
    set buffers [lmap other [$net getITerms] {
      expr {$other ne $iterm ? [$other getInst] : [continue]}
    }]
    if {[llength $buffers] != 1} { error "partition output [$net getName]: [llength $buffers] cells on the pin's net" }
    set diode [odb::dbInst_create $block $diode_master ${name}_diode]
    $diode setLocation [ord::microns_to_dbu [expr {$x + 3.0}]] [ord::microns_to_dbu $y]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend kept [lindex $buffers 0] $net
  }
}
# supplies first, since global_connect skips a cell kept from changes
global_connect
foreach object $kept { $object setDoNotTouch 1 }
puts "inserted $output_buffers buffers with diodes at partition output pins"
detailed_placement
check_placement -verbose
global_connect

# The placer reads the platform's flat adjustment, so these are set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
