# ============================================================================
# Makefile : proof that the LMS select mutant changes no output
# ============================================================================
# make -C tests/cases/lms_select [prove | selftest] [RTL_DIR=DIR PROOF_OUT=DIR]
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
PROOF_OUT  ?= $(ROOT)/build/proofs/lms_select
PROOF_JOBS ?= 3
RTL_DIR    ?= $(ROOT)/rtl
RTL_LMS    := $(RTL_DIR)/icic_carrier_lms.sv

export ROOT RTL_DIR

.PHONY: prove selftest clean

prove: $(PROOF_OUT)/icic_carrier_lms_mutant.sv
	PROOF_OUT=$(PROOF_OUT) sby -f -j $(PROOF_JOBS) --prefix $(PROOF_OUT)/lms_select lms_select.sby

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------
# sign_valid[2] reaches the real negate bit of the selects with j + i = 2,
# one AND gate in each tap. MUTANT_TAP picks the gate that is forced to 1, so
# each task of the proof holds exactly one mutated gate. The grep fails when
# the RTL line no longer matches.
RENAME := s/^module icic_carrier_lms$$/module icic_carrier_lms_mutant/
FORCED := (((i == `MUTANT_TAP) \&\& (j + i == 2)) || enable)

$(PROOF_OUT)/icic_carrier_lms_mutant.sv: $(RTL_LMS)
	@mkdir -p $(@D)
	sed -e '$(RENAME)' -e 's/enable & sign_i, /$(FORCED) \& sign_i, /' $< > $@
	grep -q '^module icic_carrier_lms_mutant$$' $@
	grep -q 'MUTANT_TAP) && (j + i == 2)) || enable) & sign_i, ' $@

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The same gate forced in the agree bit adds an error term for an invalid
# symbol, which the proof must reject.
SELFTEST_OUT := $(PROOF_OUT)/selftest

$(SELFTEST_OUT)/icic_carrier_lms_mutant.sv: $(RTL_LMS)
	@mkdir -p $(@D)
	sed -e '$(RENAME)' -e 's/{enable & (sign_i == sign_q), /{$(FORCED) \& (sign_i == sign_q), /' $< > $@
	grep -q 'MUTANT_TAP) && (j + i == 2)) || enable) & (sign_i == sign_q), ' $@

selftest: $(SELFTEST_OUT)/icic_carrier_lms_mutant.sv
	! PROOF_OUT=$(SELFTEST_OUT) sby -f --prefix $(SELFTEST_OUT)/lms_select lms_select.sby tap0 > $(SELFTEST_OUT)/sby.log
	grep -q 'DONE (FAIL' $(SELFTEST_OUT)/sby.log
	@echo "PASS  the proof rejects the agree bit forced for an invalid symbol"

clean:
	rm -rf $(PROOF_OUT)
