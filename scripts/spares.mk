# spare cells of both levels
SPARE_DIR ?= build/spares
SPARE_PARTITION_DB ?= $(ECO_RESULTS)/6_final.odb
SPARE_TOP_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
# an ECO's table of the spares that it used
SPARE_TOP_USED ?=
SPARE_PLANTS = coverage gated unchained untied supply

# $(1) level, $(2) database, $(3) output folder, $(4) planted fault, $(5) used spares
spare_report = mkdir -p $(3) && SPARE_LEVEL=$(1) SPARE_DB=$(2) SPARE_OUT=$(3) SPARE_PLANT=$(4) SPARE_USED=$(5) \
	openroad -exit -no_init -no_splash -threads 1 scripts/spare_report.tcl > $(3)/report.log 2>&1

# The clean run must pass, and each planted run must fail on its own miss
# and on no other.
define spare_selftest
	$(call spare_report,$(1),$(2),$(3)/clean,,$(4)) || { tail -n 20 $(3)/clean/report.log; exit 1; }
	set -e; for plant in $(SPARE_PLANTS) $(if $(4),unlisted); do \
		if $(call spare_report,$(1),$(2),$(3)/$$plant,$$plant,$(4)); then \
			echo "spare report passed $(1) with the $$plant fault planted"; exit 1; \
		fi; \
		tail -n 1 $(3)/$$plant/report.log | grep -q '^SPARES FAIL $(1): [0-9]* misses$$' \
			|| { echo "spare report did not judge $(1) with the $$plant fault"; tail -n 5 $(3)/$$plant/report.log; exit 1; }; \
		grep -q "^$$plant: " $(3)/$$plant/spares.txt \
			|| { echo "spare report missed the $$plant fault in $(1)"; exit 1; }; \
		if grep -v "^$$plant: " $(3)/$$plant/spares.txt | grep -qE '^(coverage|gated|unchained|untied|supply|unlisted): '; then \
			echo "spare report found other misses in $(1) with the $$plant fault"; exit 1; \
		fi; \
		echo "$(1) $$(grep -m 1 "^$$plant: " $(3)/$$plant/spares.txt)"; \
	done
endef

.PHONY: spare-report spare-selftest spare-report-ci spare-selftest-ci

spare-report: $(SPARE_PARTITION_DB) $(SPARE_TOP_DB)
	status=0; \
	$(call spare_report,$(PARTITION),$(SPARE_PARTITION_DB),$(SPARE_DIR)/$(PARTITION),) || status=1; \
	$(call spare_report,$(TOP),$(SPARE_TOP_DB),$(SPARE_DIR)/$(TOP),,$(SPARE_TOP_USED)) || status=1; \
	tail -n 1 $(SPARE_DIR)/$(PARTITION)/report.log $(SPARE_DIR)/$(TOP)/report.log; \
	exit $$status

spare-selftest: $(SPARE_PARTITION_DB) $(SPARE_TOP_DB)
	$(call spare_selftest,$(PARTITION),$(SPARE_PARTITION_DB),$(SPARE_DIR)/selftest/$(PARTITION))
	$(call spare_selftest,$(TOP),$(SPARE_TOP_DB),$(SPARE_DIR)/selftest/$(TOP),$(SPARE_TOP_USED))
	@echo "spare-selftest: every planted fault fails its level, and both clean runs pass"

# CI has only the partition through global placement
spare-report-ci: $(CI_DB)
	$(call spare_report,$(PARTITION),$(CI_DB),$(SPARE_DIR)/ci/$(PARTITION),) \
		|| { tail -n 20 $(SPARE_DIR)/ci/$(PARTITION)/report.log; exit 1; }
	tail -n 1 $(SPARE_DIR)/ci/$(PARTITION)/report.log

spare-selftest-ci: $(CI_DB)
	$(call spare_selftest,$(PARTITION),$(CI_DB),$(SPARE_DIR)/ci/selftest/$(PARTITION))
	@echo "spare-selftest-ci: every planted fault fails the partition, and the clean run passes"
