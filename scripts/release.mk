# the whole sign-off of both levels and the hand-off views of the top

TOP_FINAL ?= $(TOP_ECO_RESULTS)/6_final.odb
HANDOFF = build/handoff
HANDOFF_LIBS = $(MACRO_DIR)/$(PARTITION)_slow.lib $(MACRO_DIR)/$(PARTITION)_typical.lib $(MACRO_DIR)/$(PARTITION)_fast.lib \
	$(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lib)

.PHONY: signoff signoff-levels signoff-checks handoff

# Every step runs even when one before it fails, so that one pass lists every
# miss; the target fails if any step did.
signoff:
	$(MAKE) -k signoff-levels signoff-checks

signoff-levels: $(ECO_RESULTS)/6_final.odb views
	signoff run -j $(NUM_CORES) signoff/$(PARTITION).toml
	$(MAKE) eco-$(TOP)
	signoff run -j $(NUM_CORES) signoff/$(TOP).toml

signoff-checks: signoff-levels
	$(MAKE) -k scan-sim-$(PARTITION) reset-sim-$(PARTITION) scan-sim-$(TOP) reset-sim-$(TOP) sim-selftest \
		flat-timing clock-report check-targets targets-selftest

# one corner a session, so that each view keeps its own corner's delays
handoff: $(TOP_FINAL) views
	mkdir -p $(HANDOFF)
	set -e; for corner in slow typical fast; do \
		VIEW_DESIGN=$(TOP) VIEW_CORNER=$$corner VIEW_DB=$(TOP_FINAL) VIEW_DIR=$(HANDOFF) \
		VIEW_SDC=constraints/$(TOP)/func.sdc VIEW_LIBS="$(HANDOFF_LIBS)" \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/handoff_views.tcl > $(HANDOFF)/views_$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	cp $(dir $(TOP_FINAL))6_final.gds $(HANDOFF)/$(TOP).gds
	cp constraints/$(TOP)/func.sdc constraints/$(TOP)/shift.sdc constraints/$(TOP)/ports.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
