# ============================================================================
# fast.mk : own checks of the 1.1 GHz speed grade
# ============================================================================

# The speed grade's levels are built with GRADE=fast (flow/fast.mk) into
# build/nle_slice_fast and build/nle_fast. Its checks are those of the
# 1.025 GHz grade, run by recursive make with their settings given here. As
# those do, the checks below read the levels where they stand and never
# build them; check-floorplan and checks, run with GRADE=fast, bring their
# level up to date first, as they do for the base.

FAST_SLICE     := $(BUILD_ROOT)/nle_slice_fast
FAST_TOP       := $(BUILD_ROOT)/nle_fast
FAST_PERIOD_PS := 909.1

.PHONY: check-targets-fast fast-targets check-banned-fast banned-fast-self-test check-flat-timing-fast
.PHONY: handoff-fast check-links-fast column-b-drop-fast fast-checks signoff-checks-fast

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Sizes (specification, section 14.2): the estimates of the 1.025 GHz
# grade, 26,000 cells a slice and 15,000 of the top's own. Each level must
# lie within 20% of its estimate, and the cells in all within 10%. The
# synthesized area holds the level's memories, so it is shown beside the
# layout's and not judged.
FAST_PLAN_SLICE_CELLS ?= 26000
FAST_PLAN_SLICE_AREA  ?= 3876.4
FAST_PLAN_TOP_CELLS   ?= 15000
FAST_PLAN_TOP_AREA    ?= 5236.1

# Bounds on the grade's cost: each level's own placed cells, spares and tie
# cells included, and the slice's standard cell area (um2)
FAST_MAX_SLICE_CELLS  ?= 34100
FAST_MAX_SLICE_AREA   ?= 4400
FAST_MAX_TOP_CELLS    ?= 25150

# Bounds on the power of each level at TT (mW) as its sign-off run gives it
# (tests/signoff_power.py), the top's with its slices and memories
FAST_MAX_SLICE_POWER  ?= 20.8
FAST_MAX_TOP_POWER    ?= 117
FAST_SLICE_SIGNOFF    ?= $(FAST_SLICE)/signoff
FAST_TOP_SIGNOFF      ?= $(FAST_TOP)/signoff

# Settings of tests/targets.tcl for the grade's layouts of a stage
fast_target_settings = TARGET_GRADE=fast \
    TARGET_SLICE_LAYOUT=$(FAST_SLICE)/$(1)/nle_slice.def TARGET_TOP_LAYOUT=$(FAST_TOP)/$(1)/nle.def \
    TARGET_PLAN_SLICE_CELLS=$(FAST_PLAN_SLICE_CELLS) TARGET_PLAN_SLICE_AREA=$(FAST_PLAN_SLICE_AREA) \
    TARGET_PLAN_TOP_CELLS=$(FAST_PLAN_TOP_CELLS) TARGET_PLAN_TOP_AREA=$(FAST_PLAN_TOP_AREA) \
    TARGET_MAX_SLICE_CELLS=$(FAST_MAX_SLICE_CELLS) TARGET_MAX_SLICE_AREA=$(FAST_MAX_SLICE_AREA) \
    TARGET_MAX_TOP_CELLS=$(FAST_MAX_TOP_CELLS)

# The finished hierarchy: cells, SLVT share and sizes of both levels, the
# channels between the slices by the top's own channel check, and the power
# of both sign-off runs. Every part runs even after another has failed.
check-targets-fast:
	@$(MAKE) --no-print-directory LEVEL=nle GRADE=fast fast-targets

fast-targets:
	@test "$(LEVEL) $(GRADE)" = "nle fast" || { echo "fast-targets: run make check-targets-fast"; exit 1; }
	@status=0; \
	$(call fast_target_settings,final) TARGET_LEVEL=nle TARGET_STAGE=final BUILD_ROOT=$(BUILD_ROOT) \
	    $(VIEWER) tests/targets.tcl || status=1; \
	CHECK_STAGE=final CHECK_ONLY=channels $(VIEWER) $(LEVEL_FLOW)/check.tcl || status=1; \
	python3 tests/signoff_power.py --name nle_slice_fast --report $(FAST_SLICE_SIGNOFF)/report.json \
	    --limit $(FAST_MAX_SLICE_POWER) || status=1; \
	python3 tests/signoff_power.py --name nle_fast --report $(FAST_TOP_SIGNOFF)/report.json \
	    --limit $(FAST_MAX_TOP_POWER) || status=1; \
	if [ $$status = 0 ]; then echo "targets of the fast grade: all passed"; else echo "targets of the fast grade: failed"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan and the checks of each level
