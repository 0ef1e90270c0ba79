# ECO 1 on the routed top of release 1.0: HIT_WRITES counts modulo 2^16

ECO1 = eco1
ECO1_DIR = build/$(ECO1)
ECO1_PATCH = eco/hit_writes_wrap.patch
ECO1_SRC = $(ECO1_DIR)/src
ECO1_TREES = rtl tb model tests
ECO1_DESIGN = $(ECO1_DIR)/$(TOP).json
ECO1_SYNTH_WORK = $(ECO1_DIR)/synth
ECO1_NETLIST = $(call results,$(TOP),$(ECO1_SYNTH_WORK))/1_2_yosys.v
ECO1_RESULTS = build/$(TOP)/results/sky130hd/$(TOP)/$(ECO1)
ECO1_BASE = $(TOP_ECO_RESULTS)/6_final.odb
ECO1_SIGNOFF = $(TOP)_$(ECO1)

.PHONY: eco1-source eco1-synth eco1 signoff-$(ECO1_SIGNOFF)

# the patched copy of the sources, with a design description that names it
ECO1_SOURCES = $(foreach tree,$(ECO1_TREES),$(shell find $(tree) -type f))
$(ECO1_DIR)/stamps/source: FORCE
	@$(STAMP) $@ --input $(ECO1_PATCH) $(ECO1_SOURCES) scripts/eco_design.py designs/$(TOP).json

$(ECO1_DESIGN): $(ECO1_DIR)/stamps/source
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREES) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(ECO1_SRC)/
	$(PYTHON) scripts/eco_design.py designs/$(TOP).json $(ECO1_SRC) > $@

eco1-source: $(ECO1_DESIGN)

