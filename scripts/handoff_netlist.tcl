read_db $::env(VIEW_DB)

# without the physical-only cells, as the sign-off writes its netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
