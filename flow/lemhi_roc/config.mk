export DESIGN_NAME = lemhi_roc
export DESIGN_NICKNAME = lemhi_roc
MACRO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/lemhi_roc/macros)
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_MACRO_LIBS = $(MACRO_DIR)/channel_group_slow.lib $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lib)
FAST_MACRO_LIBS = $(MACRO_DIR)/channel_group_fast.lib $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lib)
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# synthesis; the partitions enter as hard macros
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  clock_gate.sv sync_2ff.sv reset_sync.sv sram_512x32.sv sram_256x32.sv \
  timestamp_gen.sv receive_queue.sv hit_collector.sv packet_builder.sv hit_fifo.sv \
  relay_rx.sv relay_tx.sv relay_buffer.sv router.sv config_unit.sv lemhi_roc.sv)
export ADDITIONAL_LEFS = $(MACRO_DIR)/channel_group.lef $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lef)
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)
PARTITION_GDS ?= $(PROJECT_DIR)/build/channel_group/results/sky130hd/channel_group/eco/6_final.gds
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds) \
  $(PARTITION_GDS)
export SDC_FILE = $(PROJECT_DIR)/constraints/lemhi_roc/flow.sdc
export LEMHI_SDC = $(SDC_FILE)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_lemhi_roc.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/macros_lemhi_roc.tcl
export MAX_ROUTING_LAYER = met5

# placement
export PLACE_DENSITY = 0.55
# Routing and the antenna diodes added up to 0.6 ns of slew on the long SRAM
# address and data nets after repair had met 1.5 ns on the estimate.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/synchronizers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_lemhi_roc.tcl
# sourced after the capture registers are placed, to stitch the top's chains
export LEMHI_SCAN_TCL = $(PROJECT_DIR)/flow/scan/scan_stitch.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_lemhi_roc.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_lemhi_roc_balance.tcl
export LEMHI_CLOCK_PADDING = 2
export LEMHI_CAPTURE_PADDING = 2
# the longest wire between buffers of a FIFO capture branch (um)
export LEMHI_CAPTURE_SPAN = 300
export LEMHI_RELAY_CAPTURE_PADDING = 1
# the trunk's double-width rule stopped global routing (GRT-0183)
export LEMHI_CLOCK_NDR = 0
# clock wire figures (kohm/um, pF/um) that matched the extraction of the
# routed tree, and the relay capture branch's remaining offset (ns)
export LEMHI_CLOCK_WIRE_R = 8.929e-04
export LEMHI_CLOCK_WIRE_C = 1.724e-04
export LEMHI_RELAY_CAPTURE_EARLY = 0.2
# Flat timing put the partition registers 0.16 ns later behind their clock pin
# than the views' clock tree paths, because of the slew at that pin, so the
# tree aims at the midpoint of the slow view's paths plus that.
export LEMHI_PARTITION_LATENCY =
export LEMHI_PARTITION_LATENCY_OFFSET = 0.16
export LEMHI_RELAY_HOLD_MARGIN = 0.15
export LEMHI_RELAY_SETUP_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_lemhi_roc.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antenna_lemhi_roc.tcl
export SKIP_ANTENNA_REPAIR = 1

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_lemhi_roc.tcl