# The patched RTL is synthesized as the base was, for the equivalence check
# and as the source of the new logic.
$(ECO1_DIR)/stamps/synth: FORCE $(ECO1_DESIGN) $(PARTITION_VIEWS) $(SRAM_VIEWS)
	@$(STAMP) $@ --input $(ECO1_PATCH) $(wildcard rtl/*.sv) $(PARTITION_VIEWS) $(SRAM_VIEWS) \
		flow/$(TOP)/config.mk flow/common.mk constraints/$(TOP)/flow.sdc

# run from the copy, so that the netlist names the sources as the base's does
$(ECO1_NETLIST): $(ECO1_DIR)/stamps/synth
	$(call orfs,$(TOP),$(ECO1_SYNTH_WORK),-C $(ECO1_SRC) PROJECT_DIR=$(CURDIR)/$(ECO1_SRC)) do-yosys-canonicalize do-yosys

eco1-synth: $(ECO1_NETLIST)

# the new logic, placed in free sites and routed on the release database
ECO1_SCRIPTS = flow/scripts/function_eco.tcl flow/scripts/function_patch.py
$(ECO1_DIR)/stamps/eco: FORCE $(ECO1_BASE) $(ECO1_NETLIST) $(call results,$(TOP))/1_2_yosys.v \
		$(MACRO_DIR)/$(PARTITION)_slow.lib $(MACRO_DIR)/$(PARTITION)_fast.lib $(SRAM_LIBS)
	@$(STAMP) $@ --input $(filter-out FORCE,$^) $(ECO1_SCRIPTS) constraints/$(TOP)/flow.sdc constraints/$(TOP)/ports.sdc

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds &: $(ECO1_DIR)/stamps/eco
	mkdir -p $(ECO1_RESULTS)
	ECO_DB=$(ECO1_BASE) ECO_DIR=$(ECO1_RESULTS) ECO_WORK=$(ECO1_DIR) ECO_NETLIST=$(ECO1_NETLIST) \
		ECO_BASE_NETLIST=$(call results,$(TOP))/1_2_yosys.v ECO_SDC=$(TOP_ECO_RESULTS)/6_final.sdc PYTHON=$(PYTHON) \
		ECO_LIBERTY="$(FLAT_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_DIR)/$(PARTITION)_slow.lib $(SRAM_LIBS)" \
		ECO_SLOW_LIBS="$(MACRO_DIR)/$(PARTITION)_slow.lib $(SRAM_LIBS)" ECO_FAST_LIBS="$(MACRO_DIR)/$(PARTITION)_fast.lib $(SRAM_LIBS)" \
		LEMHI_SDC=constraints/$(TOP)/flow.sdc FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/function_eco.tcl > $(ECO1_DIR)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO1_DIR)/eco.log; exit 1; }
	$(call orfs,$(TOP)) FLOW_VARIANT=$(ECO1) do-6_report do-gds

eco1: $(ECO1_RESULTS)/6_final.odb

# own checks on the ECO's top
ECO1_SIMULATIONS = scan-sim-$(TOP) reset-sim-$(TOP) LEMHI_ROC_NETLIST=$(CURDIR)/$(ECO1_RESULTS)/6_final.v \
	LEMHI_ROC_RTL=$(CURDIR)/$(ECO1_SRC)/rtl SIM_BUILD=$(CURDIR)/$(ECO1_DIR)/scan
ECO1_CHECKS = FLAT_TOP_DB=$(ECO1_RESULTS)/6_final.odb FLAT_TOP_SIGNOFF=$(ECO1_SIGNOFF) FLAT_DIR=$(ECO1_DIR)/flat

# unit bench of the configuration counters, from the patched copy
ECO1_COUNTER_DIR = $(ECO1_DIR)/counter_test

.PHONY: eco1-counter-test eco1-counter-run eco1-counter-selftest

eco1-counter-test: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory eco1-counter-run

# without prerequisites, so that a planted fault in the copy stays
eco1-counter-run:
	rm -rf $(ECO1_COUNTER_DIR)
	mkdir -p $(ECO1_COUNTER_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(ECO1_COUNTER_DIR)/obj --top-module counter_tb -o counter_tb \
	  $(COUNTER_ROOT)/rtl/config_unit.sv $(COUNTER_ROOT)/tb/counter_tb.sv > $(ECO1_COUNTER_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(ECO1_COUNTER_DIR)/build.log; exit 1; }
	$(ECO1_COUNTER_DIR)/obj/counter_tb > $(ECO1_COUNTER_DIR)/run.log 2>&1 \
	  || { grep '^COUNTER' $(ECO1_COUNTER_DIR)/run.log | head -n 20; exit 1; }
	grep -x 'COUNTER PASS' $(ECO1_COUNTER_DIR)/run.log
COUNTER_ROOT ?= $(ECO1_SRC)

# The unit bench must fail on two broken copies of config_unit: HIT_WRITES
# saturating as in release 1.0, and RELAY_DROP (counter 8) wrapping.
ECO1_COUNTER_SELFTEST = $(ECO1_DIR)/counter_selftest
COUNTER_CONDITION = (i == HIT_WRITES || counter\[i\] != 16'hffff)

eco1-counter-selftest: $(ECO1_DESIGN)
	rm -rf $(ECO1_COUNTER_SELFTEST)
	for copy in saturating wrapping; do \
	  mkdir -p $(ECO1_COUNTER_SELFTEST)/$$copy/rtl $(ECO1_COUNTER_SELFTEST)/$$copy/tb || exit 1; \
	  cp $(ECO1_SRC)/tb/counter_tb.sv $(ECO1_COUNTER_SELFTEST)/$$copy/tb/ || exit 1; \
	done
	sed "s/$(COUNTER_CONDITION)/(counter[i] != 16'hffff)/" $(ECO1_SRC)/rtl/config_unit.sv \
	  > $(ECO1_COUNTER_SELFTEST)/saturating/rtl/config_unit.sv
	sed "s/$(COUNTER_CONDITION)/(i == HIT_WRITES || i == 8 || counter[i] != 16'hffff)/" $(ECO1_SRC)/rtl/config_unit.sv \
	  > $(ECO1_COUNTER_SELFTEST)/wrapping/rtl/config_unit.sv
	! cmp -s $(ECO1_SRC)/rtl/config_unit.sv $(ECO1_COUNTER_SELFTEST)/saturating/rtl/config_unit.sv
	! cmp -s $(ECO1_SRC)/rtl/config_unit.sv $(ECO1_COUNTER_SELFTEST)/wrapping/rtl/config_unit.sv
	for copy in saturating wrapping; do \
	  ! $(MAKE) --no-print-directory eco1-counter-run COUNTER_ROOT=$(ECO1_COUNTER_SELFTEST)/$$copy \
	    ECO1_COUNTER_DIR=$(ECO1_COUNTER_SELFTEST)/$$copy/test > $(ECO1_COUNTER_SELFTEST)/$$copy.log 2>&1 || exit 1; \
	  grep -x 'COUNTER FAIL: [0-9]* errors' $(ECO1_COUNTER_SELFTEST)/$$copy/test/run.log || exit 1; \
	done
	grep -q 'HIT_WRITES read ffff, expected 0002' $(ECO1_COUNTER_SELFTEST)/saturating/test/run.log
	grep -q 'RELAY_DROP read 0002, expected ffff' $(ECO1_COUNTER_SELFTEST)/wrapping/test/run.log
	@echo "eco1-counter-selftest: the unit bench fails on a saturating HIT_WRITES and on a wrapping RELAY_DROP"

# the patched model's own tests
.PHONY: eco1-model
eco1-model: $(ECO1_DESIGN)
	cd $(ECO1_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# the top bench's long run across the HIT_WRITES wrap, outside the sign-off bench
.PHONY: eco1-wrap-test eco1-wrap-run eco1-wrap-selftest
eco1-wrap-test: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory eco1-wrap-run

eco1-wrap-run:
	$(MAKE) --no-print-directory wrap-test WRAP_TEST_ROOT=$(CURDIR)/$(ECO1_SRC) WRAP_TEST_DIR=$(CURDIR)/$(ECO1_DIR)/wrap_test

# The run must fail on release 1.0's config_unit, in which HIT_WRITES
# saturates, and for that reason.
ECO1_WRAP_SELFTEST = $(ECO1_DIR)/wrap_selftest
eco1-wrap-selftest: $(ECO1_DESIGN)
	rm -rf $(ECO1_WRAP_SELFTEST)
	mkdir -p $(ECO1_WRAP_SELFTEST)/copy
	cp -r $(addprefix $(ECO1_SRC)/,$(ECO1_TREES)) $(ECO1_WRAP_SELFTEST)/copy/
	cp rtl/config_unit.sv $(ECO1_WRAP_SELFTEST)/copy/rtl/config_unit.sv
	! cmp -s $(ECO1_SRC)/rtl/config_unit.sv $(ECO1_WRAP_SELFTEST)/copy/rtl/config_unit.sv
	! $(MAKE) --no-print-directory wrap-test WRAP_TEST_ROOT=$(CURDIR)/$(ECO1_WRAP_SELFTEST)/copy \
	  WRAP_TEST_DIR=$(CURDIR)/$(ECO1_WRAP_SELFTEST)/test > $(ECO1_WRAP_SELFTEST)/wrap-test.log 2>&1
	grep 'BENCH ERROR \[HIT_WRITES\] .*after the wrap: HIT_WRITES .* read ff, expected' $(ECO1_WRAP_SELFTEST)/test/run.log
	grep -v '^- ' $(ECO1_WRAP_SELFTEST)/test/run.log | tail -n 1 | grep '^BENCH FAIL'
	@echo "eco1-wrap-selftest: the wrap run fails on a saturating HIT_WRITES"

# the cells that the ECO added and removed, over the base's
.PHONY: eco1-picture
eco1-picture: $(ECO1_RESULTS)/6_final.odb $(call content,flow/scripts/eco_picture.tcl flow/scripts/eco_picture.py)
	PICTURE_BASE_DB=$(ECO1_BASE) PICTURE_DB=$(ECO1_RESULTS)/6_final.odb PICTURE_SHAPES=$(ECO1_DIR)/picture_shapes.txt \
		openroad -exit -no_init flow/scripts/eco_picture.tcl > $(ECO1_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/scripts/eco_picture.py $(ECO1_DIR)/picture_shapes.txt $(ECO1_DIR)/eco1.png
