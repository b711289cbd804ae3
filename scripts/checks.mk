# ============================================================================
# checks.mk : scan shift, four-state reset and timing view checks
# ============================================================================
# SIM and PNR name the simulator and the layout tool and come from the tool
# settings. Include this file after the layout rules of both levels.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
CHECKS_BUILD    ?= build/checks
CHECKS_CPUS     ?= 0-7
SCAN_CARRIER_DB ?= $(or $(CARRIER_BUILD),build/carrier)/8_route.odb
SCAN_TOP_DB     ?= $(or $(TOP_PLACED),build/top/5_place).odb
SCAN_BUILD      := $(CHECKS_BUILD)/scan
XCHECK_BUILD    := $(CHECKS_BUILD)/xcheck

.PHONY: checks check-scan check-scan-carrier check-scan-top check-xprop \
        check-xprop-carrier check-xprop-top check-xprop-gates-carrier check-xprop-gates-top \
        checks-selftest check-scan-selftest check-xprop-selftest check-xprop-gates-selftest \
        check-views check-views-carrier check-views-top check-views-selftest

checks:     check-scan check-xprop check-views
check-scan: check-scan-carrier check-scan-top
check-xprop: check-xprop-carrier check-xprop-top check-xprop-gates-carrier check-xprop-gates-top

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The netlists are written from the layout databases, which hold the stitched
# chains. The top runs twice: its own four chains with the partitions tied
# through, then all 36 with the partition netlist in every instance.
$(SCAN_BUILD)/icic_carrier.v: $(SCAN_CARRIER_DB) scripts/scan_netlist.tcl
$(SCAN_BUILD)/icic_top.v:     $(SCAN_TOP_DB) scripts/scan_netlist.tcl

$(SCAN_BUILD)/%.v:
	@mkdir -p $(@D)
	SCAN_DB=$(firstword $^) SCAN_NETLIST=$@ taskset -c $(CHECKS_CPUS) $(PNR) -exit scripts/scan_netlist.tcl \
	  > $(SCAN_BUILD)/$*_netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/$*_netlist.log; rm -f $@; exit 1; }

SCAN_RUN = taskset -c $(CHECKS_CPUS) python3 scripts/scan_shift.py --simulator "$(SIM_RUN)"

check-scan-carrier: $(SCAN_BUILD)/icic_carrier.v
	$(SCAN_RUN) carrier --netlist $< --out $(SCAN_BUILD)/carrier

check-scan-top: $(SCAN_BUILD)/icic_top.v $(SCAN_BUILD)/icic_carrier.v
	$(SCAN_RUN) top --netlist $< --out $(SCAN_BUILD)/top
	$(SCAN_RUN) full --netlist $< --carrier-netlist $(SCAN_BUILD)/icic_carrier.v --out $(SCAN_BUILD)/full

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
XCHECK_RUN = taskset -c $(CHECKS_CPUS) python3 scripts/xcheck.py --simulator "$(SIM_RUN)"

check-xprop-carrier:
	$(XCHECK_RUN) carrier --out $(XCHECK_BUILD)/carrier

check-xprop-top:
	$(XCHECK_RUN) top --out $(XCHECK_BUILD)/top

# The gate run takes each level's last routed database. The top's partitions
# are boxes there, so every instance gets the partition's routed netlist.
XCHECK_GATES_BUILD       := $(CHECKS_BUILD)/xcheck-gates
XCHECK_CARRIER_DB        ?= $(or $(CARRIER_BUILD),build/carrier)/8_route.odb
XCHECK_TOP_DB            ?= $(or $(TOP_BUILD),build/top)/8_eco.odb
XCHECK_CARRIER_REGISTERS := $(SYNTH_BUILD)/icic_carrier/registers.tsv
XCHECK_TOP_REGISTERS     := $(SYNTH_BUILD)/icic_top/registers.tsv

$(XCHECK_GATES_BUILD)/icic_carrier.v: $(XCHECK_CARRIER_DB) flow/netlist.tcl
$(XCHECK_GATES_BUILD)/icic_top.v:     $(XCHECK_TOP_DB) flow/netlist.tcl

$(XCHECK_GATES_BUILD)/%.v:
	@mkdir -p $(@D)
	NETLIST_DB=$(firstword $^) NETLIST_FILE=$@ taskset -c $(CHECKS_CPUS) $(PNR) -exit flow/netlist.tcl \
	  > $(XCHECK_GATES_BUILD)/$*_netlist.log 2>&1 || { tail -20 $(XCHECK_GATES_BUILD)/$*_netlist.log; rm -f $@; exit 1; }

check-xprop-gates-carrier: $(XCHECK_GATES_BUILD)/icic_carrier.v
	$(XCHECK_RUN) carrier --netlist $< --registers $(XCHECK_CARRIER_REGISTERS) --out $(XCHECK_GATES_BUILD)/carrier

check-xprop-gates-top: $(XCHECK_GATES_BUILD)/icic_top.v $(XCHECK_GATES_BUILD)/icic_carrier.v
	$(XCHECK_RUN) top --netlist $< --registers $(XCHECK_TOP_REGISTERS) \
	  --carrier-netlist $(word 2,$^) --carrier-registers $(XCHECK_CARRIER_REGISTERS) --out $(XCHECK_GATES_BUILD)/top

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Each corner's view must carry that corner's clock-to-output: written with
# several corners loaded, the fast view would take the slow delays.
VIEWS_RUN = python3 scripts/check_views.py

