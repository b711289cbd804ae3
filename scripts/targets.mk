# ============================================================================
# targets.mk : flat timing and targets outside sign-off
# ============================================================================
# PNR names the layout tool and comes from the tool settings. Include this
# file after the layout rules of both levels.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
TARGETS_BUILD   ?= build/targets
TARGETS_CPUS    ?= 0-7
TARGETS_PENDING ?= signoff/pending
TARGETS_RUN      = python3 scripts/targets.py --pending $(TARGETS_PENDING)
SIGNOFF_OUT     ?= build/signoff
CARRIER_OUT     ?= $(SIGNOFF_OUT)/icic_carrier
TOP_OUT         ?= $(SIGNOFF_OUT)/icic_top
TARGETS_TOP_DB  ?= $(or $(TOP_PLACED),build/top/5_place)
TARGETS_DEF     ?= $(or $(CARRIER_BUILD),build/carrier)/final.def
ASAP7           := $(FLOW_HOME)/platforms/asap7
TARGETS_LEFS    := $(addprefix $(ASAP7)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef)

FLAT_BUILD      := $(TARGETS_BUILD)/flat
FLAT_STA        ?= sta
FLAT_THREADS    ?= 2
FLAT_MODES      := func shift
FLAT_CORNERS    := SS FF
FLAT_VIEWS      := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_CARRIER    := $(CARRIER_OUT)/layout/final.v
FLAT_SEQ_LIBS   := $(TARGETS_BUILD)/liberty
FLAT_SEQ_COPIES := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(FLAT_CORNERS),\
                     $(FLAT_SEQ_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# The top is timed from its sign-off outputs once a whole run has written
# them. Until then its latest database is timed with parasitics estimated by
# the layout tool, from the global routes once it has a clock tree, or else
# from placement at the planned clock arrival.
TARGETS_TOP_ROUTES ?= $(or $(TOP_BUILD),build/top)/7_global_route

FLAT_SOURCE     ?= $(if $(wildcard $(TOP_OUT)/layout/final.v),signoff,$(if $(wildcard $(TARGETS_TOP_ROUTES).odb),routes,placed))

ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP        := $(TOP_OUT)/layout/final.v
flat_top_spef    = $(TOP_OUT)/parasitics/$(1).spef
else
FLAT_TOP        := $(FLAT_BUILD)/$(FLAT_SOURCE)/icic_top.v
flat_top_spef    = $(FLAT_BUILD)/$(FLAT_SOURCE)/icic_top.spef
endif
FLAT_FIGURES    := $(foreach view,$(FLAT_VIEWS),$(FLAT_BUILD)/$(FLAT_SOURCE)/$(view)/figures.tsv)

.PHONY: targets target-flat target-slvt target-utilization target-channels target-ir \
        targets-selftest target-flat-selftest target-slvt-selftest \
        target-utilization-selftest target-channels-selftest target-ir-selftest

# Every target runs, and the aggregate fails if any of them failed.
TARGETS_ALL := target-flat target-slvt target-utilization target-channels target-ir
targets:
	@status=0; for target in $(TARGETS_ALL); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Inputs from sign-off
# ----------------------------------------------------------------------------
$(CARRIER_OUT)/%:
	@echo "FAIL  no $@, which a whole sign-off run of icic_carrier writes"; exit 1

$(TOP_OUT)/%:
	@echo "FAIL  no $@, which a whole sign-off run of icic_top writes"; exit 1

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# OpenSTA times the flat design, as sign-off does. The layout tool's own
# delay model reads gates whose inputs switch together slower, which put
# partition paths that sign-off passes 120 ps short.
$(FLAT_BUILD)/placed/icic_top.v: $(TARGETS_TOP_DB).odb scripts/flat_export.tcl
$(FLAT_BUILD)/routes/icic_top.v:  $(TARGETS_TOP_ROUTES).odb scripts/flat_export.tcl
$(FLAT_BUILD)/placed/icic_top.v: EXPORT_ESTIMATE := placement
$(FLAT_BUILD)/routes/icic_top.v: EXPORT_ESTIMATE := global_routing

$(FLAT_BUILD)/%/icic_top.v:
	@mkdir -p $(@D)
	EXPORT_DB=$(abspath $(firstword $^)) EXPORT_NETLIST=$(abspath $@) EXPORT_SPEF=$(abspath $(@D))/icic_top.spef \
	  EXPORT_ESTIMATE=$(EXPORT_ESTIMATE) taskset -c $(TARGETS_CPUS) $(PNR) -exit scripts/flat_export.tcl \
	  > $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; rm -f $@; exit 1; }

