# the whole sign-off of both levels, the release run of the top, and the
# own checks and hand-off views of the routed top

TOP_FINAL ?= $(TOP_ECO_RESULTS)/6_final.odb
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-levels signoff-$(PARTITION) signoff-$(TOP) signoff-release \
	signoff-simulations signoff-checks handoff handoff-selftest

# Every step runs even when one before it fails, so that one pass lists every
# miss, and the target fails if any step did. The simulations need only the
# netlists, so they run beside the levels' sign-off under make -j, and the
# release run of the top beside the checks.
signoff:
	$(MAKE) -k signoff-$(PARTITION) signoff-$(TOP) signoff-simulations; levels=$$?; \
	$(MAKE) -k signoff-release signoff-checks; checks=$$?; \
	test $$levels -eq 0 -a $$checks -eq 0

signoff-levels: signoff-$(PARTITION) signoff-$(TOP) signoff-release

signoff-$(PARTITION): $(ECO_RESULTS)/6_final.odb
	signoff run -j $(NUM_CORES) signoff/$(PARTITION).toml $(SIGNOFF_ARGS)

# The top's levels check reads the partition's own run, so that goes first.
signoff-$(TOP): $(TOP_FINAL) signoff-$(PARTITION)
	signoff run -j $(NUM_CORES) signoff/$(TOP).toml $(SIGNOFF_ARGS)

# The release run's record check reads runs/signoff.csv, which the top's own
# run renews under SIGNOFF_ARGS=--record, so it runs after that run. It names
# the run's report rather than its phony target, which would run it again.
signoff-release: $(TOP_FINAL)
	@test -f $(SIGNOFF_DIR)/$(TOP)/report.json || { echo "signoff-release: no run of signoff-$(TOP) yet"; exit 1; }
	signoff run -j $(NUM_CORES) signoff/$(TOP).toml --release --out $(SIGNOFF_DIR)/release-$(TOP)

# The counters' unit bench and the top bench's run across the HIT_WRITES
# wrap stand in for the sign-off bench, which cannot reach the wrap.
signoff-simulations: $(ECO_RESULTS)/6_final.odb $(TOP_FINAL)
	$(MAKE) -k scan-sim-$(PARTITION) reset-sim-$(PARTITION) sim-selftest scan-sim-$(TOP) reset-sim-$(TOP) \
		counter-test counter-selftest wrap-test wrap-selftest

# The hand-off's SDC check reads the top's flat timing, and its self-test
# reads the finished hand-off, so each runs after the one before, also under
# make -j. The pins of both levels are compared with release 2.1's.
signoff-checks:
	$(MAKE) -k flat-timing clock-report check-targets targets-selftest worst-paths worst-paths-selftest \
		spare-report spare-selftest antenna-report antenna-selftest; checks=$$?; \
	$(MAKE) handoff && $(MAKE) handoff-selftest; handoff=$$?; \
	$(MAKE) pins-compare && $(MAKE) pins-selftest; pins=$$?; \
	test $$checks -eq 0 -a $$handoff -eq 0 -a $$pins -eq 0

# hand-off views of the routed top
HANDOFF ?= build/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_DIR)/$(FLAT_TOP_SIGNOFF)
HANDOFF_FLAT ?= $(FLAT_RUN)
HANDOFF_PARTITION_DB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_PARTITION_SIGNOFF ?= $(SIGNOFF_DIR)/$(PARTITION)
HANDOFF_CHAINS ?= $(call results,$(TOP))/scan_chains.txt
HANDOFF_PARTITION_CHAINS ?= $(call results,$(PARTITION))/scan_chains.txt
HANDOFF_THREADS ?= $(NUM_CORES)
HANDOFF_SELFTEST ?= build/handoff_selftest
HANDOFF_CORNERS = slow typical fast
HANDOFF_SDC_CORNERS = ff_n40C_1v95 tt_025C_1v80 ss_100C_1v60

# The block's Liberty of each mode takes the partitions through views of the
# same mode. The functional views hold scan_mode at 0 and so drop the reset
# bypass, and the shift views leave scan_en and scan_mode free.
VIEW_SDC.func = constraints/$(1)/func.sdc
VIEW_SDC.shift = scripts/shift_view_$(1).sdc

