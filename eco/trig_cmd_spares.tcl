# TRIG_CMD decode and the periodic line's OR, in spare gates
#
# trig_periodic_out.D = periodic_pulse | (execute & command_type == 2 &
#   address == 0x009 & write_data[0]), with address = command[19:10] and
#   write_data = command[27:20]; execute is state[3] of the one-hot state

set eco_sources {
  execute   {u_config_unit.state\[3\]$_DFF_PN0_}
  type0     {u_config_unit.command_type\[0\]$_DFFE_PP_}
  type1     {u_config_unit.command_type\[1\]$_DFFE_PP_}
  address0  {u_config_unit.command\[10\]$_DFFE_PP_}
  address1  {u_config_unit.command\[11\]$_DFFE_PP_}
  address2  {u_config_unit.command\[12\]$_DFFE_PP_}
  address3  {u_config_unit.command\[13\]$_DFFE_PP_}
  address4  {u_config_unit.command\[14\]$_DFFE_PP_}
  address5  {u_config_unit.command\[15\]$_DFFE_PP_}
  address6  {u_config_unit.command\[16\]$_DFFE_PP_}
  address7  {u_config_unit.command\[17\]$_DFFE_PP_}
  address8  {u_config_unit.command\[18\]$_DFFE_PP_}
  address9  {u_config_unit.command\[19\]$_DFFE_PP_}
  data0     {u_config_unit.command\[20\]$_DFFE_PP_}
}

# the register whose D input the change takes over; its old D net is "pulse"
set eco_target {u_timestamp_gen.trig_periodic_out$_DFF_PN0_}

# name, spare type, inputs (pin signal ...), output pin, and the signals
# whose registers the gate is placed nearest
# Each group of gates sits in the cluster nearest its own registers, so that
# no register's net runs far into a small spare input: the upper address
# bits in the east, the command type and state in the west, and the rest by
# the trigger register.
set eco_gates {
  upper_high  nor2  {A address9 B address8}              Y {address9 address8 address7 address6 address5}
  upper_low   nor2  {A address7 B address6}              Y {address9 address8 address7 address6 address5}
  upper_n     nand2 {A upper_high B upper_low}           Y {address9 address8 address7 address6 address5}
  upper       nor2  {A upper_n B address5}               Y {address9 address8 address7 address6 address5}
  write_n     nand2 {A execute B type1}                  Y {execute type0 type1 target}
  write       nor2  {A write_n B type0}                  Y {execute type0 type1 target}
  write_miss  inv   {A write}                            Y {execute type0 type1 target}
  data_n      inv   {A data0}                            Y {target}
  lower_high  nor2  {A address2 B address1}              Y {target}
  lower_low   nor2  {A address4 B data_n}                Y {target}
  offset_n    nand2 {A address3 B address0}              Y {target}
  lower_n     nand2 {A lower_high B lower_low}           Y {target}
  lower       nor2  {A offset_n B lower_n}               Y {target}
  hit_n       nand2 {A lower B upper}                    Y {target}
  pulse_n     inv   {A pulse}                            Y {target}
  trigger     o21ai {A1 hit_n A2 write_miss B1 pulse_n}  Y {target}
}
set eco_output trigger