$(FLAT_BUILD)/%/icic_top.spef: $(FLAT_BUILD)/%/icic_top.v ;

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
# which leaves the registers behind it untimed, so the copies of the flop
# libraries drop the when condition of its CLK to GCLK arcs.
$(FLAT_SEQ_LIBS)/%.lib: $(ASAP7)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	! cmp -s $< $@ || { rm -f $@; exit 1; }

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval \
  $(FLAT_BUILD)/$(FLAT_SOURCE)/$(mode)_$(corner)/figures.tsv: constraints/icic_top_$(mode).sdc \
  $(call flat_top_spef,$(corner)) $(CARRIER_OUT)/parasitics/$(corner).spef)))

flat_mode   = $(word 1,$(subst _, ,$(notdir $*)))
flat_corner = $(word 2,$(subst _, ,$(notdir $*)))
FLAT_RUN    = FLAT_TOP_SOURCE=$(FLAT_SOURCE) FLAT_SEQ_LIBS=$(abspath $(FLAT_SEQ_LIBS)) \
              taskset -c $(TARGETS_CPUS) $(FLAT_STA) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

$(FLAT_BUILD)/%/figures.tsv: scripts/flat_timing.tcl $(FLAT_TOP) $(FLAT_CARRIER) $(FLAT_SEQ_COPIES)
	@mkdir -p $(@D)
	FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_OUT=$(abspath $(@D)) \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP)) FLAT_TOP_SPEF=$(abspath $(call flat_top_spef,$(flat_corner))) \
	  FLAT_CARRIER_NETLIST=$(abspath $(FLAT_CARRIER)) \
	  FLAT_CARRIER_SPEF=$(abspath $(CARRIER_OUT)/parasitics/$(flat_corner).spef) \
	  $(FLAT_RUN) > $(@D)/flat.log 2>&1 || { grep ERROR $(@D)/flat.log || tail -20 $(@D)/flat.log; rm -f $@; exit 1; }

target-flat: $(FLAT_FIGURES)
	$(TARGETS_RUN) flat_timing $^

# ----------------------------------------------------------------------------
# SLVT share, utilization, channels and IR drop
# ----------------------------------------------------------------------------
target-slvt: $(FLAT_TOP) $(FLAT_CARRIER)
	$(TARGETS_RUN) slvt_share --carrier $(FLAT_CARRIER) --top $(FLAT_TOP)

target-utilization: $(TARGETS_DEF)
	$(TARGETS_RUN) utilization --def $< --lef $(TARGETS_LEFS)

# The floorplan check fails on any of its items, so only its channels line
# is judged here.
CHANNELS_LOG := $(TARGETS_BUILD)/channels/check.log

target-channels: $(TARGETS_TOP_DB).odb
	@mkdir -p $(dir $(CHANNELS_LOG))
	-$(TOP_ENV) CHECK_DEF=$(abspath $(TARGETS_TOP_DB).def) taskset -c $(TARGETS_CPUS) $(PNR) -exit \
	  scripts/check_floorplan_top.tcl > $(CHANNELS_LOG) 2>&1
	$(TARGETS_RUN) channels --log $(CHANNELS_LOG)

target-ir:
	$(TARGETS_RUN) ir_drop --carrier $(CARRIER_OUT)/report.json --top $(TOP_OUT)/report.json

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# Each check must fail here, judged without the pending list. Flat timing
# gets a missing partition netlist, a cut partition SPEF and a top SDC with
# the clock at 600 ps. The others get an all-SLVT partition, a partition
# with half its rows, a top die 40 um wider and an IR drop of 3.4%.
TARGETS_BAD   := $(TARGETS_BUILD)/bad
TARGETS_STRICT = python3 scripts/targets.py --pending $(TARGETS_BAD)/no_pending

targets-selftest: target-flat-selftest target-slvt-selftest target-utilization-selftest \
                  target-channels-selftest target-ir-selftest

