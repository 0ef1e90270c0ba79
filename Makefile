FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
NUM_CORES = 6

PARTITION = channel_group
TOP = lemhi_roc
LEVELS = $(PARTITION) $(TOP)
STAGES = synth floorplan place cts route finish

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(NUM_CORES)
results = build/$(1)/results/sky130hd/$(1)/base

SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO_DIR = build/$(TOP)/macros
ECO_RESULTS = build/$(PARTITION)/results/sky130hd/$(PARTITION)/eco
TOP_ECO_RESULTS = build/$(TOP)/results/sky130hd/$(TOP)/eco
SRAM_LIBS = $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lib)
PARTITION_VIEWS = $(MACRO_DIR)/$(PARTITION).lef $(foreach corner,slow typical fast,$(MACRO_DIR)/$(PARTITION)_$(corner).lib)
SRAM_VIEWS = $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lef $(MACRO_DIR)/$(sram).lib)

.PHONY: all ci-flow views pictures clean-flow eco-$(PARTITION) eco-$(TOP)
all: place-$(TOP)

# flow stages, each from the database of the one before
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level))):
	$(call orfs,$(lastword $(subst -, ,$@))) $(firstword $(subst -, ,$@))

$(foreach stage,$(STAGES),$(stage)-$(TOP)): $(PARTITION_VIEWS) $(SRAM_VIEWS)

# SRAM views for the flow. The kit's 0.04 ns pin slew limit stops repair at
# the slow corner, and its LEFs carry no antenna gate area.
$(MACRO_DIR)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(MACRO_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/lef_antenna.py $< $@

# partition views from its routed database, one corner a session
$(MACRO_DIR)/$(PARTITION)_%.lib: $(ECO_RESULTS)/6_final.odb flow/scripts/partition_views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DB=$< VIEW_DIR=$(@D) openroad -exit -no_init -threads $(NUM_CORES) \
		flow/scripts/partition_views.tcl > $(@D)/$(PARTITION)_$*.log 2>&1

$(MACRO_DIR)/$(PARTITION).lef: $(MACRO_DIR)/$(PARTITION)_slow.lib
	$(PYTHON) flow/scripts/lef_antenna.py $(@D)/$(PARTITION)_abstract.lef $@

$(call results,$(PARTITION))/6_final.odb:
	$(call orfs,$(PARTITION)) finish

views: $(PARTITION_VIEWS) $(SRAM_VIEWS)

# repairs on the routed levels, each as a flow variant of its own
eco-$(PARTITION): $(ECO_RESULTS)/6_final.odb
eco-$(TOP): $(TOP_ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(call results,$(PARTITION))/6_final.odb flow/scripts/eco.tcl flow/scripts/eco_channel_group.tcl
	mkdir -p $(ECO_RESULTS)
	@# rst_n and ts[26] are routed again, since their first route closed a met3 loop whose hole breaks m3.7
	for corner in slow fast; do \
		REPORT_CORNER=$$corner REPORT_DB=$< REPORT_SDC=constraints/$(PARTITION)/flow.sdc FLOW_HOME=$(FLOW_HOME) \
			openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/report_channel_group.tcl \
			> build/$(PARTITION)/report_route_$$corner.log 2>&1; \
	done
	ECO_DB=$< ECO_DIR=$(ECO_RESULTS) LEMHI_SDC=constraints/$(PARTITION)/flow.sdc FLOW_HOME=$(FLOW_HOME) \
		ECO_TOP_LAYER=met4 ECO_EDITS_TCL=flow/scripts/eco_channel_group.tcl ECO_REROUTE_NETS="rst_n ts\[26\]" \
		openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/eco.tcl > build/$(PARTITION)/eco.log 2>&1
	$(call orfs,$(PARTITION)) FLOW_VARIANT=eco do-6_report do-gds

# The top's ECO mends the slew and load that routing and the antenna diodes
# added on the long SRAM nets, and what timing it finds short.
$(TOP_ECO_RESULTS)/6_final.odb: $(call results,$(TOP))/6_final.odb flow/scripts/eco.tcl flow/scripts/extract_level.tcl
	mkdir -p $(TOP_ECO_RESULTS)
	for corner in slow fast; do \
		EXTRACT_CORNER=$$corner EXTRACT_DB=$< openroad -exit -no_init -threads $(NUM_CORES) \
			flow/scripts/extract_level.tcl > build/$(TOP)/extract_$$corner.log 2>&1 || exit 1; \
	done
	ECO_DB=$< ECO_DIR=$(TOP_ECO_RESULTS) LEMHI_SDC=constraints/$(TOP)/flow.sdc FLOW_HOME=$(FLOW_HOME) \
		ECO_TOP_LAYER=met5 ECO_SLOW_LIBS="$(abspath $(MACRO_DIR)/$(PARTITION)_slow.lib $(SRAM_LIBS))" \
		ECO_FAST_LIBS="$(abspath $(MACRO_DIR)/$(PARTITION)_fast.lib $(SRAM_LIBS))" \
		openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/eco.tcl > build/$(TOP)/eco.log 2>&1
	$(call orfs,$(TOP)) FLOW_VARIANT=eco do-6_report do-gds

# layout pictures of the placed levels and the routed partition
pictures: build/$(PARTITION)/placed.png build/$(TOP)/placed.png build/$(PARTITION)/routed.png

build/$(PARTITION)/routed.png: $(ECO_RESULTS)/6_final.odb flow/scripts/layout_picture.py
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(ECO_RESULTS)/6_final.gds \
		$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $@

define picture
build/$(1)/placed.png: $(call results,$(1))/3_place.odb flow/scripts/save_picture.tcl flow/scripts/placement_picture.py
	PICTURE_DB=$$< PICTURE_SHAPES=$$(@D)/placed_shapes.txt openroad -exit -no_init \
		flow/scripts/save_picture.tcl > $$(@D)/placed_picture.log 2>&1
	$(PYTHON_EXE) flow/scripts/placement_picture.py $$(@D)/placed_shapes.txt $$@
endef
$(foreach level,$(LEVELS),$(eval $(call picture,$(level))))

# the partition through global placement, then its constraints and floorplan
CI_DB = $(call results,$(PARTITION))/3_3_place_gp.odb
ci-flow:
	$(call orfs,$(PARTITION)) $(CURDIR)/$(CI_DB)
	set -e; for mode in flow func shift; do \
		CHECK_UNPLACED=1 CHECK_DB=$(CI_DB) CHECK_SDC=constraints/$(PARTITION)/$$mode.sdc \
			openroad -exit -no_init flow/scripts/check_flow.tcl > build/$(PARTITION)/check_$$mode.log 2>&1 \
			|| { grep -E "^FAIL|Error" build/$(PARTITION)/check_$$mode.log | head -20; exit 1; }; \
		tail -n 1 build/$(PARTITION)/check_$$mode.log; \
	done
	$(PYTHON) scripts/check_floorplan.py --level $(PARTITION) --odb $(CI_DB) --config flow/$(PARTITION)/config.mk

clean-flow:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# own checks: simulations, flat timing, clock report and targets
include scripts/sim.mk
include scripts/signoff.mk
include scripts/ci.mk
include scripts/release.mk
