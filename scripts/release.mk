# the whole sign-off of both levels and the hand-off views of the top

TOP_FINAL ?= $(TOP_ECO_RESULTS)/6_final.odb
HANDOFF ?= build/handoff
HANDOFF_PARTITION = $(HANDOFF)/$(PARTITION)_func
HANDOFF_LIBS = $(foreach corner,slow typical fast,$(HANDOFF_PARTITION)/$(PARTITION)_$(corner).lib) \
	$(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lib)
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-levels signoff-$(PARTITION) signoff-$(TOP) signoff-$(ECO1_SIGNOFF) signoff-release \
	signoff-simulations signoff-checks handoff

# Every step runs even when one before it fails, so that one pass lists every
# miss, and the target fails if any step did. The simulations need only the
# netlists, so they run beside the levels' sign-off under make -j.
signoff:
	$(MAKE) -k signoff-levels signoff-simulations; levels=$$?; \
	$(MAKE) -k signoff-checks; checks=$$?; \
	test $$levels -eq 0 -a $$checks -eq 0

signoff-levels: signoff-$(PARTITION) signoff-$(TOP) signoff-$(ECO1_SIGNOFF) signoff-release

signoff-$(PARTITION): $(ECO_RESULTS)/6_final.odb
	signoff run -j $(NUM_CORES) signoff/$(PARTITION).toml $(SIGNOFF_ARGS)

# The top's levels check reads the partition's own run, so that goes first.
signoff-$(TOP): $(TOP_FINAL) signoff-$(PARTITION)
	signoff run -j $(NUM_CORES) signoff/$(TOP).toml $(SIGNOFF_ARGS)

# the ECO's top, with the partition of release 1.0
signoff-$(ECO1_SIGNOFF): $(ECO1_RESULTS)/6_final.odb signoff-$(PARTITION)
	signoff run -j $(NUM_CORES) signoff/$(ECO1_SIGNOFF).toml $(SIGNOFF_ARGS)

signoff-release: $(ECO1_RESULTS)/6_final.odb signoff-$(PARTITION)
	signoff run -j $(NUM_CORES) signoff/$(ECO1_SIGNOFF).toml --release --out $(SIGNOFF_DIR)/release-$(ECO1_SIGNOFF)

# The released top is the ECO's, so its simulations run on that netlist and
# the patched sources.
signoff-simulations: $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.odb
	$(MAKE) -k scan-sim-$(PARTITION) reset-sim-$(PARTITION) sim-selftest; partition=$$?; \
	$(MAKE) -k $(ECO1_SIMULATIONS) eco1-counter-test eco1-counter-selftest eco1-wrap-test eco1-wrap-selftest; top=$$?; \
	test $$partition -eq 0 -a $$top -eq 0

# The flat checks run on both tops, so that the clock figures before and
# after the ECO stand side by side.
signoff-checks:
	$(MAKE) -k flat-timing clock-report check-targets targets-selftest worst-paths worst-paths-selftest; base=$$?; \
	$(MAKE) -k $(ECO1_CHECKS) flat-timing clock-report check-targets worst-paths; eco=$$?; \
	test $$base -eq 0 -a $$eco -eq 0

# one corner a session, so that each view keeps its own corner's delays
HANDOFF_THREADS ?= $(NUM_CORES)
# The block's Liberty is functional, so the partitions enter it through
# functional views, which hold scan_mode at 0 and drop the reset bypass.
handoff: $(TOP_FINAL) views $(FLAT_VIEW_FILES)
	mkdir -p $(HANDOFF_PARTITION)
	set -e; for corner in slow typical fast; do \
		VIEW_CORNER=$$corner VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF_PARTITION) \
		VIEW_SDC=constraints/$(PARTITION)/func.sdc FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/partition_views.tcl \
		> $(HANDOFF_PARTITION)/$(PARTITION)_$$corner.log 2>&1 || { tail -20 $(HANDOFF_PARTITION)/$(PARTITION)_$$corner.log; exit 1; }; \
	done
	set -e; for corner in slow typical fast; do \
		VIEW_DESIGN=$(TOP) VIEW_CORNER=$$corner VIEW_DB=$(TOP_FINAL) VIEW_DIR=$(HANDOFF) \
		VIEW_SDC=constraints/$(TOP)/func.sdc VIEW_LIBS="$(HANDOFF_LIBS)" \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_views.tcl > $(HANDOFF)/views_$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	cp $(dir $(TOP_FINAL))6_final.gds $(HANDOFF)/$(TOP).gds
	cp constraints/$(TOP)/func.sdc constraints/$(TOP)/shift.sdc constraints/$(TOP)/ports.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
	$(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF) --design $(TOP) --db $(TOP_FINAL) --out $(HANDOFF)/check \
		--threads $(HANDOFF_THREADS) --kit-lib $(FLAT_KIT_LIB) --macro-libs $(FLAT_SRAM_LIBS) \
		--netlists $(call flat_netlist,$(PARTITION)) $(call flat_netlist,$(TOP)) \
		$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,--spef $(corner) $(call flat_spef,$(TOP),$(corner)) $(call flat_spef,$(PARTITION),$(corner)))
