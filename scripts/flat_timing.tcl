set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set out $::env(FLAT_OUT)
file mkdir $out
file delete $out/timing.tsv $out/clocks.tsv $out/worst_setup.rpt $out/worst_hold.rpt

# libraries of the corner
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# both levels, one partition module under u_group0 to u_group3
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lemhi_roc
set groups {u_group0 u_group1 u_group2 u_group3}

# The top's parasitics are read first. Each partition's port nets are then
# joined onto the top nets they meet, whereas a later read of the top would
# replace those nets and drop the partition side of every boundary net.
proc read_level_spef {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_level_spef $::env(FLAT_TOP_SPEF)
if {$::env(FLAT_PARTITION_SPEF) ne ""} {
  foreach group $groups {
    read_level_spef $::env(FLAT_PARTITION_SPEF) -path $group
  }
}

# every driven net must carry parasitics
# Unconnected outputs (Q_N, tie cells, SRAM port 1, dummy clock loads) are
# listed as unannotated too, so only drivers with loads count.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set bare 0
set partial 0
set section ""
foreach line [split [exec cat $out/annotation.rpt] \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  if {$section eq "partially" && [regexp {^ \S} $line]} { incr partial }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr bare }
}

# constraints of the mode, as committed
# The front-end ports keep the SDC's own timing: afe_comp from the mean
# arrival, afe_dac from the clk pin in func and from the mean in shift.
cd $::env(FLAT_ROOT)
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
source $::env(FLAT_SDC)
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top bounds afe_disc only to the partition pins, which are hierarchical
# here, so both levels' bounds are joined: 1.0 + 3.0 ns to the first stage.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {afe_disc[*]}] -to [get_pins {u_group*/*u_disc_sync.meta*/D}]
cd $out

