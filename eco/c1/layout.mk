# ============================================================================
# layout.mk : change C1 in metal only on the 64QAM revision's layouts
# ============================================================================
# Each level starts from the revision's routed database with spares and
# rewires spares by query. Cells, fill and the grid stay; only the nets whose
# pins change are routed again.
C1_BUILD         ?= $(BUILD)/c1
C1_CARRIER       := $(C1_BUILD)/carrier
C1_TOP           := $(C1_BUILD)/top
C1_START_CARRIER ?= $(QAM64_CARRIER)
C1_START_TOP     ?= $(QAM64_TOP)
C1_CORNERS       := slow typical fast

# The change's nets are routed on M2 to M4 at both levels, so M5 and above
# keep their masks.
C1_LAYERS_carrier ?= M2 M4
C1_LAYERS_top     ?= M2 M4

# Spares whose output the base layers' wires shut in at the top.
C1_AVOID_top      ?= spare_13_nor2x1_1

# With 1, a net that loses a pin keeps its wires but for the branch that
# served that pin, and new branches keep to the change's layers.
ECO_KEEP_BRANCHES ?= 0

C1_CARRIER_VIEWS := $(foreach corner,$(C1_CORNERS),$(C1_CARRIER)/views/icic_carrier_$(corner).lib)
C1_TOP_VIEWS     := $(foreach corner,$(C1_CORNERS),$(C1_TOP)/views/icic_top_$(corner).lib)

.PHONY: c1-layout c1-carrier c1-top c1-diff c1-diff-selftest c1-trim-check

c1-layout:  c1-carrier c1-top
c1-carrier: $(C1_CARRIER)/final.gds $(C1_CARRIER_VIEWS)
c1-top:     $(C1_TOP)/final.gds $(C1_TOP_VIEWS)

# The stage is redone when ECO_KEEP_BRANCHES changes, so its value is kept
# in a file that is written only when it differs.
.PHONY: c1-keep-setting-force
$(C1_BUILD)/keep_branches.setting: c1-keep-setting-force
	@mkdir -p $(@D)
	@echo $(ECO_KEEP_BRANCHES) | cmp -s - $@ || echo $(ECO_KEEP_BRANCHES) > $@

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
C1_CARRIER_ENV = CARRIER_BUILD=$(abspath $(C1_CARRIER)) \
                 CARRIER_SDC=$(abspath $(CARRIER_SDC)) \
                 CARRIER_OUTLINE=$(abspath $(CARRIER_OUTLINE))

$(C1_CARRIER)/10_metal_eco.odb: $(C1_START_CARRIER)/8_route.odb eco/c1/carrier.tcl flow/eco_metal.tcl \
                                $(CARRIER_FLOW)/10_metal_eco.tcl $(CARRIER_FLOW)/settings.tcl \
                                $(C1_BUILD)/keep_branches.setting
	@mkdir -p $(C1_CARRIER)/logs
	$(C1_CARRIER_ENV) ECO_START_DB=$(abspath $<) ECO_CHANGE=$(abspath eco/c1/carrier.tcl) ECO_LAYERS='$(C1_LAYERS_carrier)' \
	  ECO_KEEP_BRANCHES=$(ECO_KEEP_BRANCHES) \
	  taskset -c $(CARRIER_CPUS) $(PNR) -exit $(CARRIER_FLOW)/10_metal_eco.tcl \
	  > $(C1_CARRIER)/logs/10_metal_eco.log 2>&1 || { tail -20 $(C1_CARRIER)/logs/10_metal_eco.log; exit 1; }

$(C1_CARRIER)/final.def: $(C1_CARRIER)/10_metal_eco.odb
	cp $(C1_CARRIER)/10_metal_eco.def $@

$(C1_CARRIER)/final.gds: $(C1_CARRIER)/final.def $(CARRIER_FLOW)/gds.py
	klayout -zz -r $(CARRIER_FLOW)/gds.py -rd def_file=$< -rd gds_file=$@ \
	  > $(C1_CARRIER)/logs/gds.log 2>&1 || { tail -20 $(C1_CARRIER)/logs/gds.log; exit 1; }

