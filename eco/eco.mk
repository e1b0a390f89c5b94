# ============================================================================
# eco.mk : kit update, ECO of a level and banned-cell check
# ============================================================================

KIT_UPDATE  := $(BUILD_ROOT)/kit_update
ECO_RESULTS := $(BUILD_ROOT)/$(LEVEL)_eco
ECO_START   := $(RESULTS)/final/$(LEVEL).odb
ECO_SCRIPTS := eco/$(LEVEL)_eco.tcl eco/common.tcl flow/$(LEVEL)/setup.tcl $(FLOW_LIBRARY) $(LAYOUT_FILES)

# The ECO's steps run the flow's own scripts with the updated views in place
# of the kit and the ECO's folder in place of the level's.
ECO_ENVIRONMENT = PLATFORM_DIR=$(abspath $(KIT_UPDATE)) FLOW_RESULTS=$(ECO_RESULTS) ECO_START=$(ECO_START)

# A level's own netlist script, where it has one, replaces the common one.
ECO_NETLIST_SCRIPT := $(firstword $(wildcard eco/$(LEVEL)_netlist.tcl) eco/netlist.tcl)

# Clocks of the equivalence check
ECO_CLOCKS = clk

# The slice hands views to the level above, the top only its GDS.
ECO_HANDOFF = $(ECO_VIEWS) $(ECO_RESULTS)/final/$(LEVEL).gds

.PHONY: kit-update eco eco-start-timing eco-views eco-equivalence eco-banned eco-cases eco-signoff

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------

$(KIT_UPDATE)/banned.txt: eco/kit_update.py
	$(call logged,kit_update,python3 eco/kit_update.py --kit $(PLATFORM_DIR) --out $(KIT_UPDATE))

kit-update: $(KIT_UPDATE)/banned.txt

# ----------------------------------------------------------------------------
# ECO of the synthesized netlist
# ----------------------------------------------------------------------------

# The same replacement on the synthesized netlist gives sign-off a reference
# without banned cells.
$(ECO_RESULTS)/synthesis/$(LEVEL).v: $(RESULTS)/synthesis/$(LEVEL).v $(KIT_UPDATE)/banned.txt $(ECO_NETLIST_SCRIPT) eco/common.tcl
	$(call logged,netlist,FLOW_RESULTS=$(ECO_RESULTS) KIT_UPDATE=$(KIT_UPDATE) ECO_NETLIST=$< $(LAYOUT) $(ECO_NETLIST_SCRIPT))

# ----------------------------------------------------------------------------
# Slice ECO under the top
# ----------------------------------------------------------------------------

# The top's ECO reads the timing views, abstract and layout of the slice
# ECO, which serves all four instances. The GDS merge takes them by absolute
# path, as in the top's own flow.
ifeq ($(LEVEL),nle)
SLICE_ECO       := $(BUILD_ROOT)/nle_slice_eco
SLICE_ECO_LEF   := $(SLICE_ECO)/views/nle_slice.lef
SLICE_ECO_GDS   := $(SLICE_ECO)/final/nle_slice.gds
SLICE_ECO_VIEWS := $(SLICE_ECO_LEF) $(SLICE_ECO_GDS) $(foreach corner,SS TT FF,$(addprefix $(SLICE_ECO)/views/nle_slice.$(corner),.lib .insertion))

ECO_ENVIRONMENT += FLOW_SLICE_LEF=$(SLICE_ECO_LEF) FLOW_SLICE_LIB=$(SLICE_ECO)/views/nle_slice.SS.lib \
                   FLOW_BLOCK_LEFS=$(abspath $(SLICE_ECO_LEF)) FLOW_BLOCK_GDS=$(abspath $(SLICE_ECO_GDS))
ECO_HANDOFF      = $(ECO_RESULTS)/final/$(LEVEL).gds
ECO_CLOCKS       = clk cfg_clk

$(ECO_RESULTS)/route/inputs.sha: flow/nle/clock.tcl flow/nle/outline.tcl $(filter-out %.gds,$(SLICE_ECO_VIEWS))
$(ECO_RESULTS)/final/$(LEVEL).gds: $(SLICE_ECO_VIEWS)

# The slice's own make decides whether its ECO is up to date.
$(SLICE_ECO_VIEWS): slice-eco-views ;

.PHONY: slice-eco-views
slice-eco-views:
	@$(MAKE) --no-print-directory --silent LEVEL=nle_slice eco-views
endif

# ----------------------------------------------------------------------------
# ECO of the routed level
# ----------------------------------------------------------------------------

$(ECO_RESULTS)/start/timing.rpt: $(ECO_START) $(KIT_UPDATE)/banned.txt eco/start_timing.tcl eco/common.tcl
	$(call logged,start_timing,FLOW_RESULTS=$(ECO_RESULTS) ECO_START=$(ECO_START) KIT_UPDATE=$(KIT_UPDATE) $(LAYOUT) eco/start_timing.tcl)

