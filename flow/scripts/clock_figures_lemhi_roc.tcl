source /opt/signoff/sdc.tcl

set ::lemhi_block_macros {channel_group sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# arrival of the rising clock edge at a pin, {corner ns}
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    dict for {corner seconds} $corners { dict set found $corner [expr {$seconds * 1e9}] }
  }
  if {![dict size $found]} { error "no clock arrives at [get_full_name $pin]" }
  return $found
}

# {corner {pin ns}} for the top's own registers
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  dict for {clock pins} [::clock_arrival::latencies $::lemhi_block_macros] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners { dict set found $corner $pin [expr {$seconds * 1e9}] }
    }
  }
  return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# clock pins of the partitions and the SRAMs, in name order
proc macro_clock_pins {masters pin_name} {
  set pins {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $masters} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq $pin_name} { lappend pins [list [get_full_name $pin] $pin] }
    }
  }
  lmap entry [lsort -dictionary -index 0 $pins] { lindex $entry 1 }
}

# register latency inside the partition, midway between the early and late
# clock tree paths of its slow view plus an offset, unless the flow gives one
proc partition_latency {} {
  if {[info exists ::env(LEMHI_PARTITION_LATENCY)] && $::env(LEMHI_PARTITION_LATENCY) ne ""} {
    return $::env(LEMHI_PARTITION_LATENCY)
  }
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *channel_group_slow.lib]
  set stream [open $view]
  set text [read $stream]
  close $stream
  set times {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {pin\("?clk"?\).*?timing_type\s*:\s*KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> time]} {
      error "$view gives no $kind clock tree path on clk"
    }
    lappend times $time
  }
  set offset [expr {[info exists ::env(LEMHI_PARTITION_LATENCY_OFFSET)] ? $::env(LEMHI_PARTITION_LATENCY_OFFSET) : 0.0}]
  expr {[mean $times] + $offset}
}

proc hold_buffer_share {} {
  set hold 0.0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} { set hold [expr {$hold + $area}] }
  }
  list $hold $total
}

proc clock_figures {title file} {
  set stream [open $file a]
  puts $stream "$title"
  set registers [register_arrivals]
  set partitions [macro_clock_pins channel_group clk]
  set srams [macro_clock_pins {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} clk0]
  set latency [partition_latency]
  foreach corner [dict keys $registers] {
    puts $stream "  corner $corner"
    set pin_times {}
    foreach pin $partitions {
      set time [dict get [clock_arrival $pin] $corner]
      lappend pin_times $time
      puts $stream [format "    %-50s %6.3f ns" [get_full_name $pin] $time]
    }
    set sram_times {}
    foreach pin $srams {
      set time [dict get [clock_arrival $pin] $corner]
      lappend sram_times $time
      puts $stream [format "    %-50s %6.3f ns" [get_full_name $pin] $time]
    }
    set times [dict values [dict get $registers $corner]]
    puts $stream [format "    partition pins  min %6.3f  max %6.3f  spread %5.3f ns" \
      [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] \
      [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]]
    puts $stream [format "    top registers   min %6.3f  mean %6.3f  max %6.3f ns over %d" \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [llength $times]]
    puts $stream [format "    SRAM clk0       min %6.3f  max %6.3f ns" \
      [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    if {$corner eq "slow"} {
      set all [concat $times $sram_times]
      puts $stream [format "    partition registers at %6.3f ns (pins %6.3f + %s inside), top sinks %6.3f to %6.3f ns" \
        [expr {[mean $pin_times] + $latency}] [mean $pin_times] $latency \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    }
  }
  lassign [hold_buffer_share] hold total
  puts $stream [format "  hold buffers %.0f of %.0f um2 standard-cell area (%.2f%%)" $hold $total [expr {100 * $hold / $total}]]
  close $stream
}
