# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================
# PNR names the place-and-route command and comes from the tool settings.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
HANDOFF_DIR     ?= build/handoff/base
HANDOFF_CPUS    ?= 0-7
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_LEVELS  := carrier top

HANDOFF_DESIGN_carrier := icic_carrier
HANDOFF_DESIGN_top     := icic_top
HANDOFF_BUILD_carrier   = $(CARRIER_BUILD)
HANDOFF_BUILD_top       = $(TOP_BUILD)

# The top is read with the partition's abstract and timing views.
HANDOFF_BLOCK_carrier  :=
HANDOFF_BLOCK_top       = $(CARRIER_BUILD)/views

# Every level's flow ends in final.def and final.gds, and writes its abstract
# and one timing view per corner into views/.
handoff_views = $(addprefix $(HANDOFF_BUILD_$(1))/,final.def final.gds views/$(HANDOFF_DESIGN_$(1)).lef \
                  $(foreach corner,$(HANDOFF_CORNERS),views/$(HANDOFF_DESIGN_$(1))_$(corner).lib))
handoff_block = $(if $(HANDOFF_BLOCK_$(1)),$(HANDOFF_BLOCK_$(1))/icic_carrier.lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BLOCK_$(1))/icic_carrier_$(corner).lib))

.PHONY: handoff handoff-carrier handoff-top

# Every level is tried, so that one run names all the views still missing.
handoff:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-$$level || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
# The layout views are taken as the flow left them and are not rebuilt here.
# Netlist, parasitics and constraints are written from the final DEF.
handoff-carrier handoff-top: handoff-%:
	@missing=""; \
	for view in $(call handoff_views,$*) $(call handoff_block,$*); do \
	  [ -f $$view ] || missing="$$missing $$view"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: $(HANDOFF_DESIGN_$*) has no hand-off views yet, these are missing:"; \
	  printf '  %s\n' $$missing; \
	  exit 1; \
	fi

	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/$(HANDOFF_DESIGN_$*).* $(HANDOFF_DIR)/$(HANDOFF_DESIGN_$*)_*

	cp $(HANDOFF_BUILD_$*)/final.gds $(HANDOFF_DIR)/$(HANDOFF_DESIGN_$*).gds
	cp $(HANDOFF_BUILD_$*)/views/$(HANDOFF_DESIGN_$*).lef $(HANDOFF_DIR)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD_$*)/views/$(HANDOFF_DESIGN_$*)_$(corner).lib) $(HANDOFF_DIR)/

	for step in netlist $(HANDOFF_MODES); do \
	  HANDOFF_DESIGN=$(HANDOFF_DESIGN_$*) HANDOFF_DEF=$(HANDOFF_BUILD_$*)/final.def HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_STEP=$$step HANDOFF_BLOCK_VIEWS=$(HANDOFF_BLOCK_$*) \
	    taskset -c $(HANDOFF_CPUS) $(PNR) -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/logs/$(HANDOFF_DESIGN_$*)_$$step.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$(HANDOFF_DESIGN_$*)_$$step.log; exit 1; }; \
	done

	@ls -l $(HANDOFF_DIR)/$(HANDOFF_DESIGN_$*).* $(HANDOFF_DIR)/$(HANDOFF_DESIGN_$*)_*
