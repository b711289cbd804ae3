# ============================================================================
# Makefile : proof that carrier 1's west stage 11 mutant changes no output
# ============================================================================
# make -C tests/cases/west_stage11 [prove | selftest]
#   [REVISION=qam64 RTL_DIR=DIR MODELS_DIR=DIR PROOF_OUT=DIR]
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
CASE_DIR   := $(ROOT)/tests/cases/west_stage11
PROOF_OUT  ?= $(ROOT)/build/proofs/west_stage11
PROOF_JOBS ?= 2
RTL_DIR    ?= $(ROOT)/rtl
MODELS_DIR ?= $(ROOT)/models
RTL_WINDOW := $(RTL_DIR)/icic_carrier_window.sv
SBY        := sby -f -j $(PROOF_JOBS) --prefix $(PROOF_OUT)/west_stage11 west_stage11.sby

# ----------------------------------------------------------------------------
# Harness of each revision
# ----------------------------------------------------------------------------
# The 64QAM revision sends the FIR 7 select bits a window position and
# polarization (2 x 10 x 7) in place of 8 a lane and tap (16 x 3 x 8), so its
# miter and FIR harness are files of their own.
REVISION ?= base

ifeq ($(REVISION),base)
HARNESS         :=
FIR_SELECT_BITS := 384
else ifeq ($(REVISION),qam64)
HARNESS         := _qam64
FIR_SELECT_BITS := 140
else
$(error REVISION must be base or qam64, not $(REVISION))
endif

WINDOW_MITER := $(CASE_DIR)/window_miter$(HARNESS).sv
FIR_ZERO     := $(CASE_DIR)/fir_zero$(HARNESS).sv

export ROOT PROOF_OUT RTL_DIR MODELS_DIR WINDOW_MITER FIR_ZERO FIR_SELECT_BITS

.PHONY: prove selftest clean

prove: $(PROOF_OUT)/icic_carrier_window_mutant.sv
	yosys -q -l $(PROOF_OUT)/structure.log -c structure.tcl > /dev/null
	grep '^PASS' $(PROOF_OUT)/structure.log
	$(SBY) window fir

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------
# The clock input of stage 11's gate is held at 1, so that stage is never
# clocked. The wrapper passes clk straight to the cell's CLK pin, where the
# sign-off drew the mutant. The greps fail when the RTL no longer matches.
GATE_RANGE := /begin : g_delay$$/,/\.enable      (valid\[s-1\]),/
HELD_CLOCK := (s == 11 ? 1'b1 : clk)

$(PROOF_OUT)/icic_carrier_window_mutant.sv: $(RTL_WINDOW)
	@mkdir -p $(@D)
	sed -e 's/^module icic_carrier_window$$/module icic_carrier_window_mutant/' \
	    -e "$(GATE_RANGE) s/\.clk         (clk),/.clk         $(HELD_CLOCK),/" $< > $@
	grep -q '^module icic_carrier_window_mutant$$' $@
	test "$$(grep -c -F "$(HELD_CLOCK)" $@)" -eq 1

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each proof must fail on an input that breaks it: west inputs driven, LMS
# signs compared, FIR selects freed, the cone let out through the east FIR,
# and carrier 2, whose west inputs come from carrier 1.
selftest: $(PROOF_OUT)/icic_carrier_window_mutant.sv
	for task in window_open window_signs fir_open; do \
	  ! $(SBY) $$task > $(PROOF_OUT)/selftest_$$task.log || exit 1; \
	  grep -q 'DONE (FAIL' $(PROOF_OUT)/selftest_$$task.log || exit 1; \
	  echo "PASS  $$task gives a counterexample"; \
	done
	! CONE_EXIT=u_fir_east yosys -q -l $(PROOF_OUT)/selftest_cone.log -c structure.tcl > /dev/null 2>&1
	grep -q 'Assertion failed: selection is not empty: @cone %co2' $(PROOF_OUT)/selftest_cone.log
	@echo "PASS  the cone check rejects the east FIR as the way out"
	! CARRIER=u_carrier2 yosys -q -l $(PROOF_OUT)/selftest_tie.log -c structure.tcl > /dev/null 2>&1
	grep -q 'u_carrier2.west_in_valid is not tied to zero' $(PROOF_OUT)/selftest_tie.log
	@echo "PASS  the tie check rejects carrier 2"

clean:
	rm -rf $(PROOF_OUT)