# ----------------------------------------------------------------------------

# The slice's outline is frozen to that of the 1.025 GHz grade (die and
# core, width and height in um), so that the grade drops into the same top
# and chip arrangement. Its starting utilization, the cell area with the
# SRAM over the core area at the floorplan, is then an outcome of synthesis
# and not a setting, and it is bounded by a density that placement has
# shown routable; 0.52 until such a density is chosen.
FAST_SLICE_DIE         := 102.330 77.220
FAST_SLICE_CORE        := 101.250 76.140
FAST_UTILIZATION_LIMIT ?= 0.52

ifeq ($(GRADE),fast)
ifeq ($(LEVEL),nle_slice)
check-floorplan: export CHECK_OUTLINE := $(FAST_SLICE_DIE) $(FAST_SLICE_CORE)
check-floorplan: export CHECK_UTILIZATION_LIMIT := $(FAST_UTILIZATION_LIMIT)
endif

# make checks judges the grade's own targets on its layouts of the stage
TARGET_GRADE_SETTINGS = $(call fast_target_settings,$(CHECK_STAGE))

# The grade is revision 2, so its power-up run takes revision 2's model and
# ID (tests/checks.mk).
POWER_UP_MODEL := $(REVISION_2)/tb/nle_model.sv
POWER_UP_ARGS  := ,+id=4E4C4502
endif

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

# Every netlist of the grade holds no cell of the kit update's banned list:
# synthesis, each layout stage that wrote one, the final netlist and layout,
# and the views. Synthesis, final and views must exist.
FAST_BANNED        := $(KIT_UPDATE)/banned.txt
FAST_BANNED_TEST   := $(BUILD_ROOT)/banned_fast
FAST_NETLIST_STAGES := floorplan scan place cts global_route route

fast_netlists = $(BUILD_ROOT)/$(1)_fast/synthesis/$(1).v \
                $(wildcard $(foreach stage,$(FAST_NETLIST_STAGES),$(BUILD_ROOT)/$(1)_fast/$(stage)/$(1).v)) \
                $(addprefix $(BUILD_ROOT)/$(1)_fast/,final/$(1).v final/$(1).def views/$(1).v)

check-banned-fast: banned-fast-self-test
	python3 tests/eco_banned.py --banned $(FAST_BANNED) $(call fast_netlists,nle_slice) $(call fast_netlists,nle)

# The same list must find the three banned cells of the ECO's bad netlist,
# and the check must fail on it.
banned-fast-self-test:
	@echo "banned cells: self-test"
	@mkdir -p $(FAST_BANNED_TEST)
	@python3 tests/eco_banned.py --banned $(FAST_BANNED) --expect 3 tests/cases/eco_banned_netlist.v \
	    > $(FAST_BANNED_TEST)/count.log 2>&1 \
	    || { cat $(FAST_BANNED_TEST)/count.log; echo "self-test: the list does not find the 3 banned cells of the case"; exit 1; }
	@! python3 tests/eco_banned.py --banned $(FAST_BANNED) tests/cases/eco_banned_netlist.v \
	    > $(FAST_BANNED_TEST)/case.log 2>&1 \
	    || { echo "self-test: a netlist with banned cells passed"; exit 1; }
	@grep -q "eco_banned_netlist.v: FAIL, 0 expected" $(FAST_BANNED_TEST)/case.log \
	    || { echo "self-test: a netlist with banned cells failed for another reason"; cat $(FAST_BANNED_TEST)/case.log; exit 1; }
	@echo "      netlist with 3 banned cells: failed as it must"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The grade's top with its slices flat at its own period, on the updated
# kit's Liberty and extraction rules and with its own constraint sets
check-flat-timing-fast:
	@$(MAKE) --no-print-directory LEVEL=nle check-flat-timing \
	    FLAT_TOP=$(FAST_TOP)/final FLAT_SLICE=$(FAST_SLICE) FLAT_RESULTS=$(BUILD_ROOT)/flat_fast \
	    FLAT_KIT=$(abspath $(KIT_UPDATE)) FLAT_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	    FLAT_RC=$(KIT_UPDATE)/setRC.tcl \
	    FLAT_CONSTRAINT_SET=constraints/nle_fast FLAT_SLICE_CONSTRAINT_SET=constraints/nle_slice_fast

