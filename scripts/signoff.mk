FLAT_DIR ?= build/flat
SIGNOFF_DIR ?= build/signoff
FLAT_STAGE ?= 6_final
FLAT_PARTITION_DB ?= $(firstword $(wildcard $(ECO_RESULTS)/$(FLAT_STAGE).odb) $(call results,$(PARTITION))/$(FLAT_STAGE).odb)
FLAT_TOP_DB ?= $(firstword $(wildcard $(TOP_ECO_RESULTS)/$(FLAT_STAGE).odb) $(call results,$(TOP))/$(FLAT_STAGE).odb)
FLAT_FLOORPLAN_DB ?= $(call results,$(PARTITION))/2_floorplan.odb
FLAT_CLOCKS ?= $(if $(filter 1_% 2_% 3_%,$(FLAT_STAGE)),ideal,propagated)
FLAT_VIEWS ?= auto
FLAT_MODES = func shift
FLAT_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLAT_THREADS = 2
FLAT_KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLAT_SRAM_LIBS = $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lib)

# netlists and parasitics, from signoff where it has extracted a level, else
# written here from the database; an ECO's top has a sign-off run of its own
FLAT_TOP_SIGNOFF ?= $(TOP)
flat_run_name = $(if $(filter $(TOP),$(1)),$(FLAT_TOP_SIGNOFF),$(1))
flat_source = $(if $(filter auto,$(FLAT_VIEWS)),$(if $(wildcard $(SIGNOFF_DIR)/$(call flat_run_name,$(1))/parasitics/ss_100C_1v60.spef),signoff,own),$(FLAT_VIEWS))
flat_db = $(if $(filter $(TOP),$(1)),$(FLAT_TOP_DB),$(FLAT_PARTITION_DB))
flat_own = $(FLAT_DIR)/views/$(1)/$(basename $(notdir $(call flat_db,$(1))))
flat_netlist = $(if $(filter signoff,$(call flat_source,$(1))),$(SIGNOFF_DIR)/$(call flat_run_name,$(1))/layout/final.v,$(call flat_own,$(1))/final.v)
flat_spef = $(if $(filter signoff,$(call flat_source,$(1))),$(SIGNOFF_DIR)/$(call flat_run_name,$(1))/parasitics,$(call flat_own,$(1)))/$(2).spef
FLAT_VIEW_FILES = $(foreach level,$(LEVELS),$(call flat_netlist,$(level)) \
	$(if $(filter signoff,$(call flat_source,$(level))),$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner)))))

define flat_views
$(call flat_own,$(1))/final.v: $(2) $(call content,scripts/level_views.tcl)
	mkdir -p $$(@D)
	VIEW_DB=$$< VIEW_DIR=$$(@D) VIEW_LIBS="$(FLAT_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(3)" FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(FLAT_THREADS) scripts/level_views.tcl > $$(@D)/views.log 2>&1
endef
$(eval $(call flat_views,$(PARTITION),$(FLAT_PARTITION_DB),))
$(eval $(call flat_views,$(TOP),$(FLAT_TOP_DB),$(MACRO_DIR)/$(PARTITION)_slow.lib $(FLAT_SRAM_LIBS)))

# one session for each mode and corner
FLAT_RUN = $(FLAT_DIR)/$(FLAT_STAGE)_$(call flat_source,$(PARTITION))-$(call flat_source,$(TOP))_$(FLAT_CLOCKS)
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/$(mode)/$(corner)/timing.tsv))
FLAT_SCRIPTS = $(call content,scripts/flat_timing.tcl scripts/clock_report.tcl constraints/$(TOP)/ports.sdc) $(FLAT_SRAM_LIBS)

flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_OUT=$(CURDIR)/$(3) FLAT_ROOT=$(CURDIR) \
	FLAT_SDC=constraints/$(TOP)/$(1).sdc \
	FLAT_LIBS="$(FLAT_KIT_LIB)/sky130_fd_sc_hd__$(2).lib $(FLAT_SRAM_LIBS)" \
	FLAT_TOP_NETLIST=$(call flat_netlist,$(TOP)) FLAT_PARTITION_NETLIST=$(call flat_netlist,$(PARTITION)) \
	FLAT_TOP_SPEF=$(call flat_spef,$(TOP),$(2)) FLAT_PARTITION_SPEF=$(call flat_spef,$(PARTITION),$(2)) $(4) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(3)/session.log 2>&1

