# ============================================================================
# checks.mk : scan, four-state, assertion and target checks
# ============================================================================

CHECK_STAGE    ?= place
CHECKS         := $(BUILD_ROOT)/checks
CHECK_LEVEL    := $(CHECKS)/$(LEVEL)/$(CHECK_STAGE)
SIMULATE_BENCH ?= tools/simulate.sh

export SIMULATE

.PHONY: checks check-scan check-four-state check-four-state-netlist check-assertions check-targets check-slice-stage

checks: check-scan check-four-state check-four-state-netlist check-assertions check-targets

# ----------------------------------------------------------------------------
# Databases and netlists of a level
# ----------------------------------------------------------------------------

# The stage that writes the database also writes the netlist.
LEVEL_INPUTS   := $(RESULTS)/$(CHECK_STAGE)/$(LEVEL).odb
LEVEL_NETLISTS := $(RESULTS)/$(CHECK_STAGE)/$(LEVEL).v

# The top holds the slice as an instance, so the slice's own make brings
# its database of the same stage up to date first.
ifeq ($(LEVEL),nle)
LEVEL_INPUTS   += check-slice-stage $(LEVEL_VIEWS)
LEVEL_NETLISTS += $(BUILD_ROOT)/nle_slice/$(CHECK_STAGE)/nle_slice.v

check-slice-stage:
	@$(MAKE) --no-print-directory LEVEL=nle_slice $(BUILD_ROOT)/nle_slice/$(CHECK_STAGE)/nle_slice.odb
endif

# The kit models RVT alone, so each Vt gets a copy under its own suffix.
CELL_SOURCES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS  := $(CHECKS)/cells/cells.f

$(CELL_MODELS): $(CELL_SOURCES)
	@test -n "$(CELL_SOURCES)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	    for model in $(CELL_SOURCES); do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model); \
	    done; \
	done
	@ls $(abspath $(@D))/*.v > $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan: $(LEVEL_INPUTS) $(CELL_MODELS)
	python3 tests/scan_shift.py --top $(LEVEL) --design designs/$(LEVEL).json \
	    $(addprefix --netlist ,$(LEVEL_NETLISTS)) \
	    $(addprefix --model ,$(shell cat rtl/models.f)) \
	    --cells $(CELL_MODELS) --simulator $(SIMULATE_BENCH) --folder $(CHECK_LEVEL)/scan

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------

# The RTL instantiates clock gate cells, so it takes the cell models too.
FOUR_STATE := python3 tests/four_state.py --rtl rtl/nle.f --models rtl/models.f \
              --cells $(CELL_MODELS) --bench tests/four_state_tb.sv --simulator $(SIMULATE_BENCH) \
              $(addprefix --patch ,$(wildcard tests/cases/four_state_*.patch))

check-four-state: $(CELL_MODELS)
	$(FOUR_STATE) --folder $(CHECKS)/rtl/four_state

check-four-state-netlist: $(LEVEL_INPUTS) $(CELL_MODELS)
	$(FOUR_STATE) $(addprefix --netlist ,$(LEVEL_NETLISTS)) --folder $(CHECK_LEVEL)/four_state

# ----------------------------------------------------------------------------
# Bound checkers
# ----------------------------------------------------------------------------

# The checkers read registers inside the design, which the sign-off bench
# must not do, so they run here alone.
BOUND_CHECKERS := tb/nle_lms_check.sv tb/nle_sample_delay_check.sv tb/nle_slice_output_check.sv

check-assertions: $(CELL_MODELS)
	python3 tests/assertions.py --rtl rtl/nle.f --models rtl/models.f --design designs/nle.json \
	    $(addprefix --checker ,$(BOUND_CHECKERS)) --cells $(CELL_MODELS) --simulator $(SIMULATE_BENCH) \
	    $(addprefix --patch ,$(wildcard tests/cases/assertion_*.patch)) --folder $(CHECKS)/rtl/assertions

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

check-targets: $(LEVEL_INPUTS)
	TARGET_LEVEL=$(LEVEL) TARGET_STAGE=$(CHECK_STAGE) BUILD_ROOT=$(BUILD_ROOT) \
	    $(VIEWER) tests/targets.tcl
