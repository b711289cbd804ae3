# ============================================================================
# qam64.mk : 64QAM revision, patched copy, benches and synthesis
# ============================================================================
# The revision's sign-off configurations name these folders.
QAM64_DIR     := eco/qam64
QAM64_BUILD   := $(BUILD)/qam64
QAM64_SRC     := $(QAM64_BUILD)/src
QAM64_PATCHES := $(QAM64_DIR)/rtl.patch $(QAM64_DIR)/tb.patch
QAM64_CHECKS  ?= design,bench,mutants
QAM64_JOBS    ?= 4

.PHONY: qam64-src qam64-bench qam64-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Sign-off reads every path from the project's root, so the copy's design
# files are pointed at the copy's own sources after patching. The copy is
# made again when a patch or a source changes, and qam64-src forces it.
QAM64_COPY := $(QAM64_SRC)/design.json

define qam64_copy
	rm -rf $(QAM64_SRC)
	mkdir -p $(QAM64_SRC)
	cp -r rtl tb models designs design.json $(QAM64_SRC)/
	for patch in $(QAM64_PATCHES); do \
	  patch -d $(QAM64_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's#"\(rtl\|tb\|models\)/#"$(QAM64_SRC)/\1/#g' $(QAM64_SRC)/design.json $(QAM64_SRC)/designs/icic_carrier.json
endef

$(QAM64_COPY): $(QAM64_PATCHES) $(wildcard rtl/* tb/* models/* designs/*) design.json
	$(qam64_copy)

qam64-src:
	$(qam64_copy)

# ----------------------------------------------------------------------------
# Benches and mutants
# ----------------------------------------------------------------------------
# Both levels run even when the first fails, so one pass shows both.
qam64-bench: $(QAM64_COPY)
	signoff validate signoff/icic_carrier_qam64.toml
	signoff validate signoff/icic_top_qam64.toml
	status=0; \
	for level in carrier top; do \
	  signoff run signoff/icic_$${level}_qam64.toml --only $(QAM64_CHECKS) -j $(QAM64_JOBS) \
	    --out $(QAM64_BUILD)/signoff-$$level || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Trial synthesis
# ----------------------------------------------------------------------------
# The project's synthesis rules read rtl/ and constraints/ and write
# build/synth/ under the folder that they run in. They run in a folder of
# links beside the copy, so that a new copy leaves the netlists in place.
QAM64_SYNTH := $(QAM64_BUILD)/synth

qam64-synth: $(QAM64_COPY)
	mkdir -p $(QAM64_SYNTH)
	ln -sfn $(abspath $(QAM64_SRC))/rtl $(QAM64_SYNTH)/rtl
	ln -sfn $(CURDIR)/constraints $(QAM64_SYNTH)/constraints
	ln -sfn $(CURDIR)/tools $(QAM64_SYNTH)/tools
	$(MAKE) -C $(QAM64_SYNTH) -f $(CURDIR)/tools/tools.mk BUILD=build synth-carrier synth-top

include $(QAM64_DIR)/area.mk

# ----------------------------------------------------------------------------
# Trial layout and static drop at the revision's power
# ----------------------------------------------------------------------------
# The revision's partition is laid out in the frozen outline by the base's
# flow. Sign-off's power and ir checks then run on it with the revision's
# workload, and on the base top's layout with each partition counted at the
# revision's power (design review R9). The base-power run is the control:
# it must give the drop of the top's whole sign-off run.
QAM64_CARRIER      := $(QAM64_BUILD)/carrier
QAM64_POWER_OUT    := $(QAM64_BUILD)/signoff-carrier-power
QAM64_TOP_IR       := $(QAM64_BUILD)/icic_top_ir_qam64.toml
QAM64_TOP_IR_OUT   := $(QAM64_BUILD)/signoff-top-ir
QAM64_TOP_BASE     := $(QAM64_BUILD)/icic_top_ir_base.toml
QAM64_TOP_BASE_OUT := $(QAM64_BUILD)/signoff-top-ir-base

.PHONY: qam64-carrier qam64-utilization qam64-carrier-power qam64-top-ir qam64-top-ir-base qam64-ir

# The ECO starts from the base's floorplan database (outline, rows, tracks,
# pins and macros); the base's own stages then place, build the tree, route
# and repair inside it, and write the revision's views for its top.
QAM64_BASE_CARRIER := build/carrier

qam64-carrier:
	$(MAKE) carrier-floorplan CARRIER_BUILD=$(QAM64_BASE_CARRIER)
	$(MAKE) carrier carrier-views CARRIER_BUILD=$(QAM64_CARRIER) \
	  CARRIER_NETLIST=$(QAM64_SYNTH)/build/synth/icic_carrier/synth.v \
	  CARRIER_FROZEN_DEF=$(QAM64_BASE_CARRIER)/1_floorplan.def

# OpenRCX timing of the revision's routed partition (make carrier-rcx).
.PHONY: qam64-carrier-rcx
qam64-carrier-rcx:
	$(MAKE) carrier-rcx CARRIER_BUILD=$(QAM64_CARRIER) \
	  CARRIER_NETLIST=$(QAM64_SYNTH)/build/synth/icic_carrier/synth.v \
	  CARRIER_FROZEN_DEF=$(QAM64_BASE_CARRIER)/1_floorplan.def

# The revision's top starts from the base top's floorplan database (die,
# rows, tracks, pins, partitions and deskew macros), holds every register at
# its place in the base's placed database, and reads the revision partition's
# abstract, timing views and insertion delay.
QAM64_TOP      := $(QAM64_BUILD)/top
QAM64_BASE_TOP := build/top

.PHONY: qam64-top qam64-layout

qam64-top:
	$(MAKE) top-place TOP_BUILD=$(QAM64_BASE_TOP)
	$(MAKE) top TOP_BUILD=$(QAM64_TOP) TOP_NETLIST=$(QAM64_SYNTH)/build/synth/icic_top/synth.v \
	  CARRIER_BUILD=$(QAM64_CARRIER) TOP_FROZEN_DEF=$(QAM64_BASE_TOP)/1_floorplan.def \
	  TOP_SEED_DEF=$(QAM64_BASE_TOP)/5_place.def TOP_LOGIC_SEED=

qam64-layout: qam64-carrier
	$(MAKE) qam64-top

QAM64_TARGETS := python3 scripts/targets.py --pending /dev/null

# The revision is judged against the final revision's band of 65.5 to 66.5%,
# with the rows of the pending list that name it.
qam64-utilization:
	$(TARGETS_RUN) utilization --def $(QAM64_CARRIER)/final.def --lef $(TARGETS_LEFS) --revision final

qam64-carrier-power:
	signoff run signoff/icic_carrier_qam64.toml --only power,ir -j $(QAM64_JOBS) --out $(QAM64_POWER_OUT)

qam64-top-ir:
	python3 scripts/power_config.py --block icic_carrier --report $(QAM64_POWER_OUT)/report.json \
	  --include signoff/icic_top.toml --name icic_top_ir_qam64 --out $(QAM64_TOP_IR)
	signoff run $(QAM64_TOP_IR) --only power,ir -j $(QAM64_JOBS) --out $(QAM64_TOP_IR_OUT)

qam64-top-ir-base:
	python3 scripts/power_config.py --block icic_carrier --report $(CARRIER_OUT)/report.json \
	  --include signoff/icic_top.toml --name icic_top_ir_base --out $(QAM64_TOP_BASE)
	signoff run $(QAM64_TOP_BASE) --only power,ir -j $(QAM64_JOBS) --out $(QAM64_TOP_BASE_OUT)

# Both levels' drops at the revision's power, summed against 3% a rail, and
# the top's drop at the partitions' supply pins in the control and at the
# revision's power.
qam64-ir:
	$(QAM64_TARGETS) ir_drop --carrier $(QAM64_POWER_OUT)/report.json --top $(QAM64_TOP_IR_OUT)/report.json
	python3 scripts/pin_drop.py --pattern 'u_carrier*' $(QAM64_TOP_BASE_OUT) $(QAM64_TOP_IR_OUT)
