# ============================================================================
# proofs.mk : 64QAM revision, proofs of the surviving mutants
# ============================================================================
# The base's proofs of the partition's and the top's survivors run on the
# patched copy, with the revision's own window and FIR harness.
QAM64_PROOF_OUT  := $(BUILD)/proofs/qam64
QAM64_PROOF_JOBS ?= 2

.PHONY: qam64-proofs

# The copy is made only when it is missing, because the revision's sign-off
# runs read it and a new copy removes it first.
qam64-proofs:
	test -d $(QAM64_SRC)/rtl || $(MAKE) qam64-src
	$(MAKE) -C tests/cases/lms_select prove selftest PROOF_JOBS=$(QAM64_PROOF_JOBS) \
	  RTL_DIR=$(abspath $(QAM64_SRC))/rtl PROOF_OUT=$(abspath $(QAM64_PROOF_OUT))/lms_select
	$(MAKE) -C tests/cases/west_stage11 prove selftest PROOF_JOBS=$(QAM64_PROOF_JOBS) REVISION=qam64 \
	  RTL_DIR=$(abspath $(QAM64_SRC))/rtl MODELS_DIR=$(abspath $(QAM64_SRC))/models \
	  PROOF_OUT=$(abspath $(QAM64_PROOF_OUT))/west_stage11
