# ============================================================================
# realign.mk : full realignment sweep of the top testbench
# ============================================================================
# SIM_RUN names the simulator and comes from the tool settings. REALIGN_RTL
# can point the sweep at another copy of rtl/.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
REALIGN_BUILD ?= $(BUILD)/checks/realign
REALIGN_CPUS  ?= 0-3
REALIGN_RTL   ?= rtl

REALIGN_SOURCES = models/asap7_icg.sv models/fakeregfile_64x64.sv \
                  $(addprefix $(REALIGN_RTL)/,icic_pkg.sv icic_sram_64x64.sv icic_clock_gate.sv \
                    icic_clock_mux.sv icic_reset_sync.sv) \
                  $(sort $(wildcard $(REALIGN_RTL)/icic_carrier*.sv)) \
                  $(sort $(wildcard $(REALIGN_RTL)/icic_top*.sv)) \
                  tb/icic_tb_pkg.sv tb/icic_top_model_pkg.sv tb/icic_top_tb.sv

.PHONY: realign-sweep realign-sweep-selftest

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Every event spacing from 64 to 130 words with every lag from 0 to 56
# cycles, in one run of the bench. The bench prints a line for each case
# that fails and a summary of the counts.
realign-sweep:
	@mkdir -p $(REALIGN_BUILD)
	@printf '%s\n' --timescale 1ns/1ps '--top icic_top_tb' $(abspath $(REALIGN_SOURCES)) > $(REALIGN_BUILD)/files.f
	@taskset -c $(REALIGN_CPUS) $(SIM_RUN) -f $(REALIGN_BUILD)/files.f +test=realign +sweep=full \
	  > $(REALIGN_BUILD)/sweep.log 2>&1; status=$$?; \
	grep -E '^realign spacing' $(REALIGN_BUILD)/sweep.log | head -10; \
	grep -E '^realign:' $(REALIGN_BUILD)/sweep.log || { tail -20 $(REALIGN_BUILD)/sweep.log; exit 1; }; \
	test $$status -eq 0 && tail -1 $(REALIGN_BUILD)/sweep.log | grep -qx 'BENCH PASS' \
	  || { echo "FAIL  realign sweep (exit $$status), see $(REALIGN_BUILD)/sweep.log"; exit 1; }

# ----------------------------------------------------------------------------
# Check on a bad input
# ----------------------------------------------------------------------------
# The sweep must fail on an RTL copy whose overflow returns every carrier
# while release is stopped, which keeps the block unaligned.
REALIGN_BAD := $(REALIGN_BUILD)/bad

realign-sweep-selftest:
	@mkdir -p $(REALIGN_BAD)
	rm -rf $(REALIGN_BAD)/rtl && cp -r rtl $(REALIGN_BAD)/rtl
	sed -i 's/assign carrier_return = stop | overflow_copy\[CARRIER\];/assign carrier_return = overflow_any;/' \
	  $(REALIGN_BAD)/rtl/icic_top_release.sv
	! cmp -s rtl/icic_top_release.sv $(REALIGN_BAD)/rtl/icic_top_release.sv
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) realign-sweep \
	  REALIGN_BUILD=$(REALIGN_BAD)/run REALIGN_RTL=$(REALIGN_BAD)/rtl > $(REALIGN_BAD)/sweep.log 2>&1
	grep -E '^realign: .* [1-9][0-9]* gave no result' $(REALIGN_BAD)/sweep.log
	@echo "PASS  realign sweep fails on an overflow that returns every carrier while release is stopped"
