# process antennas of the routed top from its GDS, with the metal and gates
# inside the partitions, the SRAMs and the cells; a partition's own nets are
# judged there too, where the nets across its edge are whole
ANTENNA_DIR ?= build/antenna
ANTENNA_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds
ANTENNA_DB ?= $(TOP_FINAL)
ANTENNA_THREADS ?= $(NUM_CORES)
ANTENNA_SELFTEST ?= build/antenna_selftest

.PHONY: antenna-report antenna-selftest

# The report fails on any net over the limit and on a report that did not
# finish; the names come from the top's database.
antenna-report: $(ANTENNA_DIR)/$(TOP)_names.txt
	@cat $<
	@grep -qx "nets over: 0" $<

$(ANTENNA_DIR)/$(TOP).txt: $(ANTENNA_GDS) $(call content,scripts/antenna_gds.drc)
	mkdir -p $(@D)
	rm -f $@
	klayout -b -r scripts/antenna_gds.drc -rd input=$< -rd topcell=$(TOP) -rd report=$@ \
		-rd threads=$(ANTENNA_THREADS) > $(@D)/$(TOP).log 2>&1 || { tail -n 20 $(@D)/$(TOP).log; rm -f $@; exit 1; }

$(ANTENNA_DIR)/$(TOP)_names.txt: $(ANTENNA_DIR)/$(TOP).txt $(ANTENNA_DB) $(call content,scripts/antenna_names.tcl)
	ANTENNA_DB=$(ANTENNA_DB) ANTENNA_REPORT=$< ANTENNA_NAMES=$@ openroad -exit -no_init \
		scripts/antenna_names.tcl > $(@D)/$(TOP)_names.log 2>&1 || { tail -n 20 $(@D)/$(TOP)_names.log; rm -f $@; exit 1; }

# drawn cases: a gate under a long met3 wire with no drain, a drain joined on
# met1, on met3 and only on met4
antenna-selftest:
	$(PYTHON_EXE) scripts/antenna_selftest.py scripts/antenna_gds.drc $(ANTENNA_SELFTEST)
