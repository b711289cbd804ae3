# ============================================================================
# targets.mk : the project's own checks on change C1
# ============================================================================
# Include this file after c1.mk, layout.mk, the 64QAM revision's rules, the
# targets and the checks.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
C1_TARGETS_BUILD = $(C1_BUILD)/targets
C1_TARGETS_LOGS  = $(C1_TARGETS_BUILD)/logs
C1_TARGETS_CPUS ?= 11-12
C1_NETLISTS      = $(C1_SYNTH)/build/synth
C1_CARRIER_OUT   = $(SIGNOFF_OUT)/icic_carrier_c1
C1_TOP_OUT       = $(SIGNOFF_OUT)/icic_top_c1

# The base's rules run in a second make, with the layouts, netlists,
# sign-off outputs and build folders set to the change's. The change keeps
# the revision's placement and global route, so the channel check reads the
# revision's. Flat timing takes the change's sign-off outputs only, never an
# estimate.
C1_SETTINGS = CARRIER_BUILD=$(C1_CARRIER) TOP_BUILD=$(C1_TOP) \
                 CARRIER_NETLIST=$(C1_NETLISTS)/icic_carrier/synth.v \
                 TOP_NETLIST=$(C1_NETLISTS)/icic_top/synth.v \
                 SYNTH_BUILD=$(C1_NETLISTS) \
                 CARRIER_OUT=$(C1_CARRIER_OUT) TOP_OUT=$(C1_TOP_OUT) FLAT_SOURCE=signoff \
                 TARGETS_BUILD=$(C1_TARGETS_BUILD) TARGETS_CPUS=$(C1_TARGETS_CPUS) FLAT_THREADS=2 \
                 CHECKS_BUILD=$(C1_BUILD)/checks CHECKS_CPUS=$(C1_TARGETS_CPUS) TOP_THREADS=2 \
                 SCAN_CARRIER_DB=$(C1_CARRIER)/10_metal_eco.odb SCAN_TOP_DB=$(C1_TOP)/10_metal_eco.odb \
                 XCHECK_CARRIER_DB=$(C1_CARRIER)/10_metal_eco.odb XCHECK_TOP_DB=$(C1_TOP)/10_metal_eco.odb \
                 TARGETS_TOP_ROUTES=$(QAM64_TOP)/7_global_route

# The reset check reads the patched copy's RTL, benches and package.
C1_XCHECK_RUN = taskset -c $(C1_TARGETS_CPUS) python3 scripts/xcheck.py --simulator "$(QAM64_SIM_RUN)" \
                   --rtl $(C1_SRC)/rtl --bench-dir $(C1_SRC)/tb/xcheck \
                   --package $(C1_SRC)/rtl/icic_pkg.sv

# The revision's layouts and netlists are only read here. Every file that a
# layout or synthesis rule writes is taken as up to date, so that a newer
# script or source never starts a run in those folders.
C1_CARRIER_STAGES := 10_metal_eco
C1_READ_ONLY = $(foreach stage,$(C1_CARRIER_STAGES),$(C1_CARRIER)/$(stage).odb) \
                  $(C1_CARRIER)/final.def $(C1_CARRIER)/final.gds $(C1_CARRIER)/views/icic_carrier.lef \
                  $(foreach corner,slow typical fast,$(C1_CARRIER)/views/icic_carrier_$(corner).lib) \
                  $(C1_TOP)/10_metal_eco.odb \
                  $(C1_TOP)/final.def $(C1_TOP)/final.gds $(C1_TOP)/views/icic_top.lef \
                  $(foreach corner,slow typical fast,$(C1_TOP)/views/icic_top_$(corner).lib) \
                  $(C1_NETLISTS)/icic_carrier/synth.v $(C1_NETLISTS)/icic_top/synth.v

C1_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
             $(addprefix -o ,$(C1_READ_ONLY)) $(C1_SETTINGS) \
             'SIM_RUN=$(QAM64_SIM_RUN)' 'XCHECK_RUN=$(C1_XCHECK_RUN)'

# Every step runs and writes its own log, and the list fails if any failed.
define c1_each
@mkdir -p $(C1_TARGETS_LOGS)
@failed=""; \
for step in $(1); do \
  started=$$SECONDS; \
  if $(2) $$step > $(C1_TARGETS_LOGS)/$$step.log 2>&1; then \
    echo "PASS  $$step  ($$((SECONDS - started)) s)"; \
  else \
    failed="$$failed $$step"; \
    echo "FAIL  $$step  ($$((SECONDS - started)) s)"; \
    tail -12 $(C1_TARGETS_LOGS)/$$step.log | sed 's/^/      /'; \
  fi; \
done; \
echo "$@: logs in $(C1_TARGETS_LOGS)"; \
if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi
endef

.PHONY: c1-targets c1-equiv

# ----------------------------------------------------------------------------
# Targets and checks
# ----------------------------------------------------------------------------
# Flat timing also writes the port-register skew across levels of each
# view. The utilization is judged against the final revision's band, with
# the pending rows.
C1_TARGET_STEPS := target-flat target-slvt c1-utilization target-channels target-ir \
                      check-scan-carrier check-scan-top \
                      check-xprop-carrier check-xprop-top check-xprop-gates-carrier check-xprop-gates-top \
                      check-views-carrier check-views-top

# The layouts are taken as up to date, so the netlists that the scan and
# reset checks write from them are removed first and written again.
C1_LAYOUT_NETLISTS = $(addprefix $(C1_BUILD)/checks/,scan/icic_carrier.v scan/icic_top.v \
                          xcheck-gates/icic_carrier.v xcheck-gates/icic_top.v)

# The change adds no cell, so the partition is judged against the final
# revision's band, spares counted.
.PHONY: c1-utilization
c1-utilization:
	$(TARGETS_RUN) utilization --def $(C1_CARRIER)/final.def --lef $(TARGETS_LEFS) --revision final

c1-targets:
	rm -f $(C1_LAYOUT_NETLISTS)
	$(call c1_each,$(C1_TARGET_STEPS),$(C1_MAKE))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
c1-equiv:
	$(call c1_each,c1-equiv-carrier c1-equiv-top,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)))