# A session that finds negative slack still writes its tables. Only a
# session that stops early leaves no timing.tsv.
define flat_rule
$(FLAT_RUN)/$(1)/$(2)/timing.tsv: $(FLAT_VIEW_FILES) $(FLAT_SCRIPTS) $(call content,constraints/$(TOP)/$(1).sdc)
	rm -f $$@
	mkdir -p $$(@D)
	$(call flat_session,$(1),$(2),$$(@D)); test -f $$@ || { tail -n 20 $$(@D)/session.log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

# Both verdicts also fail on a session or a section that is missing.
FLAT_REPORT = $(PYTHON) scripts/check_targets.py --flat-run $(FLAT_RUN) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

.PHONY: flat-timing clock-report check-targets targets-selftest port-budgets
flat-timing: $(FLAT_SESSIONS)
	@cat $(FLAT_SESSIONS:.tsv=.txt)
	$(FLAT_REPORT) --report timing

clock-report: $(FLAT_SESSIONS)
	@cat $(subst timing.tsv,clocks.txt,$(FLAT_SESSIONS))
	$(FLAT_REPORT) --report clocks

# three worst setup and hold paths of each level's sign-off and of flat timing
# Both folders are settings, since a top with an ECO is signed off and timed
# flat in folders of its own. Flat sessions are made here only for this
# checkout's own run.
WORST_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/$(FLAT_TOP_SIGNOFF)
WORST_PARTITION_SIGNOFF ?= $(SIGNOFF_DIR)/$(PARTITION)
WORST_FLAT_RUN ?= $(FLAT_RUN)
WORST_PATHS = build/worst_paths_$(notdir $(WORST_TOP_SIGNOFF)).txt
WORST_INPUTS = --level $(notdir $(WORST_PARTITION_SIGNOFF))=$(WORST_PARTITION_SIGNOFF) \
	--level $(notdir $(WORST_TOP_SIGNOFF))=$(WORST_TOP_SIGNOFF) --flat $(WORST_FLAT_RUN) --modes $(FLAT_MODES)

.PHONY: worst-paths worst-paths-selftest
worst-paths: $(if $(filter $(FLAT_RUN),$(WORST_FLAT_RUN)),$(FLAT_SESSIONS))
	$(PYTHON) scripts/worst_paths.py $(WORST_INPUTS) --out $(WORST_PATHS)

worst-paths-selftest: $(if $(filter $(FLAT_RUN),$(WORST_FLAT_RUN)),$(FLAT_SESSIONS))
	$(PYTHON) scripts/worst_paths.py $(WORST_INPUTS) --selftest build/worst_paths_selftest

TARGET_INPUTS = --floorplan-db $(FLAT_FLOORPLAN_DB) --partition-db $(FLAT_PARTITION_DB) --top-db $(FLAT_TOP_DB) \
	--signoff-dir $(SIGNOFF_DIR) --top $(FLAT_TOP_SIGNOFF) --sessions $(FLAT_RUN) --sdc $(foreach mode,$(FLAT_MODES),constraints/$(TOP)/$(mode).sdc)

check-targets: $(FLAT_SESSIONS)
	$(PYTHON) scripts/check_targets.py $(TARGET_INPUTS)

port-budgets:
	$(PYTHON) scripts/check_targets.py --port-budgets

# the flat checks without the partitions' parasitics and on tightened
# limits, then the target checks on bad inputs
FLAT_SELFTEST = $(FLAT_DIR)/selftest/$(notdir $(FLAT_RUN))
FLAT_TIGHT = FLAT_PARTITION_SPEF= FLAT_MARGIN_NS=50 CLOCK_UNCLOCKED_SINKS=-1 CLOCK_PARTITION_INSERTION=0.001 \
	CLOCK_BLOCK_INSERTION=0.001 CLOCK_PARTITION_SKEW=0.001 CLOCK_BLOCK_SKEW=0.001 CLOCK_DAC_TO_PIN=0.001 \
	CLOCK_MEAN_OFFSET=-1 CLOCK_PIN_SLEW=0.001 CLOCK_TREE_SLEW=0.001
$(FLAT_SELFTEST)/timing.tsv: $(FLAT_VIEW_FILES) $(FLAT_SCRIPTS) $(call content,constraints/$(TOP)/func.sdc)
	rm -f $@
	mkdir -p $(@D)
	$(call flat_session,func,ss_100C_1v60,$(@D),$(FLAT_TIGHT)); test -f $@ || { tail -n 20 $(@D)/session.log; exit 1; }

targets-selftest: $(FLAT_SELFTEST)/timing.tsv $(FLAT_SESSIONS)
	$(PYTHON) scripts/check_targets.py --selftest $(FLAT_DIR)/selftest --flat-selftest $(FLAT_SELFTEST) $(TARGET_INPUTS)

# worst slack of the endpoints behind the registers that FLAT_ENDPOINT_CELLS
# lists, functional mode at ss (setup) and ff (hold)
FLAT_ENDPOINT_CELLS ?=
.PHONY: flat-endpoints
flat-endpoints: $(FLAT_VIEW_FILES) $(FLAT_SCRIPTS) $(call content,constraints/$(TOP)/func.sdc)
	@test -f "$(FLAT_ENDPOINT_CELLS)" || { echo "flat-endpoints: no register list"; exit 1; }
	set -e; for corner in ss_100C_1v60 ff_n40C_1v95; do \
		rm -rf $(FLAT_DIR)/endpoints/$$corner; \
		mkdir -p $(FLAT_DIR)/endpoints/$$corner; \
		$(call flat_session,func,$$corner,$(FLAT_DIR)/endpoints/$$corner,FLAT_ENDPOINT_CELLS=$(abspath $(FLAT_ENDPOINT_CELLS))) || true; \
		test -f $(FLAT_DIR)/endpoints/$$corner/endpoints.tsv \
			|| { tail -n 20 $(FLAT_DIR)/endpoints/$$corner/session.log; exit 1; }; \
	done
