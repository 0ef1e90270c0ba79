# ECO 2 on release 2.0's signed-off top: the command trigger (TRIG_CMD), in
# metal only from the spare cells

ECO2 = eco2
ECO2_DIR = build/$(ECO2)
ECO2_PATCH = eco/trig_cmd.patch
ECO2_GATES = eco/trig_cmd_spares.tcl
ECO2_SRC = $(ECO2_DIR)/src
ECO2_TREES = rtl tb model tests
ECO2_DESIGN = $(ECO2_DIR)/$(TOP).json
ECO2_SYNTH_WORK = $(ECO2_DIR)/synth
ECO2_NETLIST = $(call results,$(TOP),$(ECO2_SYNTH_WORK))/1_2_yosys.v
ECO2_RESULTS = build/$(TOP)/results/sky130hd/$(TOP)/$(ECO2)
ECO2_BASE = $(TOP_ECO_RESULTS)/6_final.odb
ECO2_SIGNOFF = $(TOP)_$(ECO2)
ECO2_FINAL = $(ECO2_RESULTS)/6_final.odb

.PHONY: eco2-source eco2-synth eco2 eco2-model eco2-picture eco2-endpoints

# the patched copy of the sources, with a design description that names it
ECO2_SOURCES = $(foreach tree,$(ECO2_TREES),$(shell find $(tree) -type f))
$(ECO2_DIR)/stamps/source: FORCE
	@$(STAMP) $@ --input $(ECO2_PATCH) $(ECO2_SOURCES) scripts/eco_design.py designs/$(TOP).json

$(ECO2_DESIGN): $(ECO2_DIR)/stamps/source
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_TREES) $(ECO2_SRC)/
	patch -p1 -s -d $(ECO2_SRC) < $(ECO2_PATCH)
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(ECO2_SRC)/
	$(PYTHON) scripts/eco_design.py designs/$(TOP).json $(ECO2_SRC) > $@

eco2-source: $(ECO2_DESIGN)