# one corner a session, so that each view keeps its own corner's delays
define handoff_views
	set -e; for corner in $(HANDOFF_CORNERS); do \
		VIEW_CORNER=$$corner VIEW_DB=$(HANDOFF_PARTITION_DB) VIEW_DIR=$(HANDOFF)/$(PARTITION)_$(1) \
		VIEW_SDC=$(call VIEW_SDC.$(1),$(PARTITION)) FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/partition_views.tcl \
		> $(HANDOFF)/$(PARTITION)_$(1)/$(PARTITION)_$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(PARTITION)_$(1)/$(PARTITION)_$$corner.log; exit 1; }; \
		VIEW_DESIGN=$(TOP) VIEW_MODE=$(1) VIEW_CORNER=$$corner VIEW_DB=$(TOP_FINAL) VIEW_DIR=$(HANDOFF) \
		VIEW_SDC=$(call VIEW_SDC.$(1),$(TOP)) \
		VIEW_LIBS="$(HANDOFF)/$(PARTITION)_$(1)/$(PARTITION)_$$corner.lib $(SRAM_LIBS)" \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_views.tcl \
		> $(HANDOFF)/logs/views_$(1)_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/logs/views_$(1)_$$corner.log; exit 1; }; \
	done
endef

# SDC of each mode, from sessions of one corner each, as flat timing runs them
define handoff_sdc
	set -e; for corner in $(HANDOFF_SDC_CORNERS); do \
		env HANDOFF_MODE=$(1) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_KIT_LIB=$(FLAT_KIT_LIB) \
		HANDOFF_MACRO_LIBS="$(FLAT_SRAM_LIBS)" HANDOFF_OFFSETS=$(HANDOFF)/reference/$(1)_$$corner.tsv \
		$$(test $$corner = ss_100C_1v60 && echo HANDOFF_SDC=$(HANDOFF)/$(1).sdc HANDOFF_REFERENCE=$(HANDOFF)/reference/$(1).tsv) \
		HANDOFF_ALL_OFFSETS="$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/reference/$(1)_$(corner).tsv)" \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
		> $(HANDOFF)/logs/sdc_$(1)_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/logs/sdc_$(1)_$$corner.log; exit 1; }; \
	done
endef

HANDOFF_CHECK_ARGS = --design $(TOP) --partition $(PARTITION) \
	--db $(TOP_FINAL) --partition-db $(HANDOFF_PARTITION_DB) \
	--signoff $(HANDOFF_SIGNOFF) --partition-signoff $(HANDOFF_PARTITION_SIGNOFF) --flat $(HANDOFF_FLAT) \
	--threads $(HANDOFF_THREADS) --kit-lib $(FLAT_KIT_LIB) --sram-lib $(SRAM_KIT)/lib --macro-libs $(FLAT_SRAM_LIBS)

# The SDC sessions read the hand-off's netlists and parasitics, so they come
# last. Flat timing of the same top must be in HANDOFF_FLAT already.
handoff: $(TOP_FINAL) $(HANDOFF_PARTITION_DB) views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/reference $(HANDOFF)/$(PARTITION)_func $(HANDOFF)/$(PARTITION)_shift
	$(call handoff_views,func)
	$(call handoff_views,shift)
	set -e; for corner in $(HANDOFF_CORNERS); do \
		mv $(HANDOFF)/$(PARTITION)_func/$(PARTITION)_$$corner.spef $(HANDOFF)/; \
		rm $(HANDOFF)/$(PARTITION)_shift/$(PARTITION)_$$corner.spef; \
	done
	VIEW_DB=$(TOP_FINAL) VIEW_NETLIST=$(HANDOFF)/$(TOP).v openroad -exit -no_init -threads $(HANDOFF_THREADS) \
		scripts/handoff_netlist.tcl > $(HANDOFF)/logs/netlist_$(TOP).log 2>&1
	VIEW_DB=$(HANDOFF_PARTITION_DB) VIEW_NETLIST=$(HANDOFF)/$(PARTITION).v openroad -exit -no_init -threads $(HANDOFF_THREADS) \
		scripts/handoff_netlist.tcl > $(HANDOFF)/logs/netlist_$(PARTITION).log 2>&1
	cp $(dir $(TOP_FINAL))6_final.gds $(HANDOFF)/$(TOP).gds
	$(PYTHON_EXE) scripts/handoff_chains.py --top $(HANDOFF_CHAINS) --partition $(HANDOFF_PARTITION_CHAINS) \
		--out $(HANDOFF)/$(TOP)_scan_chains.txt
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)
	ls -l $(HANDOFF)
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_CHECK_ARGS) --views $(HANDOFF) --out $(HANDOFF)/check

