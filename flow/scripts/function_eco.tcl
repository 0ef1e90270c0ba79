# cell and macro libraries, one corner each
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
dict for {corner library} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_liberty -corner $corner $kit_lib/sky130_fd_sc_hd__$library.lib
  foreach macro_lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $macro_lib
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
set work $::env(ECO_WORK)

# the edits, from the routed netlist and the two synthesized ones
write_verilog $work/base_routed.v
exec $::env(PYTHON) flow/scripts/function_patch.py --base-synth $::env(ECO_BASE_NETLIST) \
  --new-synth $::env(ECO_NETLIST) --routed $work/base_routed.v --liberty {*}$::env(ECO_LIBERTY) \
  --top [$block getName] --work $work --out $work/patch.tcl >@ stdout 2>@ stderr

# cells and places before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
source $work/patch.tcl

# logic that only fed the replaced inputs
# A net is dead when nothing but antenna diodes reads it. Its driver goes,
# then the nets that fed that driver are looked at in turn.
set removed {}
set rerouted {}
set pending $eco_rewired
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]]} {
    dict set rerouted $name 1
    continue
  }
  set driver ""
  set readers 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $inst
    } else {
      incr readers
    }
  }
  if {$readers > 0 || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
    dict set rerouted $name 1
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend pending [$input getName]
    }
  }
  foreach inst [concat $diodes [list $driver]] {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset rerouted $name
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed: [lsort $removed]"

# new cells start beside the cells they connect to
foreach round {1 2} {
  foreach inst $eco_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}

# only the new cells move
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement

# timing of the change, on placement estimates
# The copied gates have the synthesized netlist's sizes and no buffers, so
# they are repaired where this shows a miss. Every cell of the base is held,
# and every net but those that the new cells touch, which are routed again
# anyway, so that only the new logic and its nets change. The setup margin
# covers the wire that the estimate misses.
set ::clock_tree_built 1
read_sdc $::env(LEMHI_SDC)
set_propagated_clock [all_clocks]
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}
set eco_net_names {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set eco_net_names [$net getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_net_names [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts [format "eco: before repair, setup %.3f ns, hold %.3f ns, %d slew and %d load misses" \
  $setup_slack $hold_slack $slew_misses $load_misses]
# the top flow's margins, since routing adds slew that the estimate misses
if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses || $load_misses} {
  repair_design -slew_margin 40 -cap_margin 20
  repair_timing -setup_margin 0.5 -hold_margin 0.05
  detailed_placement
  puts [format "eco: after repair, setup %.3f ns, hold %.3f ns, %d slew and %d load misses" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
}
set added [lmap inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set inst
}]
puts "eco: [llength $added] cells added, $moved cells of the base moved"
if {$moved} {
  error "eco: cells of the base moved"
}

# the nets of the change are routed again
foreach name $eco_targets {
  dict set rerouted $name 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rerouted] nets routed again: [lsort [dict keys $rerouted]]"
global_route -end_incremental
detailed_route -verbose 0 -output_drc $::env(ECO_DIR)/eco_route_drc.rpt
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -verbose 0 -output_drc $::env(ECO_DIR)/eco_route_drc.rpt
}

# fill and supplies
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
write_db $::env(ECO_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(ECO_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(ECO_DIR)/6_final.sdc
