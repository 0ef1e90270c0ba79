set corner $::env(VIEW_CORNER)
lassign [dict get {
  slow {ss_100C_1v60 max}
  typical {tt_025C_1v80 nom}
  fast {ff_n40C_1v95 min}
} $corner] library rc

# one corner a session, or the fast view takes the slow clock-to-output
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_db $::env(VIEW_DB)

# extracted parasitics of the corner; the rules hold no via resistance
# An unrouted database, as CI places it, has only placement estimates.
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $::env(VIEW_DIR)/channel_group_$corner.spef
  read_spef $::env(VIEW_DIR)/channel_group_$corner.spef
}

# write_timing_model counts a port's driving cell into every arc, so the
# views are written without it
set ::block_views 1
set ::clock_tree_built 1
# The flow's views leave scan_mode free so that they serve both modes. The
# hand-off writes functional views of its own.
if {[info exists ::env(VIEW_SDC)]} {
  read_sdc $::env(VIEW_SDC)
} else {
  read_sdc constraints/channel_group/flow.sdc
}
set_propagated_clock [all_clocks]
puts [format "clock insertion at %s: %.3f ns" $corner [mean_clock_arrival clk]]

# The register count and their mean clock insertion, from which the top's ECO
# reckons the mean clock over both levels that flat timing counts from
if {[info exists ::env(VIEW_CLOCK)]} {
  lassign [::clock_arrival::measure clk] name pins means
  set stream [open $::env(VIEW_CLOCK) w]
  puts $stream [format "registers %d\ninsertion %.4f" [dict size $pins] [mean_clock_arrival clk]]
  close $stream
}

write_timing_model -library_name channel_group_$corner -cell_name channel_group $::env(VIEW_DIR)/channel_group_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/channel_group_abstract.lef
}
