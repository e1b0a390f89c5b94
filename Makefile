# ============================================================================
# Makefile : synthesis, layout stages and checks of each level
# ============================================================================

LEVEL        ?= nle_slice
FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_ROOT   ?= build
FILE_LIST    ?= rtl/$(LEVEL).f

RESULTS      := $(BUILD_ROOT)/$(LEVEL)
LEVEL_FLOW   := flow/$(LEVEL)
FLOW_LIBRARY := $(addprefix flow/lib/,kit.tcl stage.tcl pins.tcl scan.tcl report.tcl)
CONSTRAINTS  := $(wildcard constraints/$(LEVEL).sdc constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc)

export FLOW_LEVEL   := $(LEVEL)
export FLOW_RESULTS := $(RESULTS)
export FLOW_THREADS PLATFORM_DIR

include tools/tools.mk

export FLOW_HOOKS := $(LAYOUT_HOOKS)

.DELETE_ON_ERROR:
.PHONY: all FORCE synthesis floorplan scan place picture early-def check-floorplan equivalence clean-level

all: place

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

$(RESULTS)/synthesis/inputs.sha: $(FILE_LIST) $(RTL_SOURCES) $(RTL_INCLUDES) $(CONSTRAINTS) $(SYNTHESIS_SCRIPT) flow/lib/kit.tcl $(RESULTS)/tools.txt FORCE
	$(write_stamp)

$(RESULTS)/synthesis/$(LEVEL).v: $(RESULTS)/synthesis/inputs.sha
	$(call logged,synthesis,$(SYNTHESIZE) $(LEVEL) $(FILE_LIST) constraints/$(LEVEL).func.sdc $(@D))

synthesis: $(RESULTS)/synthesis/$(LEVEL).v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the stage before and saves its own.
define layout_stage
$(RESULTS)/$(1)/inputs.sha: $(2) $(FLOW_LIBRARY) $(LAYOUT_FILES) $(LEVEL_FLOW)/setup.tcl $(LEVEL_FLOW)/$(1).tcl $(CONSTRAINTS) $(RESULTS)/tools.txt FORCE
	$$(write_stamp)

$(RESULTS)/$(1)/$(LEVEL).odb: $(RESULTS)/$(1)/inputs.sha
	$$(call logged,$(1),$$(LAYOUT) $(LEVEL_FLOW)/$(1).tcl)
	@$$(LAYOUT_LOG) $(RESULTS)/$(1)/$(1).log

$(1): $(RESULTS)/$(1)/$(LEVEL).odb
endef

$(eval $(call layout_stage,floorplan,$(RESULTS)/synthesis/$(LEVEL).v))
$(eval $(call layout_stage,scan,$(RESULTS)/floorplan/$(LEVEL).odb))
$(eval $(call layout_stage,place,$(RESULTS)/scan/$(LEVEL).odb))

# ----------------------------------------------------------------------------
# Views and checks of the placed level
# ----------------------------------------------------------------------------

early-def: $(RESULTS)/place/$(LEVEL).odb
	@echo $(RESULTS)/place/$(LEVEL).def

$(RESULTS)/place/$(LEVEL).png: $(RESULTS)/place/$(LEVEL).odb flow/lib/picture.tcl
	$(call logged,picture,$(VIEWER) flow/lib/picture.tcl)

picture: $(RESULTS)/place/$(LEVEL).png

# The floorplan is checked as saved before the scan swap, and again as placed.
check-floorplan: $(RESULTS)/place/$(LEVEL).odb
	CHECK_STAGE=floorplan $(VIEWER) $(LEVEL_FLOW)/check.tcl
	CHECK_STAGE=place $(VIEWER) $(LEVEL_FLOW)/check.tcl

# The last netlist of the flow against the RTL, scan held off.
equivalence: $(RESULTS)/place/$(LEVEL).odb
	$(EQUIVALENCE) $(LEVEL) $(FILE_LIST) $(RESULTS)/place/$(LEVEL).v $(RESULTS)/synthesis/stages $(RESULTS)/equivalence

clean-level:
	rm -rf $(RESULTS)
