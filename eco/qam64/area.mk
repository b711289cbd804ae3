# ============================================================================
# area.mk : 64QAM revision, synthesized area by module
# ============================================================================
QAM64_AREA      := $(QAM64_BUILD)/area
QAM64_AREA_REVS ?= base=rtl qam64=$(QAM64_SRC)/rtl

.PHONY: qam64-module-area

# Each module is synthesized alone by the project's synthesis rule, in a
# folder of links per revision, so that a rerun redoes only changed sources.
qam64-module-area: qam64-src
	python3 scripts/module_area.py --out $(QAM64_AREA) --cpus $(SYNTH_CPUS) \
	  $(addprefix --revision ,$(QAM64_AREA_REVS))
