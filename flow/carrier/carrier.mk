# ============================================================================
# carrier.mk : icic_carrier layout targets
# ============================================================================
# PNR names the place-and-route command and comes from the tool settings.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
CARRIER_BUILD   ?= build/carrier
CARRIER_FLOW    := flow/carrier
CARRIER_NETLIST ?= build/synth/icic_carrier/synth.v
CARRIER_SDC     ?= constraints/icic_carrier_flow.sdc
CARRIER_CPUS    ?= 0-7
OUTLINE         ?= 2072x654
CARRIER_OUTLINE := flow/outlines/$(OUTLINE).tcl
CARRIER_PLACED  := $(CARRIER_BUILD)/6_repair
CARRIER_LEF     := $(CARRIER_BUILD)/views/icic_carrier.lef
CARRIER_PICTURE := doc/images/icic_carrier_placed.png
CARRIER_CORNERS := slow typical fast
CARRIER_VIEWS   := $(foreach corner,$(CARRIER_CORNERS),$(CARRIER_BUILD)/views/icic_carrier_$(corner).lib)
SPARES          ?= 1
CARRIER_AREA_RECOVERY ?= 0
CARRIER_HOOKS   ?= tools/carrier_hooks.tcl

# With 1, spare outputs that the last route shut in are opened again (Spare
# Cells, section 6). Release 1.2's layouts are routed with 0.
SPARE_PIN_ACCESS ?= 0

CARRIER_ENV = CARRIER_BUILD=$(abspath $(CARRIER_BUILD)) \
              CARRIER_NETLIST=$(abspath $(CARRIER_NETLIST)) \
              CARRIER_SDC=$(abspath $(CARRIER_SDC)) \
              CARRIER_OUTLINE=$(abspath $(CARRIER_OUTLINE)) \
              SPARES=$(SPARES) \
              SPARE_PIN_ACCESS=$(SPARE_PIN_ACCESS) \
              CARRIER_AREA_RECOVERY=$(CARRIER_AREA_RECOVERY) \
              CARRIER_HOOKS=$(abspath $(CARRIER_HOOKS))

.PHONY: carrier carrier-floorplan carrier-place carrier-cts carrier-route carrier-lef \
        carrier-views carrier-check carrier-early carrier-picture carrier-clean

