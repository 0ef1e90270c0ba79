# Names the nets of a GDS antenna report (scripts/antenna_gds.drc) from the
# level's database: each gate location is matched to the cell instance whose
# outline holds it, and a net's gates are the report lines of one layer with
# the same net number. The net is the input net that all of those instances
# share. A gate inside a macro is named by the macro
# instance and the point in the macro's own coordinates.
#
#   ANTENNA_DB=odb ANTENNA_REPORT=report ANTENNA_NAMES=out openroad -exit -no_init scripts/antenna_names.tcl
#
# The output holds one line for each net over the limit, then "nets over: N",
# and the script fails on a report that did not finish or a line it cannot read.

read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]

set stream [open $::env(ANTENNA_REPORT)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[lindex $lines end] ne "complete"} { error "antenna names: $::env(ANTENNA_REPORT) did not finish" }

set layers 0
set groups [dict create]
foreach line [lrange $lines 1 end-1] {
  if {[regexp {^layer (\S+): (\d+) nets over$} $line -> layer count]} { incr layers; continue }
  if {![regexp {^over (\S+) net (\d+) ratio (\S+) limit (\S+) gate (\S+) diff (\S+) at (\S+) (\S+)$} $line \
          -> layer net ratio limit gate diff x y]} {
    error "antenna names: cannot read \"$line\""
  }
  dict lappend groups [list $layer $net $ratio $limit $gate $diff] [list $x $y]
}
if {$layers != 11} { error "antenna names: $layers layers in the report, not 11" }

# every instance's outline, searched for each point
set outlines {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
}

proc holder {x y} {
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  foreach entry $::outlines {
    lassign $entry x0 y0 x1 y1 inst
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 && ![[$inst getMaster] isFiller]} {
      return $inst
    }
  }
  return NULL
}

set out [open $::env(ANTENNA_NAMES) w]
set count 0
dict for {key points} $groups {
  lassign $key layer - ratio limit gate diff
  set names {}
  set shared ""
  set first 1
  foreach point $points {
    lassign $point x y
    set inst [holder $x $y]
    if {$inst eq "NULL"} {
      lappend names "(no instance at $x $y)"
      set shared {}
      set first 0
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set transform [$inst getTransform]
      $transform invert
      set local [odb::Point [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
      $transform apply $local
      lappend names [format "%s (%s) at %.3f %.3f" [$inst getName] [$master getName] \
        [ord::dbu_to_microns [$local getX]] [ord::dbu_to_microns [$local getY]]]
      set inputs {}
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      lappend names "[$inst getName] ([$master getName])"
    }
    if {$first} {
      set shared $inputs
      set first 0
    } else {
      set shared [lmap net $shared { expr {$net in $inputs ? $net : [continue]} }]
    }
  }
  set net [expr {[llength $shared] == 1 ? [lindex $shared 0] : "one of {[join $shared {, }]}"}]
  puts $out [format "%s ratio %s against %s (gate %s um2, diffusion %s um2): net %s, gates %s" \
    $layer $ratio $limit $gate $diff $net [join [lsort -unique $names] ", "]]
  incr count
}
puts $out "nets over: $count"
close $out
puts "antenna names: $count nets over"
