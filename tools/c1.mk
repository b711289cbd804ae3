# ============================================================================
# c1.mk : change C1's equivalence and simulator threads
# ============================================================================
# Include this file after tools.mk, whose libraries and per-level keys the
# rules below take.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
C1_TOOL_THREADS ?= 2
C1_SIM_RUN      ?= $(SIM_RUN) --threads $(C1_TOOL_THREADS) --build-threads $(C1_TOOL_THREADS)

C1_EQUIV_BUILD   ?= $(BUILD)/c1/equiv
C1_EQUIV_CPUS    ?= 9-10
C1_EQUIV_RTL     ?= $(BUILD)/c1/src/rtl
C1_EQUIV_SYNTH   ?= $(BUILD)/c1/synth/build/synth
C1_EQUIV_SOURCES  = $(C1_EQUIV_RTL)/icic_pkg.sv \
                    $(filter-out %/icic_pkg.sv,$(sort $(wildcard $(C1_EQUIV_RTL)/*.sv)))

C1_EQUIV_DB_carrier ?= $(BUILD)/c1/carrier/10_metal_eco.odb
C1_EQUIV_DB_top     ?= $(BUILD)/c1/top/10_metal_eco.odb

.PHONY: c1-equiv-carrier c1-equiv-top c1-equiv-selftest

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The same proof as equiv-carrier and equiv-top, on the change's ECO
# databases against its patched sources, with the hints of its own synthesis
# and the thread count held to C1_TOOL_THREADS. The databases are not
# prerequisites, so that a missing layout fails here and starts no layout run.
c1-equiv-carrier c1-equiv-top: c1-equiv-%:
	@test -f $(C1_EQUIV_DB_$*) || { echo "FAIL  $(EQUIV_DESIGN_$*): no database $(C1_EQUIV_DB_$*)"; exit 1; }
	rm -rf $(C1_EQUIV_BUILD)/$*
	mkdir -p $(C1_EQUIV_BUILD)/$*/in

	NETLIST_DB=$(C1_EQUIV_DB_$*) NETLIST_FILE=$(C1_EQUIV_BUILD)/$*/in/netlist.v NETLIST_DROP_PORTS=scan_out \
	  taskset -c $(C1_EQUIV_CPUS) $(PNR) -exit flow/netlist.tcl \
	  > $(C1_EQUIV_BUILD)/$*/netlist.log 2>&1 || { tail -20 $(C1_EQUIV_BUILD)/$*/netlist.log; exit 1; }

	taskset -c $(C1_EQUIV_CPUS) $(SYNTH) ref --threads $(C1_TOOL_THREADS) --top $(EQUIV_DESIGN_$*) \
	  $(EQUIV_REF_$*) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(C1_EQUIV_BUILD)/$*/reference.found -o $(C1_EQUIV_BUILD)/$*/in/reference.v \
	  $(C1_EQUIV_SOURCES) > $(C1_EQUIV_BUILD)/$*/reference.log 2>&1 \
	  || { tail -20 $(C1_EQUIV_BUILD)/$*/reference.log; exit 1; }
	cp -r $(C1_EQUIV_SYNTH)/$(EQUIV_DESIGN_$*)/stages $(C1_EQUIV_BUILD)/$*/in/stages

	libraries=$$(printf "'%s', " $(EQUIV_LIBS)); \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(EQUIV_DESIGN_$*)" \
	  "verilog_design2_top: $(EQUIV_DESIGN_$*)" \
	  "liberty_files: [$${libraries%, }]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS_$*)]" \
	  "constants: {scan_en: 0}" \
	  $(EQUIV_KEYS_$*) \
	  "hints: ['in/stages']" \
	  "threads: $(C1_TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "budget_rss_gb: $(EQUIV_RSS_GB)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  > $(C1_EQUIV_BUILD)/$*/job.yaml

	cd "$$(realpath $(C1_EQUIV_BUILD)/$*)" && started=$$SECONDS; \
	  taskset -c $(C1_EQUIV_CPUS) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict:/$(EQUIV_DESIGN_$*):/'; \
	  echo "$(EQUIV_DESIGN_$*): exit $$status after $$((SECONDS - started)) s"; \
	  exit $$status

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# The 64QAM revision's routed top must be found unequal to the change's RTL
# (exit 1, not an undecided 2), and a missing database must fail. The top is
# used because its part of the change drives the partitions' config_address
# pins, which the checker compares. A difference that reaches no port or
# macro pin leaves the checker without a trace and can end undecided
# (exit 2), as a probe on the partition did.
C1_EQUIV_BAD         := $(C1_EQUIV_BUILD)/bad
C1_EQUIV_REVISION_DB ?= $(BUILD)/qam64/top/8_eco.odb

c1-equiv-selftest:
	@mkdir -p $(C1_EQUIV_BAD)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) c1-equiv-top \
	  C1_EQUIV_BUILD=$(C1_EQUIV_BAD) C1_EQUIV_DB_top=$(C1_EQUIV_REVISION_DB) \
	  > $(C1_EQUIV_BAD)/revision.log 2>&1
	grep -E '^icic_top: exit 1 after' $(C1_EQUIV_BAD)/revision.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) c1-equiv-carrier \
	  C1_EQUIV_BUILD=$(C1_EQUIV_BAD) C1_EQUIV_DB_carrier=$(C1_EQUIV_BAD)/missing.odb \
	  > $(C1_EQUIV_BAD)/missing.log 2>&1
	grep -E '^FAIL  icic_carrier: no database' $(C1_EQUIV_BAD)/missing.log
	@echo "PASS  change C1 equivalence fails on the revision's top and on a missing database"
