# ============================================================================
# eco.mk : kit update, ECO of a level and banned-cell check
# ============================================================================

KIT_UPDATE  := $(BUILD_ROOT)/kit_update
ECO_RESULTS := $(BUILD_ROOT)/$(LEVEL)_eco
ECO_START   := $(RESULTS)/final/$(LEVEL).odb
ECO_SCRIPTS := eco/$(LEVEL)_eco.tcl eco/common.tcl flow/$(LEVEL)/setup.tcl $(FLOW_LIBRARY) $(LAYOUT_FILES)

# The ECO's steps run the flow's own scripts with the updated views in place
# of the kit and the ECO's folder in place of the level's.
ECO_START_SLACKS := $(ECO_RESULTS)/start/banned_slack.txt
ECO_ENVIRONMENT = PLATFORM_DIR=$(abspath $(KIT_UPDATE)) FLOW_RESULTS=$(ECO_RESULTS) ECO_START=$(ECO_START) \
                  ECO_START_SLACKS=$(ECO_START_SLACKS)

# A level's own netlist script, where it has one, replaces the common one.
ECO_NETLIST_SCRIPT := $(firstword $(wildcard eco/$(LEVEL)_netlist.tcl) eco/netlist.tcl)

# Clocks of the equivalence check
ECO_CLOCKS = clk

# The slice hands views to the level above, the top only its GDS.
ECO_HANDOFF = $(ECO_VIEWS) $(ECO_RESULTS)/final/$(LEVEL).gds

.PHONY: kit-update eco eco-start-timing eco-views eco-equivalence eco-banned eco-cases eco-signoff eco-spares

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------

$(KIT_UPDATE)/banned.txt: eco/kit_update.py
	$(call logged,kit_update,python3 eco/kit_update.py --kit $(KIT_SOURCE) --out $(KIT_UPDATE))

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

# The start timing also writes the setup slack at each banned cell.
$(ECO_START_SLACKS): $(ECO_RESULTS)/start/timing.rpt ;

eco-start-timing: $(ECO_RESULTS)/start/timing.rpt

# The ECO and its fill rerun only when the content of an input changes, as
# the flow's stages do, so that views written again alike leave them be.
$(ECO_RESULTS)/route/inputs.sha: $(ECO_START) $(ECO_START_SLACKS) $(KIT_UPDATE)/banned.txt $(ECO_SCRIPTS) $(CONSTRAINTS) FORCE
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

# Every spare of the level keeps its master and place through the ECO.
eco-spares: $(ECO_RESULTS)/final/$(LEVEL).odb
	python3 tests/spare_map.py $(RESULTS)/final/$(LEVEL).spares.txt $(ECO_RESULTS)/final/$(LEVEL).spares.txt

eco: eco-start-timing eco-banned eco-equivalence eco-views eco-spares

# A whole run takes about eight minutes on eight threads.
eco-signoff: eco
	$(SIGNOFF) run signoff/$(LEVEL)_eco.toml -j $(FLOW_THREADS) --out $(ECO_RESULTS)/signoff

# ----------------------------------------------------------------------------
# Cost of the ECO
# ----------------------------------------------------------------------------

# Cells, area, SLVT share, timing and power of the start under the raised
# capacitance, of the replacement alone (routed, without repair) by the
# present rules and by those of release 1.1, and of the finished ECO. Power
# takes the switching activity of the level's own sign-off run.
ECO_COST          := $(ECO_RESULTS)/cost
ECO_COST_ACTIVITY ?= $(BUILD_ROOT)/signoff/$(LEVEL)/activity/activity.tcl
ECO_COST_POINTS   := start replaced replaced_release_1_1 final

eco_cost_database_start                = $(ECO_START)
eco_cost_database_replaced             = $(ECO_COST)/replaced/route/replaced.odb
eco_cost_database_replaced_release_1_1 = $(ECO_COST)/replaced_release_1_1/route/replaced.odb
eco_cost_database_final                = $(ECO_RESULTS)/final/$(LEVEL).odb

# Arguments: folder and rules of a replacement alone
define eco_cost_replacement
	@mkdir -p $(ECO_COST)/$(1)/start
	@cp $(ECO_RESULTS)/start/timing.rpt $(ECO_START_SLACKS) $(ECO_COST)/$(1)/start/
	@echo "$(LEVEL): cost of the replacement alone, $(2) rules" >&2
	@$(ECO_ENVIRONMENT) FLOW_RESULTS=$(ECO_COST)/$(1) ECO_START_SLACKS=$(ECO_COST)/$(1)/start/banned_slack.txt \
	    ECO_REPLACEMENT_ONLY=1 ECO_RULES=$(2) $(LAYOUT) eco/$(LEVEL)_eco.tcl > $(ECO_COST)/$(1).log 2>&1 \
	    || { tail -40 $(ECO_COST)/$(1).log; exit 1; }

endef

# Arguments: point and part (timing or power). The start still holds
# banned cells, so it is read with the kit's own Liberty.
define eco_cost_figures
	@echo "$(LEVEL): cost figures of $(1), $(2)" >&2
	@FIGURES_PART=$(2) FIGURES_DATABASE=$(eco_cost_database_$(1)) FIGURES_ACTIVITY=$(ECO_COST_ACTIVITY) \
	    FIGURES_REPORT=$(ECO_COST)/$(1).$(2).rpt KIT_UPDATE=$(KIT_UPDATE) PLATFORM_DIR=$(abspath $(KIT_UPDATE)) \
	    FIGURES_KIT=$(if $(filter start,$(1)),$(PLATFORM_DIR)) FLOW_RESULTS=$(ECO_COST) $(LAYOUT) eco/figures.tcl \
	    > $(ECO_COST)/$(1).$(2).log 2>&1 || { tail -40 $(ECO_COST)/$(1).$(2).log; exit 1; }

endef

.PHONY: eco-cost
eco-cost: $(ECO_RESULTS)/final/$(LEVEL).odb $(ECO_START_SLACKS)
	@test -f $(ECO_COST_ACTIVITY) || { echo "eco cost: $(ECO_COST_ACTIVITY) is missing, run the level's sign-off first"; exit 1; }
	$(call eco_cost_replacement,replaced,present)
	$(call eco_cost_replacement,replaced_release_1_1,release_1_1)
	$(foreach point,$(ECO_COST_POINTS),$(call eco_cost_figures,$(point),timing)$(call eco_cost_figures,$(point),power))
	@for point in $(ECO_COST_POINTS); do echo "== $$point"; cat $(ECO_COST)/$$point.timing.rpt $(ECO_COST)/$$point.power.rpt; done
