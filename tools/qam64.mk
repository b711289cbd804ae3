# ============================================================================
# qam64.mk : 64QAM revision's equivalence and simulator threads
# ============================================================================
# Include this file after tools.mk, whose libraries and per-level keys the
# rules below take.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
QAM64_TOOL_THREADS ?= 2
QAM64_SIM_RUN      ?= $(SIM_RUN) --threads $(QAM64_TOOL_THREADS) --build-threads $(QAM64_TOOL_THREADS)

QAM64_EQUIV_BUILD   ?= $(BUILD)/qam64/equiv
QAM64_EQUIV_CPUS    ?= 9-10
QAM64_EQUIV_RTL     ?= $(BUILD)/qam64/src/rtl
QAM64_EQUIV_SYNTH   ?= $(BUILD)/qam64/synth/build/synth
QAM64_EQUIV_SOURCES  = $(QAM64_EQUIV_RTL)/icic_pkg.sv \
                       $(filter-out %/icic_pkg.sv,$(sort $(wildcard $(QAM64_EQUIV_RTL)/*.sv)))

QAM64_EQUIV_DB_carrier ?= $(BUILD)/qam64/carrier/8_route.odb
QAM64_EQUIV_DB_top     ?= $(BUILD)/qam64/top/8_eco.odb

.PHONY: qam64-equiv-carrier qam64-equiv-top qam64-equiv-selftest

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The same proof as equiv-carrier and equiv-top, on the revision's last
# databases against its patched sources, with the hints of its own synthesis
# and the thread count held to QAM64_TOOL_THREADS. The databases are not
# prerequisites, so that a missing layout fails here and starts no layout run.
qam64-equiv-carrier qam64-equiv-top: qam64-equiv-%:
	@test -f $(QAM64_EQUIV_DB_$*) || { echo "FAIL  $(EQUIV_DESIGN_$*): no database $(QAM64_EQUIV_DB_$*)"; exit 1; }
	rm -rf $(QAM64_EQUIV_BUILD)/$*
	mkdir -p $(QAM64_EQUIV_BUILD)/$*/in

	NETLIST_DB=$(QAM64_EQUIV_DB_$*) NETLIST_FILE=$(QAM64_EQUIV_BUILD)/$*/in/netlist.v NETLIST_DROP_PORTS=scan_out \
	  taskset -c $(QAM64_EQUIV_CPUS) $(PNR) -exit flow/netlist.tcl \
	  > $(QAM64_EQUIV_BUILD)/$*/netlist.log 2>&1 || { tail -20 $(QAM64_EQUIV_BUILD)/$*/netlist.log; exit 1; }

	taskset -c $(QAM64_EQUIV_CPUS) $(SYNTH) ref --threads $(QAM64_TOOL_THREADS) --top $(EQUIV_DESIGN_$*) \
	  $(EQUIV_REF_$*) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(QAM64_EQUIV_BUILD)/$*/reference.found -o $(QAM64_EQUIV_BUILD)/$*/in/reference.v \
	  $(QAM64_EQUIV_SOURCES) > $(QAM64_EQUIV_BUILD)/$*/reference.log 2>&1 \
	  || { tail -20 $(QAM64_EQUIV_BUILD)/$*/reference.log; exit 1; }
	cp -r $(QAM64_EQUIV_SYNTH)/$(EQUIV_DESIGN_$*)/stages $(QAM64_EQUIV_BUILD)/$*/in/stages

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
	  "threads: $(QAM64_TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "budget_rss_gb: $(EQUIV_RSS_GB)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  > $(QAM64_EQUIV_BUILD)/$*/job.yaml

	cd "$$(realpath $(QAM64_EQUIV_BUILD)/$*)" && started=$$SECONDS; \
	  taskset -c $(QAM64_EQUIV_CPUS) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict:/$(EQUIV_DESIGN_$*):/'; \
	  echo "$(EQUIV_DESIGN_$*): exit $$status after $$((SECONDS - started)) s"; \
	  exit $$status

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# The base's routed partition must be found unequal to the revision's RTL
# (exit 1, not an undecided 2), and a missing database must fail.
QAM64_EQUIV_BAD     := $(QAM64_EQUIV_BUILD)/bad
QAM64_EQUIV_BASE_DB ?= $(BUILD)/carrier/8_route.odb

qam64-equiv-selftest:
	@mkdir -p $(QAM64_EQUIV_BAD)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) qam64-equiv-carrier \
	  QAM64_EQUIV_BUILD=$(QAM64_EQUIV_BAD) QAM64_EQUIV_DB_carrier=$(QAM64_EQUIV_BASE_DB) \
	  > $(QAM64_EQUIV_BAD)/base.log 2>&1
	grep -E '^icic_carrier: exit 1 after' $(QAM64_EQUIV_BAD)/base.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) qam64-equiv-carrier \
	  QAM64_EQUIV_BUILD=$(QAM64_EQUIV_BAD) QAM64_EQUIV_DB_carrier=$(QAM64_EQUIV_BAD)/missing.odb \
	  > $(QAM64_EQUIV_BAD)/missing.log 2>&1
	grep -E '^FAIL  icic_carrier: no database' $(QAM64_EQUIV_BAD)/missing.log
	@echo "PASS  revision equivalence fails on the base's partition and on a missing database"
