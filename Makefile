# ============================================================================
# Makefile : synthesis, layout stages and checks of each level
# ============================================================================

LEVEL        ?= nle_slice
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_ROOT   ?= build

# The installed kit, which the kit update reads also when a speed grade
# builds on the update
ifndef KIT_SOURCE
export KIT_SOURCE := $(PLATFORM_DIR)
endif

# GRADE=fast builds the level as the 1.1 GHz speed grade (flow/fast.mk), in
# a folder, constraint set and file list of its own, on the updated kit.
GRADE        ?=
GRADE_NAME   := $(LEVEL)$(if $(GRADE),_$(GRADE))
ifeq ($(GRADE),fast)
FILE_LIST    := $(BUILD_ROOT)/fast/rtl/$(LEVEL).f
override PLATFORM_DIR := $(abspath $(BUILD_ROOT)/kit_update)
GRADE_INPUTS := $(BUILD_ROOT)/kit_update/banned.txt
GRADE_SCRIPT := flow/fast/$(LEVEL).tcl
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE): the speed grades are fast and none)
endif
FILE_LIST    ?= rtl/$(LEVEL).f

RESULTS      := $(BUILD_ROOT)/$(GRADE_NAME)
LEVEL_FLOW   := flow/$(LEVEL)
FLOW_LIBRARY := $(addprefix flow/lib/,kit.tcl stage.tcl spares.tcl pins.tcl scan.tcl report.tcl)
CONSTRAINT_SET := constraints/$(GRADE_NAME)
CONSTRAINTS  := $(wildcard constraints/$(LEVEL).sdc $(if $(GRADE),$(CONSTRAINT_SET).sdc) \
                  $(CONSTRAINT_SET).func.sdc $(CONSTRAINT_SET).shift.sdc)

