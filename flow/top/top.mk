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
TOP_CPUS    ?= 0-7
TOP_STAGES  := 1_floorplan 2_scan_swap 3_power 4_global_place 5_place
TOP_PLACED  := $(TOP_BUILD)/5_place
TOP_PICTURE := doc/images/icic_top_placed.png

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) \
          TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
          TOP_SDC=$(abspath $(TOP_SDC)) \
          CARRIER_LEF=$(abspath $(CARRIER_LEF))

.PHONY: top top-floorplan top-place top-check top-congestion top-early top-picture top-clean

top:           $(TOP_PLACED).odb
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-place:     $(TOP_PLACED).odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it. The partition enters as its abstract.
$(TOP_BUILD)/1_floorplan.odb:    $(TOP_NETLIST) $(TOP_SDC) $(CARRIER_LEF)
$(TOP_BUILD)/2_scan_swap.odb:    $(TOP_BUILD)/1_floorplan.odb
$(TOP_BUILD)/3_power.odb:        $(TOP_BUILD)/2_scan_swap.odb
$(TOP_BUILD)/4_global_place.odb: $(TOP_BUILD)/3_power.odb $(TOP_FLOW)/scan_stitch.tcl
$(TOP_BUILD)/5_place.odb:        $(TOP_BUILD)/4_global_place.odb

$(TOP_BUILD)/%.odb: $(TOP_FLOW)/%.tcl $(TOP_FLOW)/settings.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) taskset -c $(TOP_CPUS) $(PNR) -exit $< \
	  > $(TOP_BUILD)/logs/$*.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$*.log; exit 1; }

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

top-early: $(TOP_PLACED).odb
	signoff run signoff/icic_top.toml --early $(TOP_PLACED).def --out $(TOP_BUILD)/early

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The layout tool draws no picture, so OpenROAD renders the placed DEF.
top-picture: $(TOP_PLACED).odb
	@mkdir -p $(dir $(TOP_PICTURE)) $(TOP_BUILD)/logs
	PICTURE_DEF=$(TOP_PLACED).def PICTURE_PNG=$(TOP_PICTURE) CARRIER_LEF=$(abspath $(CARRIER_LEF)) \
	  QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) openroad -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1

top-clean:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/logs $(TOP_BUILD)/reports
