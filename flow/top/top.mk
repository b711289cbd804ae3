# ============================================================================
# top.mk : icic_top layout targets
# ============================================================================
# PNR names the place-and-route command and comes from the tool settings.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
TOP_BUILD   ?= build/top
TOP_FLOW    := flow/top
TOP_NETLIST ?= build/synth/icic_top/synth.v
TOP_SDC     ?= constraints/icic_top_flow.sdc
TOP_HOOKS   ?= tools/pnr_hooks.tcl
TOP_CPUS    ?= 0-7
TOP_STAGES  := 1_floorplan 2_scan_swap 3_power 4_global_place 5_place 6_cts 7_global_route 8_detail_route 8_eco
TOP_PLACED  := $(TOP_BUILD)/5_place
TOP_ROUTED  := $(TOP_BUILD)/8_eco
TOP_CORNERS := slow typical fast
TOP_VIEWS   := $(TOP_BUILD)/views/icic_top.lef \
               $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/views/icic_top_$(corner).lib)
TOP_PICTURE := doc/images/icic_top_placed.png
TOP_ROUTED_PICTURE := doc/images/icic_top_routed.png
SPARES      ?= 1
SPARE_PIN_ACCESS ?= 0

# Release 1.2's routed repair derates late clock wires by 1.21 (Run Record:
# Hold Path of Release 1.1). Empty keeps release 1.1's repair.
TOP_CLOCK_WIRE_DERATE ?= 1.21

# With TOP_HOLD_RECOVERY=1 hold repair mends only the ends under its margin,
# and the routed repair reads every net as sign-off's extraction does, by
# per-net derates from an OpenRCX extraction of the detailed route and at
# last by that extraction itself (Run Record: Hold Repair of Release 1.2).
# The clock wire derate is then dropped.
TOP_HOLD_RECOVERY ?= 0
TOP_RCX_SPEF   := $(TOP_BUILD)/8_detail_route.rcx.spef
TOP_RCX_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                  $(abspath $(CARRIER_LEF))

# The base top holds its registers at their places in release 1.0's placed
# top, mapped into this outline: laid out unseeded, the same netlist moved
# its crowded places with every small change of the partition's views
# (from 756 to 2,479 of overflow), and seeded it routed with 78. The seed
# holds the registers, clock gates and partitions of release 1.0's outline,
# placed unseeded by this flow, and is committed, since a seed built from
# each new netlist moves with it: the deskew's 24 added registers moved the
# seed's registers by a median of 8 um and took the top from 76 to 676 of
# overflow. make top-seed-export writes it again from a seed build of the
# current netlist. A revision's top names its own seed.
SEED_OUTLINE  ?= 2096x672
SEED_BUILD    ?= $(BUILD)/seed
BASE_SEED_DEF := flow/top/seed_1_0.def
TOP_SEED_DEF  ?= $(BASE_SEED_DEF)

# The base top's gates start from the places of the same fan-in cones in the
# placed top of the netlist before the deskew's alignment status was added,
# so that the change moves only its own gates. The seed is committed and
# written by make top-place-seed-export from a build of that netlist.
BASE_LOGIC_SEED := flow/top/logic_seed.txt
TOP_LOGIC_SEED  ?= $(BASE_LOGIC_SEED)
TOP_PLACE_SEED   = $(if $(TOP_LOGIC_SEED),$(TOP_BUILD)/logic_places.txt)

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) \
          TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
          TOP_SDC=$(abspath $(TOP_SDC)) \
          TOP_HOOKS=$(abspath $(TOP_HOOKS)) \
          CARRIER_LEF=$(abspath $(CARRIER_LEF)) \
          CARRIER_VIEW_DIR=$(abspath $(CARRIER_BUILD)/views) \
          SPARES=$(SPARES) \
          SPARE_PIN_ACCESS=$(SPARE_PIN_ACCESS) \
          TOP_CLOCK_WIRE_DERATE=$(if $(filter 1,$(TOP_HOLD_RECOVERY)),,$(TOP_CLOCK_WIRE_DERATE)) \
          TOP_HOLD_RECOVERY=$(TOP_HOLD_RECOVERY) \
          $(if $(filter 1,$(TOP_HOLD_RECOVERY)),TOP_RCX_SPEF=$(abspath $(TOP_RCX_SPEF)) \
            TOP_RCX_LEFS="$(TOP_RCX_LEFS)" TOP_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules) \
          $(if $(TOP_SEED_DEF),TOP_SEED_DEF=$(abspath $(TOP_SEED_DEF))) \
          $(if $(TOP_PLACE_SEED),TOP_PLACE_SEED=$(abspath $(TOP_PLACE_SEED)))