check-views: check-views-carrier check-views-top

check-views-carrier: $(CARRIER_VIEWS)
	$(VIEWS_RUN) --prefix $(CARRIER_BUILD)/views/icic_carrier

check-views-top: $(filter %.lib,$(TOP_VIEWS))
	$(VIEWS_RUN) --prefix $(TOP_BUILD)/views/icic_top

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# Each check must fail here. The scan check gets the partition netlist with
# scan_en cut from the first pin that takes it, and a missing netlist. The
# reset check gets the partition RTL without reset in the enable of the
# setting registers' clock gate.
SCAN_BAD   := $(SCAN_BUILD)/bad
XCHECK_BAD := $(XCHECK_BUILD)/bad

checks-selftest: check-scan-selftest check-xprop-selftest check-xprop-gates-selftest check-views-selftest

check-scan-selftest: $(SCAN_BUILD)/icic_carrier.v
	@mkdir -p $(SCAN_BAD)
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $< > $(SCAN_BAD)/icic_carrier.v
	! cmp -s $< $(SCAN_BAD)/icic_carrier.v
	! $(SCAN_RUN) carrier --netlist $(SCAN_BAD)/icic_carrier.v --out $(SCAN_BAD)/run > $(SCAN_BAD)/cut.log
	grep -E '^  chain .* FAIL' $(SCAN_BAD)/cut.log
	grep -E '^FAIL .* did not return the pattern' $(SCAN_BAD)/cut.log
	! $(SCAN_RUN) carrier --netlist $(SCAN_BAD)/missing.v --out $(SCAN_BAD)/missing > $(SCAN_BAD)/missing.log
	grep -E '^FAIL  no netlist' $(SCAN_BAD)/missing.log
	@echo "PASS  scan shift check fails on a cut scan enable and on a missing netlist"

check-xprop-selftest:
	@mkdir -p $(XCHECK_BAD)
	rm -rf $(XCHECK_BAD)/rtl && cp -r rtl $(XCHECK_BAD)/rtl
	sed -i 's/assign setting_enable = rst | /assign setting_enable = /' $(XCHECK_BAD)/rtl/icic_carrier_config.sv
	! cmp -s rtl/icic_carrier_config.sv $(XCHECK_BAD)/rtl/icic_carrier_config.sv
	! $(XCHECK_RUN) carrier --rtl $(XCHECK_BAD)/rtl --out $(XCHECK_BAD)/run > $(XCHECK_BAD)/gate.log
	grep -E '^  UNKNOWN .*u_config\.step' $(XCHECK_BAD)/gate.log
	grep -E '^FAIL  xcheck carrier' $(XCHECK_BAD)/gate.log
	@echo "PASS  reset check fails on a setting gate without reset"

# The gate run gets the partition netlist with the setting registers' clock
# gate held closed, and a missing netlist.
XCHECK_GATES_BAD := $(XCHECK_GATES_BUILD)/bad

check-xprop-gates-selftest: $(XCHECK_GATES_BUILD)/icic_carrier.v
	@mkdir -p $(XCHECK_GATES_BAD)
	sed "/\\\\u_config\.u_setting_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(1'b0)/" $< > $(XCHECK_GATES_BAD)/icic_carrier.v
	! cmp -s $< $(XCHECK_GATES_BAD)/icic_carrier.v
	! $(XCHECK_RUN) carrier --netlist $(XCHECK_GATES_BAD)/icic_carrier.v --registers $(XCHECK_CARRIER_REGISTERS) \
	  --out $(XCHECK_GATES_BAD)/run > $(XCHECK_GATES_BAD)/closed.log
	grep -E '^  UNKNOWN .*required u_config\.step' $(XCHECK_GATES_BAD)/closed.log
	grep -E '^FAIL  xcheck gates carrier' $(XCHECK_GATES_BAD)/closed.log
	! $(XCHECK_RUN) carrier --netlist $(XCHECK_GATES_BAD)/missing.v --registers $(XCHECK_CARRIER_REGISTERS) \
	  --out $(XCHECK_GATES_BAD)/missing > $(XCHECK_GATES_BAD)/missing.log
	grep -E '^FAIL  no netlist' $(XCHECK_GATES_BAD)/missing.log
	@echo "PASS  gate reset check fails on a setting gate held closed and on a missing netlist"

# The partition's slow view copied as its fast view, and a missing view.
VIEWS_BAD := $(CHECKS_BUILD)/views/bad

check-views-selftest: $(CARRIER_VIEWS)
	@mkdir -p $(VIEWS_BAD)
	cp $(CARRIER_BUILD)/views/icic_carrier_slow.lib $(VIEWS_BAD)/copied_fast.lib
	cp $(CARRIER_BUILD)/views/icic_carrier_typical.lib $(VIEWS_BAD)/copied_typical.lib
	cp $(CARRIER_BUILD)/views/icic_carrier_slow.lib $(VIEWS_BAD)/copied_slow.lib
	! $(VIEWS_RUN) --prefix $(VIEWS_BAD)/copied > $(VIEWS_BAD)/copied.log
	grep -E '^FAIL  result_valid: clock-to-output .* not rising from fast to slow' $(VIEWS_BAD)/copied.log
	! $(VIEWS_RUN) --prefix $(VIEWS_BAD)/missing > $(VIEWS_BAD)/missing.log
	grep -E '^FAIL  views .*: no ' $(VIEWS_BAD)/missing.log
	@echo "PASS  view check fails on a slow view copied as the fast one and on a missing view"
