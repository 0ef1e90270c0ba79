set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
lassign [dict get {
  slow {ss_100C_1v60 max}
  typical {tt_025C_1v80 nom}
  fast {ff_n40C_1v95 min}
} $corner] library rc

# kit cells, macros and the partition's view of this mode and corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach view [split [string trim $::env(VIEW_LIBS)]] { read_liberty $view }
read_db $::env(VIEW_DB)

# extracted parasitics, once a corner; the rules hold no via resistance
set spef $out/${design}_$corner.spef
if {$mode eq "func"} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $spef
}
read_spef $spef

# the view leaves out the ports' driving cells, which the integrator's own
# drivers replace
set ::block_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