.PHONY: top top-floorplan top-place top-cts top-global-route top-route top-views \
        top-check top-congestion top-demand top-port-arrival top-early top-picture top-clean

top:              $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_VIEWS)
top-floorplan:    $(TOP_BUILD)/1_floorplan.odb
top-place:        $(TOP_PLACED).odb
top-cts:          $(TOP_BUILD)/6_cts.odb
top-global-route: $(TOP_BUILD)/7_global_route.odb
top-route:        $(TOP_ROUTED).odb
top-views:        $(TOP_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it. The partition enters as its abstract and its timing views.
$(TOP_BUILD)/1_floorplan.odb:    $(TOP_NETLIST) $(TOP_SDC) $(CARRIER_LEF) $(CARRIER_VIEWS)
$(TOP_BUILD)/2_scan_swap.odb:    $(TOP_BUILD)/1_floorplan.odb
$(TOP_BUILD)/3_power.odb:        $(TOP_BUILD)/2_scan_swap.odb
$(TOP_BUILD)/4_global_place.odb: $(TOP_BUILD)/3_power.odb $(TOP_FLOW)/scan_stitch.tcl $(TOP_HOOKS) $(TOP_SEED_DEF) \
                                 $(TOP_PLACE_SEED)
$(TOP_BUILD)/5_place.odb:        $(TOP_BUILD)/4_global_place.odb $(TOP_BUILD)/spares.setting \
                                 $(if $(filter 1,$(SPARES)),flow/spares.tcl)
$(TOP_BUILD)/6_cts.odb:          $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/hold_recovery.setting
$(TOP_BUILD)/7_global_route.odb: $(TOP_BUILD)/6_cts.odb
$(TOP_BUILD)/8_detail_route.odb: $(TOP_BUILD)/7_global_route.odb
$(TOP_BUILD)/8_eco.odb:          $(TOP_BUILD)/8_detail_route.odb $(TOP_BUILD)/hold_recovery.setting \
                                 $(TOP_BUILD)/spare_pin_access.setting \
                                 $(if $(filter 1,$(SPARE_PIN_ACCESS)),flow/spares.tcl) \
                                 $(if $(filter 1,$(TOP_HOLD_RECOVERY)),$(TOP_RCX_SPEF) scripts/net_derate.py flow/rcx.tcl)

# A missing file starts at release 1.2's value and is dated back, so that
# layouts made before the setting existed stay current.
$(TOP_BUILD)/hold_recovery.setting: spares-setting-force
	@mkdir -p $(@D)
	@test -f $@ || { echo 0 1.21 > $@; touch -d @0 $@; }
	@echo $(TOP_HOLD_RECOVERY) $(TOP_CLOCK_WIRE_DERATE) | cmp -s - $@ || echo $(TOP_HOLD_RECOVERY) $(TOP_CLOCK_WIRE_DERATE) > $@

# OpenRCX, which sign-off runs, reads the detailed route for the repair.
$(TOP_RCX_SPEF): $(TOP_BUILD)/8_detail_route.odb flow/rcx.tcl
	RCX_LEFS="$(TOP_RCX_LEFS)" RCX_DEF=$(abspath $(TOP_BUILD)/8_detail_route.def) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules RCX_SPEF=$(abspath $@) \
	  taskset -c $(TOP_CPUS) openroad -no_splash -no_init -threads 1 -exit flow/rcx.tcl \
	  > $(TOP_BUILD)/logs/8_rcx.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/8_rcx.log; exit 1; }

$(TOP_BUILD)/spares.setting: spares-setting-force
	@mkdir -p $(@D)
	@echo $(SPARES) | cmp -s - $@ || echo $(SPARES) > $@

# A missing file starts at 0 and is dated back, so that layouts routed before
# the setting existed stay current.
$(TOP_BUILD)/spare_pin_access.setting: spares-setting-force
	@mkdir -p $(@D)
	@test -f $@ || { echo 0 > $@; touch -d @0 $@; }
	@echo $(SPARE_PIN_ACCESS) | cmp -s - $@ || echo $(SPARE_PIN_ACCESS) > $@