$(C1_CARRIER)/views/icic_carrier_%.lib: $(C1_CARRIER)/10_metal_eco.odb $(CARRIER_FLOW)/9_views.tcl
	$(C1_CARRIER_ENV) CARRIER_VIEW_STAGE=10_metal_eco CARRIER_CORNER=$* taskset -c $(CARRIER_CPUS) \
	  $(PNR) -exit $(CARRIER_FLOW)/9_views.tcl \
	  > $(C1_CARRIER)/logs/9_views_$*.log 2>&1 || { tail -20 $(C1_CARRIER)/logs/9_views_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
C1_TOP_ENV = TOP_BUILD=$(abspath $(C1_TOP)) \
             TOP_NETLIST=$(abspath $(QAM64_SYNTH)/build/synth/icic_top/synth.v) \
             TOP_SDC=$(abspath $(TOP_SDC)) \
             TOP_HOOKS=$(abspath $(TOP_HOOKS)) \
             CARRIER_LEF=$(abspath $(C1_CARRIER)/views/icic_carrier.lef) \
             CARRIER_VIEW_DIR=$(abspath $(C1_CARRIER)/views) \
             $(if $(filter 1,$(TOP_HOLD_RECOVERY)),TOP_RCX_LEFS="$(C1_RCX_LEFS)" \
               TOP_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

# The stage's reports read OpenRCX's extraction where the revision's routed
# repair did.
C1_RCX_LEFS = $(filter-out $(abspath $(CARRIER_LEF)),$(TOP_RCX_LEFS)) $(abspath $(C1_CARRIER)/views/icic_carrier.lef)

$(C1_TOP)/10_metal_eco.odb: $(C1_START_TOP)/8_eco.odb eco/c1/top.tcl flow/eco_metal.tcl \
                            $(TOP_FLOW)/10_metal_eco.tcl $(TOP_FLOW)/settings.tcl $(C1_CARRIER_VIEWS) \
                            $(C1_BUILD)/keep_branches.setting flow/rcx.tcl
	@mkdir -p $(C1_TOP)/logs
	$(C1_TOP_ENV) ECO_START_DB=$(abspath $<) ECO_CHANGE=$(abspath eco/c1/top.tcl) ECO_LAYERS='$(C1_LAYERS_top)' ECO_AVOID='$(C1_AVOID_top)' \
	  ECO_KEEP_BRANCHES=$(ECO_KEEP_BRANCHES) \
	  taskset -c $(TOP_CPUS) $(PNR) -exit $(TOP_FLOW)/10_metal_eco.tcl \
	  > $(C1_TOP)/logs/10_metal_eco.log 2>&1 || { tail -20 $(C1_TOP)/logs/10_metal_eco.log; exit 1; }

$(C1_TOP)/final.def: $(C1_TOP)/10_metal_eco.odb
	cp $(C1_TOP)/10_metal_eco.def $@

$(C1_TOP)/final.gds: $(C1_TOP)/final.def $(TOP_FLOW)/gds.py $(C1_CARRIER)/final.gds
	klayout -zz -r $(TOP_FLOW)/gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd carrier_lef=$(C1_CARRIER)/views/icic_carrier.lef -rd carrier_gds=$(C1_CARRIER)/final.gds \
	  > $(C1_TOP)/logs/gds.log 2>&1 || { tail -20 $(C1_TOP)/logs/gds.log; exit 1; }

$(C1_TOP)/views/icic_top.lef: $(C1_TOP)/views/icic_top_slow.lib

$(C1_TOP)/views/icic_top_%.lib: $(C1_TOP)/10_metal_eco.odb $(TOP_FLOW)/9_views.tcl
	@mkdir -p $(C1_TOP)/logs
	$(C1_TOP_ENV) TOP_VIEW_STAGE=10_metal_eco TOP_CORNER=$* taskset -c $(TOP_CPUS) \
	  $(PNR) -exit $(TOP_FLOW)/9_views.tcl \
	  > $(C1_TOP)/logs/9_views_$*.log 2>&1 || { tail -20 $(C1_TOP)/logs/9_views_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# Each level's nets routed again are compared with the change's own list:
# a net outside it fails the check. With ECO_KEEP_BRANCHES=1 a layer changed
# above the change's own that the record does not report fails it too.
C1_ABOVE_carrier = $(if $(filter 1,$(ECO_KEEP_BRANCHES)),--top-layer $(word 2,$(C1_LAYERS_carrier)))
C1_ABOVE_top     = $(if $(filter 1,$(ECO_KEEP_BRANCHES)),--top-layer $(word 2,$(C1_LAYERS_top)))

c1-diff: $(C1_CARRIER)/final.def $(C1_TOP)/final.def
	for level in carrier top; do \
	  start=$(C1_START_CARRIER); above="$(C1_ABOVE_carrier)"; \
	  [ $$level = top ] && { start=$(C1_START_TOP); above="$(C1_ABOVE_top)"; }; \
	  record=$(C1_BUILD)/$$level/reports/10_metal_eco.record; \
	  sed -n 's/^net \([^ ]*\).*/\1/p' $$record > $(C1_BUILD)/$$level/reports/touched.txt; \
	  python3 scripts/eco_diff.py $$start/final.def $(C1_BUILD)/$$level/final.def \
	    --allowed $(C1_BUILD)/$$level/reports/touched.txt --json $(C1_BUILD)/$$level/reports/eco_diff.json \
	    $$above --record $$record || exit 1; \
	done

# The record check must fail when a net that the change routed is left off
# its list. With ECO_KEEP_BRANCHES=1 it must also fail on a partition DEF in
# which one M5 wire of some net has moved, a change that no record reports.
c1-diff-selftest: $(C1_CARRIER)/final.def
	@mkdir -p $(C1_BUILD)/bad
	sed -n 's/^net \([^ ]*\).*/\1/p' $(C1_CARRIER)/reports/10_metal_eco.record | tail -n +2 > $(C1_BUILD)/bad/touched.txt
	! python3 scripts/eco_diff.py $(C1_START_CARRIER)/final.def $(C1_CARRIER)/final.def \
	  --allowed $(C1_BUILD)/bad/touched.txt > $(C1_BUILD)/bad/diff.txt
	grep -E '^FAIL  eco_diff' $(C1_BUILD)/bad/diff.txt
	@echo "PASS  eco_diff fails on a net left off the change's list"
ifeq ($(ECO_KEEP_BRANCHES),1)
	awk '/^NETS/ { nets = 1 } nets && !moved && / NEW M5 \( / { sub(/ NEW M5 \( /, " NEW M5 ( 1"); moved = 1 } { print }' \
	  $(C1_CARRIER)/final.def > $(C1_BUILD)/bad/moved.def
	! cmp -s $(C1_CARRIER)/final.def $(C1_BUILD)/bad/moved.def
	! python3 scripts/eco_diff.py $(C1_START_CARRIER)/final.def $(C1_BUILD)/bad/moved.def \
	  $(C1_ABOVE_carrier) --record $(C1_CARRIER)/reports/10_metal_eco.record > $(C1_BUILD)/bad/above.txt
	grep -E '^FAIL  eco_diff: every layer changed above' $(C1_BUILD)/bad/above.txt
	@echo "PASS  eco_diff fails on a layer above the change's own that its record does not report"
endif

# ----------------------------------------------------------------------------
# Trimming
# ----------------------------------------------------------------------------
# The reading of wires that ECO_KEEP_BRANCHES uses must find every routed net
# of the revision's layouts joined with no dead end, a net with a segment
# cut out not joined, and only the branch of a sink that a net loses.
c1-trim-check: $(C1_START_CARRIER)/8_route.odb $(C1_START_TOP)/8_eco.odb
	@mkdir -p $(C1_BUILD)
	status=0; \
	for database in $^; do \
	  log=$(C1_BUILD)/trim_check_$$(basename $$(dirname $$database)).log; \
	  ECO_START_DB=$(abspath $$database) taskset -c $(CARRIER_CPUS) $(PNR) -exit flow/eco_trim_check.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$log; \
	done; \
	exit $$status
