# ============================================================================
# flat.mk : flat timing of the top and its slices
# ============================================================================

# Routed levels, results and the kit's extraction values
FLAT_TOP     ?= $(BUILD_ROOT)/nle/final
FLAT_SLICE   ?= $(BUILD_ROOT)/nle_slice
FLAT_RESULTS ?= $(BUILD_ROOT)/flat
FLAT_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules
FLAT_RC      ?= $(PLATFORM_DIR)/setRC.tcl
FLAT_KIT     ?= $(PLATFORM_DIR)

# Constraint sets of the top and the slice, each named as a path without
# its mode; a speed grade gives its own
FLAT_CONSTRAINT_SET       ?= constraints/nle
FLAT_SLICE_CONSTRAINT_SET ?= constraints/nle_slice

FLAT_MODES   := func shift
FLAT_CORNERS := SS TT FF
FLAT_VIEWS   := flat model
FLAT_SCRIPT  := tests/flat_timing.tcl

# Largest difference between the mean clock arrivals at the slices' and the
# top's registers, at SS and at FF (ps)
BALANCE_TOLERANCE ?= 10
BALANCE_SCRIPT    := tests/clock_arrivals.tcl

.PHONY: check-flat-timing flat-timing-self-test check-clock-balance clock-balance-self-test check-flat-timing-eco
.PHONY: check-flat-timing-meco

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# The levels are read where they stand and never rebuilt from here, because
# their stage rules belong to the level that make is run for. Every step
# therefore runs each time, and the script fails on a missing input.
define flat_step
	@mkdir -p $(dir $(3))
	@echo "flat: $(1)"
	@PLATFORM_DIR=$(FLAT_KIT) $(2) $(LAYOUT) $(FLAT_SCRIPT) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# A session for one mode and corner, with the slices flat (view flat) or as
# the slice's timing models (view model). Arguments: corner, view, folder,
# SDC and slice SPEF.
flat_session = PLATFORM_DIR=$(FLAT_KIT) FLAT_STEP=time FLAT_CORNER=$(1) FLAT_VIEW=$(2) FLAT_FOLDER=$(3) FLAT_SDC=$(4) FLAT_SLICE_SPEF=$(5) \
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
	$$(call flat_step,$(3) $(1) $(2),$$(call flat_session,$(2),$(3),$$(@D),$(FLAT_CONSTRAINT_SET).$(1).sdc,$(FLAT_RESULTS)/parasitics/nle_slice.$(2).spef),$$(basename $$@).log)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach view,$(FLAT_VIEWS), \
    $(eval $(call flat_timing,$(mode),$(corner),$(view))))))

FLAT_FIGURES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach view,$(FLAT_VIEWS), \
                    $(FLAT_RESULTS)/$(mode)/$(corner)/$(view).txt)))

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

check-flat-timing: $(FLAT_FIGURES) flat-timing-self-test check-clock-balance
	@rm -f $(FLAT_RESULTS)/table.txt
	@$(call flat_table,$(FLAT_RESULTS),$(FLAT_MODES),$(FLAT_CORNERS)) $(LAYOUT) $(FLAT_SCRIPT) > $(FLAT_RESULTS)/table.log 2>&1; \
	    status=$$?; cat $(FLAT_RESULTS)/table.txt || tail -20 $(FLAT_RESULTS)/table.log; exit $$status

# ----------------------------------------------------------------------------
# Self-test on bad inputs
# ----------------------------------------------------------------------------

FLAT_TEST := $(FLAT_RESULTS)/self_test

# Each case must fail, and for the reason given: late delays raised until
# setup fails, a slice SPEF of one net, and a mode without its figures. The
# late case raises the delays of the constraint set under check.
flat-timing-self-test: $(FLAT_RESULTS)/func/SS/model.txt $(FLAT_RESULTS)/parasitics/nle.SS.spef \
                       $(FLAT_RESULTS)/parasitics/nle_slice.SS.spef
	@rm -rf $(FLAT_TEST)
	@mkdir -p $(FLAT_TEST)/late/func/SS $(FLAT_TEST)/bare $(FLAT_TEST)/missing/func/SS
	@echo "flat: self-test"

	@FLAT_LATE_BASE=$(FLAT_CONSTRAINT_SET).func.sdc $(call flat_session,SS,flat,$(FLAT_TEST)/late/func/SS,tests/cases/flat_timing_late.sdc,$(FLAT_RESULTS)/parasitics/nle_slice.SS.spef) \
	    $(LAYOUT) $(FLAT_SCRIPT) > $(FLAT_TEST)/late/func/SS/flat.log 2>&1 || { tail -20 $(FLAT_TEST)/late/func/SS/flat.log; exit 1; }
	@cp $(FLAT_RESULTS)/func/SS/model.txt $(FLAT_TEST)/late/func/SS/
	@! $(call flat_table,$(FLAT_TEST)/late,func,SS) $(LAYOUT) $(FLAT_SCRIPT) > $(FLAT_TEST)/late/table.log 2>&1 \
	    || { echo "self-test: late delays passed"; exit 1; }
	@grep -q "^FAIL  func SS setup .*flat WNS -" $(FLAT_TEST)/late/table.txt \
	    || { echo "self-test: late delays failed for another reason"; tail -20 $(FLAT_TEST)/late/table.log; exit 1; }
	@echo "      late delays: failed as they must"

	@! $(call flat_session,SS,flat,$(FLAT_TEST)/bare,$(FLAT_CONSTRAINT_SET).func.sdc,tests/cases/flat_timing_bare.spef) \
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

