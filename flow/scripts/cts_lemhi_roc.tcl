source [file join [file dirname [info script]] legalize.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc microns {value} { ord::dbu_to_microns $value }

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer is put with its centre at x y on the nearest row and site. The
# legaliser after the tree moves it by a few sites at most.
proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set core [$block getCoreArea]
  set site 0.46
  set row 2.72
  set left [expr {$x - [microns [$cell getWidth]] / 2 - [microns [$core xMin]]}]
  set bottom [expr {$y - $row / 2 - [microns [$core yMin]]}]
  set left [expr {[microns [$core xMin]] + round($left / $site) * $site}]
  set bottom [expr {[microns [$core yMin]] + round($bottom / $row) * $row}]
  $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::lemhi_clock_cells $name
  return $inst
}

# block clock sinks by kind
set partition_pins {}
set register_pins {}
set fifo_capture_pins {}
set relay_capture_pins {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  set inst_name [[$iterm getInst] getName]
  if {[$master getName] eq "channel_group"} {
    lappend partition_pins $iterm
  } else {
    if {[string match *dlclkp* [$master getName]]} { lappend gates [$iterm getInst] }
    if {![string match *u_capture_gate* $inst_name]} {
      lappend register_pins $iterm
    } elseif {[string match u_router.* $inst_name]} {
      lappend relay_capture_pins $iterm
    } else {
      lappend fifo_capture_pins $iterm
    }
  }
}
if {[llength $partition_pins] != 4} { error "clk reaches [llength $partition_pins] partitions, not 4" }
set partition_pins [lsort -command {apply {{a b} {
  expr {[lindex [centre [$a getBBox]] 0] < [lindex [centre [$b getBBox]] 0] ? -1 : 1}
}}} $partition_pins]

# tap and branch points from the partition pins
set pin_x {}
foreach iterm $partition_pins {
  lassign [centre [$iterm getBBox]] x y
  lappend pin_x $x
}
set pin_y $y
lassign $pin_x x0 x1 x2 x3
set branch_west [expr {($x0 + $x1) / 2}]
set branch_east [expr {($x2 + $x3) / 2}]
set root_x [expr {($branch_west + $branch_east) / 2}]

set partition_bottom $pin_y
set channel_bottom 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "channel_group"} continue
  set top [microns [[$inst getBBox] yMax]]
  if {$top < $partition_bottom && $top > $channel_bottom} { set channel_bottom $top }
}
set tap_y [expr {($partition_bottom + $channel_bottom) / 2}]
lassign [centre [$clock_port getBBox]] port_x port_y
puts [format "clock tap at %.2f %.2f, branch points at %.2f and %.2f, partition pins at y %.2f" \
  $root_x $tap_y $branch_west $branch_east $pin_y]

foreach iterm [$clock_net getITerms] { $iterm disconnect }
set ::lemhi_clock_cells {}

# trunk north through the corridor
# A stage at the slow corner is mostly the buffer's own delay, so the trunk
# uses few long spans (up to 480 um) and ends on the tap net.
set trunk_bottom [expr {[microns [[$block getCoreArea] yMin]] + 4.0}]
set trunk_stages [expr {int(ceil(($tap_y - $trunk_bottom) / 480.0))}]
set step [expr {($tap_y - $trunk_bottom) / $trunk_stages}]
set input $clock_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set output [clock_net [expr {$stage == $trunk_stages - 1 ? "clk_tap_net" : "clk_trunk_${stage}_net"}]]
  clock_buffer clk_trunk_$stage sky130_fd_sc_hd__clkbuf_16 $port_x [expr {$trunk_bottom + $stage * $step}] $input $output
  set input $output
}
set tap_net $output

# H-tree to the partition pins
# Each half has its own root at the tap, and each branch buffer drives two
# pin buffers, so every path has the same three cells and wire length. The
# branch nets run 350 um each way and gather antenna diodes, so a buffer
# beside each partition pin keeps the pin's slew low.
foreach side {west east} branch [list $branch_west $branch_east] {
  set root_net [clock_net clk_htree_${side}_net]
  clock_buffer clk_htree_$side sky130_fd_sc_hd__clkbuf_16 $root_x $tap_y $tap_net $root_net
  set branch_nets($side) [clock_net clk_branch_${side}_net]
  clock_buffer clk_branch_$side sky130_fd_sc_hd__clkbuf_16 $branch $tap_y $root_net $branch_nets($side)
}
foreach iterm $partition_pins side {west west east east} index {0 1 2 3} {
  lassign [centre [$iterm getBBox]] x y
  set pin_net [clock_net clk_partition_${index}_net]
  clock_buffer clk_partition_$index sky130_fd_sc_hd__clkbuf_16 $x [expr {$y - 6.0}] $branch_nets($side) $pin_net
  $iterm connect $pin_net
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# A chain of count buffers runs from x0 y0 to x1 y1, and its last buffer
# drives the sinks. It returns the buffer names, first to last.
proc clock_chain {prefix master count input sinks x0 y0 x1 y1} {
  set sink_net [clock_net ${prefix}_net]
  set cells {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set fraction [expr {($stage + 1.0) / $count}]
    set output [expr {$stage == $count - 1 ? $sink_net : [clock_net ${prefix}_pad_${stage}_net]}]
    clock_buffer ${prefix}_pad_$stage $master [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}] $input $output
    lappend cells ${prefix}_pad_$stage
    set input $output
  }
  foreach iterm $sinks { $iterm connect $sink_net }
  return $cells
}

