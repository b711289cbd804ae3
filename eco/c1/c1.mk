# ============================================================================
# c1.mk : change C1, patched copy, benches and synthesis
# ============================================================================
# The change's sign-off configurations name these folders.
C1_DIR     := eco/c1
C1_BUILD   := $(BUILD)/c1
C1_SRC     := $(C1_BUILD)/src
C1_PATCHES := eco/qam64/rtl.patch eco/qam64/tb.patch $(C1_DIR)/rtl.patch $(C1_DIR)/tb.patch
C1_CHECKS  ?= design,bench,mutants
C1_JOBS    ?= 4

.PHONY: c1-src c1-bench c1-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The change is made on the 64QAM revision, so the copy takes the revision's
# patches first and the change's after them. Sign-off reads every path from
# the project's root, so the copy's design files are pointed at the copy.
C1_COPY := $(C1_SRC)/design.json

define c1_copy
	rm -rf $(C1_SRC)
	mkdir -p $(C1_SRC)
	cp -r rtl tb models designs design.json $(C1_SRC)/
	for patch in $(C1_PATCHES); do \
	  patch -d $(C1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's#"\(rtl\|tb\|models\)/#"$(C1_SRC)/\1/#g' $(C1_SRC)/design.json $(C1_SRC)/designs/icic_carrier.json
endef

$(C1_COPY): $(C1_PATCHES) $(wildcard rtl/* tb/* models/* designs/*) design.json
	$(c1_copy)

c1-src:
	$(c1_copy)

# ----------------------------------------------------------------------------
# Benches and mutants
# ----------------------------------------------------------------------------
# Both levels run even when the first fails, so one pass shows both.
c1-bench: $(C1_COPY)
	signoff validate signoff/icic_carrier_c1.toml
	signoff validate signoff/icic_top_c1.toml
	status=0; \
	for level in carrier top; do \
	  signoff run signoff/icic_$${level}_c1.toml --only $(C1_CHECKS) -j $(C1_JOBS) \
	    --out $(C1_BUILD)/signoff-$$level || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The project's synthesis rules read rtl/ and constraints/ and write
# build/synth/ under the folder that they run in, here a folder of links
# beside the copy. Sign-off compares the change's layouts with these
# netlists, while the layouts keep the revision's cells with the change made
# on spare cells.
C1_SYNTH := $(C1_BUILD)/synth

c1-synth: $(C1_COPY)
	mkdir -p $(C1_SYNTH)
	ln -sfn $(abspath $(C1_SRC))/rtl $(C1_SYNTH)/rtl
	ln -sfn $(CURDIR)/constraints $(C1_SYNTH)/constraints
	ln -sfn $(CURDIR)/tools $(C1_SYNTH)/tools
	$(MAKE) -C $(C1_SYNTH) -f $(CURDIR)/tools/tools.mk BUILD=build synth-carrier synth-top
