# The chains were stitched after buffer_ports, which skipped the scan inputs
# because they had no load then, so a scan port that reaches logic directly
# gets its buffer here.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $masters] == 1 && [string match *__buf_* [lindex $masters 0]]} continue
  regexp {\[(\d+)\]} [$bterm getName] -> bit
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -buffer_name scan_input_buffer_$bit -net_name scan_input_$bit
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] scan_output_buffer_$bit]
  set output_net [odb::dbNet_create $block scan_output_$bit]
  $bterm disconnect
  $bterm connect $output_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [[$bterm getBBox] xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}