# padded subtree for the top's registers
# The chain runs from the tap towards the middle of the registers, so that the
# tree builder starts where the sinks are. The post-tree step sets its length.
lassign [centroid $register_pins] centre_x centre_y
set ::lemhi_padding_cells [clock_chain clk_core sky130_fd_sc_hd__clkbuf_4 $::env(LEMHI_CLOCK_PADDING) \
  $tap_net $register_pins [expr {$root_x + 12.0}] [expr {$tap_y - 6.0}] $centre_x $centre_y]

# The SRAM capture gates drive registers along two macros each, so their trees
# are deeper than the rest and get chains of their own from the tap. The two
# FIFO gates stand about 1,600 um apart, so each has its own chain, buffered
# every LEMHI_CAPTURE_SPAN um along its length. A chain to their midpoint left
# 1.07 ns of slew at the slow corner on the wire between them. The relay
# buffer's gates stand at both ends of the die, so they are apart from the
# FIFO's, and the tree builder takes their chain's net as well.
# The tree builder would move each gate to the middle of its registers after
# its branch was built, so the gates go there first and are held once legal.
foreach iterm $fifo_capture_pins {
  set gate [$iterm getInst]
  set loads {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  lassign [centroid $loads] x y
  $gate setLocation [ord::microns_to_dbu [expr {$x - [microns [[$gate getMaster] getWidth]] / 2}]] [ord::microns_to_dbu $y]
  $gate setPlacementStatus PLACED
}
set fifo_capture_pins [lsort -command {apply {{a b} {
  expr {[lindex [centre [$a getBBox]] 0] < [lindex [centre [$b getBBox]] 0] ? -1 : 1}
}}} $fifo_capture_pins]
set ::lemhi_capture_chains {}
foreach iterm $fifo_capture_pins side {west east} start_x [list [expr {$root_x - 12.0}] [expr {$root_x + 12.0}]] \
    start_y [list [expr {$tap_y - 6.0}] [expr {$tap_y - 12.0}]] {
  lassign [centre [$iterm getBBox]] capture_x capture_y
  set length [expr {abs($capture_x - $start_x) + abs($capture_y - $start_y)}]
  set count [expr {max($::env(LEMHI_CAPTURE_PADDING), int(ceil($length / $::env(LEMHI_CAPTURE_SPAN))))}]
  set ::lemhi_capture_cells_$side [clock_chain clk_capture_$side sky130_fd_sc_hd__clkbuf_8 $count \
    $tap_net [list $iterm] $start_x $start_y $capture_x $capture_y]
  lappend ::lemhi_capture_chains [list ::lemhi_capture_cells_$side [[$iterm getInst] getName]]
  puts [format "capture branch %s: %d buffers over %.0f um to %.1f %.1f" $side $count $length $capture_x $capture_y]
}
lassign [centroid $relay_capture_pins] relay_x relay_y
set ::lemhi_relay_capture_cells [clock_chain clk_relay_capture sky130_fd_sc_hd__clkbuf_8 \
  $::env(LEMHI_RELAY_CAPTURE_PADDING) $tap_net $relay_capture_pins [expr {$root_x - 12.0}] [expr {$tap_y - 12.0}] \
  $relay_x $relay_y]
puts [format "trunk of %d repeaters, padding to %.1f %.1f for %d clock pins, relay capture gates at %.1f %.1f" \
  $trunk_stages $centre_x $centre_y [llength $register_pins] $relay_x $relay_y]

# The tree builder gets only the nets below the padding. Each gated clock is
# listed too, or its registers hang on the gate unbuffered.
set tree_nets [list clk_core_net clk_relay_capture_net]
foreach gate $gates { lappend tree_nets [[[$gate findITerm GCLK] getNet] getName] }
# The names go as one plain string, since the tree builder splits it at blanks
# and a Tcl list would brace the escaped names.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -apply_ndr none \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]

detailed_placement
foreach iterm $fifo_capture_pins { [$iterm getInst] setPlacementStatus FIRM }
