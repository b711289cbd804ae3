# ============================================================================
# Makefile : build, layout, checks and sign-off of both levels
# ============================================================================
SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8

.PHONY: all synth place route views handoff ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Layout release
# ----------------------------------------------------------------------------
# Release 1.3's base layers are the default: the top's hold recovery (Run
# Record: Hold Repair of Release 1.2), spare outputs kept reachable (Spare
# Cells, section 6), the partition's area recovery, and change C1 with only
# the lost branches cut. LAYOUT_RELEASE=1.2 turns the four off. Release 1.2
# itself rebuilds from its own commit.
LAYOUT_RELEASE ?= 1.3
ifeq ($(LAYOUT_RELEASE),1.3)
TOP_HOLD_RECOVERY     ?= 1
SPARE_PIN_ACCESS      ?= 1
CARRIER_AREA_RECOVERY ?= 1
ECO_KEEP_BRANCHES     ?= 1
endif

# ----------------------------------------------------------------------------
# Tool rules and per-level layout stages
# ----------------------------------------------------------------------------
include tools/tools.mk
include tools/qam64.mk
include flow/carrier/carrier.mk
include flow/top/top.mk
include scripts/checks.mk
include scripts/spare_pins.mk
include scripts/realign.mk
include scripts/targets.mk
include flow/handoff.mk
include flow/signoff.mk
include eco/qam64/qam64.mk
include eco/qam64/proofs.mk
include eco/qam64/targets.mk
include tools/c1.mk
include eco/c1/c1.mk
include eco/c1/layout.mk
include eco/c1/targets.mk
include scripts/frozen.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
