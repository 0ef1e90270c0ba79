# cells around ECO 1, for eco_picture.py: added, removed and the base's
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(PICTURE_BASE_DB)
set base [[$base_db getChip] getBlock]
set kept {}
foreach inst [$base getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *fill* $master] || [string match *tapvpwrvgnd* $master]} continue
  set box [$inst getBBox]
  dict set kept [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *fill* $master] || [string match *tapvpwrvgnd* $master]} continue
  set box [$inst getBBox]
  dict set present $name 1
  set kind [expr {[dict exists $kept $name] ? "base" : "added"}]
  puts $out [format "%s %d %d %d %d %s %s" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name $master]
}
dict for {name box} $kept {
  if {![dict exists $present $name]} {
    puts $out "removed [join $box] $name -"
  }
}
close $out
