# ============================================================================
# Makefile : build, layout, checks and sign-off of both levels
# ============================================================================
SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8

.PHONY: all synth place route views handoff ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Tool rules and per-level layout stages
# ----------------------------------------------------------------------------
include tools/tools.mk
include tools/qam64.mk
include flow/carrier/carrier.mk
include flow/top/top.mk
include scripts/checks.mk
include scripts/spare_pins.mk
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
