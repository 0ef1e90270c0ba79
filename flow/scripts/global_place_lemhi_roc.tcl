source [file join [file dirname [info script]] legalize.tcl]

set block [ord::get_db_block]
set row_height 2.72

proc microns {value} { ord::dbu_to_microns $value }

# SRAM read-data capture registers
# dout0 allows 27.6 fF, so each capture register is put in the row just outside
# the macro edge that carries its pin. Neighbouring bits alternate between two
# rows because a scan flop is wider than the pin pitch.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  set macro [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match dout0* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
  }
  set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pins]

  set index 0
  foreach pin $pins {
    set loads {}
    foreach iterm [[$pin getNet] getITerms] {
      if {$iterm ne $pin} { lappend loads $iterm }
    }
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[$register getMaster] findMTerm CLK] eq "NULL"} {
      error "[$inst getName]/[[$pin getMTerm] getName] does not drive a single register"
    }

    set box [$pin getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set width [microns [[$register getMaster] getWidth]]
    set row [expr {$index % 2}]
    if {abs($pin_y - [microns [$macro yMax]]) < abs($pin_y - [microns [$macro yMin]])} {
      set y [expr {[microns [$macro yMax]] + 0.5 + $row * $row_height}]
    } else {
      set y [expr {[microns [$macro yMin]] - 0.5 - (1 + $row) * $row_height}]
    }
    $register setLocation [ord::microns_to_dbu [expr {$pin_x - $width / 2}]] [ord::microns_to_dbu $y]
    $register setPlacementStatus PLACED
    incr index
    incr moved
  }
}
puts "placed $moved SRAM capture registers beside their dout0 pins"

source [file join [file dirname [info script]] spares.tcl]

# scan chains of the top
if {[info exists ::env(LEMHI_SCAN_TCL)] && $::env(LEMHI_SCAN_TCL) ne ""} {
  source $::env(LEMHI_SCAN_TCL)
}