$(TOP_BUILD)/%.odb: $(TOP_FLOW)/%.tcl $(TOP_FLOW)/settings.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) taskset -c $(TOP_CPUS) $(PNR) -exit $< \
	  > $(TOP_BUILD)/logs/$*.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$*.log; exit 1; }

# A revision starts from the base's frozen floorplan database: with
# TOP_FROZEN_DEF set, the floorplan stage reads the die, rows, tracks, pins,
# partition places and macros from it and not from the settings.
ifneq ($(TOP_FROZEN_DEF),)
$(TOP_BUILD)/1_floorplan.odb: $(TOP_FLOW)/1_floorplan_eco.tcl flow/frozen_floorplan.tcl \
                              $(TOP_FROZEN_DEF) $(TOP_FLOW)/settings.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) TOP_FROZEN_DEF=$(abspath $(TOP_FROZEN_DEF)) taskset -c $(TOP_CPUS) \
	  $(PNR) -exit $< > $(TOP_BUILD)/logs/1_floorplan.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/1_floorplan.log; exit 1; }
endif

# The seed is built without spares, so that it stays release 1.0's layout.
.PHONY: top-seed-export
top-seed-export:
	$(MAKE) --no-print-directory carrier-views OUTLINE=$(SEED_OUTLINE) CARRIER_BUILD=$(SEED_BUILD)/carrier \
	  TOP_SEED_DEF= SPARES=0 SPARE_PIN_ACCESS=0
	$(MAKE) --no-print-directory top-place OUTLINE=$(SEED_OUTLINE) CARRIER_BUILD=$(SEED_BUILD)/carrier \
	  TOP_BUILD=$(SEED_BUILD)/top TOP_SEED_DEF= TOP_LOGIC_SEED= SPARES=0 SPARE_PIN_ACCESS=0
	python3 scripts/seed_export.py $(SEED_BUILD)/top/5_place.def $(BASE_SEED_DEF) \
	  --source "$(SEED_BUILD)/top/5_place.def at commit $$(git rev-parse --short HEAD)"

# The logic seed is written from the base top's own build, placed without it.
.PHONY: top-place-seed-export
top-place-seed-export:
	$(MAKE) --no-print-directory top-place TOP_LOGIC_SEED=
	python3 scripts/place_seed.py export $(TOP_BUILD)/3_power.def $(TOP_BUILD)/4_global_place.def $(BASE_LOGIC_SEED) \
	  --source "$(TOP_BUILD)/4_global_place.def at commit $$(git rev-parse --short HEAD)"

$(TOP_BUILD)/logic_places.txt: $(TOP_BUILD)/3_power.odb $(TOP_LOGIC_SEED) scripts/place_seed.py
	python3 scripts/place_seed.py match $(TOP_BUILD)/3_power.def $(TOP_LOGIC_SEED) $@

$(TOP_BUILD)/final.def: $(TOP_ROUTED).odb
	cp $(TOP_ROUTED).def $@

# KLayout merges the cell layouts and the partition's GDS into the routed DEF.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_FLOW)/gds.py $(CARRIER_BUILD)/final.gds
	klayout -zz -r $(TOP_FLOW)/gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd carrier_lef=$(CARRIER_LEF) -rd carrier_gds=$(CARRIER_BUILD)/final.gds \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One session a corner. The slow session also writes the abstract.
$(TOP_BUILD)/views/icic_top.lef: $(TOP_BUILD)/views/icic_top_slow.lib

$(TOP_BUILD)/views/icic_top_%.lib: $(TOP_ROUTED).odb $(TOP_FLOW)/9_views.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) TOP_CORNER=$* taskset -c $(TOP_CPUS) $(PNR) -exit $(TOP_FLOW)/9_views.tcl \
	  > $(TOP_BUILD)/logs/9_views_$*.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/9_views_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
top-check: $(TOP_PLACED).odb
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) CHECK_DEF=$(abspath $(TOP_PLACED).def) taskset -c $(TOP_CPUS) $(PNR) -exit scripts/check_floorplan_top.tcl \
	  > $(TOP_BUILD)/logs/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(TOP_BUILD)/logs/check.log; exit $$status

# trial global route
top-congestion: $(TOP_PLACED).odb $(TOP_FLOW)/congestion.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) taskset -c $(TOP_CPUS) $(PNR) -exit $(TOP_FLOW)/congestion.tcl \
	  > $(TOP_BUILD)/logs/congestion.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/congestion.log; exit 1; }
	@grep -A11 'Final congestion report' $(TOP_BUILD)/logs/congestion.log
	@cat $(TOP_BUILD)/reports/congestion_timing.rpt

