# ============================================================================
# targets.mk : the project's own checks on the 64QAM revision
# ============================================================================
# Include this file after qam64.mk, the targets, the checks and the
# revision's tool rules.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
QAM64_TARGETS_BUILD = $(QAM64_BUILD)/targets
QAM64_TARGETS_LOGS  = $(QAM64_TARGETS_BUILD)/logs
QAM64_TARGETS_CPUS ?= 9-10
QAM64_NETLISTS      = $(QAM64_SYNTH)/build/synth
QAM64_CARRIER_OUT   = $(SIGNOFF_OUT)/icic_carrier_qam64
QAM64_TOP_OUT       = $(SIGNOFF_OUT)/icic_top_qam64

# The base's rules run in a second make, with the layouts, netlists,
# sign-off outputs and build folders set to the revision's. Flat timing takes
# the revision's sign-off outputs only, never an estimate.
QAM64_SETTINGS = CARRIER_BUILD=$(QAM64_CARRIER) TOP_BUILD=$(QAM64_TOP) \
                 CARRIER_NETLIST=$(QAM64_NETLISTS)/icic_carrier/synth.v \
                 TOP_NETLIST=$(QAM64_NETLISTS)/icic_top/synth.v \
                 SYNTH_BUILD=$(QAM64_NETLISTS) \
                 CARRIER_OUT=$(QAM64_CARRIER_OUT) TOP_OUT=$(QAM64_TOP_OUT) FLAT_SOURCE=signoff \
                 TARGETS_BUILD=$(QAM64_TARGETS_BUILD) TARGETS_CPUS=$(QAM64_TARGETS_CPUS) FLAT_THREADS=2 \
                 CHECKS_BUILD=$(QAM64_BUILD)/checks CHECKS_CPUS=$(QAM64_TARGETS_CPUS) TOP_THREADS=2

# The reset check reads the patched copy's RTL, benches and package.
QAM64_XCHECK_RUN = taskset -c $(QAM64_TARGETS_CPUS) python3 scripts/xcheck.py --simulator "$(QAM64_SIM_RUN)" \
                   --rtl $(QAM64_SRC)/rtl --bench-dir $(QAM64_SRC)/tb/xcheck \
                   --package $(QAM64_SRC)/rtl/icic_pkg.sv

# The revision's layouts and netlists are only read here. Every file that a
# layout or synthesis rule writes is taken as up to date, so that a newer
# script or source never starts a run in those folders.
QAM64_CARRIER_STAGES := 1_floorplan 2_taps 3_power 4_scan 5_place 6_repair 7_cts 8_route
QAM64_READ_ONLY = $(foreach stage,$(QAM64_CARRIER_STAGES),$(QAM64_CARRIER)/$(stage).odb) \
                  $(QAM64_CARRIER)/final.def $(QAM64_CARRIER)/final.gds $(QAM64_CARRIER)/views/icic_carrier.lef \
                  $(foreach corner,slow typical fast,$(QAM64_CARRIER)/views/icic_carrier_$(corner).lib) \
                  $(foreach stage,$(TOP_STAGES),$(QAM64_TOP)/$(stage).odb) \
                  $(QAM64_TOP)/final.def $(QAM64_TOP)/final.gds $(QAM64_TOP)/views/icic_top.lef \
                  $(foreach corner,slow typical fast,$(QAM64_TOP)/views/icic_top_$(corner).lib) \
                  $(QAM64_NETLISTS)/icic_carrier/synth.v $(QAM64_NETLISTS)/icic_top/synth.v

QAM64_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
             $(addprefix -o ,$(QAM64_READ_ONLY)) $(QAM64_SETTINGS) \
             'SIM_RUN=$(QAM64_SIM_RUN)' 'XCHECK_RUN=$(QAM64_XCHECK_RUN)'

# Every step runs and writes its own log, and the list fails if any failed.
define qam64_each
@mkdir -p $(QAM64_TARGETS_LOGS)
@failed=""; \
for step in $(1); do \
  started=$$SECONDS; \
  if $(2) $$step > $(QAM64_TARGETS_LOGS)/$$step.log 2>&1; then \
    echo "PASS  $$step  ($$((SECONDS - started)) s)"; \
  else \
    failed="$$failed $$step"; \
    echo "FAIL  $$step  ($$((SECONDS - started)) s)"; \
    tail -12 $(QAM64_TARGETS_LOGS)/$$step.log | sed 's/^/      /'; \
  fi; \
done; \
echo "$@: logs in $(QAM64_TARGETS_LOGS)"; \
if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi
endef

.PHONY: qam64-targets qam64-equiv

# ----------------------------------------------------------------------------
# Targets and checks
# ----------------------------------------------------------------------------
# Flat timing also writes the port-register skew across levels of each
# view. The utilization is judged against the final revision's band, with
# the pending rows.
QAM64_TARGET_STEPS := target-flat target-slvt qam64-utilization target-channels target-ir \
                      check-scan-carrier check-scan-top \
                      check-xprop-carrier check-xprop-top check-xprop-gates-carrier check-xprop-gates-top \
                      check-views-carrier check-views-top

# The layouts are taken as up to date, so the netlists that the scan and
# reset checks write from them are removed first and written again.
QAM64_LAYOUT_NETLISTS = $(addprefix $(QAM64_BUILD)/checks/,scan/icic_carrier.v scan/icic_top.v \
                          xcheck-gates/icic_carrier.v xcheck-gates/icic_top.v)

qam64-targets:
	rm -f $(QAM64_LAYOUT_NETLISTS)
	$(call qam64_each,$(QAM64_TARGET_STEPS),$(QAM64_MAKE))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
qam64-equiv:
	$(call qam64_each,qam64-equiv-carrier qam64-equiv-top,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)))
