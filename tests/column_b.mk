# ============================================================================
# column_b.mk : top drop at the bump offsets of both columns
# ============================================================================

# Routed top, its sign-off configuration, results and the offsets to judge.
# An offset is a name and the settings of the feed point script: none for
# the chip's own origins, the rotation for column B, or the first pad of
# each rail in um.
COLUMN_B_DATABASE ?= $(BUILD_ROOT)/nle/final/nle.odb
COLUMN_B_CONFIG   ?= signoff/nle.toml
COLUMN_B_LIMITS   ?= signoff/nle.limits.toml
COLUMN_B_RESULTS  ?= $(BUILD_ROOT)/column_b
COLUMN_B_CORES    ?= 4
COLUMN_B_OFFSETS  ?= column_a column_b shift_40_10 shift_20_40 shift_20_10 shift_40_30
COLUMN_B_SCRIPT   := flow/nle/feed_points_offset.tcl

offset_column_a    :=
offset_column_b    := FEED_ROTATED=1
offset_shift_40_10 := FEED_VDD="2.5 22.5" FEED_VSS="27.5 47.5"
offset_shift_20_40 := FEED_VDD="32.5 2.5" FEED_VSS="7.5 27.5"
offset_shift_20_10 := FEED_VDD="32.5 22.5" FEED_VSS="7.5 47.5"
offset_shift_40_30 := FEED_VDD="2.5 42.5" FEED_VSS="27.5 17.5"

.PHONY: column-b-feed-points column-b-drop column-b-drop-top column-b-drop-eco column-b-drop-meco feed-points-self-test

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Arguments: database, output and the offset's settings
feed_points = $(3) FEED_DATABASE=$(1) FEED_OUTPUT=$(2) $(LAYOUT) $(COLUMN_B_SCRIPT)

# One recipe line group for each offset, so that each keeps its own settings
define offset_feed_points
	@echo "column B: feed points $(1)"
	@$(call feed_points,$(COLUMN_B_DATABASE),$(COLUMN_B_RESULTS)/$(1).power.toml,$(offset_$(1))) \
	    > $(COLUMN_B_RESULTS)/$(1).feed.log 2>&1 || { tail -5 $(COLUMN_B_RESULTS)/$(1).feed.log; exit 1; }
	@grep "^feed points" $(COLUMN_B_RESULTS)/$(1).feed.log

endef

column-b-feed-points: feed-points-self-test
	@mkdir -p $(COLUMN_B_RESULTS)
	$(foreach name,$(COLUMN_B_OFFSETS),$(call offset_feed_points,$(name)))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# At the chip's own origins the script must give the committed feed points,
# and a die without M9 straps must stop it before it writes a file.
FEED_TEST := $(COLUMN_B_RESULTS)/self_test

feed-points-self-test:
	@echo "column B: self-test"
	@mkdir -p $(FEED_TEST)
	@$(call feed_points,$(COLUMN_B_DATABASE),$(FEED_TEST)/origin.power.toml,) > $(FEED_TEST)/origin.log 2>&1 \
	    || { tail -5 $(FEED_TEST)/origin.log; exit 1; }
	@grep -v '^#' signoff/nle.power.toml > $(FEED_TEST)/committed.body
	@grep -v '^#' $(FEED_TEST)/origin.power.toml > $(FEED_TEST)/origin.body
	@diff $(FEED_TEST)/committed.body $(FEED_TEST)/origin.body > $(FEED_TEST)/origin.diff \
	    || { echo "self-test: feed points at the chip's origins differ from signoff/nle.power.toml"; head $(FEED_TEST)/origin.diff; exit 1; }
	@echo "      chip's origins: equal to signoff/nle.power.toml"
	@rm -f $(FEED_TEST)/no_m9.power.toml
	@! $(call feed_points,tests/cases/feed_points_no_m9.def,$(FEED_TEST)/no_m9.power.toml,) > $(FEED_TEST)/no_m9.log 2>&1 \
	    || { echo "self-test: a die without M9 straps gave feed points"; exit 1; }
	@grep -q "no VDD bump pad .* lies over an M9 strap" $(FEED_TEST)/no_m9.log && test ! -e $(FEED_TEST)/no_m9.power.toml \
	    || { echo "self-test: a die without M9 straps failed for another reason"; tail -5 $(FEED_TEST)/no_m9.log; exit 1; }
	@echo "      die without M9 straps: failed as it must"

# ----------------------------------------------------------------------------
# Drop at each offset
# ----------------------------------------------------------------------------

# Each offset gets a copy of the top's configuration that includes its
# locked limits (COLUMN_B_LIMITS) and its own feed points. The runs go one at a time, since each simulates the workload
# and solves both rails. Every offset is run even after a failure.
column-b-drop-top: column-b-feed-points
	@status=0; \
	for name in $(COLUMN_B_OFFSETS); do \
	    sed 's#^include = .*#include = ["$(COLUMN_B_LIMITS)", "$(COLUMN_B_RESULTS)/'$$name'.power.toml"]#' \
	        $(COLUMN_B_CONFIG) > $(COLUMN_B_RESULTS)/$$name.toml; \
	    echo "column B: drop at $$name"; \
	    $(SIGNOFF) run $(COLUMN_B_RESULTS)/$$name.toml --only ir -v -j $(COLUMN_B_CORES) --out $(COLUMN_B_RESULTS)/ir_$$name \
	        > $(COLUMN_B_RESULTS)/$$name.log 2>&1 || status=1; \
	    grep -E "^ *(PASS|FAIL) +ir|drop/|^SIGNOFF" $(COLUMN_B_RESULTS)/$$name.log || { tail -5 $(COLUMN_B_RESULTS)/$$name.log; status=1; }; \
	done; \
	exit $$status

# The ECO'd top keeps the grid and the feed points, and its drop check reads
# the updated kit's views and the ECO'd slice as its own sign-off
# configuration gives them.
column-b-drop-eco:
	@$(MAKE) --no-print-directory column-b-drop-top COLUMN_B_DATABASE=$(BUILD_ROOT)/nle_eco/final/nle.odb \
	    COLUMN_B_CONFIG=signoff/nle_eco.toml COLUMN_B_RESULTS=$(BUILD_ROOT)/column_b_eco

# The metal-ECO'd top keeps the grid and the feed points as well.
column-b-drop-meco:
	@$(MAKE) --no-print-directory column-b-drop-top COLUMN_B_DATABASE=$(BUILD_ROOT)/nle_meco/final/nle.odb \
	    COLUMN_B_CONFIG=signoff/nle_meco.toml COLUMN_B_RESULTS=$(BUILD_ROOT)/column_b_meco

# Every top side by side, each in a log of its own that is shown when all
# have ended. Each top is run even after another has failed.
COLUMN_B_TOPS ?= top eco meco fast

column-b-drop:
	@mkdir -p $(BUILD_ROOT)
	@failed=""; \
	for top in $(COLUMN_B_TOPS); do \
	    ( $(MAKE) --no-print-directory column-b-drop-$$top > $(BUILD_ROOT)/column_b_$$top.log 2>&1; \
	      echo $$? > $(BUILD_ROOT)/column_b_$$top.status ) & \
	done; \
	wait; \
	for top in $(COLUMN_B_TOPS); do \
	    echo "column B: $$top"; cat $(BUILD_ROOT)/column_b_$$top.log; \
	    test "$$(cat $(BUILD_ROOT)/column_b_$$top.status)" = 0 || failed="$$failed $$top"; \
	done; \
	if [ -n "$$failed" ]; then echo "column B: failed on$$failed"; exit 1; fi
