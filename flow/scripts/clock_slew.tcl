# clock tree slew against the build targets at the slow corner
# Inner nets aim at 0.4 ns and sinks at 0.3 ns, under the SDC's 0.5 ns, so
# that extraction and the router's antenna diodes fit in the difference. The
# estimate here runs about 0.05 ns under extraction, which LEMHI_SLEW_MARGIN
# takes off both aims.

proc clock_slew_margin {} {
  expr {[info exists ::env(LEMHI_SLEW_MARGIN)] ? $::env(LEMHI_SLEW_MARGIN) : 0.05}
}

proc widen_levels {} {
  expr {[info exists ::env(CLOCK_SLEW_LEVELS)] && $::env(CLOCK_SLEW_LEVELS) eq "widen"}
}

proc is_clock_cell {master} {
  regexp {clkbuf|clkinv|clkdlybuf|dlclkp|sdlclkp|__buf_|__inv_|__diode} $master
}

# output nets of the tree: the clock port, clock buffers, inverters and gates
proc clock_tree_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {clkbuf|clkinv|clkdlybuf|dlclkp} $master]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [sta::is_clock $pin]} { lappend drivers $iterm }
    }
  }
  return $drivers
}

# The timer updates slews only on a full timing update, so each round asks
# for one before it reads them.
proc update_clock_slews {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# worst load against its aim on the net of a driver: {excess pin slew aim}
proc clock_net_excess {net} {
  set margin [clock_slew_margin]
  set worst {-1e9 "" 0 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    set aim [expr {([is_clock_cell [[$inst getMaster] getName]] ? 0.4 : 0.3) - $margin}]
    if {$slew - $aim > [lindex $worst 0]} { set worst [list [expr {$slew - $aim}] [get_full_name $pin] $slew $aim] }
  }
  return $worst
}

# A load is placed by its cell, or by its pin on a macro, whose centre lies
# hundreds of microns from its clock pin.
proc load_box {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} { return [$iterm getBBox] }
  return [[$iterm getInst] getBBox]
}

proc load_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [load_box $iterm]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [ord::dbu_to_microns [expr {round($sum_x / [llength $iterms])}]] \
    [ord::dbu_to_microns [expr {round($sum_y / [llength $iterms])}]]
}

# Loads of a net in two halves along their longer spread
proc split_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] < 2} { return {} }
  set xs [lmap iterm $loads { [load_box $iterm] xMin }]
  set ys [lmap iterm $loads { [load_box $iterm] yMin }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "xMin" : "yMin"}]
  set loads [lsort -command [list apply {{axis a b} {
    expr {[[load_box $a] $axis] - [[load_box $b] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $loads] / 2}]
  list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]
}

proc place_at {inst location} {
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A net over its aim first gets a larger driver. A net whose driver is at
# its largest already, or is a gate or the port, has its loads split in two
# halves, each behind a clkbuf_16 at its centroid, which adds a stage. The
# tree builder's buffers of one level (clkbuf_LEVEL_INDEX_ROOT) are repaired
# together, so that every branch of that level gains the same stage.
proc split_clock_net {net count} {
  set halves [split_loads $net]
  set added 0
  foreach group $halves {
    set pins [lmap iterm $group { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set name clock_slew_[expr {$count + [incr added]}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [load_centroid $group] -buffer_name $name -net_name ${name}_net
  }
  return $added
}

# With CLOCK_SLEW_LEVELS = widen, a level is widened instead: a copy of each
# driver, fed from the same net, takes half of its loads, and each of the two
# stands at its half's centroid. The tree keeps its depth, so that trees of
# equal depth stay balanced, and each net above gains loads.
proc widen_clock_net {net driver name} {
  set halves [split_loads $net]
  if {![llength $halves]} { return 0 }
  set block [ord::get_db_block]
  set input [[$driver findITerm A] getNet]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $copy_net
  foreach iterm [lindex $halves 1] {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at $driver [load_centroid [lindex $halves 0]]
  place_at $copy [load_centroid [lindex $halves 1]]
  return 1
}

proc repair_clock_slew {{rounds 8}} {
  set sizes {1 2 4 8 16}
  set count 0
  set ::clock_slew_copies 100
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    update_clock_slews
    set nets {}
    foreach driver [clock_tree_drivers] { lappend nets [list [$driver getNet] [$driver getInst]] }
    set port [[ord::get_db_block] findBTerm clk]
    if {$port ne "NULL"} { lappend nets [list [$port getNet] ""] }
    set changed 0
    set done [dict create]
    foreach entry $nets {
      lassign $entry net driver
      if {[dict exists $done [$net getName]]} continue
      lassign [clock_net_excess $net] excess pin slew aim
      if {$excess <= 0} continue
      set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
      if {[regexp {clkbuf_(\d+)$} $master -> size] && $size < 16} {
        set larger [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        replace_cell [get_cells [$driver getName]] sky130_fd_sc_hd__clkbuf_$larger
        puts [format "clock slew: %s %.3f ns (aim %.2f), %s up to clkbuf_%d" $pin $slew $aim [$driver getName] $larger]
        incr changed
        continue
      }
      # a tree builder's level is repaired together
      set level [list [list $net $driver]]
      set pattern {^clkbuf_(\d+)_\d+_(.+)$}
      set tree [expr {$driver ne "" && [regexp $pattern [$driver getName] -> depth root]}]
      if {$tree} {
        set level {}
        foreach other $nets {
          lassign $other other_net other_driver
          if {$other_driver ne "" && [regexp $pattern [$other_driver getName] -> other_depth other_root]
              && $other_depth == $depth && $other_root eq $root} {
            lappend level $other
          }
        }
      }
      set widen [expr {$tree && [widen_levels]}]
      set repaired 0
      foreach member $level {
        lassign $member member_net member_driver
        if {$widen} {
          while {[$block findInst [set name clkbuf_${depth}_[incr ::clock_slew_copies]_$root]] ne "NULL"} {}
          set added [widen_clock_net $member_net $member_driver $name]
        } else {
          set added [split_clock_net $member_net $count]
        }
        incr count $added
        if {$added} { incr repaired }
        dict set done [$member_net getName] 1
      }
      if {!$repaired} {
        puts [format "clock slew: %s %.3f ns (aim %.2f) on a single load, left" $pin $slew $aim]
        continue
      }
      puts [format "clock slew: %s %.3f ns (aim %.2f), %d nets of its level %s" $pin $slew $aim $repaired \
        [expr {$widen ? "widened with a copy of their driver" : "split behind two buffers each"}]]
      incr changed
    }
    if {!$changed} break
  }
  update_clock_slews
  set left 0
  foreach driver [clock_tree_drivers] {
    lassign [clock_net_excess [$driver getNet]] excess pin slew aim
    if {$excess > 0} {
      puts [format "clock slew: %s still %.3f ns (aim %.2f)" $pin $slew $aim]
      incr left
    }
  }
  puts "clock slew: $count buffers added, $left nets over their aim"
}