# ----------------------------------------------------------------------------
# Hand-off and links
# ----------------------------------------------------------------------------

# The grade's hand-off folders, build/handoff/nle_slice_fast and nle_fast,
# which make handoff also writes once the grade is built
handoff-fast:
	@$(MAKE) --no-print-directory LEVEL=nle_slice GRADE=fast handoff-level
	@$(MAKE) --no-print-directory LEVEL=nle GRADE=fast handoff-level

# Links between two blocks of the grade from its hand-off views, at its
# period, with the updated kit's wire RC and repeater
check-links-fast:
	@echo "links: the fast grade at $(FAST_PERIOD_PS) ps"
	@$(MAKE) --no-print-directory LEVEL=nle GRADE=fast check-links \
	    LINK_VIEWS=nle_fast LINK_RESULTS=$(BUILD_ROOT)/links_fast LINK_PERIOD=$(FAST_PERIOD_PS)

# ----------------------------------------------------------------------------
# Drop at column B's offsets
# ----------------------------------------------------------------------------

# The grade's top has the base's outline, grid and feed points, and its
# drop check reads the grade's slice as its own configuration gives it.
column-b-drop-fast:
	@$(MAKE) --no-print-directory column-b-drop-top COLUMN_B_DATABASE=$(FAST_TOP)/final/nle.odb \
	    COLUMN_B_CONFIG=signoff/nle_fast.toml COLUMN_B_LIMITS=signoff/nle_fast.limits.toml \
	    COLUMN_B_RESULTS=$(BUILD_ROOT)/column_b_fast

# ----------------------------------------------------------------------------
# Every own check of the grade
# ----------------------------------------------------------------------------

# Every check runs even after one has failed, and the target then fails
# with the list of those that did. The levels, their views and sign-off runs
# are the grade's build (flow/fast.mk); nothing here builds them. The
# Makefile's signoff-checks runs fast-checks, with the drop at column B's
# offsets beside the other tops' drops.
fast-checks:
	@failed=""; \
	$(MAKE) --no-print-directory LEVEL=nle_slice GRADE=fast check-floorplan || failed="$$failed slice-floorplan"; \
	$(MAKE) --no-print-directory -k LEVEL=nle_slice GRADE=fast checks CHECK_STAGE=final || failed="$$failed slice-checks"; \
	$(MAKE) --no-print-directory LEVEL=nle GRADE=fast check-floorplan || failed="$$failed top-floorplan"; \
	$(MAKE) --no-print-directory -k LEVEL=nle GRADE=fast checks CHECK_STAGE=final || failed="$$failed top-checks"; \
	$(MAKE) --no-print-directory check-targets-fast || failed="$$failed check-targets-fast"; \
	$(MAKE) --no-print-directory check-banned-fast || failed="$$failed check-banned-fast"; \
	$(MAKE) --no-print-directory check-flat-timing-fast || failed="$$failed check-flat-timing-fast"; \
	$(MAKE) --no-print-directory handoff-fast || failed="$$failed handoff-fast"; \
	$(MAKE) --no-print-directory check-links-fast || failed="$$failed check-links-fast"; \
	if [ -n "$$failed" ]; then echo "own checks of the fast grade failed:$$failed"; exit 1; fi; \
	echo "own checks of the fast grade: all passed"

# The same with the drop at column B's offsets beside them
signoff-checks-fast:
	@failed=""; \
	( $(MAKE) --no-print-directory column-b-drop-fast > $(BUILD_ROOT)/column_b_fast.log 2>&1; \
	  echo $$? > $(BUILD_ROOT)/column_b_fast.status ) & \
	column_b=$$!; \
	$(MAKE) --no-print-directory fast-checks || failed="$$failed fast-checks"; \
	wait $$column_b; \
	cat $(BUILD_ROOT)/column_b_fast.log; \
	test "$$(cat $(BUILD_ROOT)/column_b_fast.status 2>/dev/null)" = 0 || failed="$$failed column-b-drop-fast"; \
	if [ -n "$$failed" ]; then echo "own checks of the fast grade failed:$$failed"; exit 1; fi; \
	echo "own checks of the fast grade: all passed"
