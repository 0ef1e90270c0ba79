# instance outlines by kind, pins and supply straps, for placement_picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]

proc box_line {out kind box} {
  puts $out [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

box_line $out die [$block getDieArea]

# spares that an ECO used, from its table, drawn 15 um larger all round
set used {}
if {[info exists ::env(PICTURE_USED)]} {
  set table [open $::env(PICTURE_USED)]
  foreach row [lrange [split [string trim [read $table]] \n] 1 end] {
    dict set used [lindex [split $row \t] 1] 1
  }
  close $table
}
set margin [ord::microns_to_dbu 15]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $used [$inst getName]]} {
    set box [$inst getBBox]
    puts $out [format "used %d %d %d %d" [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match *tapvpwrvgnd* $name] || [string match *fill* $name]} {
    continue
  } elseif {[string match *dlclkp* $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  box_line $out $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { box_line $out pin $box }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {met4 met5}} { box_line $out $layer $box }
    }
  }
}
close $out
