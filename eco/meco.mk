# ============================================================================
# meco.mk : metal-only ECO of a level
# ============================================================================

MECO_RESULTS := $(BUILD_ROOT)/$(LEVEL)_meco

# ----------------------------------------------------------------------------
# What-if timing of the slice patch
# ----------------------------------------------------------------------------

# The clip's detect and OR are added to a routed slice, one cluster
# distance from the eq_data registers, and timed at SS under the updated
# kit. The database is read and never written.
PATCH_DATABASE ?= $(ECO_RESULTS)/final/$(LEVEL).odb
PATCH_KIT      ?= $(KIT_UPDATE)
PATCH_DISTANCE ?= 25
PATCH_DRIVES   ?= x1 x1 x2
PATCH_VT       ?= R
PATCH_NAME     ?= d$(PATCH_DISTANCE)_$(PATCH_VT)_$(subst $(eval) ,_,$(PATCH_DRIVES))
PATCH_FOLDER   := $(MECO_RESULTS)/patch_timing/$(PATCH_NAME)

.PHONY: meco-patch-timing
meco-patch-timing:
	@test "$(LEVEL)" = nle_slice || { echo "meco-patch-timing: LEVEL=nle_slice only"; exit 1; }
	@mkdir -p $(PATCH_FOLDER)
	@PLATFORM_DIR=$(abspath $(PATCH_KIT)) FLOW_RESULTS=$(MECO_RESULTS) PATCH_DATABASE=$(PATCH_DATABASE) \
	    PATCH_FOLDER=$(PATCH_FOLDER) PATCH_DISTANCE=$(PATCH_DISTANCE) PATCH_DRIVES="$(PATCH_DRIVES)" PATCH_VT=$(PATCH_VT) \
	    $(LAYOUT) eco/meco_patch_timing.tcl > $(PATCH_FOLDER)/patch_timing.log 2>&1 \
	    || { tail -30 $(PATCH_FOLDER)/patch_timing.log; exit 1; }
	@cat $(PATCH_FOLDER)/patch_timing.txt
