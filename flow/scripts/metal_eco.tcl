# cell and macro libraries, one corner each
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
dict for {corner library} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_liberty -corner $corner $kit_lib/sky130_fd_sc_hd__$library.lib
  foreach macro_lib $::env(ECO_[string toupper $corner]_LIBS) { read_liberty -corner $corner $macro_lib }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-$::env(ECO_TOP_LAYER) -clock met3-$::env(ECO_TOP_LAYER)
source $::env(ECO_GATES_TCL)
set out $::env(ECO_DIR)

proc microns {value} { ord::dbu_to_microns $value }

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_tie_net {net} {
  set source [driver $net]
  expr {$source ne "NULL" && [string match *__conb_* [[[$source getInst] getMaster] getName]]}
}

# cells, masters and places before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# signals that the change joins
set signals {}
set joined {}
set places {}
foreach {name register} $eco_sources {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} { error "eco: no register $register" }
  dict set signals $name [[$inst findITerm Q] getNet]
  dict set places $name [centre $inst]
  lappend joined $inst
}
set target [$block findInst $eco_target]
if {$target eq "NULL"} { error "eco: no register $eco_target" }
set target_pin [$target findITerm D]
set pulse [$target_pin getNet]
dict set signals pulse $pulse
dict set places target [centre $target]
lappend joined $target [[driver $pulse] getInst]

# clusters by distance from the logic that the change joins
set sum_x 0.0
set sum_y 0.0
foreach inst $joined {
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set logic_x [expr {$sum_x / [llength $joined]}]
set logic_y [expr {$sum_y / [llength $joined]}]
puts [format "eco: joined logic centred at %.1f %.1f um" $logic_x $logic_y]

# A spare is free while its outputs drive nothing and every input is on a tie net.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} continue
  if {$type in {tie sdfrtp}} continue
  set usable 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set usable 0 }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![is_tie_net $net]} { set usable 0 }
    }
  }
  if {!$usable} continue
  lassign [centre $inst] x y
  lappend free [list $inst $type $cluster $x $y]
}

# each gate takes the free spare of its type nearest the joined logic
set specs {}
foreach {name type inputs output near} $eco_gates {
  dict set specs $name [list $type $inputs $output]
}
# Each gate takes the free spare of its type nearest the registers that the
# table names for it, in the cluster that its group already uses if that has
# one left.
set taken {}
set used {}
set group_cluster {}
foreach {name type inputs output near} $eco_gates {
  set anchor_x 0.0
  set anchor_y 0.0
  set count 0
  foreach signal $near {
    if {![dict exists $places $signal]} { error "eco: $name is placed near $signal, which is no register" }
    lassign [dict get $places $signal] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr count
  }
  if {$count} {
    set anchor_x [expr {$anchor_x / $count}]
    set anchor_y [expr {$anchor_y / $count}]
  } else {
    set anchor_x $logic_x
    set anchor_y $logic_y
  }
  set pick ""
  foreach entry $free {
    lassign $entry inst spare_type cluster x y
    if {$spare_type ne $type || [dict exists $taken $inst]} continue
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {[dict exists $group_cluster $near] && $cluster ne [dict get $group_cluster $near]} {
      set distance [expr {$distance + 1e6}]
    }
    if {$pick eq "" || $distance < $best} {
      set pick $entry
      set best $distance
    }
  }
  if {$pick eq ""} { error "eco: no free spare $type left" }
  lassign $pick inst spare_type cluster x y
  set best [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {![dict exists $group_cluster $near]} { dict set group_cluster $near $cluster }
  dict set taken $inst $name
  lappend used [list $name $inst $cluster $best]
  puts [format "eco: %-12s %-20s cluster %-3s %6.1f um from its logic" $name [$inst getName] $cluster $best]
}

global_route -start_incremental

# rewire
# Spares and their tie nets are held against repair, so the hold is lifted
# for the edit and put back after it.
set touched {}
set held {}
foreach entry $used {
  lassign $entry name inst cluster distance
  set output_net [odb::dbNet_create $block eco_$name]
  $output_net setSigType SIGNAL
  dict set signals $name $output_net
}
foreach entry $used {
  lassign $entry name inst cluster distance
  lassign [dict get $specs $name] type inputs output
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  foreach {pin signal} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set tie [$iterm getNet]
    if {[$tie isDoNotTouch]} {
      $tie setDoNotTouch 0
      lappend held $tie
    }
    $iterm disconnect
    dict set touched [$tie getName] 1
    set net [dict get $signals $signal]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  set iterm [$inst findITerm $output]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [dict get $signals $name]
  dict set touched [[dict get $signals $name] getName] 1
}
$target_pin disconnect
$target_pin connect [dict get $signals $eco_output]
dict set touched [$pulse getName] 1

# Nets of a cell whose pin the router found no access to in an earlier
# attempt (DRT-1231) are routed again as well.
set no_access $out/no_access.txt
if {[file exists $no_access]} {
  set stream [open $no_access]
  foreach name [split [string trim [read $stream]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name from $no_access" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  close $stream
}

# every touched net is routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental

# The cell named by DRT-1231 goes to the list, and the make rule starts the
# ECO again, since routing on in this session leaves the nets unfinished.
utl::teeStringBegin
set failed [catch {detailed_route -verbose 0 -output_drc $out/eco_route_drc.rpt} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+)/\S+ does not have access point} $log -> owner]} { error $message }
  set stream [open $no_access a]
  puts $stream $owner
  close $stream
  puts "eco: no access to a pin of $owner, whose nets are routed again in the next attempt"
  exit 3
}

# antennas of the change's own nets
set stream [open $out/antennas.txt w]
set antenna_misses 0
foreach name [lsort [dict keys $touched]] {
  utl::teeStringBegin
  set count [check_antennas -net $name]
  set log [utl::teeStringEnd]
  puts $stream "$name\t$count"
  if {$count} {
    incr antenna_misses
    puts $stream $log
  }
}
close $stream
set all_antennas [check_antennas]
puts "eco: $antenna_misses of the change's nets and $all_antennas nets in all over the antenna rule"

# nothing but wires may differ
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco: cell $name added"
    incr changes
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: cell $name changed"
    incr changes
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  puts "eco: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
  incr changes
}

# spares used, for the record and the spare report
set stream [open $out/spares_used.tsv w]
puts $stream "gate\tinstance\tcell\tcluster\tx_um\ty_um\tdistance_um"
foreach entry $used {
  lassign $entry name inst cluster distance
  lassign [centre $inst] x y
  puts $stream [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name [$inst getName] [[$inst getMaster] getName] \
    $cluster $x $y $distance]
}
close $stream

# registers that the change joins, for the timing of their endpoints
set stream [open $out/joined_registers.txt w]
foreach inst $joined {
  if {[[$inst getMaster] isSequential]} { puts $stream [$inst getName] }
}
close $stream

global_connect
write_db $out/6_1_fill.odb
file copy -force $::env(ECO_SDC) $out/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $out/6_final.sdc
if {$changes} { error "eco: $changes cell changes in a metal-only change" }
if {$antenna_misses || $all_antennas} { error "eco: antenna rule broken" }
