# ============================================================================
# handoff.mk : hand-off views of both revisions and levels
# ============================================================================
# PNR names the place-and-route command and comes from the tool settings.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
HANDOFF_ROOT      ?= $(BUILD)/handoff
HANDOFF_SIGNOFF   ?= $(BUILD)/signoff
HANDOFF_CONFIGS   ?= signoff
HANDOFF_REVISIONS ?= base qam64 c1
HANDOFF_VERDICTS  ?= PASS
HANDOFF_CPUS      ?= 0-7
HANDOFF_THREADS   ?= 8
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
HANDOFF_LEVELS    := carrier top

HANDOFF_DESIGN_carrier := icic_carrier
HANDOFF_DESIGN_top     := icic_top

# Sign-off names its parasitics after the kit's corners.
HANDOFF_KIT_slow    := SS
HANDOFF_KIT_typical := TT
HANDOFF_KIT_fast    := FF

# The layout folders must be those that each revision's sign-off
# configuration names, since the views are checked against its run.
HANDOFF_LAYOUT_base_carrier  ?= build/carrier
HANDOFF_LAYOUT_base_top      ?= build/top
HANDOFF_LAYOUT_qam64_carrier ?= build/qam64/carrier
HANDOFF_LAYOUT_qam64_top     ?= build/qam64/top
HANDOFF_LAYOUT_c1_carrier    ?= build/c1/carrier
HANDOFF_LAYOUT_c1_top        ?= build/c1/top

HANDOFF_CONFIG_base_carrier  := icic_carrier
HANDOFF_CONFIG_base_top      := icic_top
HANDOFF_CONFIG_qam64_carrier := icic_carrier_qam64
HANDOFF_CONFIG_qam64_top     := icic_top_qam64
HANDOFF_CONFIG_c1_carrier    := icic_carrier_c1
HANDOFF_CONFIG_c1_top        := icic_top_c1

HANDOFF_TARGETS := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level)))

.PHONY: handoff $(HANDOFF_TARGETS)

# Every revision and level is tried, so that one run names all that is
# missing.
handoff:
	@status=0; \
	for target in $(HANDOFF_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# One revision and level
# ----------------------------------------------------------------------------
# The stem is REVISION-LEVEL. The top's netlist is read with its own
# revision's partition views.
handoff_revision = $(word 1,$(subst -, ,$*))
handoff_level    = $(word 2,$(subst -, ,$*))
handoff_key      = $(handoff_revision)_$(handoff_level)
handoff_design   = $(HANDOFF_DESIGN_$(handoff_level))
handoff_layout   = $(HANDOFF_LAYOUT_$(handoff_key))
handoff_config   = $(HANDOFF_CONFIG_$(handoff_key))
handoff_run      = $(HANDOFF_SIGNOFF)/$(handoff_config)
handoff_block    = $(if $(filter top,$(handoff_level)),$(HANDOFF_LAYOUT_$(handoff_revision)_carrier)/views)
handoff_folder   = $(HANDOFF_ROOT)/$(handoff_revision)/$(handoff_design)
handoff_partial  = $(handoff_folder).partial

handoff_sources = $(handoff_layout)/views/$(handoff_design).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_layout)/views/$(handoff_design)_$(corner).lib) \
  $(handoff_run)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_run)/parasitics/$(HANDOFF_KIT_$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(handoff_design)_$(mode).sdc) \
  $(if $(handoff_block),$(handoff_block)/icic_carrier.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(handoff_block)/icic_carrier_$(corner).lib))

# The views are written into a folder of their own and moved into place
# whole, so that a failed run leaves no folder that looks complete.
$(HANDOFF_TARGETS): handoff-%:
	@python3 flow/handoff.py check --revision $(handoff_revision) --design $(handoff_design) \
	  --config $(HANDOFF_CONFIGS)/$(handoff_config).toml --run $(handoff_run) \
	  --modes $(HANDOFF_MODES) --verdicts $(HANDOFF_VERDICTS) \
	  --signed $(handoff_layout)/final.def $(handoff_layout)/final.gds --need $(handoff_sources)

	rm -rf $(handoff_partial) $(handoff_folder)
	mkdir -p $(handoff_partial) $(HANDOFF_ROOT)/logs

	cp $(handoff_layout)/final.gds $(handoff_partial)/$(handoff_design).gds
	cp $(handoff_layout)/views/$(handoff_design).lef $(handoff_partial)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(handoff_layout)/views/$(handoff_design)_$(corner).lib) $(handoff_partial)/

	cp $(handoff_run)/layout/final.v $(handoff_partial)/$(handoff_design).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(handoff_run)/parasitics/$(HANDOFF_KIT_$(corner)).spef \
	  $(handoff_partial)/$(handoff_design)_$(corner).spef;)

	for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_ROOT)/logs/$(handoff_revision)_$(handoff_design)_$$mode.log; \
	  HANDOFF_DESIGN=$(handoff_design) HANDOFF_DIR=$(handoff_partial) HANDOFF_MODE=$$mode \
	  HANDOFF_BLOCK_VIEWS=$(handoff_block) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    taskset -c $(HANDOFF_CPUS) $(PNR) -exit flow/handoff.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  [ -s $(handoff_partial)/$(handoff_design)_$$mode.sdc ] \
	    || { echo "handoff: $$log wrote no $(handoff_design)_$$mode.sdc"; exit 1; }; \
	done

	python3 flow/handoff.py manifest --revision $(handoff_revision) --design $(handoff_design) \
	  --layout $(handoff_layout) --run $(handoff_run) --folder $(handoff_partial)
	mv $(handoff_partial) $(handoff_folder)
	@ls -l $(handoff_folder)