target-flat-selftest: $(FLAT_TOP) $(FLAT_CARRIER) $(FLAT_SEQ_COPIES) $(call flat_top_spef,SS) \
                      $(CARRIER_OUT)/parasitics/SS.spef
	@mkdir -p $(TARGETS_BAD)/flat/constraints $(TARGETS_BAD)/flat/func_SS
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(abspath $(TARGETS_BAD))/flat/missing \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP)) FLAT_TOP_SPEF=$(abspath $(call flat_top_spef,SS)) \
	  FLAT_CARRIER_NETLIST=$(abspath $(TARGETS_BAD))/flat/missing.v \
	  FLAT_CARRIER_SPEF=$(abspath $(CARRIER_OUT))/parasitics/SS.spef \
	  $(FLAT_RUN) > $(TARGETS_BAD)/flat/missing.log 2>&1
	grep -E '^ERROR flat_timing: FLAT_CARRIER_NETLIST: no file' $(TARGETS_BAD)/flat/missing.log
	head -c 20000000 $(CARRIER_OUT)/parasitics/SS.spef > $(TARGETS_BAD)/flat/cut.spef
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(abspath $(TARGETS_BAD))/flat/cut \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP)) FLAT_TOP_SPEF=$(abspath $(call flat_top_spef,SS)) \
	  FLAT_CARRIER_NETLIST=$(abspath $(FLAT_CARRIER)) FLAT_CARRIER_SPEF=$(abspath $(TARGETS_BAD))/flat/cut.spef \
	  $(FLAT_RUN) > $(TARGETS_BAD)/flat/cut.log 2>&1
	test ! -s $(TARGETS_BAD)/flat/cut/figures.tsv
	sed 's/-period 714/-period 600/' constraints/icic_top_func.sdc > $(TARGETS_BAD)/flat/constraints/icic_top_func.sdc
	cp constraints/icic_margins.sdc $(TARGETS_BAD)/flat/constraints/
	! cmp -s constraints/icic_top_func.sdc $(TARGETS_BAD)/flat/constraints/icic_top_func.sdc
	FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(abspath $(TARGETS_BAD))/flat/func_SS \
	  FLAT_SDC=$(abspath $(TARGETS_BAD))/flat/constraints/icic_top_func.sdc \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP)) FLAT_TOP_SPEF=$(abspath $(call flat_top_spef,SS)) \
	  FLAT_CARRIER_NETLIST=$(abspath $(FLAT_CARRIER)) FLAT_CARRIER_SPEF=$(abspath $(CARRIER_OUT))/parasitics/SS.spef \
	  $(FLAT_RUN) > $(TARGETS_BAD)/flat/period.log 2>&1
	! $(TARGETS_STRICT) flat_timing $(TARGETS_BAD)/flat/func_SS/figures.tsv > $(TARGETS_BAD)/flat/period.txt
	grep -E '^FAIL  flat_timing/setup/func/SS' $(TARGETS_BAD)/flat/period.txt
	@echo "PASS  flat timing fails on a missing netlist, a cut SPEF and a 600 ps clock"

target-slvt-selftest: $(FLAT_TOP) $(FLAT_CARRIER)
	@mkdir -p $(TARGETS_BAD)/slvt
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(FLAT_CARRIER) > $(TARGETS_BAD)/slvt/icic_carrier.v
	! $(TARGETS_STRICT) slvt_share --carrier $(TARGETS_BAD)/slvt/icic_carrier.v --top $(FLAT_TOP) \
	  > $(TARGETS_BAD)/slvt/all_slvt.txt
	grep -E '^FAIL  slvt_share/icic_carrier ' $(TARGETS_BAD)/slvt/all_slvt.txt
	! $(TARGETS_STRICT) slvt_share --carrier $(TARGETS_BAD)/slvt/missing.v --top $(FLAT_TOP) \
	  > $(TARGETS_BAD)/slvt/missing.txt
	grep -E '^FAIL  slvt_share .*no netlist' $(TARGETS_BAD)/slvt/missing.txt
	@echo "PASS  SLVT share fails on an all-SLVT partition and on a missing netlist"

