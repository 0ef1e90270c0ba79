# checks of every landing: the model's tests, function sign-off of both
# levels, the unit bench of the counters and its self-test, the bench's FIFO
# rate on a slowed collector, the partition through global placement with its
# spares, the top through floorplan, early sign-off, the floorplan rules and
# the GDS antenna check on its drawn cases

CI_DIR = build/ci
CI_VIEWS = $(CI_DIR)/views
CI_TOP_WORK = $(CI_DIR)/$(TOP)
CI_TOP_RESULTS = $(CI_TOP_WORK)/results/sky130hd/$(TOP)/base
CI_PARTITION_VIEWS = $(CI_VIEWS)/$(PARTITION).lef $(foreach corner,slow typical fast,$(CI_VIEWS)/$(PARTITION)_$(corner).lib)
CI_SRAM_VIEWS = $(foreach sram,$(SRAMS),$(CI_VIEWS)/$(sram).lef $(CI_VIEWS)/$(sram).lib)

.PHONY: ci ci-model ci-function ci-spares ci-early ci-floorplan ci-selftest

ci: ci-model ci-function bench-selftest counter-test counter-selftest ci-flow ci-spares ci-early ci-floorplan ci-selftest antenna-selftest
	@echo "CI: every check passed"

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py

# an open item on the pending list keeps the verdict OPEN, which exits 0
ci-function:
	set -e; for level in $(LEVELS); do \
		signoff run -j $(NUM_CORES) signoff/$$level.toml --only lock,design,bench,coverage,mutants \
			--out build/signoff/ci-$$level; \
	done

# the spare report and its self-test on the partition's global placement
ci-spares: spare-report-ci spare-selftest-ci

# The top's synthesis and floorplan need a view of the partition. Here it comes
# from the partition's global placement with an ideal clock, good enough for
# constraints and floorplan but not for timing.
$(CI_VIEWS)/$(PARTITION)_%.lib: $(CI_DB) $(call content,flow/scripts/partition_views.tcl)
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DB=$< VIEW_DIR=$(@D) VIEW_PARASITICS=placement FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) \
		flow/scripts/partition_views.tcl > $(@D)/$(PARTITION)_$*.log 2>&1

$(CI_VIEWS)/$(PARTITION).lef: $(CI_VIEWS)/$(PARTITION)_slow.lib $(call content,flow/scripts/lef_antenna.py)
	$(PYTHON) flow/scripts/lef_antenna.py $(@D)/$(PARTITION)_abstract.lef $@

$(CI_VIEWS)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(CI_VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef $(call content,flow/scripts/lef_antenna.py)
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/lef_antenna.py $< $@

$(eval $(call flow_stages,$(TOP),$(CI_TOP_WORK),MACRO_DIR=$(CURDIR)/$(CI_VIEWS),$(CI_PARTITION_VIEWS) $(CI_SRAM_VIEWS)))

ci-early: $(CI_TOP_RESULTS)/2_floorplan.odb
	signoff run -j $(NUM_CORES) signoff/$(PARTITION).toml --early $(CI_DB) --out build/signoff/ci-early-$(PARTITION)
	signoff run -j $(NUM_CORES) signoff/$(TOP).toml -D views=$(CI_VIEWS) --early $(CI_TOP_RESULTS)/2_floorplan.odb \
		--out build/signoff/ci-early-$(TOP)

ci-floorplan: $(CI_TOP_RESULTS)/2_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) --odb $(CI_TOP_RESULTS)/2_floorplan.odb --config flow/$(TOP)/config.mk

# the floorplan check must fail on settings that break the plan
ci-selftest: $(CI_DB)
	mkdir -p $(CI_DIR)/broken/flow/$(PARTITION)
	cp flow/common.mk $(CI_DIR)/broken/flow/
	sed -e 's/CORE_UTILIZATION = 50/CORE_UTILIZATION = 60/' -e 's/MAX_ROUTING_LAYER = met4/MAX_ROUTING_LAYER = met5/' \
		flow/$(PARTITION)/config.mk > $(CI_DIR)/broken/flow/$(PARTITION)/config.mk
	if $(PYTHON) scripts/check_floorplan.py --level $(PARTITION) --odb $(CI_DB) \
		--config $(CI_DIR)/broken/flow/$(PARTITION)/config.mk > $(CI_DIR)/broken/check.log 2>&1; then \
		echo "check_floorplan.py passed a broken configuration"; exit 1; \
	fi
	grep -q "FAIL" $(CI_DIR)/broken/check.log
	@echo "check_floorplan.py fails on the broken configuration, as it must"
