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

# cells whose pins an earlier run of this ECO found no access to (DRT-1231)
set reroute_cells $::env(ECO_DIR)/reroute_cells.txt
if {[file exists $reroute_cells]} {
  set stream [open $reroute_cells]
  foreach name [split [string trim [read $stream]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in $reroute_cells" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  close $stream
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# The router can stop on a pin of an untouched cell that it finds no access
# to (DRT-1231), whose name only its log gives. Routing again in the same
# session left a third of the rerouted nets over the antenna rule, so the
# cell is listed and the ECO ends with status 3. The make rule then runs it
# again from the start, with the nets of every listed cell unrouted.
proc route_eco {reroute_cells} {
  utl::teeStringBegin
  set failed [catch {detailed_route -verbose 0 -output_drc $::env(ECO_DIR)/eco_route_drc.rpt} message]
  set log [utl::teeStringEnd]
  if {!$failed} return
  if {![regexp {Pin (\S+)/\S+ does not have access point} $log -> owner]} {
    error $message
  }
  set stream [open $reroute_cells a]
  puts $stream $owner
  close $stream
  puts "eco: no access to a pin of $owner, which is routed again in a new run"
  exit 3
}

# Rerouted nets can break antenna rules again. ECO_ANTENNA_MARGIN sets a ratio
# margin, which neither level uses: at the top 30% put diodes on every net near
# the limit, and the cells that they moved left more nets over it.
set antenna_margin [expr {[info exists ::env(ECO_ANTENNA_MARGIN)] ? $::env(ECO_ANTENNA_MARGIN) : 0}]
route_eco $reroute_cells
for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $antenna_margin
  route_eco $reroute_cells
}

source [file join [file dirname [info script]] pin_holes.tcl]
fill_pin_holes

# fill and supplies; the padding served only the legalizer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_DIR)/6_1_fill.sdc $::env(ECO_DIR)/6_final.sdc
