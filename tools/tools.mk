# ============================================================================
# tools.mk : tool names, synthesis and equivalence rules
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_BUILD   ?= $(BUILD)/synth
SYNTH_CPUS    ?= 0-7
SYNTH_SOURCES := $(wildcard rtl/*.sv)
SYNTH_SDC     := constraints/icic_margins.sdc constraints/icic_carrier_ports.sdc

.PHONY: synth-carrier synth-top

synth:         synth-carrier synth-top
synth-carrier: $(SYNTH_BUILD)/icic_carrier/synth.v
synth-top:     $(SYNTH_BUILD)/icic_top/synth.v

# The script writes the netlist, the reference and stages for equivalence,
# and its reports into the level's own folder.
# Each level depends only on its own sources, so a top edit leaves the
# partition's netlist and layout current.
CARRIER_SOURCES := rtl/icic_pkg.sv rtl/icic_sram_64x64.sv rtl/icic_clock_gate.sv \
                   $(wildcard rtl/icic_carrier*.sv)

$(SYNTH_BUILD)/icic_carrier/synth.v: $(CARRIER_SOURCES)
$(SYNTH_BUILD)/icic_top/synth.v:     $(SYNTH_SOURCES)

$(SYNTH_BUILD)/%/synth.v: tools/synth.tcl constraints/%_flow.sdc $(SYNTH_SDC)
	@mkdir -p $(@D)
	rm -f $(@D)/run.json
	taskset -c $(SYNTH_CPUS) $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl $* \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Simulation and presence
# ----------------------------------------------------------------------------
SIM_RUN ?= $(SIM) sim

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_BUILD   ?= $(BUILD)/equiv
EQUIV_CPUS    ?= 0-7
EQUIV_WALL_S  ?= 1800
EQUIV_RSS_GB  ?= 12
EQUIV_KIT      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     = $(foreach vt,LVT SLVT, \
                   $(EQUIV_KIT)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_KIT)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_KIT)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_KIT)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(EQUIV_KIT)/fakeregfile_64x64.lib
EQUIV_SOURCES := rtl/icic_pkg.sv $(filter-out rtl/icic_pkg.sv,$(sort $(SYNTH_SOURCES)))

# Each level is proved on the database of the last stage that its flow has.
EQUIV_DESIGN_carrier := icic_carrier
EQUIV_DB_carrier      = $(CARRIER_BUILD)/8_route.odb
EQUIV_CLOCKS_carrier := 'clk'
EQUIV_REF_carrier    :=
EQUIV_KEYS_carrier   :=

# The partitions are boxes at the top and are compared at their pins. Both
# clocks reach the registers through the clock multiplexer, which the
# control rule cannot judge, so it is off and glitches there go unchecked.
EQUIV_DESIGN_top     := icic_top
# The top is proved at its last stage, the repaired routed layout.
EQUIV_DB_top          = $(TOP_BUILD)/8_eco.odb
EQUIV_CLOCKS_top     := 'clk', 'scan_clk'
EQUIV_REF_top        := --blackbox icic_carrier
EQUIV_KEYS_top       := "control_rule: off"

.PHONY: equiv equiv-carrier equiv-top

equiv:         equiv-carrier equiv-top
equiv-carrier: carrier-route
equiv-top:     top-route

# The RTL ties scan_out low and the chains drive it only after stitching, so
# scan_out is taken off both sides and scan_en is held at 0. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs in in/. Only exit 0 is a pass.
equiv-carrier equiv-top: equiv-%:
	rm -rf $(EQUIV_BUILD)/$*
	mkdir -p $(EQUIV_BUILD)/$*/in

	NETLIST_DB=$(EQUIV_DB_$*) NETLIST_FILE=$(EQUIV_BUILD)/$*/in/netlist.v NETLIST_DROP_PORTS=scan_out \
	  taskset -c $(EQUIV_CPUS) $(PNR) -exit flow/netlist.tcl \
	  > $(EQUIV_BUILD)/$*/netlist.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$*/netlist.log; exit 1; }

	taskset -c $(EQUIV_CPUS) $(SYNTH) ref --top $(EQUIV_DESIGN_$*) $(EQUIV_REF_$*) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_BUILD)/$*/reference.found \
	  -o $(EQUIV_BUILD)/$*/in/reference.v $(EQUIV_SOURCES) \
	  > $(EQUIV_BUILD)/$*/reference.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$*/reference.log; exit 1; }
	cp -r $(SYNTH_BUILD)/$(EQUIV_DESIGN_$*)/stages $(EQUIV_BUILD)/$*/in/stages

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
	  "threads: 8" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "budget_rss_gb: $(EQUIV_RSS_GB)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  > $(EQUIV_BUILD)/$*/job.yaml

	cd "$$(realpath $(EQUIV_BUILD)/$*)" && started=$$SECONDS; \
	  taskset -c $(EQUIV_CPUS) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict:/$(EQUIV_DESIGN_$*):/'; \
	  echo "$(EQUIV_DESIGN_$*): exit $$status after $$((SECONDS - started)) s"; \
	  exit $$status
