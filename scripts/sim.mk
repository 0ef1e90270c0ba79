SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD ?= $(SIM_ROOT)/build/scan
SIM_RESULTS = $(SIM_ROOT)/build/$(1)/results/sky130hd/$(1)/base
SIM_FINAL = $(SIM_ROOT)/build/$(1)/results/sky130hd/$(1)/eco/6_final.v

CHANNEL_GROUP_NETLIST ?= $(call SIM_FINAL,channel_group)
CHANNEL_GROUP_CHAINS ?= $(call SIM_RESULTS,channel_group)/scan_chains.txt
LEMHI_ROC_NETLIST ?= $(call SIM_FINAL,lemhi_roc)
LEMHI_ROC_CHAINS ?= $(call SIM_RESULTS,lemhi_roc)/scan_chains.txt
LEMHI_ROC_RTL ?= $(SIM_ROOT)/rtl

.PHONY: scan-sim-channel_group scan-sim-lemhi_roc reset-sim-channel_group reset-sim-lemhi_roc sim-selftest bench-selftest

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
	$(SIM_ROOT)/scripts/reset_sim --level lemhi_roc --rtl $(LEMHI_ROC_RTL) --work $(SIM_BUILD)/reset_lemhi_roc_rtl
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

# The FIFO rate of the workload run must fail on a copy of the RTL whose
# collector takes a hit only every other cycle.
BENCH_SELFTEST_DIR ?= $(SIM_ROOT)/build/bench_selftest
KIT_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
TOP_DESIGN = $(SIM_ROOT)/designs/lemhi_roc.json
TOP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOP_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["bench"]["files"]))')