# register groups, the SRAMs apart
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
set group_registers [dict create]
set partition_registers {}
set top_registers {}
foreach cell [all_registers -cells] {
  if {[string match sky130_sram_* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  if {[regexp {^(u_group\d)/} $name -> group]} {
    dict lappend group_registers $group $cell
    lappend partition_registers $cell
  } else {
    lappend top_registers $cell
  }
}
set margin [expr {[info exists ::env(FLAT_MARGIN_NS)] ? $::env(FLAT_MARGIN_NS) : 0.0}]

# Worst path of the section, the count of its endpoints and of those below
# the margin. Path ends die with the next timing query, so they are read
# out before the report is written.
proc section {side name args} {
  set slacks {}
  set found {}
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 200000 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    lappend slacks $slack
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  set failing 0
  foreach slack $slacks { incr failing [expr {$slack < $::margin}] }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 {*}$args \
    > [string map {/ .} $name].$side.rpt
  dict set ::sections $name $side [list {*}[expr {[llength $found] ? $found : {"" "" ""}}] [llength $slacks] $failing]
}

proc worst_path {side args} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$end eq ""} { return {} }
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# whole block, both boundaries, SRAMs
set sections [dict create]
foreach side {max min} {
  section $side all
  section $side top_to_partition -from $top_registers -to $partition_registers
  section $side partition_to_top -from $partition_registers -to $top_registers
  section $side sram_inputs -to $srams
  section $side sram_outputs -from $srams
  section $side afe_comp_in -from [get_ports {afe_comp[*]}]
  section $side afe_dac_out -to [get_ports {afe_dac[*]}]
}

# three worst paths of each group, setup at the slow corner and hold at the fast
set worst_fields {-group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4}
if {[string match ss_* $corner]} { report_checks -path_delay max {*}$worst_fields > worst_setup.rpt }
if {[string match ff_* $corner]} { report_checks -path_delay min {*}$worst_fields > worst_hold.rpt }

# each placement of the partition
foreach group $groups {
  set registers [dict get $group_registers $group]
  set inputs [get_pins -filter "direction == input" $group/*]
  set outputs [get_pins -filter "direction == output" $group/*]
  foreach side {max min} {
    section $side $group/inside -from $registers -to $registers
    section $side $group/entering -through $inputs
    section $side $group/leaving -through $outputs
  }
}

# relay outputs against their -1.5 ns minimum output delay
section min relay_min -to [get_ports {relay_tx[*] relay_rx_hold[*]}]

# discriminator wires to their synchronizers
section max afe_disc_in -from [get_ports {afe_disc[*]}]

# hold of each comparator input
set comparator_hold [dict create]
foreach port [get_ports {afe_comp[*]}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> bit
  dict set comparator_hold $bit [worst_path min -from $port]
}

# SAR loop, per channel: afe_comp to the DAC register, DAC register to afe_dac
set loop [dict create]
if {$mode eq "func"} {
  for {set channel 0} {$channel < 64} {incr channel} {
    dict set loop $channel comparator [worst_path max -from [get_ports afe_comp\[$channel\]]]
    set bits [lmap bit {0 1 2 3 4 5 6 7} { expr {8 * $channel + $bit} }]
    dict set loop $channel dac [worst_path max -to [get_ports [lmap bit $bits { string cat afe_dac\[ $bit \] }]]]
  }
}

# register clock means: the one the SDC counts the mean ports from, and the partitions' own
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_group* [get_full_name $pin]] || [string match *dlclkp* [[[$pin instance] cell] name]]} continue
  lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
set partition_mean [expr {$clocks eq "propagated" ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
set block_mean [mean_clock_arrival clk]

# tables
set failed 0
set table [open timing.txt w]
set tsv [open timing.tsv.part w]
proc state {slack} { expr {$slack eq "" ? "FAIL" : $slack < $::margin ? "FAIL" : "PASS"} }
proc ns {value {digits 4}} {
  if {$value eq ""} { return none }
  format %.${digits}f $value
}
puts $table [format "flat timing, %s mode, %s, %s clocks" $mode $corner $clocks]
puts $table [format "register clock mean %.3f ns over the block (the SDC's reference), %.3f ns over the partitions" $block_mean $partition_mean]
if {$margin != 0.0} { puts $table "slack margin $margin ns" }
puts $table ""
puts $table [format "%-20s %9s %6s %6s %9s %6s %6s  %s" paths "setup ns" ends fail "hold ns" ends fail verdict]
set names [list all {*}[lmap group $groups { list $group/inside $group/entering $group/leaving }] \
  top_to_partition partition_to_top sram_inputs sram_outputs afe_comp_in afe_dac_out]
foreach name [concat {*}$names] {
  set line [format "%-20s" $name]
  set verdict PASS
  foreach side {max min} {
    lassign [dict get $sections $name $side] slack start end count failing
    set result [state $slack]
    if {$result eq "FAIL"} { set verdict FAIL }
    append line [expr {$slack eq "" ? [format " %9s %6s %6s" none 0 -] : [format " %9.3f %6d %6d" $slack $count $failing]}]
    puts $tsv [join [list $mode $corner $name $side [ns $slack] $result $start $end $count $failing] \t]
  }
  if {$verdict eq "FAIL"} { incr failed }
  # SRAM timing rests on the kit's typical-only Liberty
  if {[string match sram_* $name]} { append line "  $verdict (estimate)" } else { append line "  $verdict" }
  puts $table $line
}

# relay minimum delay
lassign [dict get $sections relay_min min] slack start end count failing
set result [state $slack]
if {$result eq "FAIL"} { incr failed }
puts $table ""
puts $table [expr {$slack eq "" ? "relay outputs, minimum output delay -1.5 ns: no path  FAIL" \
  : [format "relay outputs, minimum output delay -1.5 ns: hold %.3f ns at %s, %d ends, %d fail  %s" $slack $end $count $failing $result]}]
puts $tsv [join [list $mode $corner relay_min min [ns $slack] $result $start $end $count $failing] \t]

lassign [dict get $sections afe_disc_in max] slack start end count failing
set result [expr {$count == 64 ? [state $slack] : "FAIL"}]
if {$result eq "FAIL"} { incr failed }
puts $table [expr {$slack eq "" ? "afe_disc to the first synchronizer stage, 4.0 ns: no path  FAIL" \
  : [format "afe_disc to the first synchronizer stage, 4.0 ns: slack %.3f ns at %s, %d of 64 ends, %d fail  %s" $slack $end $count $failing $result]}]
puts $tsv [join [list $mode $corner afe_disc_in max [ns $slack] $result $start $end $count $failing] \t]

# comparator hold, one line of eight inputs
puts $table ""
puts $table "afe_comp hold, worst path of each input (ns)"
set line ""
set worst {}
set failing 0
for {set bit 0} {$bit < 64} {incr bit} {
  lassign [expr {[dict exists $comparator_hold $bit] ? [dict get $comparator_hold $bit] : {}}] slack start end
  set result [state $slack]
  if {$result eq "FAIL"} { incr failing }
  if {$slack ne "" && (![llength $worst] || $slack < [lindex $worst 0])} { set worst [list $slack $start $end] }
  append line [expr {$slack eq "" ? [format " %2d:   none" $bit] : [format " %2d:%7.3f" $bit $slack]}]
  puts $tsv [join [list $mode $corner afe_comp_hold\[$bit\] min [ns $slack] $result $start $end] \t]
  if {$bit % 8 == 7} {
    puts $table $line
    set line ""
  }
}
lassign $worst slack start end
set result [expr {$failing ? "FAIL" : [state $slack]}]
if {$result eq "FAIL"} { incr failed }
puts $table [format "afe_comp hold: worst %s ns at %s, %d of 64 inputs fail  %s" [ns $slack 3] $end $failing $result]
puts $tsv [join [list $mode $corner afe_comp_hold min [ns $slack] $result $start $end 64 $failing] \t]

# SAR loop setup, functional mode only
if {$mode eq "func"} {
  puts $table ""
  puts $table "SAR loop setup slack of each channel (ns): afe_comp to the DAC register / DAC register to afe_dac"
  set line ""
  set worst {}
  set failing 0
  for {set channel 0} {$channel < 64} {incr channel} {
    set pair {}
    foreach part {comparator dac} {
      lassign [dict get $loop $channel $part] slack start end
      if {[state $slack] eq "FAIL"} { incr failing }
      if {$slack ne "" && (![llength $worst] || $slack < [lindex $worst 0])} { set worst [list $slack $start $end] }
      lappend pair [ns $slack 3]
      puts $tsv [join [list $mode $corner sar_$part\[$channel\] max [lindex $pair end] [state $slack] $start $end] \t]
    }
    append line [format " %2d:%13s" $channel [join $pair /]]
    if {$channel % 6 == 5 || $channel == 63} {
      puts $table $line
      set line ""
    }
  }
  lassign $worst slack start end
  set result [expr {$failing ? "FAIL" : [state $slack]}]
  if {$result eq "FAIL"} { incr failed }
  puts $table [format "SAR loop: worst setup %s ns, %s to %s, %d of 128 halves fail  %s" \
    [ns $slack 3] $start $end $failing $result]
  puts $tsv [join [list $mode $corner sar_loop max [ns $slack] $result $start $end 128 $failing] \t]
}

# parasitics
set result [expr {$bare || $partial ? "FAIL" : "PASS"}]
if {$result eq "FAIL"} { incr failed }
puts $table ""
puts $table "parasitics: $bare driven nets without, $partial partly annotated  $result"
puts $tsv [join [list $mode $corner parasitics all $bare/$partial $result] \t]
close $tsv
puts $table "FLAT [expr {$failed ? "FAIL" : "PASS"}] $mode $corner"
close $table
puts [exec cat timing.txt]

# Endpoints of the paths that start or end at the registers that an ECO
# joined, with the worst such path's slack at this corner, for its record.
# The file lists one register a line.
if {[info exists ::env(FLAT_ENDPOINT_CELLS)] && $::env(FLAT_ENDPOINT_CELLS) ne ""} {
  set side [expr {[string match ff_* $corner] ? "min" : "max"}]
  set stream [open $::env(FLAT_ENDPOINT_CELLS)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set worst {}
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} { error "no register $name" }
    set pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    foreach {option objects} [list -from $cell -to $pins] {
      report_checks $option $objects -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
        -format end -digits 3 > endpoints.rpt
      set stream [open endpoints.rpt]
      foreach line [split [read $stream] \n] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} continue
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} { dict set worst $endpoint $slack }
      }
      close $stream
    }
  }
  if {![dict size $worst]} { error "no path at the registers of $::env(FLAT_ENDPOINT_CELLS)" }
  set stream [open endpoints.tsv w]
  puts $stream "endpoint\t${side}_slack_ns"
  foreach name [lsort [dict keys $worst]] {
    puts $stream "$name\t[ns [dict get $worst $name]]"
  }
  close $stream
}

# clock report from this session
source [file join $::env(FLAT_ROOT) scripts/clock_report.tcl]

file rename -force timing.tsv.part timing.tsv
exit [expr {$failed ? 1 : 0}]
