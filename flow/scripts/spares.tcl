set db [ord::get_db]
set block [ord::get_db_block]
set level [$block getName]

proc microns {value} { ord::dbu_to_microns $value }

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cluster contents
# One of each type, then nine more by ECO 1's gates counted to their two-input
# family (nor2 43, inv 16, nand2 16, o21ai 5, a21oi 3, or2 1, xor2 1).
set gates {
  nor2_1 6 inv_1 2 inv_2 1 nand2_1 3 buf_2 1 and2_1 1 or2_1 1
  xor2_1 1 xnor2_1 1 mux2_1 1 a21oi_1 1 o21ai_1 1
}
set flop_master [$db findMaster sky130_fd_sc_hd__sdfrtp_1]
set flops_per_cluster 2
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set tie_fanout 8

# grid pitch and origin from the core's south-west corner (um)
set grids {
  channel_group {191.5 191.5 40 40}
  lemhi_roc {170 360 85 135}
}
if {![dict exists $grids $level]} { error "spares: no grid for $level" }
lassign [dict get $grids $level] pitch_x pitch_y origin_x origin_y

# registers of the level
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  lappend registers [cell_centre $inst]
}
if {![llength $registers]} { error "spares: $level has no registers" }

# grid points
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set points {}
for {set x [expr {$core_left + $origin_x}]} {$x <= $core_right} {set x [expr {$x + $pitch_x}]} {
  for {set y [expr {$core_bottom + $origin_y}]} {$y <= $core_top} {set y [expr {$y + $pitch_y}]} {
    lappend points [list $x $y]
  }
}

# A point is kept when it is the nearest grid point of at least one register.
set served {}
foreach register $registers {
  lassign $register register_x register_y
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict set served $best 1
}

# keep-outs: macros with their halos, placement blockages, the core edge
# The margin leaves room for a cluster's cells on the rows beside a keep-out.
set margin 15.0
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set extra [expr {$halo eq "NULL" ? 0 : [microns [expr {max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]}]
  lappend keepouts [list [expr {[microns [$box xMin]] - $extra}] [expr {[microns [$box yMin]] - $extra}] \
    [expr {[microns [$box xMax]] + $extra}] [expr {[microns [$box yMax]] + $extra}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc free_place {x y keepouts core_box margin} {
  lassign $core_box left bottom right top
  if {$x < $left + $margin || $x > $right - $margin || $y < $bottom + $margin || $y > $top - $margin} { return 0 }
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} { return 0 }
  }
  return 1
}

# The nearest free point lies on a keep-out's edge or at a crossing of two
# edge lines, so only those are tried.
set edges_x [list [expr {$core_left + $margin}] [expr {$core_right - $margin}]]
set edges_y [list [expr {$core_bottom + $margin}] [expr {$core_top - $margin}]]
foreach box $keepouts {
  lassign $box left bottom right top
  lappend edges_x [expr {$left - $margin}] [expr {$right + $margin}]
  lappend edges_y [expr {$bottom - $margin}] [expr {$top + $margin}]
}
set sites {}
foreach index [lsort -integer [dict keys $served]] {
  lassign [lindex $points $index] x y
  if {![free_place $x $y $keepouts $core_box $margin]} {
    set candidates {}
    foreach edge_x $edges_x { lappend candidates [list $edge_x $y] }
    foreach edge_y $edges_y { lappend candidates [list $x $edge_y] }
    foreach edge_x $edges_x {
      foreach edge_y $edges_y { lappend candidates [list $edge_x $edge_y] }
    }
    set best {}
    foreach candidate $candidates {
      lassign $candidate candidate_x candidate_y
      if {![free_place $candidate_x $candidate_y $keepouts $core_box $margin]} continue
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $candidate_x $candidate_y] }
    }
    if {![llength $best]} { error "spares: no free place near grid point $x $y" }
    lassign $best distance x y
  }
  lappend sites [list $x $y]
}

# ungated clock and the nearest scan enable
set clock [[$block findBTerm clk] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} { lappend scan_flops $inst }
}

