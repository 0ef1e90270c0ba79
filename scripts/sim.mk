SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD ?= $(SIM_ROOT)/build/scan
SIM_RESULTS = $(SIM_ROOT)/build/$(1)/results/sky130hd/$(1)/base
SIM_FINAL = $(SIM_ROOT)/build/$(1)/results/sky130hd/$(1)/eco/6_final.v

CHANNEL_GROUP_NETLIST ?= $(call SIM_FINAL,channel_group)
CHANNEL_GROUP_CHAINS ?= $(call SIM_RESULTS,channel_group)/scan_chains.txt
LEMHI_ROC_NETLIST ?= $(call SIM_FINAL,lemhi_roc)
LEMHI_ROC_CHAINS ?= $(call SIM_RESULTS,lemhi_roc)/scan_chains.txt

.PHONY: scan-sim-channel_group scan-sim-lemhi_roc reset-sim-channel_group reset-sim-lemhi_roc sim-selftest

scan-sim-channel_group:
	$(SIM_ROOT)/scripts/scan_sim --netlist $(CHANNEL_GROUP_NETLIST) --chains $(CHANNEL_GROUP_CHAINS) \
	  --work $(SIM_BUILD)/scan_channel_group

scan-sim-lemhi_roc:
	$(SIM_ROOT)/scripts/scan_sim --netlist $(LEMHI_ROC_NETLIST) --chains $(LEMHI_ROC_CHAINS) \
	  --partition-netlist $(CHANNEL_GROUP_NETLIST) --partition-chains $(CHANNEL_GROUP_CHAINS) \
	  --work $(SIM_BUILD)/scan_lemhi_roc

reset-sim-channel_group:
	$(SIM_ROOT)/scripts/reset_sim --level channel_group --rtl $(SIM_ROOT)/rtl --work $(SIM_BUILD)/reset_channel_group_rtl
	$(SIM_ROOT)/scripts/reset_sim --level channel_group --netlist $(CHANNEL_GROUP_NETLIST) \
	  --work $(SIM_BUILD)/reset_channel_group_netlist

reset-sim-lemhi_roc:
	$(SIM_ROOT)/scripts/reset_sim --level lemhi_roc --rtl $(SIM_ROOT)/rtl --work $(SIM_BUILD)/reset_lemhi_roc_rtl
	$(SIM_ROOT)/scripts/reset_sim --level lemhi_roc --netlist $(LEMHI_ROC_NETLIST) \
	  --partition-netlist $(CHANNEL_GROUP_NETLIST) --work $(SIM_BUILD)/reset_lemhi_roc_netlist

# Each check must fail on a broken copy, and for its own reason: one flop
# with its SCD pin left open, and one register of the RTL without its reset.
sim-selftest:
	rm -rf $(SIM_BUILD)/selftest
	mkdir -p $(SIM_BUILD)/selftest/rtl
	sed '0,/\.SCD([^)]*)/s//.SCD()/' $(CHANNEL_GROUP_NETLIST) > $(SIM_BUILD)/selftest/open_scd.v
	! $(SIM_ROOT)/scripts/scan_sim --netlist $(SIM_BUILD)/selftest/open_scd.v --chains $(CHANNEL_GROUP_CHAINS) \
	  --work $(SIM_BUILD)/selftest/scan > $(SIM_BUILD)/selftest/scan.log
	grep -E ' fail \(' $(SIM_BUILD)/selftest/scan.log
	grep -qx 'SCAN FAIL' $(SIM_BUILD)/selftest/scan/run.log
	cp $(SIM_ROOT)/rtl/*.sv $(SIM_BUILD)/selftest/rtl/
	sed -i '0,/^ *sample <= 1.b0;/{/^ *sample <= 1.b0;/d}' $(SIM_BUILD)/selftest/rtl/sar_control.sv
	! cmp -s $(SIM_ROOT)/rtl/sar_control.sv $(SIM_BUILD)/selftest/rtl/sar_control.sv
	! $(SIM_ROOT)/scripts/reset_sim --level channel_group --rtl $(SIM_BUILD)/selftest/rtl \
	  --work $(SIM_BUILD)/selftest/reset > $(SIM_BUILD)/selftest/reset.log
	grep -q '^unknown afe_sample' $(SIM_BUILD)/selftest/reset.log
	grep -E '^RESET FAIL' $(SIM_BUILD)/selftest/reset.log
	@echo "sim-selftest: both checks fail on their broken inputs"
