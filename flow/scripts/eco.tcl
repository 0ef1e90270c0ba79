# cell and macro libraries, one corner each
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
dict for {corner library} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_liberty -corner $corner $kit_lib/sky130_fd_sc_hd__$library.lib
  set macro_libs ECO_[string toupper $corner]_LIBS
  if {[info exists ::env($macro_libs)]} {
    foreach macro_lib $::env($macro_libs) { read_liberty -corner $corner $macro_lib }
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-$::env(ECO_TOP_LAYER) -clock met3-$::env(ECO_TOP_LAYER)

# Parasitics come from the routed report, because extract_parasitics in this
# session would leave the router's patches as wires that detailed_route refuses.
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(ECO_DB)]_$corner.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(LEMHI_SDC)
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}

# cells and places before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

if {[info exists ::env(ECO_EDITS_TCL)]} {
  source $::env(ECO_EDITS_TCL)
}

# slew and load against the extracted wires, then timing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin 0.1 -hold_margin 0.05

# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] new or resized cells"

# nets whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : ""}] {
  dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# The router can stop on a pin of an untouched cell that it finds no access
# to (DRT-1231), whose name only its log gives. The nets of that cell lose
# their wires too, and routing starts again.
proc route_eco {block} {
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -verbose 0 -output_drc $::env(ECO_DIR)/eco_route_drc.rpt} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {$attempt >= 4 || ![regexp {Pin (\S+)/\S+ does not have access point} $log -> owner]} {
      error $message
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $owner]] }
    if {$inst eq "NULL"} { error "eco: no instance $owner after $message" }
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "eco: [$net getName] routed again for the pin access of [$inst getName]"
    }
    global_route -end_incremental
  }
}

# Rerouted nets can break antenna rules again. The top repairs them with a
# margin (ECO_ANTENNA_MARGIN), since without one each round left a third of
# them for the next.
set antenna_margin [expr {[info exists ::env(ECO_ANTENNA_MARGIN)] ? $::env(ECO_ANTENNA_MARGIN) : 0}]
route_eco $block
for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $antenna_margin
  route_eco $block
}

# fill and supplies; the padding served only the legalizer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_DIR)/6_1_fill.sdc $::env(ECO_DIR)/6_final.sdc