# registers on the ungated clock
# A cluster gets its flops only where a register already on the ungated clock
# lies within 300 um. Flops at the ends of the top's band stretched its
# register tree from 0.45 to 0.76 ns of spread at ss.
set free_sinks {}
foreach iterm [$clock getITerms] {
  set sink [$iterm getInst]
  set master [$sink getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
  lappend free_sinks [cell_centre $sink]
}

proc short_name {master} {
  regsub {^sky130_fd_sc_hd__} [$master getName] {} name
  regsub {_\d+$} $name {} name
  return $name
}

# Cells of a cluster are laid out in rows of about 30 um around the grid
# point, so that legalization moves them little.
set cluster 0
set created 0
set flop_count 0
set held_cells {}
set held_nets {}
foreach site $sites {
  lassign $site site_x site_y
  set prefix spare_$cluster
  set members {}
  set inputs {}
  set made [dict create]

  foreach {name count} $gates {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    set type [short_name $master]
    for {set copy 0} {$copy < $count} {incr copy} {
      set index [expr {[dict exists $made $type] ? [dict get $made $type] : 0}]
      dict incr made $type
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
  }

  set nearest ""
  foreach inst $scan_flops {
    lassign [cell_centre $inst] x y
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set scan_enable [[$nearest findITerm SCE] getNet]

  set reach 0
  foreach sink $free_sinks {
    lassign $sink x y
    if {abs($x - $site_x) + abs($y - $site_y) <= 300.0} {
      set reach 1
      break
    }
  }
  set flops {}
  for {set index 0} {$reach && $index < $flops_per_cluster} {incr index} {
    set inst [odb::dbInst_create $block $flop_master ${prefix}_[short_name $flop_master]_$index]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SCE] connect $scan_enable
    # the chain stitch takes each flop's Q net for the next SCD
    [$inst findITerm Q] connect [odb::dbNet_create $block [$inst getName]_q]
    lappend members $inst
    lappend flops $inst
    incr flop_count
  }

  # tie cells, each net at most tie_fanout loads
  set loads [expr {[llength $inputs] + 2 * [llength $flops]}]
  set tie_count [expr {($loads + 2 * $tie_fanout - 1) / (2 * $tie_fanout)}]
  set low_nets {}
  set high_nets {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
    lappend members $tie
    set low [odb::dbNet_create $block ${prefix}_tie_${index}_lo]
    set high [odb::dbNet_create $block ${prefix}_tie_${index}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    lappend low_nets $low
    lappend high_nets $high
  }
  set tie_nets [concat {*}[lmap low $low_nets high $high_nets { list $low $high }]]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    [$flop findITerm D] connect [lindex $low_nets [expr {$index % $tie_count}]]
    [$flop findITerm RESET_B] connect [lindex $high_nets [expr {$index % $tie_count}]]
  }
  set next 0
  foreach iterm $inputs {
    while {[llength [[lindex $tie_nets $next] getITerms]] > $tie_fanout} {
      set next [expr {($next + 1) % [llength $tie_nets]}]
    }
    $iterm connect [lindex $tie_nets $next]
    set next [expr {($next + 1) % [llength $tie_nets]}]
  }

  foreach inst $members {
    if {$inst ni $flops} { lappend held_cells $inst }
  }
  lappend held_nets {*}$tie_nets

  set row_width 30.0
  set x 0.0
  set row 0
  set layout {}
  foreach inst $members {
    set width [microns [[$inst getMaster] getWidth]]
    if {$x > 0 && $x + $width > $row_width} {
      set x 0.0
      incr row
    }
    lappend layout [list $inst $x $row]
    set x [expr {$x + $width}]
  }
  set rows [expr {$row + 1}]
  set row_height 2.72
  foreach entry $layout {
    lassign $entry inst x row
    set left [expr {$site_x - $row_width / 2 + $x}]
    set bottom [expr {$site_y + ($row - $rows / 2.0) * $row_height}]
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus PLACED
    incr created
  }
  incr cluster
}

# Gates, ties and tie nets are held against repair. The flops stay free,
# because the tree builder stops on a dont_touch sink. Supplies are connected
# first, since global_connect skips a dont_touch cell.
global_connect
foreach inst $held_cells { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }

puts [format "spares: %d clusters, %d cells, %d flops, grid %.1f x %.1f um, %d registers" \
  $cluster $created $flop_count $pitch_x $pitch_y [llength $registers]]
