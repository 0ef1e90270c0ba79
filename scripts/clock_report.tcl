proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high
}

proc limit {name default} {
  set key CLOCK_[string toupper $name]
  expr {[info exists ::env($key)] ? $::env($key) : $default}
}

# sinks: register clock pins and SRAM clock pins
# The timer counts the SRAMs among the registers, and the unused port 1
# clock among their clock pins. Clock gates belong to the tree, not the sinks.
set sinks [dict create]
set register_pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {dlclkp|sky130_sram} [[[$pin instance] cell] name]]} continue
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend register_pins $pin
  set name [get_full_name $pin]
  set owner top
  foreach group $groups {
    if {[string match $group/* $name]} { set owner $group }
  }
  dict lappend sinks $owner [arrival $pin]
}
set sram_arrivals {}
set sram_pins {}
foreach sram $srams {
  set pin [get_pins [get_full_name $sram]/clk0]
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend sram_arrivals [get_full_name $sram] [arrival $pin]
  lappend sram_pins $pin
}

set report [open clocks.txt w]
set tsv [open clocks.tsv w]
puts $report "clock report, $mode mode, $corner, $clocks clocks"
puts $report "arrivals in ns from the clk pin, each the mean of its early and late arrival"
if {$clocks ne "propagated"} {
  puts $report "the paths are timed with ideal clocks, and the arrivals and slews below are those of the unbuilt clock nets"
}
puts $report ""
puts $report [format "%-12s %7s %7s %7s %7s %7s %7s %7s %7s %7s" sinks count pin min mean max "in min" "in mean" "in max" skew]

# partitions
set pin_times [dict create]
set partition_insertion 0.0
set partition_skew 0.0
foreach group $groups {
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $group/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    lappend entry [arrival $pin]
  }
  set pin_time [tcl::mathfunc::min {*}$entry]
  dict set pin_times $group $pin_time
  set registers [dict get $sinks $group]
  lassign [spread $registers] low mean high
  set skew [expr {$high - $low}]
  set partition_insertion [expr {max($partition_insertion, $high - $pin_time)}]
  set partition_skew [expr {max($partition_skew, $skew)}]
  puts $report [format "%-12s %7d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $group [llength $registers] \
    $pin_time $low $mean $high [expr {$low - $pin_time}] [expr {$mean - $pin_time}] [expr {$high - $pin_time}] $skew]
  puts $tsv [join [list figure ${group}_pin $pin_time] \t]
  puts $tsv [join [list figure ${group}_registers $low $mean $high] \t]
}

# top registers and SRAMs
set registers [dict get $sinks top]
lassign [spread $registers] low mean high
set top_mean $mean
puts $report [format "%-12s %7d %7s %7.3f %7.3f %7.3f %7s %7s %7s %7.3f" top [llength $registers] - $low $mean $high - - - [expr {$high - $low}]]
puts $tsv [join [list figure top_registers $low $mean $high] \t]
puts $report ""
foreach {sram time} $sram_arrivals {
  puts $report [format "%-48s clk0 %7.3f" $sram $time]
  puts $tsv [join [list figure sram $sram $time] \t]
}

# whole block, macro clock pins included
set every [concat {*}[dict values $sinks] [dict values $sram_arrivals]]
lassign [spread $every] low_all mean_all high_all
set block_skew [expr {$high_all - $low_all}]
set block_insertion $high_all
foreach name $unclocked {
  puts $report "no clock at $name"
}
puts $report ""
puts $report [format "block: %d sinks, %.3f to %.3f ns, mean %.3f, skew %.3f" [llength $every] $low_all $high_all $mean_all $block_skew]

# slew at the sinks and on every pin of the tree, each with the pin it is reached from
set worst_sink {0.0 -}
foreach pin [concat $register_pins $sram_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst_sink 0]} { set worst_sink [list $slew [get_full_name $pin]] }
}
set waiting [list [sta::get_port_pin_error pin [get_ports clk]]]
set seen [dict create]
set worst_tree {0.0 -}
set tree [open tree_slews.tsv w]
while {[llength $waiting]} {
  set pin [lindex $waiting end]
  set waiting [lreplace $waiting end end]
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set next [[$edges next] to_pin]
      if {[dict exists $seen $next] || ![sta::is_clock $next]} continue
      dict set seen $next $pin
      lappend waiting $next
      set slew [get_property $next slew_max]
      puts $tree [join [list [get_full_name $next] $slew] \t]
      if {$slew > [lindex $worst_tree 0]} {
        set worst_tree [list $slew [get_full_name $next]]
        set slowest $next
      }
    }
    $edges finish
  }
}
close $tree
puts $report [format "clock-pin slew: %.3f ns at %s" {*}$worst_sink]
puts $report [format "clock-tree slew: %.3f ns at %s, over %d pins" {*}$worst_tree [dict size $seen]]

# worst ten pins of the tree, and the build aims at the sinks and inside
set sink_names [dict create]
foreach pin [concat $register_pins $sram_pins] { dict set sink_names [get_full_name $pin] 1 }
set slews {}
set worst_inner 0.0
set worst_sink_pin 0.0
dict for {pin from} $seen {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  lappend slews [list $slew $name [[[$pin instance] cell] name]]
  if {[dict exists $sink_names $name]} {
    set worst_sink_pin [expr {max($worst_sink_pin, $slew)}]
  } else {
    set worst_inner [expr {max($worst_inner, $slew)}]
  }
}
puts $report "worst ten pins of the clock tree"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  lassign $entry slew name cell
  puts $report [format "  %8.4f ns  %-64s %s" $slew $name $cell]
  puts $tsv [join [list tree_pin $name $cell $slew] \t]
}
puts $report [format "tree pins inside the tree up to %.3f ns (build aim 0.4 ns at ss), at the sinks up to %.3f ns (aim 0.3 ns)" \
  $worst_inner $worst_sink_pin]
puts $tsv [join [list figure clock_tree_inner_slew $worst_inner] \t]
puts $tsv [join [list figure clock_tree_sink_slew $worst_sink_pin] \t]
puts $tsv [join [list figure clock_pin_slew {*}$worst_sink] \t]
puts $tsv [join [list figure clock_tree_slew {*}$worst_tree] \t]

# placements from the DEF beside each level's netlist, in um
set top_def [file join $::env(FLAT_ROOT) [file rootname $::env(FLAT_TOP_NETLIST)].def]
set partition_def [file join $::env(FLAT_ROOT) [file rootname $::env(FLAT_PARTITION_NETLIST)].def]
proc def_places {def names} {
  set places [dict create]
  if {![file exists $def]} { return $places }
  set dbu [lindex [exec grep -m1 {^UNITS DISTANCE MICRONS} $def] 3]
  set patterns {}
  foreach name [lsort -unique $names] {
    if {$name ne ""} { lappend patterns -e "- [string map {[ \\[ ] \\]} $name] " }
  }
  if {![llength $patterns]} { return $places }
  catch {exec grep -F {*}$patterns $def} lines
  foreach line [split $lines \n] {
    if {[regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
      dict set places [string map {\\[ [ \\] ]} $name] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
    }
  }
  return $places
}

# A partition instance is placed through its group, which must be unrotated.
proc locate {names} {
  set top [def_places $::top_def [lmap name $names { regsub {/.*} $name "" }]]
  set inner [def_places $::partition_def [lmap name $names { regsub {^u_group\d/} $name "" }]]
  set places [dict create]
  foreach name $names {
    if {[regexp {^(u_group\d)/(.+)$} $name -> group local]} {
      if {![dict exists $top $group] || ![dict exists $inner $local]} continue
      lassign [dict get $top $group] x0 y0 orient
      lassign [dict get $inner $local] x y
      if {$orient eq "N"} { dict set places $name [list [expr {$x0 + $x}] [expr {$y0 + $y}]] }
    } elseif {[dict exists $top $name]} {
      dict set places $name [lrange [dict get $top $name] 0 1]
    }
  }
  return $places
}

# routed length of a net by layer, from the NETS section of its level's DEF
proc routed_length {net} {
  set def $::top_def
  if {[regexp {^u_group\d/(.+)$} $net -> net]} { set def $::partition_def }
  set lengths [dict create]
  if {![file exists $def]} { return $lengths }
  set dbu [lindex [exec grep -m1 {^UNITS DISTANCE MICRONS} $def] 3]
  set ::env(CLOCK_DEF_NET) [string map {[ \\[ ] \\]} $net]
  set text [exec awk {/^NETS /{nets = 1} nets && $1 == "-" && $2 == ENVIRON["CLOCK_DEF_NET"] {on = 1} on {print} on && /;[ \t]*$/ {exit}} $def]
  regsub -all {\+ ROUTED} [string map {\n " "} $text] "\x01" text
  regsub -all { NEW } $text "\x01" text
  foreach statement [lrange [split $text \x01] 1 end] {
    set layer [lindex $statement 0]
    set last {}
    foreach {point x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $statement] {
      if {[llength $last]} {
        if {$x eq "*"} { set x [lindex $last 0] }
        if {$y eq "*"} { set y [lindex $last 1] }
        set length [expr {(abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])) / double($dbu)}]
        if {[dict exists $lengths $layer]} { set length [expr {$length + [dict get $lengths $layer]}] }
        dict set lengths $layer $length
      }
      set last [list $x $y]
    }
  }
  return $lengths
}

# the net of the worst tree pin: its driver, every load and the route
# Antenna diodes are summed up, every other load is listed.
if {[info exists slowest]} {
  set driver [expr {[get_property $slowest direction] eq "output" ? $slowest : [dict get $seen $slowest]}]
  set loads {}
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} { lappend loads [[$edges next] to_pin] }
    $edges finish
  }
  set net [get_full_name [get_nets -of_objects $driver]]
  set places [locate [lmap pin [concat [list $driver] $loads] { get_full_name [$pin instance] }]]
  set lengths [routed_length $net]
  # The timer gives each capacitance as a min-max range, of which the larger figure is kept.
  report_net -digits 4 $net > slow_net.rpt
  regexp {Pin capacitance: *(?:\S+-)?(\S+)} [exec cat slow_net.rpt] -> pin_cap
  regexp {Wire capacitance: *(?:\S+-)?(\S+)} [exec cat slow_net.rpt] -> wire_cap
  set wire [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  set layers [join [lmap {layer length} [lsort -stride 2 -index 0 $lengths] { format "%s %.1f" $layer $length }] ", "]
  puts $report ""
  puts $report [format "slowest clock net %s: %d loads, wire %.4f pF, pins %.4f pF, routed %.1f um (%s)" \
    $net [llength $loads] $wire_cap $pin_cap $wire [expr {$layers eq "" ? "no route found" : $layers}]]
  puts $tsv [join [list figure clock_tree_slew_net $net [get_full_name $driver] [[[$driver instance] cell] name] \
    [format %.1f $wire] $wire_cap $pin_cap] \t]
  lassign {none none} x0 y0
  if {[dict exists $places [get_full_name [$driver instance]]]} { lassign [dict get $places [get_full_name [$driver instance]]] x0 y0 }
  puts $report [format "  %-48s %-27s %9s %9s %9s %8s" pin cell "x um" "y um" "apart um" "slew ns"]
  set diodes {}
  foreach pin [concat [list $driver] $loads] {
    set name [get_full_name $pin]
    set cell [[[$pin instance] cell] name]
    set slew [get_property $pin slew_max]
    lassign {none none} x y
    if {[dict exists $places [get_full_name [$pin instance]]]} { lassign [dict get $places [get_full_name [$pin instance]]] x y }
    set apart none
    if {$x ne "none" && $x0 ne "none"} { set apart [format %.1f [expr {abs($x - $x0) + abs($y - $y0)}]] }
    puts $tsv [join [list net_pin [expr {$pin eq $driver ? "driver" : "load"}] $name $cell $x $y $slew] \t]
    if {[string match *__diode_* $cell]} { lappend diodes [list $slew $x] }
    if {[string match *__diode_* $cell] && $pin ne $slowest} continue
    if {$x ne "none"} { lassign [list [format %.3f $x] [format %.3f $y]] x y }
    puts $report [format "  %-48s %-27s %9s %9s %9s %8.4f" $name $cell $x $y $apart $slew]
  }
  if {[llength $diodes]} {
    set slews [lmap diode $diodes { lindex $diode 0 }]
    set spots [lsearch -all -inline -not [lmap diode $diodes { lindex $diode 1 }] none]
    puts $report [format "  %d antenna diodes, slew %.4f to %.4f ns%s" [llength $diodes] \
      [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] \
      [expr {[llength $spots] ? [format ", x %.1f to %.1f um" [tcl::mathfunc::min {*}$spots] [tcl::mathfunc::max {*}$spots]] : ""}]]
  }
  if {![dict size $places]} { puts $report "  not placed, since $top_def is missing or names none of these pins" }
}

# targets
set checks [list \
  unclocked_sinks [llength $unclocked] [limit unclocked_sinks 0] \
  partition_insertion $partition_insertion [limit partition_insertion 3.5] \
  block_insertion $block_insertion [limit block_insertion 6.0] \
  partition_skew $partition_skew [limit partition_skew 0.6] \
  block_skew $block_skew [limit block_skew 0.8]]

# The partition ports give 0.4 ns to the offset between the top's register
# mean and each partition's.
set mean_offset 0.0
foreach group $groups {
  lassign [spread [dict get $sinks $group]] low mean high
  set mean_offset [expr {max($mean_offset, abs($mean - $top_mean))}]
}
puts $report [format "partition register means within %.3f ns of the top's" $mean_offset]
lappend checks mean_offset $mean_offset [limit mean_offset 0.4]

# Every pin of the tree is held to the SDC's clock-path limit at every corner.
lappend checks clock_tree_slew [lindex $worst_tree 0] [limit tree_slew 0.5]

# The signoff clocks check holds the clock-pin slew to 150 ps at tt only. The
# other corners are listed, and CLOCK_PIN_SLEW gates whichever corner it is set in.
if {[info exists ::env(CLOCK_PIN_SLEW)] || [string match tt_* $corner]} {
  lappend checks clock_pin_slew [lindex $worst_sink 0] [limit pin_slew 0.150]
}

# the plan's aims at the slow corner, listed and not gated
if {$clocks eq "propagated" && [string match ss_* $corner]} {
  set pins {}
  set trees {}
  foreach group $groups {
    set pin [lindex [dict get $pin_times $group] 0]
    lassign [spread [dict get $sinks $group]] low mean high
    lappend pins $pin
    lappend trees [expr {$low - $pin}] [expr {$high - $pin}]
  }
  set aims [list \
    "partition clock pins" [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]] "2.2 ns, within 0.1 ns" \
      [expr {[tcl::mathfunc::min {*}$pins] >= 2.10 && [tcl::mathfunc::max {*}$pins] <= 2.30}] \
    "partition pin to registers" [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$trees] [tcl::mathfunc::max {*}$trees]] "2.25 to 2.55 ns" \
      [expr {[tcl::mathfunc::min {*}$trees] >= 2.25 && [tcl::mathfunc::max {*}$trees] <= 2.55}] \
    "every sink" [format "%.3f to %.3f ns" $low_all $high_all] "4.35 to 5.1 ns" [expr {$low_all >= 4.35 && $high_all <= 5.1}] \
    "skew inside a partition" [format "%.3f ns" $partition_skew] "0.30 ns" [expr {$partition_skew <= 0.30}] \
    "skew over the block" [format "%.3f ns" $block_skew] "0.8 ns" [expr {$block_skew <= 0.8}]]
  puts $report ""
  puts $report "the plan's aims at the slow corner (listed, not gated)"
  foreach {name figure aim met} $aims {
    puts $report [format "  %-28s %-22s aim %-24s %s" $name $figure $aim [expr {$met ? "met" : "missed"}]]
    puts $tsv [join [list aim $name $figure $aim [expr {$met ? "met" : "missed"}]] \t]
  }
}

# DAC register to afe_dac pin, every channel, functional mode
if {$mode eq "func"} {
  # Path ends die with the next timing query, so they are read out first.
  set launches {}
  foreach end [find_timing_paths -path_delay max -to [get_ports {afe_dac[*]}] -group_path_count 1000 -endpoint_path_count 1] {
    regexp {\[(\d+)\]} [get_full_name [get_property $end endpoint]] -> bit
    set start [[lindex [get_property $end points] 0] pin]
    foreach pin [get_pins -of_objects [$start instance]] {
      if {[get_property $pin is_register_clock]} { set launch $pin }
    }
    lappend launches $bit $launch [sta::time_sta_ui [$end data_arrival_time]]
  }
  set channels [dict create]
  foreach {bit launch arrived} $launches {
    set time [expr {$clocks eq "propagated" ? $arrived - [get_property $launch arrival_max_rise] : $arrived}]
    set channel [expr {$bit / 8}]
    if {![dict exists $channels $channel] || $time > [dict get $channels $channel]} { dict set channels $channel $time }
  }
  puts $report ""
  puts $report "DAC register clock pin to afe_dac pin, worst bit of each channel (ns)"
  set line ""
  for {set channel 0} {$channel < 64} {incr channel} {
    if {![dict exists $channels $channel]} {
      append line [format " %2d:  none" $channel]
      lappend checks dac_to_pin_$channel none [limit dac_to_pin 1.5]
    } else {
      append line [format " %2d:%6.3f" $channel [dict get $channels $channel]]
      puts $tsv [join [list figure dac_to_pin $channel [dict get $channels $channel]] \t]
    }
    if {$channel % 8 == 7} {
      puts $report $line
      set line ""
    }
  }
  if {[dict size $channels]} {
    lappend checks dac_to_pin [tcl::mathfunc::max {*}[dict values $channels]] [limit dac_to_pin 1.5]
  }
}

# checks against the targets
# Ideal clocks leave no tree to measure, so every check but the DAC time fails then.
puts $report ""
set missed 0
foreach {name figure bound} $checks {
  if {$clocks ne "propagated" && ![string match dac_to_pin* $name]} {
    set state FAIL
    set shown "not measured ($clocks clocks)"
  } elseif {$figure eq "none"} {
    set state FAIL
    set shown "no path found"
  } else {
    set state [expr {$figure <= $bound ? "PASS" : "FAIL"}]
    set shown [format [expr {$name eq "unclocked_sinks" ? "%d (limit %d)" : "%.3f ns (limit %.3f)"}] $figure $bound]
    if {$name eq "clock_pin_slew"} { append shown " at [lindex $worst_sink 1]" }
    if {$name eq "clock_tree_slew"} { append shown " at [lindex $worst_tree 1]" }
  }
  if {$state eq "FAIL"} { incr missed }
  puts $report "$state $name $shown"
  puts $tsv [join [list check $name $figure $bound $state] \t]
}
puts $report "CLOCKS [expr {$missed ? "FAIL" : "PASS"}] $mode $corner"
close $report
close $tsv
puts [exec cat clocks.txt]
