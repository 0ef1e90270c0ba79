foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set out $::env(VIEW_DIR)
file mkdir $out

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/final.v

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}

# extracted parasitics once routed
# The rules hold no via resistance, so the kit's figures for the cuts are set first.
if {$routed} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  foreach {corner rules} [list ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min] {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $out/$corner.spef
  }
  puts "VIEWS extracted [$block getName]"
  exit
}

# estimated parasitics on a placed database
# The estimate has one set of layer figures, so every corner shares it.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement -spef_file $out/ss_100C_1v60.spef
file copy -force $out/ss_100C_1v60.spef $out/tt_025C_1v80.spef
file copy -force $out/ss_100C_1v60.spef $out/ff_n40C_1v95.spef
puts "VIEWS estimated [$block getName]"
