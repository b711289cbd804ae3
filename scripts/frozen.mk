# ============================================================================
# frozen.mk : revision layouts against the base's macros and grid
# ============================================================================
# Include this file after the layout rules of both levels, the targets and
# the 64QAM revision.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
FROZEN_BUILD            ?= build/checks/frozen
FROZEN_CPUS             ?= 0-7
FROZEN_RUN               = taskset -c $(FROZEN_CPUS) python3 scripts/check_frozen.py
FROZEN_MACRO_LEF        := $(ASAP7)/lef/fakeregfile_64x64.lef

FROZEN_CARRIER_BASE     ?= $(CARRIER_BUILD)/final.def
FROZEN_CARRIER_REVISION ?= $(QAM64_CARRIER)/final.def
FROZEN_CARRIER_LEFS     ?= $(FROZEN_MACRO_LEF)

FROZEN_TOP_BASE         ?= $(TOP_BUILD)/final.def
FROZEN_TOP_REVISION     ?= $(QAM64_BUILD)/top/final.def
FROZEN_TOP_LEFS         ?= $(FROZEN_MACRO_LEF) $(CARRIER_LEF)

.PHONY: check-frozen check-frozen-carrier check-frozen-top check-frozen-selftest

check-frozen: check-frozen-carrier check-frozen-top

# ----------------------------------------------------------------------------
# Partition and top
# ----------------------------------------------------------------------------
# The layouts are not prerequisites, so that a missing one fails the check
# instead of starting a layout run.
check-frozen-carrier:
	$(FROZEN_RUN) --level icic_carrier --base $(FROZEN_CARRIER_BASE) \
	  --revision $(FROZEN_CARRIER_REVISION) --lef $(FROZEN_CARRIER_LEFS)

check-frozen-top:
	@test -f $(FROZEN_TOP_REVISION) || { echo "FAIL  frozen  no revision top at $(FROZEN_TOP_REVISION)," \
	  "give its final DEF as FROZEN_TOP_REVISION"; exit 1; }
	$(FROZEN_RUN) --level icic_top --base $(FROZEN_TOP_BASE) \
	  --revision $(FROZEN_TOP_REVISION) --lef $(FROZEN_TOP_LEFS)

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# Copies of the base partition with its first macro one site (54 nm) to the
# east, with one M5 stripe of the grid deleted, with a line that is not DEF
# in its components, and cut before its special nets must fail. The base
# against itself must pass, and so must a copy with one stripe written after
# its neighbour and with its ends swapped.
FROZEN_BAD := $(FROZEN_BUILD)/bad

check-frozen-selftest:
	@mkdir -p $(FROZEN_BAD)
	awk '$$3 == "fakeregfile_64x64" && $$5 == "FIXED" && !moved { $$7 += 54; moved = 1 } { print }' \
	  $(FROZEN_CARRIER_BASE) > $(FROZEN_BAD)/moved.def
	! cmp -s $(FROZEN_CARRIER_BASE) $(FROZEN_BAD)/moved.def
	! $(FROZEN_RUN) --level moved --base $(FROZEN_CARRIER_BASE) --revision $(FROZEN_BAD)/moved.def \
	  --lef $(FROZEN_CARRIER_LEFS) > $(FROZEN_BAD)/moved.txt
	grep -E '^FAIL  frozen/macros .*1 of 4 macros differ' $(FROZEN_BAD)/moved.txt
	grep -E '^PASS  frozen/special_nets ' $(FROZEN_BAD)/moved.txt

	awk '/^SPECIALNETS/ { grid = 1 } grid && !cut && !/;/ && /^ +NEW M5 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( / \
	  { cut = 1; next } { print }' $(FROZEN_CARRIER_BASE) > $(FROZEN_BAD)/no_stripe.def
	! cmp -s $(FROZEN_CARRIER_BASE) $(FROZEN_BAD)/no_stripe.def
	! $(FROZEN_RUN) --level no_stripe --base $(FROZEN_CARRIER_BASE) --revision $(FROZEN_BAD)/no_stripe.def \
	  --lef $(FROZEN_CARRIER_LEFS) > $(FROZEN_BAD)/no_stripe.txt
	grep -E '^FAIL  frozen/special_nets .* 1 only in base, 0 only in revision' $(FROZEN_BAD)/no_stripe.txt
	grep -E '^PASS  frozen/macros ' $(FROZEN_BAD)/no_stripe.txt

	awk '/^COMPONENTS/ { print; print "    - stray_line" ; next } { print }' \
	  $(FROZEN_CARRIER_BASE) > $(FROZEN_BAD)/unparsed.def
	! $(FROZEN_RUN) --level unparsed --base $(FROZEN_CARRIER_BASE) --revision $(FROZEN_BAD)/unparsed.def \
	  --lef $(FROZEN_CARRIER_LEFS) > $(FROZEN_BAD)/unparsed.txt
	grep -E '^FAIL  frozen .*cannot run: .*unparsed' $(FROZEN_BAD)/unparsed.txt

	awk '/^SPECIALNETS/ { exit } { print }' $(FROZEN_CARRIER_BASE) > $(FROZEN_BAD)/cut.def
	! $(FROZEN_RUN) --level cut --base $(FROZEN_CARRIER_BASE) --revision $(FROZEN_BAD)/cut.def \
	  --lef $(FROZEN_CARRIER_LEFS) > $(FROZEN_BAD)/cut.txt
	grep -E '^FAIL  frozen .*cannot run: .*has no SPECIALNETS section' $(FROZEN_BAD)/cut.txt

	! $(FROZEN_RUN) --level missing --base $(FROZEN_CARRIER_BASE) --revision $(FROZEN_BAD)/missing.def \
	  --lef $(FROZEN_CARRIER_LEFS) > $(FROZEN_BAD)/missing.txt
	grep -E '^FAIL  frozen .*cannot run: no DEF at' $(FROZEN_BAD)/missing.txt

	$(FROZEN_RUN) --level base --base $(FROZEN_CARRIER_BASE) --revision $(FROZEN_CARRIER_BASE) \
	  --lef $(FROZEN_CARRIER_LEFS) > $(FROZEN_BAD)/base.txt
	grep -E '^frozen base: 0 failed' $(FROZEN_BAD)/base.txt

	awk '/^SPECIALNETS/ { grid = 1 } grid && !held && !/;/ && /^ +NEW M5 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( / \
	  { x = $$8; y = $$9; $$8 = $$12; $$9 = $$13; $$12 = x; $$13 = y; line = $$0; held = 1; next } \
	  line != "" { print; print line; line = ""; next } { print }' \
	  $(FROZEN_CARRIER_BASE) > $(FROZEN_BAD)/reordered.def
	! cmp -s $(FROZEN_CARRIER_BASE) $(FROZEN_BAD)/reordered.def
	$(FROZEN_RUN) --level reordered --base $(FROZEN_CARRIER_BASE) --revision $(FROZEN_BAD)/reordered.def \
	  --lef $(FROZEN_CARRIER_LEFS) > $(FROZEN_BAD)/reordered.txt
	grep -E '^frozen reordered: 0 failed' $(FROZEN_BAD)/reordered.txt
	@echo "PASS  frozen check fails on a macro moved one site, a grid stripe deleted, an unparsed"
	@echo "      component line, a layout cut before its special nets and a missing layout, and"
	@echo "      passes the base partition against itself and against a copy with one grid"
	@echo "      stripe moved down a line and its ends swapped"
