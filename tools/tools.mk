# ============================================================================
# tools.mk : tool names and synthesis rules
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
$(SYNTH_BUILD)/%/synth.v: tools/synth.tcl $(SYNTH_SOURCES) constraints/%_flow.sdc $(SYNTH_SDC)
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
