source [file join [file dirname [info script]] clock_slew.tcl]

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LEMHI_SDC)
estimate_parasitics -placement

repair_clock_slew
repair_timing_helper
detailed_placement
check_placement -verbose
