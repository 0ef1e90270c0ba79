proc microns {value} { ord::dbu_to_microns $value }

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_spare {inst} { string match spare_* [$inst getName] }
proc is_tie {inst} { string match *__conb_* [[$inst getMaster] getName] }
proc is_clock_gate {inst} { expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"} }

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

# planted faults edit held cells and nets, so the hold is lifted first
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
}

proc by_name {insts} {
  lmap entry [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $entry 1 }
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# single-input cells that pass a scan bit unchanged
proc is_chain_buffer {inst} {
  expr {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
        && [$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"}
}

proc is_clock_repeater {inst} {
  expr {[regexp {__(clkbuf|buf|clkinv|clkinvlp|inv)_} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}
}

proc port_on {net pattern} {
  foreach bterm [$net getBTerms] {
    if {[string match $pattern [$bterm getName]]} { return [$bterm getName] }
  }
  return ""
}

set level ""
set misses {}
proc miss {kind text} { lappend ::misses "$kind: $text" }

set status [catch {
  foreach name {SPARE_DB SPARE_LEVEL SPARE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  }
  set level $::env(SPARE_LEVEL)
  set plant [expr {[info exists ::env(SPARE_PLANT)] ? $::env(SPARE_PLANT) : ""}]
  if {$plant ni {"" coverage gated unchained untied supply unlisted}} { error "unknown SPARE_PLANT $plant" }
  if {![file readable $::env(SPARE_DB)]} { error "cannot read $::env(SPARE_DB)" }

  # spares that an ECO has taken, from its table (instance in the second column)
  set listed {}
  set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
  if {$used_file ne ""} {
    set stream [open $used_file]
    set rows [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
    if {![llength $rows]} { error "$used_file lists no spare" }
    foreach row $rows {
      set fields [split $row \t]
      if {[llength $fields] < 2} { error "cannot read '$row' in $used_file" }
      dict set listed [lindex $fields 1] 1
    }
  }
  if {$plant eq "unlisted"} {
    if {![dict size $listed]} { error "no used spares to plant on" }
    set dropped [lindex [dict keys $listed] end]
    dict unset listed $dropped
    puts "planted: $dropped left out of the used list"
  }
  file mkdir $::env(SPARE_OUT)

  read_db $::env(SPARE_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} { error "$::env(SPARE_DB) does not hold $level" }
  set clock_port [$block findBTerm clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "$level has no clk port" }

  # cells of the level
  set cells 0
  set gates {}
  set flops {}
  set ties {}
  set registers {}
  set clock_gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[is_spare $inst]} {
      if {[is_tie $inst]} {
        lappend ties $inst
      } elseif {[$master isSequential]} {
        lappend flops $inst
      } else {
        lappend gates $inst
      }
    } elseif {[is_clock_gate $inst]} {
      lappend clock_gates $inst
    } elseif {[$master isSequential]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} { error "$level has no registers" }
  if {![llength $gates] || ![llength $flops] || ![llength $ties]} {
    error "$level has [llength $gates] spare gates, [llength $flops] spare flops and [llength $ties] tie cells"
  }
  set registers [by_name $registers]
  set gates [by_name $gates]
  set flops [by_name $flops]

  # planted faults
  switch -- $plant {
    coverage {
      lassign [centre [lindex $gates 0]] spare_x spare_y
      set victim ""
      foreach register $registers {
        lassign [centre $register] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$victim eq "" || $distance < $victim_distance} {
          set victim $register
          set victim_distance $distance
        }
      }
      lassign [centre $victim] victim_x victim_y
      set kept {}
      foreach gate $gates {
        lassign [centre $gate] x y
        if {abs($x - $victim_x) + abs($y - $victim_y) <= 300.0} {
          release $gate
          odb::dbInst_destroy $gate
        } else {
          lappend kept $gate
        }
      }
      puts "planted: spare gates within 300 um of [$victim getName] removed, [expr {[llength $gates] - [llength $kept]}] gates"
      set gates $kept
    }
    gated {
      set flop [lindex $flops 0]
      set gate [lindex $clock_gates 0]
      if {$gate eq "" || [[$gate findITerm GCLK] getNet] eq "NULL"} { error "no clock gate to plant on" }
      release $flop
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[$gate findITerm GCLK] getNet]
      puts "planted: [$flop getName]/CLK moved below [$gate getName]"
    }
    unchained {
      set flop ""
      foreach candidate $flops {
        set output [[$candidate findITerm Q] getNet]
        if {$output ne "NULL" && ![llength [$output getBTerms]] && [[$candidate findITerm SCD] getNet] ne "NULL"} {
          set flop $candidate
          break
        }
      }
      if {$flop eq ""} { error "no spare flop to take out of its chain" }
      set previous [[$flop findITerm SCD] getNet]
      foreach iterm [loads [[$flop findITerm Q] getNet]] {
        release [$iterm getInst]
        $iterm disconnect
        $iterm connect $previous
      }
      puts "planted: [$flop getName] bypassed, its successors now on [$previous getName]"
    }
    untied {
      set gate [lindex $gates 0]
      set input ""
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm; break }
      }
      set net [[[lindex $registers 0] findITerm Q] getNet]
      if {$input eq "" || $net eq "NULL"} { error "no spare input or register net to plant on" }
      release $gate
      $input disconnect
      $input connect $net
      puts "planted: [pin_name $input] moved onto [$net getName]"
    }
    supply {
      set gate [lindex $gates end]
      release $gate
      [$gate findITerm VPWR] disconnect
      puts "planted: [$gate getName]/VPWR disconnected"
    }
  }

  # spare gates in use
  # A gate whose output reaches a cell that is not a spare has been taken by
  # a change. It is listed, and neither counted nor held to the tie rule.
  # Where an ECO's table is given, a gate is in use if and only if the table
  # names it, and none of its inputs may still be on a tie cell.
  set free_gates {}
  set in_use {}
  set chained_outputs 0
  set open_outputs 0
  foreach gate $gates {
    set used 0
    set to_spares 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { set used 1 }
      foreach load [loads $net] {
        if {[is_spare [$load getInst]]} { set to_spares 1 } else { set used 1 }
      }
    }
    if {[dict size $listed] || $used_file ne ""} {
      set named [dict exists $listed [$gate getName]]
      if {$used && !$named} {
        miss unlisted "[$gate getName] drives logic but is not in $used_file"
      }
      if {$named} {
        foreach iterm [$gate getITerms] {
          if {![$iterm isInputSignal]} continue
          set net [$iterm getNet]
          set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
          if {$source eq "NULL" || [is_tie [$source getInst]]} {
            miss unlisted "[pin_name $iterm] of a used spare is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
          }
        }
        set used 1
      }
    }
    if {$used} {
      lappend in_use $gate
    } else {
      lappend free_gates $gate
      if {$to_spares} { incr chained_outputs } else { incr open_outputs }
    }
  }

  # coverage
  # The rule holds for the spares as placed. After an ECO, the coverage that
  # the free gates leave is reported beside it.
  proc gate_places {gates} {
    lmap gate $gates { centre $gate }
  }
  proc count_near {places register_x register_y} {
    set near 0
    set far 0
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      if {$distance <= 600.0} {
        incr far
        if {$distance <= 300.0} { incr near }
      }
    }
    list $near $far
  }
  set placed [gate_places $gates]
  set free_places [gate_places $free_gates]
  set coverage {}
  set below 0
  foreach register $registers {
    lassign [centre $register] register_x register_y
    lassign [count_near $placed $register_x $register_y] near far
    lassign [count_near $free_places $register_x $register_y] free_near free_far
    lappend coverage [list $register $register_x $register_y $near $far $free_near $free_far]
    if {$near < 40 || $far < 90} {
      miss coverage "[$register getName] has $near spare gates within 300 um and $far within 600 um"
    }
    if {$free_near < 40 || $free_far < 90} { incr below }
  }

  # clock of each spare flop
  set clock_net [$clock_port getNet]
  set clock_paths [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set path {}
    set verdict ""
    while {$verdict eq ""} {
      if {$net eq "NULL"} { set verdict "open clock pin"; break }
      lappend path [$net getName]
      if {$net eq $clock_net} { set verdict ok; break }
      set source [driver $net]
      if {$source eq "NULL"} { set verdict "[$net getName] has no driver"; break }
      set inst [$source getInst]
      if {[is_clock_gate $inst]} { set verdict "below clock gate [$inst getName]"; break }
      if {![is_clock_repeater $inst]} { set verdict "[$inst getName] ([[$inst getMaster] getName]) on its clock path"; break }
      if {[llength $path] > 64} { set verdict "clock path longer than 64 nets"; break }
      set net [[$inst findITerm A] getNet]
    }
    dict set clock_paths $flop [list $verdict $path]
    if {$verdict ne "ok"} { miss gated "[$flop getName] $verdict" }
  }

  # scan chains, traced back from each end
  # A chain ends at a scan_out port or, at the top, at a partition's scan_in
  # pin, and starts at a scan_in port or a partition's scan_out pin.
  set ends {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend ends [list [$bterm getName] [$bterm getNet]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend ends [list [pin_name $iterm] [$iterm getNet]]
      }
    }
  }
  if {![llength $ends]} { error "$level has no scan_out port" }
  set chains {}
  set position [dict create]
  foreach end [lsort -dictionary -index 0 $ends] {
    lassign $end end_name net
    set members {}
    set start ""
    set steps 0
    while {$start eq ""} {
      if {[incr steps] > 100000} { error "chain to $end_name does not end" }
      set port [port_on $net scan_in*]
      if {$port ne ""} { set start $port; break }
      set source [driver $net]
      if {$source eq "NULL"} { error "chain to $end_name stops at [$net getName], which has no driver" }
      set inst [$source getInst]
      set pin [[$source getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_out* $pin]} {
        set start [pin_name $source]
      } elseif {[is_chain_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
      } elseif {$pin in {Q Q_N} && [$inst findITerm SCD] ne "NULL"} {
        lappend members $inst
        set net [[$inst findITerm SCD] getNet]
      } elseif {$pin eq "Q" && ([$inst findITerm GATE_N] ne "NULL" || [$inst findITerm GATE] ne "NULL")} {
        lappend members $inst
        set net [[$inst findITerm D] getNet]
      } else {
        error "chain to $end_name stops at [pin_name $source]"
      }
      if {$net eq "NULL"} { error "chain to $end_name stops at an open input of [$inst getName]" }
    }
    set members [lreverse $members]
    set chain "$start -> $end_name"
    lappend chains [list $chain [llength $members]]
    for {set index 0} {$index < [llength $members]} {incr index} {
      set inst [lindex $members $index]
      if {[dict exists $position $inst]} { error "[$inst getName] lies on two chains" }
      dict set position $inst [list $chain [expr {$index + 1}]]
    }
  }
  foreach flop $flops {
    if {![dict exists $position $flop]} { miss unchained "[$flop getName] is outside every chain" }
  }

  # tie rule
  set tied_inputs 0
  foreach gate $free_gates {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
      if {$source eq "NULL" || ![is_tie [$source getInst]]} {
        miss untied "[pin_name $iterm] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      } else {
        incr tied_inputs
      }
    }
  }
  foreach flop $flops {
    foreach pin {D RESET_B} {
      set iterm [$flop findITerm $pin]
      set net [$iterm getNet]
      set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
      if {$source eq "NULL" || ![is_tie [$source getInst]]} {
        miss untied "[pin_name $iterm] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      } else {
        incr tied_inputs
      }
    }
  }

  # supplies
  foreach inst [concat $gates $flops $ties] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        miss supply "[pin_name $iterm] is not on a [string tolower $kind] net"
      }
    }
  }

  # report
  set text {}
  lappend text "Spare cells of $level in $::env(SPARE_DB)"
  if {$plant ne ""} { lappend text "planted fault: $plant" }
  lappend text ""
  set spare_count [expr {[llength $gates] + [llength $flops] + [llength $ties]}]
  lappend text [format "%-36s %6d" "cells of the level" $cells]
  lappend text [format "%-36s %6d  %.2f%%" "spare cells" $spare_count [expr {100.0 * $spare_count / $cells}]]
  lappend text [format "%-36s %6d" "  gates" [llength $gates]]
  lappend text [format "%-36s %6d" "  flops" [llength $flops]]
  lappend text [format "%-36s %6d" "  tie cells" [llength $ties]]
  lappend text ""
  set by_master [dict create]
  foreach inst [concat $gates $flops $ties] { dict incr by_master [[$inst getMaster] getName] }
  lappend text [format "%-36s %6s" "cell" "count"]
  foreach master [lsort [dict keys $by_master]] {
    lappend text [format "%-36s %6d" $master [dict get $by_master $master]]
  }
  lappend text ""

  set clusters [dict create]
  foreach inst [concat $gates $flops $ties] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    lassign [centre $inst] x y
    dict lappend clusters $cluster [list $x $y]
  }
  lappend text [format "%-8s %6s %8s %8s" cluster cells x y]
  foreach cluster [lsort -integer [dict keys $clusters]] {
    set places [dict get $clusters $cluster]
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    lappend text [format "%-8s %6d %8.1f %8.1f" $cluster [llength $places] \
      [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  }
  lappend text ""

  set nears [lmap entry $coverage { lindex $entry 3 }]
  set fars [lmap entry $coverage { lindex $entry 4 }]
  set free_nears [lmap entry $coverage { lindex $entry 5 }]
  set free_fars [lmap entry $coverage { lindex $entry 6 }]
  lappend text "Coverage: spare gates within 300 um and 600 um (Manhattan) of each register, 40 and 90 needed"
  lappend text [format "%d registers, %d spare gates, minimum %d and %d" [llength $registers] \
    [llength $gates] [tcl::mathfunc::min {*}$nears] [tcl::mathfunc::min {*}$fars]]
  lappend text [format "free gates only: %d, minimum %d and %d, %d registers below 40 or 90" [llength $free_gates] \
    [tcl::mathfunc::min {*}$free_nears] [tcl::mathfunc::min {*}$free_fars] $below]
  lappend text [format "%-56s %-28s %8s %8s %5s %5s %5s %5s" register cell x y 300 600 free300 free600]
  set worst [lsort -integer -index 6 $coverage]
  set worst [lsort -integer -index 5 $worst]
  foreach entry [lrange $worst 0 9] {
    lassign $entry register x y near far free_near free_far
    lappend text [format "%-56s %-28s %8.1f %8.1f %5d %5d %5d %5d" [$register getName] [[$register getMaster] getName] \
      $x $y $near $far $free_near $free_far]
  }
  lappend text ""

  lappend text "Spare flops"
  lappend text [format "%-24s %-48s %8s  %s" flop chain position "clock nets from the clock pin up"]
  foreach flop $flops {
    lassign [dict get $clock_paths $flop] verdict path
    lassign [expr {[dict exists $position $flop] ? [dict get $position $flop] : {none -}}] chain index
    lappend text [format "%-24s %-48s %8s  %s" [$flop getName] $chain $index [join $path " < "]]
  }
  lappend text ""
  lappend text "Chains"
  foreach chain $chains {
    lassign $chain name length
    lappend text [format "%-60s %6d" $name $length]
  }
  lappend text ""
  lappend text "Ties: $tied_inputs spare inputs on tie cells"
  lappend text "Outputs: $open_outputs gates open, $chained_outputs feeding only spares, [llength $in_use] in use"
  foreach gate $in_use { lappend text "  in use: [$gate getName]" }
  lappend text ""
  if {[llength $misses]} {
    lappend text "Misses"
    lappend text {*}$misses
    lappend text ""
  }

  set tsv [open $::env(SPARE_OUT)/coverage.tsv w]
  puts $tsv "register\tcell\tx_um\ty_um\tgates_300um\tgates_600um\tfree_300um\tfree_600um"
  foreach entry $coverage {
    lassign $entry register x y near far free_near free_far
    puts $tsv [format "%s\t%s\t%.2f\t%.2f\t%d\t%d\t%d\t%d" [$register getName] [[$register getMaster] getName] \
      $x $y $near $far $free_near $free_far]
  }
  close $tsv
} message]

if {$status} {
  set text [list "spare report: $message" "SPARES FAIL $level: cannot decide"]
  set code 2
} elseif {[llength $misses]} {
  lappend text "SPARES FAIL $level: [llength $misses] misses"
  set code 1
} else {
  lappend text "SPARES PASS $level"
  set code 0
}
puts [join $text \n]
if {[info exists ::env(SPARE_OUT)] && [file isdirectory $::env(SPARE_OUT)]} {
  set channel [open $::env(SPARE_OUT)/spares.txt w]
  puts $channel [join $text \n]
  close $channel
}
exit $code