carrier:           $(CARRIER_BUILD)/final.gds
carrier-floorplan: $(CARRIER_BUILD)/1_floorplan.odb
carrier-place:     $(CARRIER_PLACED).odb
carrier-cts:       $(CARRIER_BUILD)/7_cts.odb
carrier-route:     $(CARRIER_BUILD)/8_route.odb
carrier-lef:       $(CARRIER_LEF)
carrier-views:     $(CARRIER_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it. Threads are pinned to CARRIER_CPUS.
$(CARRIER_BUILD)/1_floorplan.odb: $(CARRIER_NETLIST) $(CARRIER_SDC) $(CARRIER_OUTLINE)
$(CARRIER_BUILD)/2_taps.odb:      $(CARRIER_BUILD)/1_floorplan.odb
$(CARRIER_BUILD)/3_power.odb:     $(CARRIER_BUILD)/2_taps.odb
$(CARRIER_BUILD)/4_scan.odb:      $(CARRIER_BUILD)/3_power.odb
$(CARRIER_BUILD)/5_place.odb:     $(CARRIER_BUILD)/4_scan.odb $(CARRIER_BUILD)/spares.setting \
                                  $(if $(filter 1,$(SPARES)),flow/spares.tcl)
$(CARRIER_BUILD)/6_repair.odb:    $(CARRIER_BUILD)/5_place.odb
$(CARRIER_BUILD)/7_cts.odb:       $(CARRIER_BUILD)/6_repair.odb
$(CARRIER_BUILD)/8_route.odb:     $(CARRIER_BUILD)/7_cts.odb $(CARRIER_BUILD)/spare_pin_access.setting \
                                  $(CARRIER_BUILD)/area_recovery.setting $(CARRIER_HOOKS) \
                                  $(if $(filter 1,$(SPARE_PIN_ACCESS)),flow/spares.tcl)

# The spare stage is redone when SPARES changes, and routing when
# CARRIER_AREA_RECOVERY does, so each value is kept in a file that is written
# only when it differs.
.PHONY: spares-setting-force
$(CARRIER_BUILD)/spares.setting: spares-setting-force
	@mkdir -p $(@D)
	@echo $(SPARES) | cmp -s - $@ || echo $(SPARES) > $@

# A missing file starts at 0 and is dated back, so that layouts routed before
# the setting existed stay current.
$(CARRIER_BUILD)/spare_pin_access.setting: spares-setting-force
	@mkdir -p $(@D)
	@test -f $@ || { echo 0 > $@; touch -d @0 $@; }
	@echo $(SPARE_PIN_ACCESS) | cmp -s - $@ || echo $(SPARE_PIN_ACCESS) > $@

$(CARRIER_BUILD)/area_recovery.setting: spares-setting-force
	@mkdir -p $(@D)
	@test -f $@ || { echo 0 > $@; touch -d @0 $@; }
	@echo $(CARRIER_AREA_RECOVERY) | cmp -s - $@ || echo $(CARRIER_AREA_RECOVERY) > $@

$(CARRIER_BUILD)/%.odb: $(CARRIER_FLOW)/%.tcl $(CARRIER_FLOW)/settings.tcl
	@mkdir -p $(CARRIER_BUILD)/logs
	$(CARRIER_ENV) taskset -c $(CARRIER_CPUS) $(PNR) -exit $< \
	  > $(CARRIER_BUILD)/logs/$*.log 2>&1 || { tail -20 $(CARRIER_BUILD)/logs/$*.log; exit 1; }

# A revision starts from the base's frozen floorplan database: with
# CARRIER_FROZEN_DEF set, the floorplan stage reads the outline, rows,
# tracks, pins and macro placement from it and not from the settings.
ifneq ($(CARRIER_FROZEN_DEF),)
$(CARRIER_BUILD)/1_floorplan.odb: $(CARRIER_FLOW)/1_floorplan_eco.tcl flow/frozen_floorplan.tcl \
                                  $(CARRIER_FROZEN_DEF) $(CARRIER_FLOW)/settings.tcl
	@mkdir -p $(CARRIER_BUILD)/logs
	$(CARRIER_ENV) CARRIER_FROZEN_DEF=$(abspath $(CARRIER_FROZEN_DEF)) taskset -c $(CARRIER_CPUS) \
	  $(PNR) -exit $< > $(CARRIER_BUILD)/logs/1_floorplan.log 2>&1 || { tail -20 $(CARRIER_BUILD)/logs/1_floorplan.log; exit 1; }
endif

$(CARRIER_LEF): $(CARRIER_BUILD)/3_power.odb

$(CARRIER_BUILD)/final.def: $(CARRIER_BUILD)/8_route.odb
	cp $(CARRIER_BUILD)/8_route.def $@

# KLayout merges the cell layouts into the routed DEF.
$(CARRIER_BUILD)/final.gds: $(CARRIER_BUILD)/final.def $(CARRIER_FLOW)/gds.py
	klayout -zz -r $(CARRIER_FLOW)/gds.py -rd def_file=$< -rd gds_file=$@ \
	  > $(CARRIER_BUILD)/logs/gds.log 2>&1 || { tail -20 $(CARRIER_BUILD)/logs/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The slow session also writes the abstract again from the routed design.
$(CARRIER_BUILD)/views/icic_carrier_%.lib: $(CARRIER_BUILD)/8_route.odb $(CARRIER_FLOW)/9_views.tcl
	@mkdir -p $(CARRIER_BUILD)/logs
	$(CARRIER_ENV) CARRIER_CORNER=$* taskset -c $(CARRIER_CPUS) $(PNR) -exit $(CARRIER_FLOW)/9_views.tcl \
	  > $(CARRIER_BUILD)/logs/9_views_$*.log 2>&1 || { tail -20 $(CARRIER_BUILD)/logs/9_views_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
carrier-check: $(CARRIER_PLACED).odb
	@mkdir -p $(CARRIER_BUILD)/logs
	CHECK_DEF=$(CARRIER_PLACED).def CARRIER_OUTLINE=$(abspath $(CARRIER_OUTLINE)) taskset -c $(CARRIER_CPUS) $(PNR) -exit scripts/check_floorplan.tcl \
	  > $(CARRIER_BUILD)/logs/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(CARRIER_BUILD)/logs/check.log; exit $$status

carrier-early: $(CARRIER_PLACED).odb
	signoff run signoff/icic_carrier.toml --early $(CARRIER_PLACED).def --out $(CARRIER_BUILD)/early

# ----------------------------------------------------------------------------
# Timing on OpenRCX parasitics
# ----------------------------------------------------------------------------
# OpenRCX extracts the routed DEF with sign-off's via resistances, and the
# layout tool times both modes at SS and FF on that extraction.
CARRIER_RCX := $(CARRIER_BUILD)/rcx

.PHONY: carrier-rcx
carrier-rcx: $(CARRIER_RCX)/func.rpt $(CARRIER_RCX)/shift.rpt
	@for mode in func shift; do sed -n '3p;5,7p' $(CARRIER_RCX)/$$mode.rpt; grep 'limit violations' $(CARRIER_RCX)/$$mode.rpt; done

$(CARRIER_RCX)/icic_carrier.spef: $(CARRIER_BUILD)/final.def scripts/rcx_extract.tcl
	@mkdir -p $(@D)
	RCX_DEF=$(abspath $<) RCX_SPEF=$(abspath $@) taskset -c $(CARRIER_CPUS) openroad -no_splash -exit scripts/rcx_extract.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; rm -f $@; exit 1; }

$(CARRIER_RCX)/%.rpt: $(CARRIER_RCX)/icic_carrier.spef scripts/rcx_timing.tcl constraints/icic_carrier_%.sdc
	RCX_DEF=$(abspath $(CARRIER_BUILD)/final.def) RCX_SPEF=$(abspath $<) RCX_MODE=$* RCX_REPORT=$(abspath $@) \
	  taskset -c $(CARRIER_CPUS) $(PNR) -exit scripts/rcx_timing.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The layout tool draws no picture, so OpenROAD's offscreen viewer renders the
# placed and the routed DEF and ImageMagick cuts the palette. A failed save is
# only a warning in the viewer, so the renders are removed first and convert
# stops the rule when one is missing.
CARRIER_ROUTED_PICTURE := doc/images/icic_carrier_routed.png

carrier-picture: $(CARRIER_PLACED).odb $(CARRIER_BUILD)/final.def
	@mkdir -p $(dir $(CARRIER_PICTURE)) $(CARRIER_BUILD)/logs $(CARRIER_BUILD)/pictures
	rm -f $(CARRIER_BUILD)/pictures/placed.png $(CARRIER_BUILD)/pictures/routed.png
	PICTURE_DEF=$(CARRIER_PLACED).def PICTURE_PNG=$(CARRIER_BUILD)/pictures/placed.png QT_QPA_PLATFORM=offscreen \
	  taskset -c $(CARRIER_CPUS) openroad -gui -exit $(CARRIER_FLOW)/picture.tcl \
	  > $(CARRIER_BUILD)/logs/picture.log 2>&1 || { tail -20 $(CARRIER_BUILD)/logs/picture.log; exit 1; }
	PICTURE_DEF=$(CARRIER_BUILD)/final.def PICTURE_PNG=$(CARRIER_BUILD)/pictures/routed.png PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen taskset -c $(CARRIER_CPUS) openroad -gui -exit $(CARRIER_FLOW)/picture.tcl \
	  > $(CARRIER_BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(CARRIER_BUILD)/logs/picture_routed.log; exit 1; }
	convert $(CARRIER_BUILD)/pictures/placed.png -colors 64 $(CARRIER_PICTURE)
	convert $(CARRIER_BUILD)/pictures/routed.png -colors 64 $(CARRIER_ROUTED_PICTURE)

carrier-clean:
	rm -rf $(CARRIER_BUILD)/*.odb $(CARRIER_BUILD)/*.def $(CARRIER_BUILD)/scan_chains.txt $(CARRIER_BUILD)/logs $(CARRIER_BUILD)/reports
