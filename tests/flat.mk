# ============================================================================
# flat.mk : flat timing of the top and its slices
# ============================================================================

# Routed levels, results and the kit's extraction values
FLAT_TOP     ?= $(BUILD_ROOT)/nle/final
FLAT_SLICE   ?= $(BUILD_ROOT)/nle_slice
FLAT_RESULTS ?= $(BUILD_ROOT)/flat
FLAT_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules
FLAT_RC      ?= $(PLATFORM_DIR)/setRC.tcl
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF
FLAT_VIEWS   := flat model
FLAT_SCRIPT  := tests/flat_timing.tcl

.PHONY: check-flat-timing flat-timing-self-test

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# The levels are read where they stand and never rebuilt from here, because
# their stage rules belong to the level that make is run for. Every step
# therefore runs each time, and the script fails on a missing input.
define flat_step
	@mkdir -p $(dir $(3))
	@echo "flat: $(1)"
	@$(2) $(LAYOUT) $(FLAT_SCRIPT) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# A session for one mode and corner, with the slices flat (view flat) or as
# the slice's timing models (view model). Arguments: corner, view, folder,
# SDC and slice SPEF.
flat_session = FLAT_STEP=time FLAT_CORNER=$(1) FLAT_VIEW=$(2) FLAT_FOLDER=$(3) FLAT_SDC=$(4) FLAT_SLICE_SPEF=$(5) \
               FLAT_TOP_NETLIST=$(FLAT_TOP)/nle.v FLAT_TOP_SPEF=$(FLAT_RESULTS)/parasitics/nle.$(1).spef \
               FLAT_SLICE_NETLIST=$(FLAT_SLICE)/final/nle_slice.v FLAT_SLICE_LIB=$(FLAT_SLICE)/views/nle_slice.$(1).lib

flat_table = FLAT_STEP=table FLAT_RESULTS=$(1) FLAT_MODES="$(2)" FLAT_CORNERS="$(3)"

# ----------------------------------------------------------------------------
# Parasitics of each level at each corner
# ----------------------------------------------------------------------------

$(FLAT_RESULTS)/parasitics/nle.%.spef: FORCE
	$(call flat_step,extract nle $*,FLAT_STEP=extract FLAT_DATABASE=$(FLAT_TOP)/nle.odb FLAT_CORNER=$* \
	    FLAT_SPEF=$@ FLAT_RULES=$(FLAT_RULES) FLAT_RC=$(FLAT_RC),$(basename $@).log)

$(FLAT_RESULTS)/parasitics/nle_slice.%.spef: FORCE
	$(call flat_step,extract nle_slice $*,FLAT_STEP=extract FLAT_DATABASE=$(FLAT_SLICE)/final/nle_slice.odb FLAT_CORNER=$* \
	    FLAT_SPEF=$@ FLAT_RULES=$(FLAT_RULES) FLAT_RC=$(FLAT_RC),$(basename $@).log)

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

define flat_timing
$(FLAT_RESULTS)/$(1)/$(2)/$(3).txt: $(FLAT_RESULTS)/parasitics/nle.$(2).spef $(FLAT_RESULTS)/parasitics/nle_slice.$(2).spef
	$$(call flat_step,$(3) $(1) $(2),$$(call flat_session,$(2),$(3),$$(@D),constraints/nle.$(1).sdc,$(FLAT_RESULTS)/parasitics/nle_slice.$(2).spef),$$(basename $$@).log)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach view,$(FLAT_VIEWS), \
    $(eval $(call flat_timing,$(mode),$(corner),$(view))))))

FLAT_FIGURES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach view,$(FLAT_VIEWS), \
                    $(FLAT_RESULTS)/$(mode)/$(corner)/$(view).txt)))

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

check-flat-timing: $(FLAT_FIGURES) flat-timing-self-test
	@rm -f $(FLAT_RESULTS)/table.txt
	@$(call flat_table,$(FLAT_RESULTS),$(FLAT_MODES),$(FLAT_CORNERS)) $(LAYOUT) $(FLAT_SCRIPT) > $(FLAT_RESULTS)/table.log 2>&1; \
	    status=$$?; cat $(FLAT_RESULTS)/table.txt || tail -20 $(FLAT_RESULTS)/table.log; exit $$status

# ----------------------------------------------------------------------------
# Self-test on bad inputs
# ----------------------------------------------------------------------------

FLAT_TEST := $(FLAT_RESULTS)/self_test

# Each case must fail, and for the reason given: late delays raised until
# setup fails, a slice SPEF of one net, and a mode without its figures.
flat-timing-self-test: $(FLAT_RESULTS)/func/SS/model.txt $(FLAT_RESULTS)/parasitics/nle.SS.spef \
                       $(FLAT_RESULTS)/parasitics/nle_slice.SS.spef
	@rm -rf $(FLAT_TEST)
	@mkdir -p $(FLAT_TEST)/late/func/SS $(FLAT_TEST)/bare $(FLAT_TEST)/missing/func/SS
	@echo "flat: self-test"

	@$(call flat_session,SS,flat,$(FLAT_TEST)/late/func/SS,tests/cases/flat_timing_late.sdc,$(FLAT_RESULTS)/parasitics/nle_slice.SS.spef) \
	    $(LAYOUT) $(FLAT_SCRIPT) > $(FLAT_TEST)/late/func/SS/flat.log 2>&1 || { tail -20 $(FLAT_TEST)/late/func/SS/flat.log; exit 1; }
	@cp $(FLAT_RESULTS)/func/SS/model.txt $(FLAT_TEST)/late/func/SS/
	@! $(call flat_table,$(FLAT_TEST)/late,func,SS) $(LAYOUT) $(FLAT_SCRIPT) > $(FLAT_TEST)/late/table.log 2>&1 \
	    || { echo "self-test: late delays passed"; exit 1; }
	@grep -q "^FAIL  func SS setup .*flat WNS -" $(FLAT_TEST)/late/table.txt \
	    || { echo "self-test: late delays failed for another reason"; tail -20 $(FLAT_TEST)/late/table.log; exit 1; }
	@echo "      late delays: failed as they must"

	@! $(call flat_session,SS,flat,$(FLAT_TEST)/bare,constraints/nle.func.sdc,tests/cases/flat_timing_bare.spef) \
	    $(LAYOUT) $(FLAT_SCRIPT) > $(FLAT_TEST)/bare/flat.log 2>&1 \
	    || { echo "self-test: a slice SPEF of one net passed"; exit 1; }
	@grep -q "^FAIL  .* loaded drivers unannotated" $(FLAT_TEST)/bare/flat.log \
	    || { echo "self-test: a slice SPEF of one net failed for another reason"; tail -20 $(FLAT_TEST)/bare/flat.log; exit 1; }
	@echo "      slice SPEF of one net: failed as it must"

	@cp $(FLAT_RESULTS)/func/SS/model.txt $(FLAT_TEST)/missing/func/SS/
	@! $(call flat_table,$(FLAT_TEST)/missing,func,SS) $(LAYOUT) $(FLAT_SCRIPT) > $(FLAT_TEST)/missing/table.log 2>&1 \
	    || { echo "self-test: missing figures passed"; exit 1; }
	@grep -q "^FAIL  func SS setup .*figures missing" $(FLAT_TEST)/missing/table.txt \
	    || { echo "self-test: missing figures failed for another reason"; tail -20 $(FLAT_TEST)/missing/table.log; exit 1; }
	@echo "      missing figures: failed as they must"
