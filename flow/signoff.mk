# ============================================================================
# signoff.mk : clean rebuild and sign-off of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
SIGNOFF_LOGS           ?= $(BUILD)/signoff/steps
SIGNOFF_JOBS           ?= 6
SIGNOFF_CONFIG_carrier := signoff/icic_carrier.toml
SIGNOFF_CONFIG_top     := signoff/icic_top.toml
SIGNOFF_CONFIG_carrier_qam64 := signoff/icic_carrier_qam64.toml
SIGNOFF_CONFIG_top_qam64     := signoff/icic_top_qam64.toml
SIGNOFF_CONFIG_carrier_c1    := signoff/icic_carrier_c1.toml
SIGNOFF_CONFIG_top_c1        := signoff/icic_top_c1.toml

# SIGNOFF_RELEASE=1 runs the six whole sign-offs against the release bars.
SIGNOFF_RELEASE ?=
SIGNOFF_FLAGS    = $(if $(SIGNOFF_RELEASE),--release)

# Each step runs even when an earlier one failed, so that one pass lists all
# the work that is left. A later step that needs a failed one fails as well.
# The base is built first, since the revision's ECO starts from its
# floorplan databases and is compared with its routed layouts. Change C1 is
# made in metal only on the revision's routed layouts.
SIGNOFF_STEPS := signoff-clean signoff-build-carrier signoff-build-top signoff-build-qam64 signoff-build-c1 \
                 equiv qam64-equiv c1-equiv signoff-run-carriers signoff-run-tops signoff-run-top_c1 \
                 checks signoff-targets qam64-targets c1-targets qam64-proofs check-frozen handoff

.PHONY: signoff signoff-clean signoff-build-carrier signoff-build-top signoff-build-qam64 \
        signoff-build-c1 signoff-run-carriers signoff-run-tops signoff-targets

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  started=$$SECONDS; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); \
	    echo "PASS  $$step  ($$((SECONDS - started)) s)"; \
	  else \
	    failed="$$failed $$step"; \
	    echo "FAIL  $$step  ($$((SECONDS - started)) s)"; \
	    tail -15 $(SIGNOFF_LOGS)/$$step.log | sed 's/^/      /'; \
	  fi; \
	done; \
	echo "signoff: $$passed steps passed, logs in $(SIGNOFF_LOGS)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Clean rebuild
# ----------------------------------------------------------------------------
# Only what the flows write is removed, so trial folders beside it stay.
signoff-clean:
	rm -rf $(SYNTH_BUILD)/icic_carrier $(SYNTH_BUILD)/icic_top
	rm -rf $(CARRIER_BUILD)/*.odb $(CARRIER_BUILD)/*.def $(CARRIER_BUILD)/final.gds \
	  $(CARRIER_BUILD)/scan_chains.txt $(CARRIER_BUILD)/views $(CARRIER_BUILD)/logs $(CARRIER_BUILD)/reports
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/final.gds \
	  $(TOP_BUILD)/scan_chains.rpt $(TOP_BUILD)/views $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -rf $(QAM64_SRC) $(QAM64_SYNTH) $(QAM64_CARRIER) $(QAM64_TOP) $(SEED_BUILD)
	rm -rf $(C1_SRC) $(C1_SYNTH) $(C1_CARRIER) $(C1_TOP)

# Both levels must end at the DEF and GDS that their sign-off reads.
signoff-build-carrier: carrier carrier-views
	@for file in $(CARRIER_BUILD)/final.def $(CARRIER_BUILD)/final.gds; do \
	  [ -f $$file ] || { echo "signoff: the partition flow did not write $$file"; exit 1; }; \
	done

signoff-build-top: top
	@for file in $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds; do \
	  [ -f $$file ] || { echo "signoff: the top flow stops before $$file"; exit 1; }; \
	done

# The revision: patched copy, synthesis and the ECO at both levels.
signoff-build-qam64: qam64-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) qam64-layout
	@for file in $(QAM64_CARRIER)/final.def $(QAM64_CARRIER)/final.gds $(QAM64_TOP)/final.def $(QAM64_TOP)/final.gds; do \
	  [ -f $$file ] || { echo "signoff: the revision's ECO flow did not write $$file"; exit 1; }; \
	done

# Change C1: patched copy, synthesis, the metal-only change at both levels and
# the record of the nets that it routed.
signoff-build-c1: c1-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) c1-layout c1-diff
	@for file in $(C1_CARRIER)/final.def $(C1_CARRIER)/final.gds $(C1_TOP)/final.def $(C1_TOP)/final.gds; do \
	  [ -f $$file ] || { echo "signoff: the change's ECO did not write $$file"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# The partitions first, since each top's levels check reads its partition's
# run. The two revisions of a level run side by side. SIGNOFF OPEN leaves the
# level unsigned, so only SIGNOFF PASS counts.
signoff-run-carrier signoff-run-top signoff-run-carrier_qam64 signoff-run-top_qam64 \
signoff-run-carrier_c1 signoff-run-top_c1: signoff-run-%:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG_$*) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/run-$*.log 2>&1; \
	  status=$$?; verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/run-$*.log); \
	  echo "$(SIGNOFF_CONFIG_$*): $$verdict"; \
	  [ $$status -eq 0 ] && [ "$${verdict#SIGNOFF PASS}" != "$$verdict" ]

# The three partitions run side by side, and the two tops of the revisions.
# The change's top runs after them, since three tops at once exceed the
# machine's memory.
signoff-run-carriers:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-run-carrier & base=$$!; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-run-carrier_qam64 & revision=$$!; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-run-carrier_c1 & change=$$!; \
	wait $$base || status=1; wait $$revision || status=1; wait $$change || status=1; exit $$status

signoff-run-tops:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-run-top & base=$$!; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-run-top_qam64 & revision=$$!; \
	wait $$base || status=1; wait $$revision || status=1; exit $$status

# ----------------------------------------------------------------------------
# Project targets
# ----------------------------------------------------------------------------
# The targets that sign-off does not measure have their own include. Until it
# is part of the build they cannot run, which is a failure.
signoff-targets:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -n targets > /dev/null 2>&1; then \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets; \
	else \
	  echo "signoff: no rule for targets, so the project's target checks did not run"; \
	  exit 1; \
	fi
