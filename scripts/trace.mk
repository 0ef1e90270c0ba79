# command order of the two-port case after reset and of the writes ahead of a TRIG_CMD
# The bench is built as the sign-off builds it, with the kit's cell Verilog for the clock gate and the SRAM models
# at VERBOSE 0 as in wrap-test. The model and file lists come from sim.mk.
TRACE_DIR ?= $(SIM_ROOT)/build/command_trace
TRACE_BENCH ?= $(SIM_ROOT)/tb/lemhi_roc_tb.sv
TRACE_SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TRACE_MODELS = $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v \
  $(foreach sram,$(TRACE_SRAMS),$(TRACE_DIR)/$(sram).v)
TRACE_TESTS = resets triggers

# window markers
# The probe is switched on just above the comment that opens a traced case and off above the comment of the
# case after it. Each comment must appear exactly once in the bench.
TRACE_RESETS_ON = // the first frames allowed after reset are a group enable and a TRIG_CMD on two ports
TRACE_RESETS_OFF = // the same two frames back to back on one port
TRACE_TRIGGERS_ON = // a write 2, 3 and 4 cycles ahead of a TRIG_CMD
TRACE_TRIGGERS_OFF = // every pair of trigger types meets in every channel

# $(1) name of the marker variable, $(2) value of trace_on
define trace_switch
count=$$(grep -o -F -- '$($(1))' $(TRACE_DIR)/lemhi_roc_tb.sv | wc -l); \
	test "$$count" -eq 1 || { echo "command-trace: '$($(1))' found $$count times in $(TRACE_BENCH), expected once"; exit 1; }; \
	line=$$(grep -n -F -- '$($(1))' $(TRACE_DIR)/lemhi_roc_tb.sv | cut -d: -f1); \
	sed -i "$${line}i\\    u_trace.trace_on = $(2);" $(TRACE_DIR)/lemhi_roc_tb.sv
endef

.PHONY: command-trace

# The traced copy takes the place of tb/lemhi_roc_tb.sv in the file list. Without that entry both would be
# compiled, and -Wno-MODDUP would hide the second lemhi_roc_tb.
command-trace:
	test -n "$(filter tb/lemhi_roc_tb.sv,$(TOP_BENCH))" || { echo "command-trace: tb/lemhi_roc_tb.sv is not in the bench's files"; exit 1; }
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)
	cp $(TRACE_BENCH) $(TRACE_DIR)/lemhi_roc_tb.sv
	$(call trace_switch,TRACE_RESETS_ON,1'b1)
	$(call trace_switch,TRACE_RESETS_OFF,1'b0)
	$(call trace_switch,TRACE_TRIGGERS_ON,1'b1)
	$(call trace_switch,TRACE_TRIGGERS_OFF,1'b0)
	line=$$(grep -n '^endmodule' $(TRACE_DIR)/lemhi_roc_tb.sv | tail -n 1 | cut -d: -f1); \
	  test -n "$$line" || { echo "command-trace: no endmodule in $(TRACE_BENCH)"; exit 1; }; \
	  sed -i "$${line}i\\  trace_probe u_trace();" $(TRACE_DIR)/lemhi_roc_tb.sv

	for sram in $(TRACE_SRAMS); do \
	  sed 's/^\( *parameter VERBOSE = \)1 *;/\10 ;/' $(SRAM_MODELS)/$$sram.v > $(TRACE_DIR)/$$sram.v || exit 1; \
	  grep -q 'parameter VERBOSE = 0 ;' $(TRACE_DIR)/$$sram.v || exit 1; \
	done

	cd $(SIM_ROOT) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(TRACE_DIR)/obj \
	  --cc --main --exe --prefix Vbench --top-module lemhi_roc_tb -o bench --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -I$(SIM_ROOT)/tb -I$(SIM_ROOT)/rtl -I$(SIM_ROOT) \
	  $(TRACE_MODELS) $(addprefix $(SIM_ROOT)/,$(TOP_RTL) $(filter-out tb/lemhi_roc_tb.sv,$(TOP_BENCH))) \
	  $(TRACE_DIR)/lemhi_roc_tb.sv $(SIM_ROOT)/tests/trace/command_trace.sv > $(TRACE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(TRACE_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(TRACE_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(TRACE_DIR)/compile.log 2>&1 || { tail -n 20 $(TRACE_DIR)/compile.log; exit 1; }

	for test in $(TRACE_TESTS); do \
	  cd $(SIM_ROOT) && prlimit --fsize=50000000 --core=0 --stack=1000000000 $(TRACE_DIR)/obj/bench \
	    +verilator+seed+1 +test=$$test +period_ns=12.5 > $(TRACE_DIR)/$$test.log 2>&1 \
	    || { tail -n 20 $(TRACE_DIR)/$$test.log; exit 1; }; \
	  grep -v '^- ' $(TRACE_DIR)/$$test.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    || { grep '^BENCH' $(TRACE_DIR)/$$test.log | tail -n 5; echo "command-trace: +test=$$test did not pass"; exit 1; }; \
	  $(PYTHON) $(SIM_ROOT)/tests/trace/fold_trace.py < $(TRACE_DIR)/$$test.log > $(TRACE_DIR)/$$test.txt || exit 1; \
	  grep -q '^TRACE' $(TRACE_DIR)/$$test.txt || { echo "command-trace: no TRACE lines in +test=$$test"; exit 1; }; \
	  echo "command-trace: $(TRACE_DIR)/$$test.txt, $$(grep -c '^TRACE' $(TRACE_DIR)/$$test.txt) TRACE lines"; \
	done

# The trace must fail on a bench whose window comment was reworded.
TRACE_SELFTEST = $(SIM_ROOT)/build/command_trace_selftest

.PHONY: command-trace-selftest

command-trace-selftest:
	rm -rf $(TRACE_SELFTEST)
	mkdir -p $(TRACE_SELFTEST)
	sed 's|$(TRACE_TRIGGERS_ON)|// a write two to four cycles ahead of a TRIG_CMD|' $(SIM_ROOT)/tb/lemhi_roc_tb.sv \
	  > $(TRACE_SELFTEST)/lemhi_roc_tb.sv
	! cmp -s $(SIM_ROOT)/tb/lemhi_roc_tb.sv $(TRACE_SELFTEST)/lemhi_roc_tb.sv
	! $(MAKE) --no-print-directory -C $(SIM_ROOT) command-trace TRACE_BENCH=$(TRACE_SELFTEST)/lemhi_roc_tb.sv \
	  TRACE_DIR=$(TRACE_SELFTEST)/run > $(TRACE_SELFTEST)/command-trace.log 2>&1
	grep "^command-trace: '$(TRACE_TRIGGERS_ON)' found 0 times" $(TRACE_SELFTEST)/command-trace.log
	@echo "command-trace-selftest: the trace fails on a bench without its window comment"