# ----------------------------------------------------------------------------
# Clock arrivals by register group
# ----------------------------------------------------------------------------

# The flat run gives the slices' registers in place, the top's own run the
# slice pins against the slice's timing views, and the slice's own run its
# registers as it was built.
arrival_session = ARRIVAL_CORNER=$(1) ARRIVAL_VIEW=$(2) ARRIVAL_OUTPUT=$(3) \
                  ARRIVAL_SDC=$(if $(filter slice,$(2)),$(FLAT_SLICE_CONSTRAINT_SET),$(FLAT_CONSTRAINT_SET)).func.sdc \
                  ARRIVAL_TOP_NETLIST=$(FLAT_TOP)/nle.v ARRIVAL_TOP_SPEF=$(FLAT_RESULTS)/parasitics/nle.$(1).spef \
                  ARRIVAL_SLICE_NETLIST=$(FLAT_SLICE)/final/nle_slice.v \
                  ARRIVAL_SLICE_SPEF=$(FLAT_RESULTS)/parasitics/nle_slice.$(1).spef \
                  ARRIVAL_SLICE_LIB=$(FLAT_SLICE)/views/nle_slice.$(1).lib

define clock_arrivals
$(FLAT_RESULTS)/arrivals/$(2).$(1).txt: $(FLAT_RESULTS)/parasitics/nle.$(1).spef $(FLAT_RESULTS)/parasitics/nle_slice.$(1).spef
	@mkdir -p $$(@D)
	@echo "flat: arrivals $(2) $(1)"
	@PLATFORM_DIR=$(FLAT_KIT) $$(call arrival_session,$(1),$(2),$$@) $(LAYOUT) $(BALANCE_SCRIPT) > $$(basename $$@).log 2>&1 \
	    || { tail -20 $$(basename $$@).log; exit 1; }
endef

$(foreach corner,$(FLAT_CORNERS),$(foreach view,flat model slice,$(eval $(call clock_arrivals,$(corner),$(view)))))

ARRIVAL_FIGURES := $(foreach corner,$(FLAT_CORNERS),$(foreach view,flat model slice,$(FLAT_RESULTS)/arrivals/$(view).$(corner).txt))

check-clock-balance: $(ARRIVAL_FIGURES) clock-balance-self-test
	@ARRIVAL_STEP=table ARRIVAL_FOLDER=$(FLAT_RESULTS)/arrivals ARRIVAL_CORNERS="$(FLAT_CORNERS)" \
	    ARRIVAL_TOLERANCE=$(BALANCE_TOLERANCE) tclsh $(BALANCE_SCRIPT)

# A tolerance of 0.1 ps must fail at some corner.
clock-balance-self-test: $(ARRIVAL_FIGURES)
	@! ARRIVAL_STEP=table ARRIVAL_FOLDER=$(FLAT_RESULTS)/arrivals ARRIVAL_CORNERS="$(FLAT_CORNERS)" \
	    ARRIVAL_TOLERANCE=0.1 tclsh $(BALANCE_SCRIPT) > $(FLAT_RESULTS)/arrivals/self_test.log 2>&1 \
	    || { echo "self-test: a tolerance of 0.1 ps passed"; exit 1; }
	@grep -q "^FAIL  balance" $(FLAT_RESULTS)/arrivals/self_test.log \
	    || { echo "self-test: a tolerance of 0.1 ps failed for another reason"; tail -20 $(FLAT_RESULTS)/arrivals/self_test.log; exit 1; }
	@echo "flat: self-test of the balance table failed as it must"

# ----------------------------------------------------------------------------
# The ECO'd slice in the ECO'd top
# ----------------------------------------------------------------------------

# The same checks on the ECO's databases, with the updated kit's Liberty and
# extraction rules
check-flat-timing-eco:
	@$(MAKE) --no-print-directory LEVEL=nle check-flat-timing \
	    FLAT_TOP=$(BUILD_ROOT)/nle_eco/final FLAT_SLICE=$(BUILD_ROOT)/nle_slice_eco FLAT_RESULTS=$(BUILD_ROOT)/flat_eco \
	    FLAT_KIT=$(abspath $(BUILD_ROOT)/kit_update) FLAT_RULES=$(BUILD_ROOT)/kit_update/rcx_patterns.rules \
	    FLAT_RC=$(BUILD_ROOT)/kit_update/setRC.tcl

# ----------------------------------------------------------------------------
# The metal-ECO'd slice in the metal-ECO'd top
# ----------------------------------------------------------------------------

check-flat-timing-meco:
	@$(MAKE) --no-print-directory LEVEL=nle check-flat-timing \
	    FLAT_TOP=$(BUILD_ROOT)/nle_meco/final FLAT_SLICE=$(BUILD_ROOT)/nle_slice_meco FLAT_RESULTS=$(BUILD_ROOT)/flat_meco \
	    FLAT_KIT=$(abspath $(BUILD_ROOT)/kit_update) FLAT_RULES=$(BUILD_ROOT)/kit_update/rcx_patterns.rules \
	    FLAT_RC=$(BUILD_ROOT)/kit_update/setRC.tcl
