# ============================================================================
# meco.mk : metal-only ECO of a level
# ============================================================================

MECO_RESULTS := $(BUILD_ROOT)/$(LEVEL)_meco
MECO_FOLDER  := $(MECO_RESULTS)/patch
REVISION_2   := $(BUILD_ROOT)/revision_2

# The metal change starts from the kit ECO's routed level. Its wires run on
# M2 to M4 (M1 for pin access), so the masks of V4 and above stay.
MECO_START_nle_slice ?= $(BUILD_ROOT)/nle_slice_eco/final/nle_slice.odb
MECO_START_nle       ?= $(BUILD_ROOT)/nle_eco/final/nle.odb
MECO_START           := $(MECO_START_$(LEVEL))
MECO_LAYERS     := M2-M4
MECO_SPARE_MAP  ?= $(wildcard $(ECO_RESULTS)/final/$(LEVEL).spares.txt $(RESULTS)/place/$(LEVEL).spares.txt)
MECO_SCRIPTS    := eco/$(LEVEL)_meco.tcl eco/meco_common.tcl flow/$(LEVEL)/setup.tcl $(FLOW_LIBRARY)
MECO_TECH_LEF   := $(KIT_UPDATE)/lef/asap7_tech_1x_201209.lef

MECO_ENVIRONMENT = PLATFORM_DIR=$(abspath $(KIT_UPDATE)) FLOW_RESULTS=$(MECO_RESULTS) MECO_START=$(MECO_START) \
                   MECO_FOLDER=$(MECO_FOLDER) MECO_ROUTE_LAYERS=$(MECO_LAYERS) MECO_SPARE_MAP=$(firstword $(MECO_SPARE_MAP))

.PHONY: meco meco-equivalence meco-views meco-picture

# ----------------------------------------------------------------------------
# Slice's metal change under the top
# ----------------------------------------------------------------------------

# The top reads the abstract, timing views and layout of the slice's metal
# change, which serves all four instances.
ifeq ($(LEVEL),nle)
SLICE_MECO       := $(BUILD_ROOT)/nle_slice_meco
SLICE_MECO_LEF   := $(SLICE_MECO)/views/nle_slice.lef
SLICE_MECO_GDS   := $(SLICE_MECO)/final/nle_slice.gds
SLICE_MECO_VIEWS := $(SLICE_MECO_LEF) $(SLICE_MECO_GDS) $(foreach corner,SS TT FF,$(addprefix $(SLICE_MECO)/views/nle_slice.$(corner),.lib .insertion))

MECO_ENVIRONMENT += FLOW_SLICE_LEF=$(SLICE_MECO_LEF) FLOW_SLICE_LIB=$(SLICE_MECO)/views/nle_slice.SS.lib \
                    FLOW_EXTRA_LEFS=$(SLICE_MECO_LEF) \
                    FLOW_BLOCK_LEFS=$(abspath $(SLICE_MECO_LEF)) FLOW_BLOCK_GDS=$(abspath $(SLICE_MECO_GDS))

$(MECO_FOLDER)/patched_raw.def: $(filter-out %.gds,$(SLICE_MECO_VIEWS))
$(MECO_RESULTS)/final/$(LEVEL).gds: $(SLICE_MECO_VIEWS)

$(SLICE_MECO_VIEWS): slice-meco-views ;

.PHONY: slice-meco-views
slice-meco-views:
	@$(MAKE) --no-print-directory --silent LEVEL=nle_slice meco-views
endif

# ----------------------------------------------------------------------------
# Patch, trim, routing and splice
# ----------------------------------------------------------------------------

# The level's script edits the netlist onto spare cells and describes each
# changed net. The old wires of those nets are cut back to the pins that
# they keep, a session from that DEF routes the new branches with every
# other wire held, and the branches are spliced into the patched DEF.
$(MECO_FOLDER)/patched_raw.def: $(MECO_START) $(MECO_SCRIPTS) $(KIT_UPDATE)/banned.txt
	$(call logged,patch,$(MECO_ENVIRONMENT) $(LAYOUT) eco/$(LEVEL)_meco.tcl)

$(MECO_FOLDER)/patched.def: $(MECO_FOLDER)/patched_raw.def eco/meco_trim.py eco/meco_def.py
	$(call logged,trim,python3 eco/meco_trim.py $< $(MECO_FOLDER)/changed.txt $(MECO_TECH_LEF) $(MECO_LAYERS) $@ $(MECO_FOLDER)/route.txt)

$(MECO_FOLDER)/routed.def: $(MECO_FOLDER)/patched.def eco/meco_route.tcl
	$(call logged,route,$(MECO_ENVIRONMENT) $(LAYOUT) eco/meco_route.tcl)

$(MECO_FOLDER)/final.def: $(MECO_FOLDER)/routed.def eco/meco_splice.py eco/meco_def.py
	$(call logged,splice,python3 eco/meco_splice.py $(MECO_FOLDER)/patched.def $< $(MECO_FOLDER)/route.txt \
	    $(MECO_TECH_LEF) $@ $(MECO_FOLDER)/masks.txt)

# The final session saves the database, checks the wiring and the router's
# rules around the change, and times the changed nets.
$(MECO_RESULTS)/final/$(LEVEL).odb: $(MECO_FOLDER)/final.def eco/meco_finish.tcl $(LAYOUT_FILES)
	$(call logged,finish,$(MECO_ENVIRONMENT) $(LAYOUT) eco/meco_finish.tcl)