target-utilization-selftest: $(TARGETS_DEF)
	@mkdir -p $(TARGETS_BAD)/utilization
	awk '/^ROW / && ++rows > 341 { next } { print }' $< > $(TARGETS_BAD)/utilization/half_rows.def
	! $(TARGETS_STRICT) utilization --def $(TARGETS_BAD)/utilization/half_rows.def --lef $(TARGETS_LEFS) \
	  > $(TARGETS_BAD)/utilization/half_rows.txt
	grep -E '^FAIL  utilization/icic_carrier ' $(TARGETS_BAD)/utilization/half_rows.txt
	! $(TARGETS_STRICT) utilization --def $(TARGETS_BAD)/utilization/missing.def --lef $(TARGETS_LEFS) \
	  > $(TARGETS_BAD)/utilization/missing.txt
	grep -E '^FAIL  utilization .*no layout' $(TARGETS_BAD)/utilization/missing.txt
	! $(TARGETS_STRICT) utilization --def $< --lef $(TARGETS_LEFS) > $(TARGETS_BAD)/utilization/base.txt
	grep -E '^FAIL  utilization/icic_carrier/base ' $(TARGETS_BAD)/utilization/base.txt
	! $(TARGETS_STRICT) utilization --revision final --def $< --lef $(TARGETS_LEFS) \
	  > $(TARGETS_BAD)/utilization/final.txt
	grep -E '^FAIL  utilization/icic_carrier/final ' $(TARGETS_BAD)/utilization/final.txt
	awk '/^ROW / && ++rows > 627 { next } { print }' $< > $(TARGETS_BAD)/utilization/near_61.def
	$(TARGETS_STRICT) utilization --def $(TARGETS_BAD)/utilization/near_61.def --lef $(TARGETS_LEFS) \
	  > $(TARGETS_BAD)/utilization/near_61.txt
	grep -E '^PASS  utilization/icic_carrier/base ' $(TARGETS_BAD)/utilization/near_61.txt
	@echo "PASS  utilization fails on a partition with half its rows, on a missing layout, on"
	@echo "      the routed base outside 59 to 63% and on the base judged as the final revision,"
	@echo "      and passes the base with 627 of its 654 rows"

target-channels-selftest: $(TARGETS_TOP_DB).odb
	@mkdir -p $(TARGETS_BAD)/channels
	awk '/^DIEAREA/ { $$7 += 40000 } { print }' $(TARGETS_TOP_DB).def > $(TARGETS_BAD)/channels/wide.def
	! cmp -s $(TARGETS_TOP_DB).def $(TARGETS_BAD)/channels/wide.def
	-$(TOP_ENV) CHECK_DEF=$(abspath $(TARGETS_BAD))/channels/wide.def taskset -c $(TARGETS_CPUS) $(PNR) -exit \
	  scripts/check_floorplan_top.tcl > $(TARGETS_BAD)/channels/wide.log 2>&1
	! $(TARGETS_STRICT) channels --log $(TARGETS_BAD)/channels/wide.log > $(TARGETS_BAD)/channels/wide.txt
	grep -E '^FAIL  channels ' $(TARGETS_BAD)/channels/wide.txt
	! $(TARGETS_STRICT) channels --log $(TARGETS_BAD)/channels/missing.log > $(TARGETS_BAD)/channels/missing.txt
	grep -E '^FAIL  channels .*no floorplan check log' $(TARGETS_BAD)/channels/missing.txt
	@echo "PASS  channel check fails on a die 40 um wider and on a missing log"

target-ir-selftest:
	@mkdir -p $(TARGETS_BAD)/ir
	echo '{"checks": {"ir": {"items": [{"name": "drop/VDD", "text": "0.9 % (at most 1)"},' \
	  '{"name": "drop/VSS", "text": "0.7 % (at most 1)"}]}}}' > $(TARGETS_BAD)/ir/icic_carrier.json
	echo '{"checks": {"ir": {"items": [{"name": "drop/VDD", "text": "2.5 % (at most 2)"},' \
	  '{"name": "drop/VSS", "text": "1.1 % (at most 2)"}]}}}' > $(TARGETS_BAD)/ir/icic_top.json
	echo '{"checks": {"slack": {"items": []}}}' > $(TARGETS_BAD)/ir/no_ir.json
	! $(TARGETS_STRICT) ir_drop --carrier $(TARGETS_BAD)/ir/icic_carrier.json --top $(TARGETS_BAD)/ir/icic_top.json \
	  > $(TARGETS_BAD)/ir/sum.txt
	grep -E '^FAIL  ir_drop/VDD .*3\.40%' $(TARGETS_BAD)/ir/sum.txt
	grep -E '^PASS  ir_drop/VSS ' $(TARGETS_BAD)/ir/sum.txt
	! $(TARGETS_STRICT) ir_drop --carrier $(TARGETS_BAD)/ir/icic_carrier.json --top $(TARGETS_BAD)/ir/no_ir.json \
	  > $(TARGETS_BAD)/ir/no_ir.txt
	grep -E '^FAIL  ir_drop .*has no ir check' $(TARGETS_BAD)/ir/no_ir.txt
	@echo "PASS  IR drop sum fails at 3.4% on VDD and on a level without an ir check"
