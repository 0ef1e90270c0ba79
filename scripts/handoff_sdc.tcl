set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set view [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]

# one corner a session, as flat timing reads the design
read_liberty $::env(HANDOFF_KIT_LIB)/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(HANDOFF_MACRO_LIBS) { read_liberty $lib }
read_verilog $views/channel_group.v
read_verilog $views/lemhi_roc.v
link_design lemhi_roc

# the top's parasitics first, then each partition's joined onto its port nets
proc read_level_spef {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_level_spef $views/lemhi_roc_$view.spef
foreach group [get_cells -filter "ref_name == channel_group" *] {
  read_level_spef $views/channel_group_$view.spef -path [get_full_name $group]
}

# constraints of the mode, as flat timing reads them
set ::clock_tree_built 1
source constraints/lemhi_roc/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The top bounds afe_disc only to the partition pins, which are hierarchical
# in the joined netlists and end no path there. That bound gives way to the
# one that flat timing joins from both levels: 1.0 + 3.0 ns to the first
# synchronizer stage.
unset_path_exceptions -from [get_ports {afe_disc[*]}] -to [get_pins {u_group*/afe_disc[*]}]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {afe_disc[*]}] -to [get_pins {u_group*/*u_disc_sync.meta*/D}]

# every register clock pin against the mean, as at_mean_arrival ranks them
set picked [get_full_name [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]]
lassign [::clock_arrival::measure clk] name pins means
set key [lindex [dict keys $means] 0]
set mean [dict get $means $key]
set offsets [open $::env(HANDOFF_OFFSETS) w]
puts $offsets "mean\t$corner\t[expr {$mean * 1e9}]"
dict for {pin at} $pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $rising clk $key]} {
    puts $offsets "[get_full_name $pin]\t$corner\t[expr {([dict get $rising clk $key] - $mean) * 1e12}]"
  }
}
close $offsets
puts "mean clock arrival [format %.4f [expr {$mean * 1e9}]] ns, nearest register clock pin $picked"
if {![info exists ::env(HANDOFF_SDC)]} { exit 0 }

# One pin serves every corner: the one whose largest distance from the mean
# over the corners is smallest. The table holds it against the pin that a
# session of each corner, flat timing's among them, takes for the mean.
set arrivals [dict create]
set corner_means [dict create]
foreach file $::env(HANDOFF_ALL_OFFSETS) {
  foreach line [split [string trim [read [set channel [open $file]]]] \n] {
    lassign [split $line \t] pin at value
    if {$pin eq "mean"} { dict set corner_means $at $value } else { dict set arrivals $pin $at $value }
  }
  close $channel
}
set corners [dict keys $corner_means]
set ranked {}
dict for {pin at} $arrivals {
  if {[dict size $at] != [llength $corners]} continue
  lappend ranked [list $pin [tcl::mathfunc::max {*}[lmap value [dict values $at] { expr {abs($value)} }]]]
}
set reference [lindex [lsort -real -index 1 [lsort -index 0 $ranked]] 0 0]

set table [open $::env(HANDOFF_REFERENCE) w]
puts $table [join {mode corner mean_ns corner_pin corner_offset_ps handoff_pin handoff_offset_ps difference_ps} \t]
set notes {}
foreach at $corners {
  set nearest [lindex [lsort -real -index 1 [lsort -index 0 [lmap pin [dict keys $arrivals] {
    if {![dict exists $arrivals $pin $at]} continue
    list $pin [expr {abs([dict get $arrivals $pin $at])}]
  }]]] 0 0]
  set own [dict get $arrivals $nearest $at]
  set used [dict get $arrivals $reference $at]
  puts $table [join [list $mode $at [format %.4f [dict get $corner_means $at]] $nearest [format %.2f $own] $reference \
    [format %.2f $used] [format %.2f [expr {$used - $own}]]] \t]
  lappend notes [format "%s: mean %.3f ns, the pin %+.1f ps from it" $at [dict get $corner_means $at] $used]
}
close $table

# Each budget that ports.sdc counts from at_mean_arrival is written out with
# its reference pin, so that the file reads without the sign-off's sdc.tcl.
set raw $::env(HANDOFF_SDC).raw
write_sdc -no_timestamp -digits 4 $raw
set text [read [set channel [open $raw]]]
close $channel
file delete $raw
set from "-reference_pin \[get_pins {$picked}\]"
set count 0
for {set at [string first $from $text]} {$at >= 0} {set at [string first $from $text [expr {$at + 1}]]} { incr count }
set text [string map [list $from "-reference_pin \[get_pins {$reference}\]"] $text]
if {!$count} { error "write_sdc wrote no reference pin $picked" }
if {![regexp {set_max_transition -clock_path 0\.5} $text]} { error "write_sdc wrote no clock-path transition limit" }

set sdc [open $::env(HANDOFF_SDC) w]
puts $sdc "# $mode mode of lemhi_roc, written by scripts/handoff_sdc.tcl from constraints/lemhi_roc/$mode.sdc"
puts $sdc "# $count port delays count from the mean clock arrival over the block's registers,"
puts $sdc "# which $reference stands for:"
foreach note $notes { puts $sdc "#   $note" }
puts -nonewline $sdc $text
close $sdc
puts "reference pin $reference in $count port delays"
puts [join $notes \n]
