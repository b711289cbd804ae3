# ============================================================================
# spare_pins.mk : reach of spare pins on the routed layouts
# ============================================================================
# PNR names the layout tool and comes from the tool settings. Include this
# file after checks.mk, whose CPU set it takes.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# SPARE_PINS_ROOT can point at another build, such as a shared one.
SPARE_PINS_BUILD         ?= $(BUILD)/checks/spare_pins
SPARE_PINS_ROOT          ?= $(BUILD)
SPARE_PINS_carrier       ?= $(SPARE_PINS_ROOT)/carrier/8_route.odb
SPARE_PINS_top           ?= $(SPARE_PINS_ROOT)/top/8_eco.odb
SPARE_PINS_qam64_carrier ?= $(SPARE_PINS_ROOT)/qam64/carrier/8_route.odb
SPARE_PINS_qam64_top     ?= $(SPARE_PINS_ROOT)/qam64/top/8_eco.odb
SPARE_PINS_LAYOUTS       := carrier top qam64_carrier qam64_top

SPARE_PINS_RUN = taskset -c $(CHECKS_CPUS) $(PNR) -exit scripts/spare_pins.tcl

.PHONY: check-spare-pins check-spare-pins-selftest

# ----------------------------------------------------------------------------
# Both levels of both revisions
# ----------------------------------------------------------------------------
# The layouts are not prerequisites, so that a missing one fails the check
# instead of starting a layout run. Every layout is checked before the
# target fails.
check-spare-pins:
	@mkdir -p $(SPARE_PINS_BUILD)
	@status=0; \
	for layout in $(SPARE_PINS_LAYOUTS); do \
	  case $$layout in \
	    carrier)       database=$(SPARE_PINS_carrier) ;; \
	    top)           database=$(SPARE_PINS_top) ;; \
	    qam64_carrier) database=$(SPARE_PINS_qam64_carrier) ;; \
	    qam64_top)     database=$(SPARE_PINS_qam64_top) ;; \
	  esac; \
	  SPARE_PINS_DB=$$database SPARE_PINS_LABEL=$$layout SPARE_PINS_REPORT=$(SPARE_PINS_BUILD)/$$layout.rpt \
	    $(SPARE_PINS_RUN) > $(SPARE_PINS_BUILD)/$$layout.log 2>&1 || status=1; \
	  grep -E '^(SHUT|PASS|FAIL) ' $(SPARE_PINS_BUILD)/$$layout.log \
	    || { echo "FAIL  $$layout: the check did not finish"; tail -5 $(SPARE_PINS_BUILD)/$$layout.log; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# The base partition with a new net's wire over every M2 track of one spare
# output must fail and name that output, and a missing database must fail.
SPARE_PINS_BAD   := $(SPARE_PINS_BUILD)/bad
SPARE_PINS_COVER ?= spare_00_nand2x1_0/Y

check-spare-pins-selftest:
	@mkdir -p $(SPARE_PINS_BAD)
	SPARE_PINS_DB=$(SPARE_PINS_carrier) SPARE_PINS_COVER=$(SPARE_PINS_COVER) \
	  SPARE_PINS_COVERED=$(SPARE_PINS_BAD)/covered.odb taskset -c $(CHECKS_CPUS) $(PNR) -exit scripts/spare_pins_cover.tcl \
	  > $(SPARE_PINS_BAD)/cover.log 2>&1 || { tail -5 $(SPARE_PINS_BAD)/cover.log; exit 1; }
	! SPARE_PINS_DB=$(SPARE_PINS_BAD)/covered.odb SPARE_PINS_LABEL=covered SPARE_PINS_REPORT=$(SPARE_PINS_BAD)/covered.rpt \
	  $(SPARE_PINS_RUN) > $(SPARE_PINS_BAD)/covered.log 2>&1
	grep -E '^SHUT  $(SPARE_PINS_COVER) \(output\)' $(SPARE_PINS_BAD)/covered.log
	grep -E '^FAIL  covered: ' $(SPARE_PINS_BAD)/covered.log
	! SPARE_PINS_DB=$(SPARE_PINS_BAD)/missing.odb SPARE_PINS_LABEL=missing SPARE_PINS_REPORT=$(SPARE_PINS_BAD)/missing.rpt \
	  $(SPARE_PINS_RUN) > $(SPARE_PINS_BAD)/missing.log 2>&1
	grep -E '^FAIL  missing: no database' $(SPARE_PINS_BAD)/missing.log
	@echo "PASS  spare pin check fails on a covered spare output and on a missing database"

# ----------------------------------------------------------------------------
# One output by the router
# ----------------------------------------------------------------------------
# The router's own judgement of one output, for example
# SPARE_PINS_DB=build/qam64/top/8_eco.odb SPARE_PINS_OUTPUT=spare_13_nor2x1_1/Y
# SPARE_PINS_INPUT=spare_13_nand2x1_0/A. It fails where the router finds no
# access point.
.PHONY: check-spare-pins-route

check-spare-pins-route:
	@mkdir -p $(SPARE_PINS_BUILD)
	SPARE_PINS_DB=$(SPARE_PINS_DB) SPARE_PINS_OUTPUT=$(SPARE_PINS_OUTPUT) SPARE_PINS_INPUT=$(SPARE_PINS_INPUT) \
	  taskset -c $(CHECKS_CPUS) $(PNR) -exit scripts/spare_pins_route.tcl > $(SPARE_PINS_BUILD)/route.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(SPARE_PINS_BUILD)/route.log; exit $$status