$(MECO_RESULTS)/final/$(LEVEL).v: $(MECO_RESULTS)/final/$(LEVEL).odb ;

# ----------------------------------------------------------------------------
# Synthesis of revision 2 and equivalence
# ----------------------------------------------------------------------------

# Revision 2's RTL is a patched copy that the project's revision-2 target
# writes. It is synthesized as the base was, with the kit's own views, and
# the banned cells are then replaced as in the kit ECO's reference, so that
# the reference holds no banned cell and descends from the same synthesis
# and replacement as the layout. Synthesized under the updated views at
# once, its netlist left 722 of the slice's and 59 of the top's registers
# undecided in sign-off's equivalence (runs/release_1_3_base.rst); the
# rtl check proves the same layout against revision 2's RTL either way.
MECO_FILE_LIST := $(REVISION_2)/rtl/$(LEVEL).f

$(MECO_RESULTS)/synthesis/rtl/$(LEVEL).v: $(MECO_FILE_LIST) $(SYNTHESIS_SCRIPT) flow/lib/kit.tcl
	$(call logged,synthesis,$(SYNTHESIZE) $(LEVEL) $(MECO_FILE_LIST) constraints/$(LEVEL).func.sdc $(@D) "$(SYNTHESIS_BOXES)")

$(MECO_RESULTS)/synthesis/$(LEVEL).v: $(MECO_RESULTS)/synthesis/rtl/$(LEVEL).v $(KIT_UPDATE)/banned.txt $(ECO_NETLIST_SCRIPT) eco/common.tcl
	$(call logged,netlist,FLOW_RESULTS=$(MECO_RESULTS) KIT_UPDATE=$(KIT_UPDATE) ECO_NETLIST=$< $(LAYOUT) $(ECO_NETLIST_SCRIPT))

# Hints of either synthesis mislead the search here, because the patched
# layout descends from neither (both runs ended undecided after 30 minutes,
# and the same job without hints proved the slice in 12), so none are given. The checker refuses paths
# through links, so the kit update is named by its real path.
meco-equivalence: $(MECO_RESULTS)/final/$(LEVEL).odb $(MECO_RESULTS)/synthesis/$(LEVEL).v
	PLATFORM_DIR=$$(realpath $(KIT_UPDATE)) $(EQUIVALENCE) $(LEVEL) $(MECO_FILE_LIST) $(MECO_RESULTS)/final/$(LEVEL).v \
	    - $(MECO_RESULTS)/equivalence "$(SYNTHESIS_BOXES)" "$(ECO_CLOCKS)"

# ----------------------------------------------------------------------------
# GDS, views and picture
# ----------------------------------------------------------------------------

MECO_VIEWS = $(addprefix $(MECO_RESULTS)/views/$(LEVEL),.lef .v .spef .sdc $(foreach corner,$(VIEW_CORNERS),.$(corner).lib))

$(MECO_RESULTS)/final/$(LEVEL).gds: $(MECO_RESULTS)/final/$(LEVEL).odb flow/lib/gds.py
	$(call logged,gds,$(MECO_ENVIRONMENT) $(STREAM) flow/lib/gds.py)

$(MECO_RESULTS)/views/$(LEVEL).lef: $(MECO_RESULTS)/final/$(LEVEL).odb flow/lib/views.tcl $(CONSTRAINTS)
	$(call logged,views,$(MECO_ENVIRONMENT) $(LAYOUT) flow/lib/views.tcl)

$(MECO_RESULTS)/views/$(LEVEL).v $(MECO_RESULTS)/views/$(LEVEL).spef $(MECO_RESULTS)/views/$(LEVEL).sdc: $(MECO_RESULTS)/views/$(LEVEL).lef

$(MECO_RESULTS)/views/$(LEVEL).%.lib: $(MECO_RESULTS)/final/$(LEVEL).odb flow/lib/timing_view.tcl $(CONSTRAINTS) constraints/$(LEVEL).views.sdc
	$(call logged,timing_view.$*,$(MECO_ENVIRONMENT) VIEW_CORNER=$* $(LAYOUT) flow/lib/timing_view.tcl)

$(MECO_RESULTS)/views/$(LEVEL).%.insertion: $(MECO_RESULTS)/views/$(LEVEL).%.lib ;

# The slice hands views to the level above, the top only its GDS.
ifeq ($(LEVEL),nle)
MECO_HANDOFF = $(MECO_RESULTS)/final/$(LEVEL).gds
else
MECO_HANDOFF = $(MECO_VIEWS) $(MECO_RESULTS)/final/$(LEVEL).gds
endif

meco-views: $(MECO_HANDOFF)

# The routed level with the used spares and the rerouted nets marked
$(MECO_RESULTS)/record/$(LEVEL).png: $(MECO_RESULTS)/final/$(LEVEL).odb eco/meco_picture.tcl
	$(call logged,picture,$(MECO_ENVIRONMENT) $(VIEWER) -gui eco/meco_picture.tcl)
	@test -s $@

meco-picture: $(MECO_RESULTS)/record/$(LEVEL).png

meco: meco-equivalence meco-views meco-picture
	@cat $(MECO_FOLDER)/spares.txt $(MECO_RESULTS)/record/timing.txt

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