# Every script of a level but the stages, the check and the picture is
# sourced by the stages, so each stage depends on all of them.
LAYOUT_STAGES := floorplan scan place cts global_route route finish views
LEVEL_SCRIPTS  = $(filter-out $(addprefix $(LEVEL_FLOW)/,$(addsuffix .tcl,$(LAYOUT_STAGES)) check.tcl image.tcl), \
                   $(wildcard $(LEVEL_FLOW)/*.tcl)) $(GRADE_SCRIPT)
PICTURE_SCRIPT = $(firstword $(wildcard $(LEVEL_FLOW)/image.tcl) flow/lib/picture.tcl)

# Further LEF and Liberty files that the stage openers read after the kit
EXTRA_LEFS   ?=
EXTRA_LIBS   ?=

export FLOW_LEVEL   := $(LEVEL)
export FLOW_RESULTS := $(RESULTS)
export FLOW_CONSTRAINTS    := $(CONSTRAINT_SET)
export FLOW_GRADE_SETTINGS := $(GRADE_SCRIPT)
export FLOW_EXTRA_LEFS := $(EXTRA_LEFS)
export FLOW_EXTRA_LIBS := $(EXTRA_LIBS)
# The layout tools give the same result only at the same thread count, so
# each level's count is pinned here and not taken from the command line.
THREADS_nle_slice     := 8
THREADS_nle           := 4
override FLOW_THREADS := $(THREADS_$(LEVEL))

export FLOW_THREADS PLATFORM_DIR

include tools/tools.mk

export FLOW_HOOKS := $(LAYOUT_HOOKS)

.DELETE_ON_ERROR:
.PHONY: all FORCE synthesis floorplan scan place cts global_route route finish views gds congestion notch-pin picture release-pictures early-def check-floorplan equivalence clean-level

all: place

# ----------------------------------------------------------------------------
# Views of the slice for the top
# ----------------------------------------------------------------------------

# The top synthesizes the slice as a black box and places the abstract of
# the slice. By default (SLICE_VIEWS=views) it takes the abstract and the
# timing views of the routed slice, which the top finds by the name of the
# slow corner's view. SLICE_VIEWS=place takes the abstract of the placed
# slice and no timing view, so paths at the slice pins stay untimed, which
# serves CI.
SLICE_VIEWS ?= views

ifeq ($(LEVEL),nle)
SYNTHESIS_BOXES := nle_slice
SLICE_RESULTS   := $(BUILD_ROOT)/nle_slice$(if $(GRADE),_$(GRADE))
ifeq ($(SLICE_VIEWS),place)
SLICE_LEF       := $(SLICE_RESULTS)/place/nle_slice.lef
SLICE_LIB       :=
else
SLICE_LEF       := $(SLICE_RESULTS)/views/nle_slice.lef
SLICE_LIB       := $(SLICE_RESULTS)/views/nle_slice.SS.lib
endif
LEVEL_VIEWS     := $(SLICE_LEF) $(if $(SLICE_LIB),$(foreach corner,SS TT FF,$(addprefix $(SLICE_RESULTS)/views/nle_slice.$(corner),.lib .insertion)))

export FLOW_SLICE_LEF := $(SLICE_LEF)
export FLOW_SLICE_LIB := $(SLICE_LIB)

# The GDS merge takes the slice's abstract and layout by absolute path,
# because the reader resolves LEF paths from the DEF's folder.
SLICE_GDS             := $(SLICE_RESULTS)/final/nle_slice.gds
export FLOW_BLOCK_LEFS := $(abspath $(SLICE_LEF))
export FLOW_BLOCK_GDS  := $(abspath $(SLICE_GDS))

$(SLICE_GDS): slice-views ;

# The slice's own make decides whether its views are up to date. It is run
# once for all of them, so that parallel jobs never build the slice twice.
$(LEVEL_VIEWS): slice-views ;

.PHONY: slice-views
slice-views:
	@$(MAKE) --no-print-directory --silent LEVEL=nle_slice $(LEVEL_VIEWS) $(if $(SLICE_LIB),$(SLICE_GDS))
endif

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns only when the content of an input changes. Its stamp holds
# the hashes of the inputs and is rewritten only when they differ.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a step with its output in a log, and shows the end of the log when
# the step fails.
define logged
	@mkdir -p $(@D)
	@echo "$(LEVEL): $(1)" >&2
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; exit 1; }
endef

$(RESULTS)/tools.txt: FORCE
	@mkdir -p $(@D)
	@( $(TOOL_VERSIONS) ) 2>&1 | grep -v '^generated-by' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_SOURCES  = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*+/d' $(FILE_LIST) 2>/dev/null)
RTL_INCLUDES = $(foreach folder,$(shell sed -n 's|^[[:space:]]*+incdir+\([^+]*\).*|\1|p' $(FILE_LIST) 2>/dev/null),$(wildcard $(folder)/*.svh))

$(RESULTS)/synthesis/inputs.sha: $(FILE_LIST) $(RTL_SOURCES) $(RTL_INCLUDES) $(CONSTRAINTS) $(SYNTHESIS_SCRIPT) flow/lib/kit.tcl $(GRADE_INPUTS) $(RESULTS)/tools.txt FORCE
	$(write_stamp)

$(RESULTS)/synthesis/$(LEVEL).v: $(RESULTS)/synthesis/inputs.sha
	$(call logged,synthesis,$(SYNTHESIZE) $(LEVEL) $(FILE_LIST) $(CONSTRAINT_SET).func.sdc $(@D) "$(SYNTHESIS_BOXES)")

synthesis: $(RESULTS)/synthesis/$(LEVEL).v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the stage before and saves its own, in
# the folder of the stage's name or the one given.
define layout_stage
$(RESULTS)/$(3)/inputs.sha: $(2) $(FLOW_LIBRARY) $(LAYOUT_FILES) $(LEVEL_SCRIPTS) $(LEVEL_FLOW)/$(1).tcl $(LEVEL_VIEWS) $(EXTRA_LEFS) $(EXTRA_LIBS) $(CONSTRAINTS) $(RESULTS)/tools.txt FORCE
	$$(write_stamp)

$(RESULTS)/$(3)/$(LEVEL).odb: $(RESULTS)/$(3)/inputs.sha
	$$(call logged,$(1),$$(LAYOUT) $(LEVEL_FLOW)/$(1).tcl)
	@$$(LAYOUT_LOG) $(RESULTS)/$(3)/$(1).log

$(1): $(RESULTS)/$(3)/$(LEVEL).odb
endef

stage = $(eval $(call layout_stage,$(1),$(2),$(or $(3),$(1))))

$(call stage,floorplan,$(RESULTS)/synthesis/$(LEVEL).v)
$(call stage,scan,$(RESULTS)/floorplan/$(LEVEL).odb)
$(call stage,place,$(RESULTS)/scan/$(LEVEL).odb)
$(call stage,cts,$(RESULTS)/place/$(LEVEL).odb)
$(call stage,global_route,$(RESULTS)/cts/$(LEVEL).odb)
$(call stage,route,$(RESULTS)/global_route/$(LEVEL).odb)
$(call stage,finish,$(RESULTS)/route/$(LEVEL).odb,final)

# ----------------------------------------------------------------------------
# GDS and hand-off views of the finished level
# ----------------------------------------------------------------------------

STREAM       = klayout -zz -r
VIEW_CORNERS = SS TT FF
VIEW_FILES   = $(addprefix $(RESULTS)/views/$(LEVEL),.lef .v .spef .sdc $(foreach corner,$(VIEW_CORNERS),.$(corner).lib))

$(RESULTS)/final/$(LEVEL).gds: $(RESULTS)/final/$(LEVEL).odb flow/lib/gds.py $(SLICE_GDS)
	$(call logged,gds,$(STREAM) flow/lib/gds.py)

gds: $(RESULTS)/final/$(LEVEL).gds

# The top's spine congestion, drawn from the global router's own segments
$(RESULTS)/global_route/$(LEVEL).congestion.png: $(RESULTS)/global_route/$(LEVEL).odb $(LEVEL_FLOW)/congestion.py
	$(call logged,congestion,$(STREAM) $(LEVEL_FLOW)/congestion.py)

congestion: $(RESULTS)/global_route/$(LEVEL).congestion.png

# A close view of a routed soft-symbol pin on the notch, with the router's
# markers at its end
$(RESULTS)/route/$(LEVEL).notch_pin.png: $(RESULTS)/route/$(LEVEL).odb $(LEVEL_FLOW)/notch_pin.py
	$(call logged,notch_pin,$(STREAM) $(LEVEL_FLOW)/notch_pin.py)

notch-pin: $(RESULTS)/route/$(LEVEL).notch_pin.png

# The abstract, netlist, parasitics and SDC come from one session, and the
# timing view of each corner from a session of its own.
$(RESULTS)/views/$(LEVEL).lef: $(RESULTS)/final/$(LEVEL).odb flow/lib/views.tcl $(CONSTRAINTS)
	$(call logged,views,$(LAYOUT) flow/lib/views.tcl)

$(RESULTS)/views/$(LEVEL).v $(RESULTS)/views/$(LEVEL).spef $(RESULTS)/views/$(LEVEL).sdc: $(RESULTS)/views/$(LEVEL).lef

$(RESULTS)/views/$(LEVEL).%.lib: $(RESULTS)/final/$(LEVEL).odb flow/lib/timing_view.tcl $(CONSTRAINTS) $(CONSTRAINT_SET).views.sdc
	$(call logged,timing_view.$*,VIEW_CORNER=$* $(LAYOUT) flow/lib/timing_view.tcl)

# The timing view session also writes the level's clock insertion delay.
$(RESULTS)/views/$(LEVEL).%.insertion: $(RESULTS)/views/$(LEVEL).%.lib ;

views: $(VIEW_FILES) $(RESULTS)/final/$(LEVEL).gds

# ----------------------------------------------------------------------------
# Views and checks of the placed level
# ----------------------------------------------------------------------------

early-def: $(RESULTS)/place/$(LEVEL).odb
	@echo $(RESULTS)/place/$(LEVEL).def

# The abstract of the placed level, for the level above until this one is
# routed
$(RESULTS)/place/$(LEVEL).lef: $(RESULTS)/place/$(LEVEL).odb flow/lib/abstract.tcl
	$(call logged,abstract,$(LAYOUT) flow/lib/abstract.tcl)

PICTURE_STAGE ?= place
export FLOW_PICTURE_STAGE := $(PICTURE_STAGE)

$(RESULTS)/$(PICTURE_STAGE)/$(LEVEL).png: $(RESULTS)/$(PICTURE_STAGE)/$(LEVEL).odb $(PICTURE_SCRIPT) $(LEVEL_VIEWS)
	$(call logged,picture,$(VIEWER) -gui $(PICTURE_SCRIPT))

picture: $(RESULTS)/$(PICTURE_STAGE)/$(LEVEL).png

# The README's pictures of the routed slice and top, of the slice's ECO
# beside the slice before it, and of the speed grade's slice and top, drawn
# from the build folder as it stands and never rebuilt for this. The slice
# before the ECO goes first, because it lists the cells against which the
# ECO's picture marks its own.
RELEASE_PICTURES := nle_slice_routed nle_routed nle_slice_before_eco nle_slice_eco nle_slice_fast nle_fast
PICTURE_FOLDER   ?= $(BUILD_ROOT)/pictures

release-pictures:
	@mkdir -p $(PICTURE_FOLDER)
	@for picture in $(RELEASE_PICTURES); do \
	    echo "pictures: $$picture"; \
	    rm -f $(PICTURE_FOLDER)/$$picture.png; \
	    PICTURE_NAME=$$picture PICTURE_BUILD=$(BUILD_ROOT) PICTURE_FOLDER=$(PICTURE_FOLDER) \
	        $(VIEWER) -gui flow/lib/release_picture.tcl > $(PICTURE_FOLDER)/$$picture.log 2>&1 \
	        && test -s $(PICTURE_FOLDER)/$$picture.png || { tail -20 $(PICTURE_FOLDER)/$$picture.log; exit 1; }; \
	done
	@grep -h "^marked" $(PICTURE_FOLDER)/nle_slice_eco.log

# The floorplan is checked as saved before the scan swap, and again as placed.
check-floorplan: $(RESULTS)/place/$(LEVEL).odb $(LEVEL_VIEWS)
	CHECK_STAGE=floorplan $(VIEWER) $(LEVEL_FLOW)/check.tcl
	CHECK_STAGE=place $(VIEWER) $(LEVEL_FLOW)/check.tcl

# The last netlist of the flow against the RTL, scan held off. The checker
# refuses paths through links, so the kit is named by its real path.
equivalence: $(RESULTS)/place/$(LEVEL).odb
	PLATFORM_DIR=$$(realpath $(PLATFORM_DIR)) $(EQUIVALENCE) $(LEVEL) $(FILE_LIST) $(RESULTS)/place/$(LEVEL).v $(RESULTS)/synthesis/stages $(RESULTS)/equivalence

clean-level:
	rm -rf $(RESULTS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_RESULTS := $(BUILD_ROOT)/ci
CI_CORES   ?= 4
SIGNOFF    ?= signoff

# The sign-off checks of every landing. They stand in a variable because
# their commas would split the arguments of call.
CI_CHECKS  := lock,design,bench,coverage,mutants

# A step keeps its output in a log under build/ci, shows the verdict, and on
# a failure shows the end of the log.
define ci_step
	@mkdir -p $(CI_RESULTS)
	@echo "ci: $(1)"
	@$(2) > $(CI_RESULTS)/$(1).log 2>&1 || { tail -40 $(CI_RESULTS)/$(1).log; echo "ci: $(1) failed, see $(CI_RESULTS)/$(1).log"; exit 1; }
	@grep -h '^SIGNOFF' $(CI_RESULTS)/$(1).log | sed 's/^/ci: $(1): /' || true
endef

CI_STEPS := signoff_slice signoff_top flow_slice revision_2 early_slice checks_slice flow_top early_top \
            signoff_slice_meco signoff_top_meco revision_2_cases \
            signoff_slice_fast signoff_top_fast flow_slice_fast early_slice_fast early_top_fast

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# The benches run beside the flows. The top's flow waits for the slice's,
# whose placed abstract it reads, revision 2's benches wait for its patched
# copies, and make stops at the first failure.
ci:
	@$(MAKE) --no-print-directory -j 3 $(addprefix ci-,$(CI_STEPS))
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-signoff_slice:
	$(call ci_step,signoff_slice,$(SIGNOFF) run signoff/nle_slice.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_RESULTS)/signoff_slice)

ci-signoff_top:
	$(call ci_step,signoff_top,$(SIGNOFF) run signoff/nle.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_RESULTS)/signoff_top)

# Revision 2's patched copies, the updated kit whose corners its
# configurations read, and the cell models. The models are made here alone,
# because two steps that wrote them at once would read each other's half.
ci-revision_2:
	$(call ci_step,revision_2,$(MAKE) --no-print-directory revision-2 kit-update $(CELL_MODELS))

ci-signoff_slice_meco: ci-revision_2
	$(call ci_step,signoff_slice_meco,$(SIGNOFF) run signoff/nle_slice_meco.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_RESULTS)/signoff_slice_meco)

ci-signoff_top_meco: ci-revision_2
	$(call ci_step,signoff_top_meco,$(SIGNOFF) run signoff/nle_meco.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_RESULTS)/signoff_top_meco)

ci-revision_2_cases: ci-revision_2
	$(call ci_step,revision_2_cases,$(MAKE) --no-print-directory check-revision-2-cases)

# Synthesis, floorplan, scan and placement of the slice, its floorplan
# checks and the equivalence of its placed netlist with the RTL
ci-flow_slice:
	$(call ci_step,flow_slice,$(MAKE) --no-print-directory LEVEL=nle_slice place check-floorplan equivalence)

ci-early_slice: ci-flow_slice
	$(call ci_step,early_slice,$(SIGNOFF) run signoff/nle_slice.toml --early $(BUILD_ROOT)/nle_slice/place/nle_slice.def -j $(CI_CORES) --out $(CI_RESULTS)/early_slice)

ci-checks_slice: ci-flow_slice ci-revision_2
	$(call ci_step,checks_slice,$(MAKE) --no-print-directory LEVEL=nle_slice checks)

ci-flow_top: ci-flow_slice
	$(call ci_step,flow_top,$(MAKE) --no-print-directory LEVEL=nle SLICE_VIEWS=place place check-floorplan)

# The top is judged with the abstract of the placed slice.
ci-early_top: ci-flow_top
	$(call ci_step,early_top,$(SIGNOFF) run signoff/nle.toml -D slice_lef=$(BUILD_ROOT)/nle_slice/place/nle_slice.lef --early $(BUILD_ROOT)/nle/place/nle.def -j $(CI_CORES) --out $(CI_RESULTS)/early_top)

# The 1.1 GHz speed grade: its benches, its slice through placement with
# the floorplan checks and equivalence, and the early checks of both
# levels, the top's on its synthesized netlist with the placed slice's
# abstract.
ci-signoff_slice_fast: ci-revision_2
	$(call ci_step,signoff_slice_fast,$(SIGNOFF) run signoff/nle_slice_fast.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_RESULTS)/signoff_slice_fast)

ci-signoff_top_fast: ci-revision_2
	$(call ci_step,signoff_top_fast,$(SIGNOFF) run signoff/nle_fast.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_RESULTS)/signoff_top_fast)

ci-flow_slice_fast: ci-revision_2
	$(call ci_step,flow_slice_fast,$(MAKE) --no-print-directory LEVEL=nle_slice GRADE=fast place check-floorplan equivalence \
	    $(BUILD_ROOT)/nle_slice_fast/place/nle_slice.lef)

ci-early_slice_fast: ci-flow_slice_fast
	$(call ci_step,early_slice_fast,$(SIGNOFF) run signoff/nle_slice_fast.toml --early $(BUILD_ROOT)/nle_slice_fast/place/nle_slice.def -j $(CI_CORES) --out $(CI_RESULTS)/early_slice_fast)

ci-early_top_fast: ci-flow_slice_fast
	$(call ci_step,early_top_fast,$(MAKE) --no-print-directory LEVEL=nle GRADE=fast synthesis \
	    && $(SIGNOFF) run signoff/nle_fast.toml -D slice_lef=$(BUILD_ROOT)/nle_slice_fast/place/nle_slice.lef \
	       --early $(BUILD_ROOT)/nle_fast/synthesis/nle.v -j $(CI_CORES) --out $(CI_RESULTS)/early_top_fast)

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Rebuilds every level to its GDS, then judges the slice before the top,
# whose levels check needs the slice's own run on the same GDS, takes both
# through the kit-update ECO and then the metal ECO of revision 2, judging
# each again, builds and judges the 1.1 GHz speed grade, and ends with the
# project's own checks. A run that gives SIGNOFF FAIL stops it.
.PHONY: signoff signoff-levels signoff-checks

signoff: signoff-levels signoff-checks

# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

signoff-levels:
	@$(MAKE) --no-print-directory LEVEL=nle_slice views
	@$(MAKE) --no-print-directory LEVEL=nle gds
	$(SIGNOFF) run signoff/nle_slice.toml -j 8 $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/nle.toml -j 8 $(SIGNOFF_FLAGS)
	@$(MAKE) --no-print-directory LEVEL=nle_slice eco
	$(SIGNOFF) run signoff/nle_slice_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/nle_slice_eco/signoff
	@$(MAKE) --no-print-directory LEVEL=nle eco
	$(SIGNOFF) run signoff/nle_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/nle_eco/signoff
	@$(MAKE) --no-print-directory LEVEL=nle_slice meco
	$(SIGNOFF) run signoff/nle_slice_meco.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/nle_slice_meco/signoff
	@$(MAKE) --no-print-directory LEVEL=nle meco
	$(SIGNOFF) run signoff/nle_meco.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/nle_meco/signoff
	@$(MAKE) --no-print-directory LEVEL=nle_slice GRADE=fast views
	$(SIGNOFF) run signoff/nle_slice_fast.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/nle_slice_fast/signoff
	@$(MAKE) --no-print-directory LEVEL=nle GRADE=fast gds
	$(SIGNOFF) run signoff/nle_fast.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/nle_fast/signoff

# Every own check runs even after one has failed, so that a run shows all
# of its misses, and the target then fails with the list of those that did.
# The drop at column B's offsets takes longest, so it runs beside the rest.
signoff-checks: signoff-levels
	@failed=""; \
	( $(MAKE) --no-print-directory column-b-drop > $(BUILD_ROOT)/column_b.log 2>&1; echo $$? > $(BUILD_ROOT)/column_b.status ) & \
	column_b=$$!; \
	$(MAKE) --no-print-directory -k LEVEL=nle_slice check-floorplan checks CHECK_STAGE=final || failed="$$failed slice-checks"; \
	$(MAKE) --no-print-directory -k LEVEL=nle check-floorplan checks CHECK_STAGE=final || failed="$$failed top-checks"; \
	$(MAKE) --no-print-directory LEVEL=nle check-targets-eco || failed="$$failed check-targets-eco"; \
	$(MAKE) --no-print-directory LEVEL=nle check-targets-meco || failed="$$failed check-targets-meco"; \
	$(MAKE) --no-print-directory LEVEL=nle check-flat-timing || failed="$$failed check-flat-timing"; \
	$(MAKE) --no-print-directory LEVEL=nle check-flat-timing-eco || failed="$$failed check-flat-timing-eco"; \
	$(MAKE) --no-print-directory LEVEL=nle check-flat-timing-meco || failed="$$failed check-flat-timing-meco"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory check-links || failed="$$failed check-links"; \
	$(MAKE) --no-print-directory fast-checks || failed="$$failed fast-checks"; \
	wait $$column_b; \
	cat $(BUILD_ROOT)/column_b.log; \
	test "$$(cat $(BUILD_ROOT)/column_b.status 2>/dev/null)" = 0 || failed="$$failed column-b-drop"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include tests/checks.mk
include tests/flat.mk
include eco/eco.mk
include eco/revision.mk
include eco/meco.mk
include flow/fast.mk

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Instances of every stage built so far, by the step that added them, one
# column a stage and the ECO's last (a speed grade has no ECO). The
# databases are read as they stand and never rebuilt for this.
CELL_STAGES := floorplan scan place cts global_route route final
CELL_FOLDER := $(RESULTS)/cell_classes
CELL_COLUMNS = $(if $(wildcard $(RESULTS)/synthesis/$(LEVEL).v),synthesis) \
               $(foreach stage,$(CELL_STAGES),$(if $(wildcard $(RESULTS)/$(stage)/$(LEVEL).odb),$(stage))) \
               $(if $(GRADE),,$(foreach stage,route final,$(if $(wildcard $(ECO_RESULTS)/$(stage)/$(LEVEL).odb),eco_$(stage))))

cell_input = $(if $(filter synthesis,$(1)),$(RESULTS)/synthesis/$(LEVEL).v, \
               $(if $(filter eco_%,$(1)),$(ECO_RESULTS)/$(1:eco_%=%),$(RESULTS)/$(1))/$(LEVEL).odb)

$(CELL_FOLDER)/%.txt: FORCE
	$(call logged,cell_classes.$*,CELL_INPUT=$(strip $(call cell_input,$*)) CELL_STAGE=$* CELL_OUTPUT=$@ $(LAYOUT) flow/lib/cell_classes.tcl)

$(RESULTS)/cell_classes.txt: $(addprefix $(CELL_FOLDER)/,$(addsuffix .txt,$(CELL_COLUMNS)))
	@test -n "$^" || { echo "$(LEVEL): no stage built to count"; exit 1; }
	@( echo "# generated by make cell-classes from flow/lib/cell_classes.tcl"; \
	   paste $^ | awk '!/^#/ { printf "%-18s", $$1; for (i = 2; i <= NF; i += 2) printf " %12s", $$i; print "" }' ) > $@
	@cat $@

.PHONY: cell-classes
cell-classes: $(RESULTS)/cell_classes.txt

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# The worst setup path of each class of endpoints at one stage, with the
# cells by threshold voltage. The database is read as it stands and never
# rebuilt for this.
CLASS_STAGE ?= place
CLASS_FILE   = $(RESULTS)/path_classes/$(CLASS_STAGE).txt

.PHONY: path-classes
path-classes:
	@test -f $(RESULTS)/$(CLASS_STAGE)/$(LEVEL).odb || { echo "path-classes: $(RESULTS)/$(CLASS_STAGE)/$(LEVEL).odb is not built"; exit 1; }
	@mkdir -p $(dir $(CLASS_FILE))
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_OUTPUT=$(CLASS_FILE) $(LAYOUT) flow/lib/path_classes.tcl > $(basename $(CLASS_FILE)).log 2>&1 \
	    || { tail -20 $(basename $(CLASS_FILE)).log; exit 1; }
	@cat $(CLASS_FILE)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Count, area and leakage of the spares in one stage's database (eco_final
# for the ECO's), at the sign-off power corner TT and at SS. The databases
# are read as they stand and never rebuilt for this.
SPARE_STAGE   ?= final
SPARE_CORNERS := TT SS
SPARE_INPUT    = $(if $(filter eco_%,$(SPARE_STAGE)),$(ECO_RESULTS)/$(SPARE_STAGE:eco_%=%),$(RESULTS)/$(SPARE_STAGE))/$(LEVEL).odb
SPARE_FOLDER   = $(RESULTS)/spare_figures

.PHONY: spare-figures
spare-figures:
	@test -f $(SPARE_INPUT) || { echo "spare-figures: $(SPARE_INPUT) is not built"; exit 1; }
	@mkdir -p $(SPARE_FOLDER)
	@for corner in $(SPARE_CORNERS); do \
	    SPARE_INPUT=$(SPARE_INPUT) SPARE_CORNER=$$corner SPARE_OUTPUT=$(SPARE_FOLDER)/$(SPARE_STAGE).$$corner.txt \
	        $(LAYOUT) flow/lib/spare_figures.tcl > $(SPARE_FOLDER)/$(SPARE_STAGE).$$corner.log 2>&1 \
	        || { tail -20 $(SPARE_FOLDER)/$(SPARE_STAGE).$$corner.log; exit 1; }; \
	    cat $(SPARE_FOLDER)/$(SPARE_STAGE).$$corner.txt; \
	done

# ----------------------------------------------------------------------------
# Hold buffers of the top's global-route repair
# ----------------------------------------------------------------------------

# Each group of the buffers that the top's global-route repair added, by
# the pins they serve, with its slack with and without its buffers, in
# build/nle/hold_groups/ (runs/top_tree_skew.rst). The databases are read
# as they stand and never rebuilt for this.
HOLD_FOLDER := $(RESULTS)/hold_groups
HOLD_RUN     = HOLD_CTS_NAMES=$(HOLD_FOLDER)/cts_names.txt $(LAYOUT) flow/nle/hold_groups.tcl

.PHONY: hold-groups
hold-groups:
	@test "$(LEVEL)" = nle || { echo "hold-groups: LEVEL=nle only"; exit 1; }
	@rm -rf $(HOLD_FOLDER) && mkdir -p $(HOLD_FOLDER)
	@for group in names list; do \
	  output=$(HOLD_FOLDER)/$$group.txt; [ $$group = names ] && output=$(HOLD_FOLDER)/cts_names.txt; \
	  HOLD_GROUP=$$group HOLD_OUTPUT=$$output $(HOLD_RUN) > $(HOLD_FOLDER)/$$group.log 2>&1 \
	    || { tail -30 $(HOLD_FOLDER)/$$group.log; exit 1; }; \
	done
	@for group in $$(awk '$$1 == "group" { print $$2 }' $(HOLD_FOLDER)/list.txt); do \
	  HOLD_GROUP=$$group HOLD_OUTPUT=$(HOLD_FOLDER)/$$group.txt $(HOLD_RUN) > $(HOLD_FOLDER)/$$group.log 2>&1 \
	    || { echo "hold-groups: $$group failed, see $(HOLD_FOLDER)/$$group.log"; exit 1; }; \
	done
	@( grep -h '^group' $(HOLD_FOLDER)/list.txt; grep -h '^without' $(HOLD_FOLDER)/*.txt ) | tee $(HOLD_FOLDER)/summary.txt

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

include flow/handoff.mk
include tests/links.mk
include tests/column_b.mk
include tests/fast.mk