eco-start-timing: $(ECO_RESULTS)/start/timing.rpt

# The ECO and its fill rerun only when the content of an input changes, as
# the flow's stages do, so that views written again alike leave them be.
$(ECO_RESULTS)/route/inputs.sha: $(ECO_START) $(KIT_UPDATE)/banned.txt $(ECO_SCRIPTS) $(CONSTRAINTS) FORCE
	$(write_stamp)

$(ECO_RESULTS)/route/$(LEVEL).odb: $(ECO_RESULTS)/route/inputs.sha
	$(call logged,eco,$(ECO_ENVIRONMENT) $(LAYOUT) eco/$(LEVEL)_eco.tcl)
	@$(LAYOUT_LOG) $(@D)/eco.log

$(ECO_RESULTS)/final/inputs.sha: $(ECO_RESULTS)/route/$(LEVEL).odb $(LEVEL_FLOW)/finish.tcl $(LEVEL_SCRIPTS) FORCE
	$(write_stamp)

$(ECO_RESULTS)/final/$(LEVEL).odb: $(ECO_RESULTS)/final/inputs.sha
	$(call logged,finish,$(ECO_ENVIRONMENT) $(LAYOUT) $(LEVEL_FLOW)/finish.tcl)
	@$(LAYOUT_LOG) $(@D)/finish.log

# ----------------------------------------------------------------------------
# GDS and views of the ECO
# ----------------------------------------------------------------------------

ECO_VIEWS = $(addprefix $(ECO_RESULTS)/views/$(LEVEL),.lef .v .spef .sdc $(foreach corner,$(VIEW_CORNERS),.$(corner).lib))

$(ECO_RESULTS)/final/$(LEVEL).gds: $(ECO_RESULTS)/final/$(LEVEL).odb flow/lib/gds.py
	$(call logged,gds,$(ECO_ENVIRONMENT) $(STREAM) flow/lib/gds.py)

$(ECO_RESULTS)/views/$(LEVEL).lef: $(ECO_RESULTS)/final/$(LEVEL).odb flow/lib/views.tcl $(CONSTRAINTS)
	$(call logged,views,$(ECO_ENVIRONMENT) $(LAYOUT) flow/lib/views.tcl)

$(ECO_RESULTS)/views/$(LEVEL).v $(ECO_RESULTS)/views/$(LEVEL).spef $(ECO_RESULTS)/views/$(LEVEL).sdc: $(ECO_RESULTS)/views/$(LEVEL).lef

$(ECO_RESULTS)/views/$(LEVEL).%.lib: $(ECO_RESULTS)/final/$(LEVEL).odb flow/lib/timing_view.tcl $(CONSTRAINTS) constraints/$(LEVEL).views.sdc
	$(call logged,timing_view.$*,$(ECO_ENVIRONMENT) VIEW_CORNER=$* $(LAYOUT) flow/lib/timing_view.tcl)

$(ECO_RESULTS)/views/$(LEVEL).%.insertion: $(ECO_RESULTS)/views/$(LEVEL).%.lib ;

eco-views: $(ECO_HANDOFF)

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

# The ECO's netlist against the RTL, read with the updated Liberty, so that
# a banned cell left in it fails too. The checker refuses paths through
# links, so the kit update is named by its real path.
eco-equivalence: $(ECO_RESULTS)/final/$(LEVEL).odb $(KIT_UPDATE)/banned.txt
	PLATFORM_DIR=$$(realpath $(KIT_UPDATE)) $(EQUIVALENCE) $(LEVEL) $(FILE_LIST) $(ECO_RESULTS)/final/$(LEVEL).v \
	    $(RESULTS)/synthesis/stages $(ECO_RESULTS)/equivalence "$(SYNTHESIS_BOXES)" "$(ECO_CLOCKS)"

eco-banned: eco-cases $(ECO_RESULTS)/final/$(LEVEL).odb $(ECO_RESULTS)/synthesis/$(LEVEL).v
	python3 tests/eco_banned.py $(ECO_RESULTS)/synthesis/$(LEVEL).v $(ECO_RESULTS)/final/$(LEVEL).v $(ECO_RESULTS)/final/$(LEVEL).def

# The count must find exactly the banned instances that the written cases
# hold, and the update must refuse a kit that lacks a banned cell.
eco-cases:
	python3 tests/eco_banned.py --expect 3 tests/cases/eco_banned_netlist.v
	python3 tests/eco_banned.py --expect 2 tests/cases/eco_banned_components.def
	python3 tests/eco_kit_update.py --kit $(PLATFORM_DIR)

eco: eco-start-timing eco-banned eco-equivalence eco-views

# A whole run takes about eight minutes on eight threads.
eco-signoff: eco
	$(SIGNOFF) run signoff/$(LEVEL)_eco.toml -j $(FLOW_THREADS) --out $(ECO_RESULTS)/signoff
