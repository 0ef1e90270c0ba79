export DESIGN_NAME = channel_group
export DESIGN_NICKNAME = channel_group
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  clock_gate.sv sync_2ff.sv reset_sync.sv \
  sar_control.sv hit_buffer.sv channel.sv \
  group_config.sv group_arbiter.sv channel_group.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/channel_group/flow.sdc
export LEMHI_SDC = $(SDC_FILE)

# floorplan
export CORE_UTILIZATION = 50
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_channel_group.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/pins_channel_group.tcl
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_channel_group.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_channel_group.tcl
# slew repair widens a level rather than adding one, so that the free
# register tree keeps the depth of the gated trees
export CLOCK_SLEW_LEVELS = widen

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_channel_group.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl
