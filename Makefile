FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
NUM_CORES = 6

PARTITION = channel_group
TOP = lemhi_roc
LEVELS = $(PARTITION) $(TOP)
STAGES = synth floorplan place cts route finish

# The flow's do- steps of one stage must run in order, also under make -j.
orfs = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(if $(2),$(2),build/$(1)) NUM_CORES=$(NUM_CORES) $(3)
results = $(if $(2),$(2),build/$(1))/results/sky130hd/$(1)/base

# content stamps
STAMP = $(PYTHON) scripts/stage_stamp.py
content = $(addprefix build/content/,$(1))
stage_stamp = STAMP_SETTINGS='$(5)' $(call orfs,$(1),$(2),$(3)) --no-print-directory -f $(CURDIR)/scripts/stamp.mk \
	stage-stamp STAMP=$@ STAMP_STAGE=$(4) STAMP_INPUTS="$(filter-out FORCE,$^) $(6)"

.PHONY: FORCE
FORCE:

build/content/%: FORCE
	@$(STAMP) $@ --input $*

SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO_DIR = build/$(TOP)/macros
ECO_RESULTS = build/$(PARTITION)/results/sky130hd/$(PARTITION)/eco
TOP_ECO_RESULTS = build/$(TOP)/results/sky130hd/$(TOP)/eco
SRAM_LIBS = $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lib)
PARTITION_VIEWS = $(MACRO_DIR)/$(PARTITION).lef $(foreach corner,slow typical fast,$(MACRO_DIR)/$(PARTITION)_$(corner).lib)
SRAM_VIEWS = $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lef $(MACRO_DIR)/$(sram).lib)

STAGE_OUTPUTS.synth = 1_synth.odb 1_synth.sdc
STAGE_OUTPUTS.floorplan = 2_floorplan.odb 2_floorplan.sdc
STAGE_OUTPUTS.place = 3_place.odb 3_place.sdc
STAGE_OUTPUTS.cts = 4_cts.odb 4_cts.sdc
STAGE_OUTPUTS.route = 5_route.odb 5_route.sdc
STAGE_OUTPUTS.finish = 6_final.odb 6_final.sdc 6_final.gds

STAGE_BEFORE.floorplan = synth
STAGE_BEFORE.place = floorplan
STAGE_BEFORE.cts = place
STAGE_BEFORE.route = cts
STAGE_BEFORE.finish = route

STAGE_STEPS.synth = do-yosys-canonicalize do-yosys do-1_synth
STAGE_STEPS.floorplan = do-floorplan
STAGE_STEPS.place = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
STAGE_STEPS.cts = do-cts
STAGE_STEPS.route = do-route
STAGE_STEPS.finish = do-finish do-gds

.PHONY: all ci-flow views pictures clean-flow eco-$(PARTITION) eco-$(TOP)
all: place-$(TOP)

# flow stages, each from the database of the one before
# A stage runs its ORFS do- steps, which skip ORFS's own date checks, when its
# stamp changes or one of its results is missing. The stamp lists the settings
# that the stage reads, with the content of the files they name, and the
# results of the stage before.
# $(1) level, $(2) work folder, $(3) further ORFS arguments, $(4) stage,
# $(5) further inputs of the stamp, $(6) further prerequisites of the results
define flow_stage
$(2)/stamps/$(4): FORCE $(addprefix $(call results,$(1),$(2))/,$(STAGE_OUTPUTS.$(STAGE_BEFORE.$(4)))) $(5)
	@$$(call stage_stamp,$(1),$(2),$(3),$(4))

$(addprefix $(call results,$(1),$(2))/,$(STAGE_OUTPUTS.$(4))) &: $(2)/stamps/$(4) $(6)
	$$(call orfs,$(1),$(2),$(3)) $(STAGE_STEPS.$(4))
endef

# every stage of a level, with global placement as a target of its own for CI
# $(1) level, $(2) work folder, $(3) further ORFS arguments, $(4) views that the level reads
define flow_stages
$(foreach stage,$(filter-out place,$(STAGES)),$(call flow_stage,$(1),$(2),$(3),$(stage),$(if $(filter synth,$(stage)),$(4)))
)
$(call flow_stage,$(1),$(2),$(3),place,,$(call results,$(1),$(2))/3_3_place_gp.odb)

$(call results,$(1),$(2))/3_3_place_gp.odb: $(2)/stamps/place
	$$(call orfs,$(1),$(2),$(3)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
endef

$(eval $(call flow_stages,$(PARTITION),build/$(PARTITION)))
$(eval $(call flow_stages,$(TOP),build/$(TOP),,$(PARTITION_VIEWS) $(SRAM_VIEWS)))

STAGE_TARGETS = $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level)))
.PHONY: $(STAGE_TARGETS)
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
	$(eval $(stage)-$(level): $(addprefix $(call results,$(level))/,$(STAGE_OUTPUTS.$(stage))))))

# SRAM views for the flow. The kit's 0.04 ns pin slew limit stops repair at
# the slow corner, and its LEFs carry no antenna gate area.
SRAM_KIT_VIEWS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(sram).lef)
SRAM_LIB_EDIT = /max_transition *: *0.04 *;/d

build/$(TOP)/stamps/sram_views: FORCE
	@$(STAMP) $@ --input $(SRAM_KIT_VIEWS) flow/scripts/lef_antenna.py --setting 'sed $(SRAM_LIB_EDIT)'

$(SRAM_VIEWS) &: build/$(TOP)/stamps/sram_views
	mkdir -p $(MACRO_DIR)
	set -e; for sram in $(SRAMS); do \
		sed '$(SRAM_LIB_EDIT)' $(SRAM_KIT)/lib/$${sram}_TT_1p8V_25C.lib > $(MACRO_DIR)/$$sram.lib; \
		$(PYTHON) flow/scripts/lef_antenna.py $(SRAM_KIT)/lef/$$sram.lef $(MACRO_DIR)/$$sram.lef; \
	done

# partition views from its routed database, one corner a session
build/$(TOP)/stamps/partition_views: FORCE $(ECO_RESULTS)/6_final.odb
	@$(STAMP) $@ --input $(filter-out FORCE,$^) flow/scripts/partition_views.tcl flow/scripts/lef_antenna.py

$(MACRO_DIR)/$(PARTITION)_%.lib $(MACRO_DIR)/$(PARTITION)_%.clock: build/$(TOP)/stamps/partition_views
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_DIR=$(@D) VIEW_CLOCK=$(@D)/$(PARTITION)_$*.clock openroad -exit -no_init -threads $(NUM_CORES) \
		flow/scripts/partition_views.tcl > $(@D)/$(PARTITION)_$*.log 2>&1

$(MACRO_DIR)/$(PARTITION).lef: $(MACRO_DIR)/$(PARTITION)_slow.lib
	$(PYTHON) flow/scripts/lef_antenna.py $(@D)/$(PARTITION)_abstract.lef $@

views: $(PARTITION_VIEWS) $(SRAM_VIEWS)

# repairs on the routed levels, each as a flow variant of its own
# An ECO that ends with status 3 has listed a cell whose pin the router could
# not reach, and runs again from the start with that cell's nets unrouted.
# $(1) results folder, $(2) log, $(3) command
define eco_runs
rm -f $(1)/reroute_cells.txt; \
	for attempt in 1 2 3 4 5; do \
		$(3) > $(2) 2>&1; status=$$?; \
		test $$status -eq 3 || break; \
		cp $(2) $(2).$$attempt; \
	done; \
	test $$status -eq 0 || { tail -n 20 $(2); exit 1; }
endef
eco-$(PARTITION): $(ECO_RESULTS)/6_final.odb
eco-$(TOP): $(TOP_ECO_RESULTS)/6_final.odb

PARTITION_ECO = ECO_TOP_LAYER=met4 ECO_EDITS_TCL=flow/scripts/eco_channel_group.tcl
PARTITION_ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/pin_holes.tcl flow/scripts/eco_channel_group.tcl \
	flow/scripts/report_channel_group.tcl \
	constraints/$(PARTITION)/flow.sdc

build/$(PARTITION)/stamps/eco: FORCE $(call results,$(PARTITION))/6_final.odb
	@$(call stage_stamp,$(PARTITION),build/$(PARTITION),,finish,$(PARTITION_ECO),$(PARTITION_ECO_SCRIPTS))

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds &: build/$(PARTITION)/stamps/eco
	mkdir -p $(ECO_RESULTS)
	for corner in slow fast; do \
		REPORT_CORNER=$$corner REPORT_DB=$(call results,$(PARTITION))/6_final.odb REPORT_SDC=constraints/$(PARTITION)/flow.sdc \
			FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/report_channel_group.tcl \
			> build/$(PARTITION)/report_route_$$corner.log 2>&1; \
	done
	$(call eco_runs,$(ECO_RESULTS),build/$(PARTITION)/eco.log,\
		ECO_DB=$(call results,$(PARTITION))/6_final.odb ECO_DIR=$(ECO_RESULTS) LEMHI_SDC=constraints/$(PARTITION)/flow.sdc \
		FLOW_HOME=$(FLOW_HOME) $(PARTITION_ECO) \
		openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/eco.tcl)
	$(call orfs,$(PARTITION)) FLOW_VARIANT=eco do-6_report do-gds

# The top's ECO mends the slew and load that routing and the antenna diodes
# added on the long SRAM nets, and what timing it finds short.
TOP_ECO = ECO_TOP_LAYER=met5 ECO_EDITS_TCL=flow/scripts/eco_lemhi_roc.tcl
TOP_ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/pin_holes.tcl flow/scripts/eco_lemhi_roc.tcl flow/scripts/extract_level.tcl constraints/$(TOP)/flow.sdc

build/$(TOP)/stamps/eco: FORCE $(call results,$(TOP))/6_final.odb $(MACRO_DIR)/$(PARTITION)_slow.lib \
		$(MACRO_DIR)/$(PARTITION)_fast.lib $(MACRO_DIR)/$(PARTITION)_slow.clock $(SRAM_LIBS)
	@$(call stage_stamp,$(TOP),build/$(TOP),,finish,$(TOP_ECO),$(TOP_ECO_SCRIPTS))

$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds &: build/$(TOP)/stamps/eco
	mkdir -p $(TOP_ECO_RESULTS)
	for corner in slow fast; do \
		EXTRACT_CORNER=$$corner EXTRACT_DB=$(call results,$(TOP))/6_final.odb openroad -exit -no_init -threads $(NUM_CORES) \
			flow/scripts/extract_level.tcl > build/$(TOP)/extract_$$corner.log 2>&1 || exit 1; \
	done
	$(call eco_runs,$(TOP_ECO_RESULTS),build/$(TOP)/eco.log,\
		ECO_DB=$(call results,$(TOP))/6_final.odb ECO_DIR=$(TOP_ECO_RESULTS) LEMHI_SDC=constraints/$(TOP)/flow.sdc \
		FLOW_HOME=$(FLOW_HOME) $(TOP_ECO) ECO_SLOW_LIBS="$(abspath $(MACRO_DIR)/$(PARTITION)_slow.lib $(SRAM_LIBS))" \
		ECO_FAST_LIBS="$(abspath $(MACRO_DIR)/$(PARTITION)_fast.lib $(SRAM_LIBS))" \
		ECO_PARTITION_CLOCK=$(abspath $(MACRO_DIR)/$(PARTITION)_slow.clock) \
		openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/eco.tcl)
	$(call orfs,$(TOP)) FLOW_VARIANT=eco do-6_report do-gds

# layout pictures of the placed levels and both routed levels
pictures: build/$(PARTITION)/placed.png build/$(TOP)/placed.png build/$(PARTITION)/routed.png build/$(TOP)/routed.png

build/$(TOP)/routed.png: $(TOP_ECO_RESULTS)/6_final.gds $(call content,flow/scripts/routed_picture_lemhi_roc.py)
	$(PYTHON_EXE) flow/scripts/routed_picture_lemhi_roc.py $(TOP_ECO_RESULTS)/6_final.gds \
		$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $@

build/$(PARTITION)/routed.png: $(ECO_RESULTS)/6_final.gds $(call content,flow/scripts/layout_picture.py)
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(ECO_RESULTS)/6_final.gds \
		$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $@

define picture
build/$(1)/placed.png: $(call results,$(1))/3_place.odb \
		$(call content,flow/scripts/save_picture.tcl flow/scripts/placement_picture.py)
	PICTURE_DB=$$< PICTURE_SHAPES=$$(@D)/placed_shapes.txt openroad -exit -no_init \
		flow/scripts/save_picture.tcl > $$(@D)/placed_picture.log 2>&1
	$(PYTHON_EXE) flow/scripts/placement_picture.py $$(@D)/placed_shapes.txt $$@
endef
$(foreach level,$(LEVELS),$(eval $(call picture,$(level))))

# the spare clusters (magenta) over each level's routed placement
.PHONY: spare-pictures
spare-pictures: build/$(PARTITION)/spares.png build/$(TOP)/spares.png

define spare_picture
build/$(1)/spares.png: $(2) $(call content,flow/scripts/save_picture.tcl flow/scripts/placement_picture.py)
	PICTURE_DB=$$< PICTURE_SHAPES=$$(@D)/spares_shapes.txt openroad -exit -no_init \
		flow/scripts/save_picture.tcl > $$(@D)/spares_picture.log 2>&1
	$(PYTHON_EXE) flow/scripts/placement_picture.py $$(@D)/spares_shapes.txt $$@
endef
$(eval $(call spare_picture,$(PARTITION),$(ECO_RESULTS)/6_final.odb))
$(eval $(call spare_picture,$(TOP),$(TOP_ECO_RESULTS)/6_final.odb))

# the partition through global placement, then its constraints and floorplan
CI_DB = $(call results,$(PARTITION))/3_3_place_gp.odb
ci-flow: $(CI_DB)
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
include scripts/spares.mk
# read before the files whose rules name the ECO's results
include scripts/ci.mk
include scripts/release.mk
include scripts/trace.mk
include scripts/antenna.mk
