# ============================================================================
# signoff.mk : clean rebuild and sign-off of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
SIGNOFF_LOGS           ?= $(BUILD)/signoff/steps
SIGNOFF_JOBS           ?= 4
SIGNOFF_CONFIG_carrier := signoff/icic_carrier.toml
SIGNOFF_CONFIG_top     := signoff/icic_top.toml

# Each step runs even when an earlier one failed, so that one pass lists all
# the work that is left. A later step that needs a failed one fails as well.
SIGNOFF_STEPS := signoff-clean signoff-build-carrier signoff-build-top equiv \
                 signoff-run-carrier signoff-run-top checks signoff-targets

.PHONY: signoff signoff-clean signoff-build-carrier signoff-build-top \
        signoff-run-carrier signoff-run-top signoff-targets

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

# Both levels must end at the DEF and GDS that their sign-off reads.
signoff-build-carrier: carrier carrier-views
	@for file in $(CARRIER_BUILD)/final.def $(CARRIER_BUILD)/final.gds; do \
	  [ -f $$file ] || { echo "signoff: the partition flow did not write $$file"; exit 1; }; \
	done

signoff-build-top: top
	@for file in $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds; do \
	  [ -f $$file ] || { echo "signoff: the top flow stops before $$file"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# One whole run at a time, the partition first, since the top's levels check
# reads the partition's run from its default folder. SIGNOFF OPEN leaves the
# level unsigned, so only SIGNOFF PASS counts.
signoff-run-carrier signoff-run-top: signoff-run-%:
	signoff run $(SIGNOFF_CONFIG_$*) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/run-$*.log 2>&1; \
	  status=$$?; verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/run-$*.log); \
	  echo "$$verdict"; \
	  [ $$status -eq 0 ] && [ "$${verdict#SIGNOFF PASS}" != "$$verdict" ]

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
