# The router can leave a pin-access detour that closes a ring with the pin
# shape itself, around a hole under the layer's minimum hole area (m3.7 at
# a partition's south pins). The ring is one net's metal, so each small hole
# that it encloses is filled with a patch of the same net.

# shapes of a net's wire on one layer inside a window
proc wire_rects {wire layer window} {
  lassign $window left bottom right top
  set rects {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
      if {[$shape xMax] < $left || [$shape xMin] > $right || [$shape yMax] < $bottom || [$shape yMin] > $top} continue
      lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

# empty regions that the rectangles enclose inside the window, each as its
# bounding box and area, on the grid of the rectangles' own edges
proc enclosed_holes {rects window} {
  lassign $window left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs [expr {max($left, min($right, $x0))}] [expr {max($left, min($right, $x1))}]
    lappend ys [expr {max($bottom, min($top, $y0))}] [expr {max($bottom, min($top, $y1))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set columns [expr {[llength $xs] - 1}]
  set rows [expr {[llength $ys] - 1}]

  # covered cells
  set empty [dict create]
  for {set i 0} {$i < $columns} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < $rows} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set covered 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} { set covered 1; break }
      }
      if {!$covered} { dict set empty $i,$j 1 }
    }
  }

  # empty cells reached from the window's edge are open
  set queue {}
  dict for {cell unused} $empty {
    lassign [split $cell ,] i j
    if {$i == 0 || $j == 0 || $i == $columns - 1 || $j == $rows - 1} { lappend queue $cell }
  }
  set open [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    if {[dict exists $open $cell] || ![dict exists $empty $cell]} continue
    dict set open $cell 1
    lassign [split $cell ,] i j
    lappend queue [expr {$i - 1}],$j [expr {$i + 1}],$j $i,[expr {$j - 1}] $i,[expr {$j + 1}]
  }

  # enclosed cells, grouped
  set holes {}
  set seen [dict create]
  dict for {cell unused} $empty {
    if {[dict exists $open $cell] || [dict exists $seen $cell]} continue
    set box [list 1e18 1e18 -1e18 -1e18]
    set area 0
    set queue [list $cell]
    while {[llength $queue]} {
      set queue [lassign $queue next]
      if {[dict exists $seen $next] || ![dict exists $empty $next] || [dict exists $open $next]} continue
      dict set seen $next 1
      lassign [split $next ,] i j
      set x0 [lindex $xs $i]
      set x1 [lindex $xs $i+1]
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
      lappend queue [expr {$i - 1}],$j [expr {$i + 1}],$j $i,[expr {$j - 1}] $i,[expr {$j + 1}]
    }
    lappend holes [list $box $area]
  }
  return $holes
}

# A hole is filled only when no other net's metal fits in it: under 1 um2
# and under 0.9 um (a 0.3 um wire with its spacing on both sides) across.
proc fill_pin_holes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {3 * $dbu}]
  set filled 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
        set window [list [expr {[$pin_box xMin] - $reach}] [expr {[$pin_box yMin] - $reach}] \
          [expr {[$pin_box xMax] + $reach}] [expr {[$pin_box yMax] + $reach}]]
        set rects [wire_rects [$net getWire] $layer $window]
        if {![llength $rects]} continue
        lappend rects [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        foreach hole [enclosed_holes $rects $window] {
          lassign $hole box area
          lassign $box x0 y0 x1 y1
          set microns [expr {double($area) / $dbu / $dbu}]
          if {$microns >= 1.0 || $x1 - $x0 >= 0.9 * $dbu || $y1 - $y0 >= 0.9 * $dbu} {
            error [format "pin holes: %s encloses a %.3f um2 hole on %s at (%.3f %.3f), too large to fill" \
              [$net getName] $microns [$layer getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
          }
          set encoder [odb::dbWireEncoder]
          $encoder append [$net getWire]
          $encoder newPath $layer ROUTED
          $encoder addPoint $x0 $y0
          $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
          $encoder end
          puts [format "pin holes: %s, %.3f um2 on %s at (%.3f %.3f) to (%.3f %.3f), filled" [$net getName] $microns \
            [$layer getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
          lappend rects $box
          incr filled
        }
        if {[llength [enclosed_holes $rects $window]]} {
          error "pin holes: a hole at [$net getName] is still enclosed after filling"
        }
      }
    }
  }
  puts "pin holes: $filled filled"
  return $filled
}
