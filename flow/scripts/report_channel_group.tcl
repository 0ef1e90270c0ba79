set corner $::env(REPORT_CORNER)
lassign [dict get {
  slow {ss_100C_1v60 max}
  typical {tt_025C_1v80 nom}
  fast {ff_n40C_1v95 min}
} $corner] library rc
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# parasitics as far as the database goes
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[grt::have_routes]} {
  set parasitics "global route"
} else {
  set parasitics placement
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set parasitics extracted
    break
  }
}
set_propagated_clock [all_clocks]
if {$parasitics eq "extracted"} {
  set spef [file rootname $::env(REPORT_DB)]_$corner.spef
  source [file join [file dirname [info script]] extract_spef.tcl]
  read_spef $spef
} elseif {$parasitics eq "global route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
puts "parasitics: $parasitics, corner $corner"

# slack
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay min -fields {fanout cap slew} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# clock arrival at the registers
lassign [::clock_arrival::measure clk] name pins means
set times [lmap {pin corners} $pins { expr {[lindex $corners 1] * 1e9} }]
set slews [lmap pin [all_registers -clock_pins] { get_property $pin slew_max }]
puts [format "clock insertion mean %.3f ns, min %.3f, max %.3f, skew %.3f ns over %d registers" \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
  [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
puts [format "clock pin slew max %.3f ns" [tcl::mathfunc::max {*}$slews]]

# free registers against gated ones
# odb names keep the escapes in front of brackets, and STA names do not
set free {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match clock_register_root* [$inst getName]]} { lappend nets [[$inst findITerm X] getNet] }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    } else {
      dict set free [string map {\\ {}} [$inst getName]] 1
    }
  }
}
set groups {free {} gated {}}
foreach {pin corners} $pins {
  set group [expr {[dict exists $free [string map {\\ {}} [get_full_name [$pin instance]]]] ? "free" : "gated"}]
  dict lappend groups $group [expr {[lindex $corners 1] * 1e9}]
}
dict for {group times} $groups {
  puts [format "%s registers: mean %.3f ns, min %.3f, max %.3f over %d" $group \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [llength $times]]
}

# DAC register clock pin to afe_dac, worst bit of each channel
if {$corner eq "slow"} {
  set launches {}
  foreach end [find_timing_paths -path_delay max -to [get_ports {afe_dac[*]}] -group_path_count 200 -endpoint_path_count 1] {
    regexp {\[(\d+)\]} [get_full_name [get_property $end endpoint]] -> bit
    set start [[lindex [get_property $end points] 0] pin]
    foreach pin [get_pins -of_objects [$start instance]] {
      if {[get_property $pin is_register_clock]} { set launch $pin }
    }
    lappend launches $bit $launch [sta::time_sta_ui [$end data_arrival_time]]
  }
  set channels {}
  foreach {bit launch arrived} $launches {
    set time [expr {$arrived - [get_property $launch arrival_max_rise]}]
    set channel [expr {$bit / 8}]
    if {![dict exists $channels $channel] || $time > [dict get $channels $channel]} { dict set channels $channel $time }
  }
  puts "DAC clock to pin (ns): [join [lmap channel [lsort -integer [dict keys $channels]] { format %d:%.3f $channel [dict get $channels $channel] }]]"
  puts [format "DAC clock to pin worst %.3f ns over %d channels" [tcl::mathfunc::max {*}[dict values $channels]] [dict size $channels]]
}

# cell area and the hold buffers' share
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "cell area %.0f um2, %d hold buffers %.0f um2 (%.2f%%)" $cell_area $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