bench-selftest:
	rm -rf $(BENCH_SELFTEST_DIR)
	mkdir -p $(BENCH_SELFTEST_DIR)/rtl
	cp $(SIM_ROOT)/rtl/*.sv $(BENCH_SELFTEST_DIR)/rtl/
	sed -i 's/assign take = grant_found && space;/assign take = grant_found \&\& space \&\& !hit_valid;/' \
	  $(BENCH_SELFTEST_DIR)/rtl/hit_collector.sv
	! cmp -s $(SIM_ROOT)/rtl/hit_collector.sv $(BENCH_SELFTEST_DIR)/rtl/hit_collector.sv
	cd $(SIM_ROOT) && verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BENCH_SELFTEST_DIR)/obj --top-module lemhi_roc_tb -o bench \
	  $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v $(wildcard $(SRAM_MODELS)/sky130_sram_*_32x*_8.v) \
	  $(patsubst rtl/%,$(BENCH_SELFTEST_DIR)/rtl/%,$(TOP_RTL)) $(TOP_BENCH) > $(BENCH_SELFTEST_DIR)/build.log 2>&1
	cd $(SIM_ROOT) && $(BENCH_SELFTEST_DIR)/obj/bench +test=workload +period_ns=12.5 > $(BENCH_SELFTEST_DIR)/workload.log
	grep '^FIGURE fifo_hits_per_cycle' $(BENCH_SELFTEST_DIR)/workload.log
	grep 'BENCH ERROR \[FIGURE\].*fifo_hits_per_cycle' $(BENCH_SELFTEST_DIR)/workload.log
	grep '^BENCH FAIL' $(BENCH_SELFTEST_DIR)/workload.log
	! grep -q '^BENCH PASS' $(BENCH_SELFTEST_DIR)/workload.log
	@echo "bench-selftest: the workload run fails on the FIFO rate of the slowed collector"

# HIT_WRITES across its wrap and an RX_ERR at 0xFFFF take over four million
# cycles at the top, so this run stays out of the sign-off bench. It is built
# with the sign-off bench's files, defines and flags, except that the kit's cell
# Verilog stands in for the clock gate model that signoff writes. The SRAM
# models are copied with VERBOSE at 0, as signoff does, because each access
# would otherwise print a line and the log would outgrow its 50 MB limit. A
# last line other than BENCH PASS, Verilator's report aside, fails.
WRAP_TEST_ROOT ?= $(SIM_ROOT)
WRAP_TEST_DIR ?= $(SIM_ROOT)/build/wrap_test
WRAP_TEST_SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
WRAP_TEST_MODELS = $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v \
  $(foreach sram,$(WRAP_TEST_SRAMS),$(WRAP_TEST_DIR)/$(sram).v)

.PHONY: wrap-test

wrap-test:
	rm -rf $(WRAP_TEST_DIR)
	mkdir -p $(WRAP_TEST_DIR)
	for sram in $(WRAP_TEST_SRAMS); do \
	  sed 's/^\( *parameter VERBOSE = \)1 *;/\10 ;/' $(SRAM_MODELS)/$$sram.v > $(WRAP_TEST_DIR)/$$sram.v || exit 1; \
	  grep -q 'parameter VERBOSE = 0 ;' $(WRAP_TEST_DIR)/$$sram.v || exit 1; \
	done
	cd $(WRAP_TEST_ROOT) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(WRAP_TEST_DIR)/obj \
	  --cc --main --exe --prefix Vbench --top-module lemhi_roc_tb -o bench --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -I$(WRAP_TEST_ROOT)/tb -I$(WRAP_TEST_ROOT)/rtl -I$(WRAP_TEST_ROOT) \
	  $(WRAP_TEST_MODELS) $(addprefix $(WRAP_TEST_ROOT)/,$(TOP_RTL) $(TOP_BENCH)) > $(WRAP_TEST_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(WRAP_TEST_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(WRAP_TEST_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(WRAP_TEST_DIR)/compile.log 2>&1 || { tail -n 20 $(WRAP_TEST_DIR)/compile.log; exit 1; }
	cd $(WRAP_TEST_ROOT) && prlimit --fsize=50000000 --core=0 --stack=1000000000 $(WRAP_TEST_DIR)/obj/bench \
	  +verilator+seed+1 +test=hit_writes_wrap +period_ns=12.5 > $(WRAP_TEST_DIR)/run.log 2>&1 \
	  || { tail -n 20 $(WRAP_TEST_DIR)/run.log; exit 1; }
	grep -E '^(before|after|saturated|still|note)|^BENCH' $(WRAP_TEST_DIR)/run.log
	grep -v '^- ' $(WRAP_TEST_DIR)/run.log | tail -n 1 | grep -qx 'BENCH PASS'

# unit bench of the configuration counters
COUNTER_ROOT ?= $(SIM_ROOT)
COUNTER_DIR ?= $(SIM_ROOT)/build/counter_test

.PHONY: counter-test counter-selftest wrap-selftest

counter-test:
	rm -rf $(COUNTER_DIR)
	mkdir -p $(COUNTER_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(COUNTER_DIR)/obj --top-module counter_tb -o counter_tb \
	  $(COUNTER_ROOT)/rtl/config_unit.sv $(COUNTER_ROOT)/tb/counter_tb.sv > $(COUNTER_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(COUNTER_DIR)/build.log; exit 1; }
	$(COUNTER_DIR)/obj/counter_tb > $(COUNTER_DIR)/run.log 2>&1 \
	  || { grep '^COUNTER' $(COUNTER_DIR)/run.log | head -n 20; exit 1; }
	grep -x 'COUNTER PASS' $(COUNTER_DIR)/run.log

# The unit bench must fail on two broken copies of config_unit: HIT_WRITES
# saturating as in release 1.0, and RELAY_DROP (counter 8) wrapping.
COUNTER_SELFTEST = $(SIM_ROOT)/build/counter_selftest
COUNTER_CONDITION = (i == HIT_WRITES || counter\[i\] != 16'hffff)

counter-selftest:
	rm -rf $(COUNTER_SELFTEST)
	for copy in saturating wrapping; do \
	  mkdir -p $(COUNTER_SELFTEST)/$$copy/rtl $(COUNTER_SELFTEST)/$$copy/tb || exit 1; \
	  cp $(SIM_ROOT)/tb/counter_tb.sv $(COUNTER_SELFTEST)/$$copy/tb/ || exit 1; \
	done
	sed "s/$(COUNTER_CONDITION)/(counter[i] != 16'hffff)/" $(SIM_ROOT)/rtl/config_unit.sv \
	  > $(COUNTER_SELFTEST)/saturating/rtl/config_unit.sv
	sed "s/$(COUNTER_CONDITION)/(i == HIT_WRITES || i == 8 || counter[i] != 16'hffff)/" $(SIM_ROOT)/rtl/config_unit.sv \
	  > $(COUNTER_SELFTEST)/wrapping/rtl/config_unit.sv
	! cmp -s $(SIM_ROOT)/rtl/config_unit.sv $(COUNTER_SELFTEST)/saturating/rtl/config_unit.sv
	! cmp -s $(SIM_ROOT)/rtl/config_unit.sv $(COUNTER_SELFTEST)/wrapping/rtl/config_unit.sv
	for copy in saturating wrapping; do \
	  ! $(MAKE) --no-print-directory -f $(SIM_ROOT)/scripts/sim.mk counter-test COUNTER_ROOT=$(COUNTER_SELFTEST)/$$copy \
	    COUNTER_DIR=$(COUNTER_SELFTEST)/$$copy/test > $(COUNTER_SELFTEST)/$$copy.log 2>&1 || exit 1; \
	  grep -x 'COUNTER FAIL: [0-9]* errors' $(COUNTER_SELFTEST)/$$copy/test/run.log || exit 1; \
	done
	grep -q 'HIT_WRITES read ffff, expected 0002' $(COUNTER_SELFTEST)/saturating/test/run.log
	grep -q 'RELAY_DROP read 0002, expected ffff' $(COUNTER_SELFTEST)/wrapping/test/run.log
	@echo "counter-selftest: the unit bench fails on a saturating HIT_WRITES and on a wrapping RELAY_DROP"

# The wrap run must fail on a copy whose HIT_WRITES saturates, and for that reason.
WRAP_SELFTEST = $(SIM_ROOT)/build/wrap_selftest

wrap-selftest:
	rm -rf $(WRAP_SELFTEST)
	mkdir -p $(WRAP_SELFTEST)/copy
	cp -r $(addprefix $(SIM_ROOT)/,rtl tb model tests designs) $(WRAP_SELFTEST)/copy/
	sed "s/$(COUNTER_CONDITION)/(counter[i] != 16'hffff)/" $(SIM_ROOT)/rtl/config_unit.sv \
	  > $(WRAP_SELFTEST)/copy/rtl/config_unit.sv
	! cmp -s $(SIM_ROOT)/rtl/config_unit.sv $(WRAP_SELFTEST)/copy/rtl/config_unit.sv
	! $(MAKE) --no-print-directory -f $(SIM_ROOT)/scripts/sim.mk wrap-test WRAP_TEST_ROOT=$(WRAP_SELFTEST)/copy \
	  WRAP_TEST_DIR=$(WRAP_SELFTEST)/test PYTHON=$(PYTHON) > $(WRAP_SELFTEST)/wrap-test.log 2>&1
	grep 'BENCH ERROR \[HIT_WRITES\] .*after the wrap: HIT_WRITES .* read ff, expected' $(WRAP_SELFTEST)/test/run.log
	grep -v '^- ' $(WRAP_SELFTEST)/test/run.log | tail -n 1 | grep '^BENCH FAIL'
	@echo "wrap-selftest: the wrap run fails on a saturating HIT_WRITES"