# the patched model's own tests
eco2-model: $(ECO2_DESIGN)
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# The patched RTL is synthesized as the base was, for the equivalence check.
$(ECO2_DIR)/stamps/synth: FORCE $(ECO2_DESIGN) $(PARTITION_VIEWS) $(SRAM_VIEWS)
	@$(STAMP) $@ --input $(ECO2_PATCH) $(wildcard rtl/*.sv) $(PARTITION_VIEWS) $(SRAM_VIEWS) \
		flow/$(TOP)/config.mk flow/common.mk constraints/$(TOP)/flow.sdc

# run from the copy, so that the netlist names the sources as the base's does
$(ECO2_NETLIST): $(ECO2_DIR)/stamps/synth
	$(call orfs,$(TOP),$(ECO2_SYNTH_WORK),-C $(ECO2_SRC) PROJECT_DIR=$(CURDIR)/$(ECO2_SRC)) do-yosys-canonicalize do-yosys

eco2-synth: $(ECO2_NETLIST)

# The change starts from the database that release 2.0 was signed off on,
# the top after its post-route ECO step, and adds no cell.
ECO2_SCRIPTS = flow/scripts/metal_eco.tcl $(ECO2_GATES)
$(ECO2_DIR)/stamps/eco: FORCE $(ECO2_BASE) $(MACRO_DIR)/$(PARTITION)_slow.lib $(MACRO_DIR)/$(PARTITION)_fast.lib $(SRAM_LIBS)
	@$(STAMP) $@ --input $(filter-out FORCE,$^) $(ECO2_SCRIPTS) $(TOP_ECO_RESULTS)/6_final.sdc

$(ECO2_FINAL) $(ECO2_RESULTS)/6_final.gds &: $(ECO2_DIR)/stamps/eco
	rm -rf $(ECO2_RESULTS)
	mkdir -p $(ECO2_RESULTS)
	for attempt in 1 2 3 4 5; do \
		ECO_DB=$(ECO2_BASE) ECO_DIR=$(ECO2_RESULTS) ECO_TOP_LAYER=met5 ECO_GATES_TCL=$(ECO2_GATES) \
		ECO_SDC=$(TOP_ECO_RESULTS)/6_final.sdc FLOW_HOME=$(FLOW_HOME) \
		ECO_SLOW_LIBS="$(abspath $(MACRO_DIR)/$(PARTITION)_slow.lib $(SRAM_LIBS))" \
		ECO_FAST_LIBS="$(abspath $(MACRO_DIR)/$(PARTITION)_fast.lib $(SRAM_LIBS))" \
		openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/metal_eco.tcl > $(ECO2_DIR)/eco.log 2>&1; \
		status=$$?; test $$status -eq 3 || break; \
		cp $(ECO2_DIR)/eco.log $(ECO2_DIR)/eco.log.$$attempt; \
	done; \
	test $$status -eq 0 || { tail -n 30 $(ECO2_DIR)/eco.log; exit 1; }
	$(call orfs,$(TOP)) FLOW_VARIANT=$(ECO2) do-6_report do-gds

eco2: $(ECO2_FINAL)

# own checks on the ECO's top, with the patched sources
ECO2_CHECKS = TOP_FINAL=$(ECO2_FINAL) FLAT_TOP_DB=$(ECO2_FINAL) FLAT_TOP_SIGNOFF=$(ECO2_SIGNOFF) \
	FLAT_DIR=$(ECO2_DIR)/flat SPARE_TOP_DB=$(ECO2_FINAL) SPARE_TOP_USED=$(ECO2_RESULTS)/spares_used.tsv \
	SPARE_DIR=$(ECO2_DIR)/spares
ECO2_SIMULATIONS = LEMHI_ROC_NETLIST=$(CURDIR)/$(ECO2_RESULTS)/6_final.v LEMHI_ROC_RTL=$(CURDIR)/$(ECO2_SRC)/rtl \
	SIM_BUILD=$(CURDIR)/$(ECO2_DIR)/scan COUNTER_ROOT=$(CURDIR)/$(ECO2_SRC) COUNTER_DIR=$(CURDIR)/$(ECO2_DIR)/counter_test \
	WRAP_TEST_ROOT=$(CURDIR)/$(ECO2_SRC) WRAP_TEST_DIR=$(CURDIR)/$(ECO2_DIR)/wrap_test

# the spares that the ECO used (black) over the routed top
$(ECO2_DIR)/spares_used.png: $(ECO2_FINAL) $(call content,flow/scripts/save_picture.tcl flow/scripts/placement_picture.py)
	PICTURE_DB=$< PICTURE_USED=$(ECO2_RESULTS)/spares_used.tsv PICTURE_SHAPES=$(@D)/spares_used_shapes.txt \
		openroad -exit -no_init flow/scripts/save_picture.tcl > $(@D)/spares_used_picture.log 2>&1
	$(PYTHON_EXE) flow/scripts/placement_picture.py $(@D)/spares_used_shapes.txt $@

eco2-picture: $(ECO2_DIR)/spares_used.png

# setup at ss and hold at ff of the endpoints behind the joined registers,
# on release 2.0's top and on the ECO's, each with its own sign-off's views
ECO2_ENDPOINTS = $(ECO2_DIR)/endpoints
eco2-endpoints: $(ECO2_FINAL)
	$(MAKE) flat-endpoints FLAT_DIR=$(ECO2_ENDPOINTS)/before FLAT_ENDPOINT_CELLS=$(ECO2_RESULTS)/joined_registers.txt
	$(MAKE) $(ECO2_CHECKS) flat-endpoints FLAT_DIR=$(ECO2_ENDPOINTS)/after FLAT_ENDPOINT_CELLS=$(ECO2_RESULTS)/joined_registers.txt
	$(PYTHON) scripts/eco_endpoints.py $(ECO2_ENDPOINTS) > $(ECO2_ENDPOINTS)/summary.txt
	cat $(ECO2_ENDPOINTS)/summary.txt