# Route demand at the channel cuts and the router's overflow map, by net
# group, on the global-routed layout.
TOP_DEMAND := $(TOP_BUILD)/demand

top-demand: $(TOP_BUILD)/7_global_route.odb scripts/route_demand.tcl scripts/congestion_map.py
	@mkdir -p $(TOP_DEMAND) $(TOP_BUILD)/logs
	DEMAND_DB=$(abspath $<) DEMAND_OUT=$(abspath $(TOP_DEMAND))/cuts.txt \
	  DEMAND_GROUPS=$(abspath $(TOP_DEMAND))/groups.txt CARRIER_LEF=$(abspath $(CARRIER_LEF)) \
	  taskset -c $(TOP_CPUS) $(PNR) -exit scripts/route_demand.tcl \
	  > $(TOP_BUILD)/logs/demand.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/demand.log; exit 1; }
	python3 scripts/congestion_map.py --def $(TOP_BUILD)/7_global_route.def --carrier-lef $(CARRIER_LEF) \
	  --congestion $(TOP_BUILD)/reports/7_global_route.congestion --groups $(TOP_DEMAND)/groups.txt \
	  --png $(TOP_DEMAND)/overflow.png --png $(TOP_DEMAND)/overflow_south.png:0,0,260,30:8 \
	  | tee $(TOP_DEMAND)/regions.txt
	PICTURE_DEF=$(TOP_BUILD)/7_global_route.def PICTURE_PNG=$(TOP_DEMAND)/south.png PICTURE_AREA=0,0,260,30 \
	  CARRIER_LEF=$(abspath $(CARRIER_LEF)) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_CPUS) openroad -gui -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/demand_picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/demand_picture.log; exit 1; }
	test -s $(TOP_DEMAND)/south.png

# Input register clock arrivals of the routed top at each corner, on
# sign-off's parasitics where a whole run has left them.
TOP_OUT ?= build/signoff/icic_top

top-port-arrival:
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@for corner in SS TT FF; do \
	  $(TOP_ENV) PORT_DB=$(abspath $(TOP_ROUTED).odb) PORT_CORNER=$$corner \
	    PORT_SPEF=$$(ls $(abspath $(TOP_OUT))/parasitics/$$corner.spef 2>/dev/null) \
	    PORT_REPORT=$(abspath $(TOP_BUILD))/reports/port_arrival_$$corner.rpt \
	    taskset -c $(TOP_CPUS) $(PNR) -exit scripts/port_arrival.tcl \
	    > $(TOP_BUILD)/logs/port_arrival_$$corner.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/port_arrival_$$corner.log; exit 1; }; \
	  cat $(TOP_BUILD)/reports/port_arrival_$$corner.rpt; \
	done

top-early: $(TOP_PLACED).odb
	signoff run signoff/icic_top.toml --early $(TOP_PLACED).def --out $(TOP_BUILD)/early

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The layout tool draws no picture, so OpenROAD's offscreen viewer renders the
# placed and the routed DEF and ImageMagick shrinks them to 1200 pixels wide.
# A failed save is only a warning in the viewer, so the renders are removed
# first and convert stops the rule when one is missing.
top-picture: $(TOP_PLACED).odb $(TOP_BUILD)/final.def
	@mkdir -p $(dir $(TOP_PICTURE)) $(TOP_BUILD)/logs $(TOP_BUILD)/pictures
	rm -f $(TOP_BUILD)/pictures/placed.png $(TOP_BUILD)/pictures/routed.png
	PICTURE_DEF=$(TOP_PLACED).def PICTURE_PNG=$(TOP_BUILD)/pictures/placed.png \
	  CARRIER_LEF=$(abspath $(CARRIER_LEF)) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_CPUS) openroad -gui -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$(TOP_BUILD)/pictures/routed.png PICTURE_WIRES=1 \
	  CARRIER_LEF=$(abspath $(CARRIER_LEF)) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_CPUS) openroad -gui -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture_routed.log; exit 1; }
	convert $(TOP_BUILD)/pictures/placed.png -resize 1200x -colors 64 $(TOP_PICTURE)
	convert $(TOP_BUILD)/pictures/routed.png -resize 1200x -colors 64 $(TOP_ROUTED_PICTURE)

top-clean:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/views \
	  $(TOP_BUILD)/logs $(TOP_BUILD)/reports