# Each check of the hand-off on a bad copy of its input, planted under
# HANDOFF_SELFTEST. The target fails unless every check fails.
handoff-selftest:
	$(PYTHON_EXE) scripts/handoff_selftest.py --selftest $(HANDOFF_SELFTEST) $(HANDOFF_CHECK_ARGS) --views $(HANDOFF) \
		--out $(HANDOFF_SELFTEST)/check

# pins of both levels' hand-off LEF against an earlier release's, which
# PINS_BEFORE names (a folder with lemhi_roc.lef and channel_group.lef); by
# default release 2.1's pins as runs/pins-2.1/ keeps them
PINS_BEFORE ?= runs/pins-2.1
PINS_SELFTEST = build/pins_selftest
.PHONY: pins-compare pins-selftest pins-reference

# runs/pins-2.1/ is generated by this target from release 2.1's hand-off LEF
# of the top and view LEF of the partition, in a folder that PINS_FROM names
# with the release and run that PINS_NOTE gives: every line outside the
# obstruction blocks, under a comment that says where it came from.
PINS_FROM ?=
PINS_NOTE ?=
PINS_REFERENCE ?= runs/pins-2.1
pins-reference:
	@test -n "$(PINS_FROM)" -a -n "$(PINS_NOTE)" || { echo "pins-reference: set PINS_FROM and PINS_NOTE"; exit 1; }
	mkdir -p $(PINS_REFERENCE)
	set -e; for level in $(TOP) $(PARTITION); do \
		{ echo "# $$level: pins of $(PINS_NOTE), written by make pins-reference (obstructions left out)"; \
		  awk '/^  OBS/ {obs = 1} !obs {print} obs && /^  END$$/ {obs = 0}' $(PINS_FROM)/$$level.lef; } \
			> $(PINS_REFERENCE)/$$level.lef; \
	done

pins-compare:
	@test -n "$(PINS_BEFORE)" || { echo "pins-compare: PINS_BEFORE names no folder"; exit 1; }
	$(PYTHON) scripts/compare_pins.py $(PINS_BEFORE)/$(TOP).lef $(HANDOFF)/$(TOP).lef --macro $(TOP)
	$(PYTHON) scripts/compare_pins.py $(PINS_BEFORE)/$(PARTITION).lef $(MACRO_DIR)/$(PARTITION).lef --macro $(PARTITION)

# The comparison must fail on a copy with the clock pin 1 um taller.
pins-selftest:
	rm -rf $(PINS_SELFTEST)
	mkdir -p $(PINS_SELFTEST)
	awk '/^  PIN clk$$/ {pin = 1} pin && /^ *RECT / && !done {$$NF = $$(NF - 1) + 1 " ;"; $$(NF - 1) = ""; done = 1} {print}' \
		$(HANDOFF)/$(TOP).lef > $(PINS_SELFTEST)/$(TOP).lef
	! cmp -s $(HANDOFF)/$(TOP).lef $(PINS_SELFTEST)/$(TOP).lef
	! $(PYTHON) scripts/compare_pins.py $(HANDOFF)/$(TOP).lef $(PINS_SELFTEST)/$(TOP).lef --macro $(TOP) \
		> $(PINS_SELFTEST)/compare.log
	grep -q '^FAIL $(TOP) pin clk:' $(PINS_SELFTEST)/compare.log
	@echo "pins-selftest: the comparison fails on a clock pin 1 um taller"
