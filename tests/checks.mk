# ============================================================================
# checks.mk : scan, four-state, assertion and target checks
# ============================================================================

CHECK_STAGE    ?= place
CHECKS         := $(BUILD_ROOT)/checks$(if $(GRADE),_$(GRADE))
CHECK_LEVEL    := $(CHECKS)/$(LEVEL)/$(CHECK_STAGE)

# A speed grade (GRADE) keeps its results and cell models in a folder of its
# own, and takes its own design files and its file list of the top, the
# revision 2 RTL with its own sources (flow/fast.mk).
CHECK_DESIGN     := designs/$(GRADE_NAME).json
CHECK_TOP_DESIGN := designs/nle$(if $(GRADE),_$(GRADE)).json
CHECK_RTL        := $(if $(GRADE),$(BUILD_ROOT)/$(GRADE)/rtl/nle.f,rtl/nle.f)
SIMULATE_BENCH ?= tools/simulate.sh

export SIMULATE

.PHONY: checks check-scan check-four-state check-four-state-netlist check-power-up check-assertions check-bench-cases
.PHONY: check-banned-cells check-targets check-slice-stage check-spares check-spare-cases

checks: check-scan check-four-state check-four-state-netlist check-power-up check-assertions check-bench-cases \
        check-banned-cells check-targets check-spares check-spare-cases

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
LEVEL_NETLISTS += $(SLICE_RESULTS)/$(CHECK_STAGE)/nle_slice.v

check-slice-stage:
	@$(MAKE) --no-print-directory LEVEL=nle_slice $(if $(GRADE),GRADE=$(GRADE)) $(SLICE_RESULTS)/$(CHECK_STAGE)/nle_slice.odb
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
	python3 tests/scan_shift.py --top $(LEVEL) --design $(CHECK_DESIGN) \
	    $(addprefix --netlist ,$(LEVEL_NETLISTS)) \
	    $(addprefix --model ,$(shell cat rtl/models.f)) \
	    --cells $(CELL_MODELS) --simulator $(SIMULATE_BENCH) --folder $(CHECK_LEVEL)/scan

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------

# The RTL instantiates clock gate cells, so it takes the cell models too.
FOUR_STATE := python3 tests/four_state.py --rtl $(CHECK_RTL) --models rtl/models.f \
              --cells $(CELL_MODELS) --bench tests/four_state_tb.sv --simulator $(SIMULATE_BENCH) \
              $(addprefix --patch ,$(wildcard tests/cases/four_state_*.patch))

check-four-state: $(CELL_MODELS)
	$(FOUR_STATE) --folder $(CHECKS)/rtl/four_state

check-four-state-netlist: $(LEVEL_INPUTS) $(CELL_MODELS)
	$(FOUR_STATE) $(addprefix --netlist ,$(LEVEL_NETLISTS)) --folder $(CHECK_LEVEL)/four_state

# Adaptation from power-up, with the sample memories unknown and capture
# starting before the delay line has been written through. RTL only. Each
# run's plusargs are joined by commas. A speed grade's RTL, of a later
# revision, gives its own model and the plusargs that every run adds, from a
# leading comma on (tests/fast.mk).
POWER_UP_RUNS  := +seed=1 +seed=2,+delay=239,+correction,+gaps +seed=3,+delay=97,+correction
POWER_UP_MODEL := tb/nle_model.sv
POWER_UP_ARGS  :=

check-power-up: $(CELL_MODELS)
	python3 tests/four_state.py --rtl $(CHECK_RTL) --models rtl/models.f --cells $(CELL_MODELS) \
	    --bench $(POWER_UP_MODEL) --bench tests/power_up_tb.sv --top power_up_tb --simulator $(SIMULATE_BENCH) \
	    $(addprefix --run ,$(addsuffix $(POWER_UP_ARGS),$(POWER_UP_RUNS))) $(addprefix --patch ,$(wildcard tests/cases/power_up_*.patch)) \
	    --folder $(CHECKS)/rtl/power_up

# ----------------------------------------------------------------------------
# Bound checkers
# ----------------------------------------------------------------------------

# The checkers read registers inside the design, which the sign-off bench
# must not do, so they run here alone.
BOUND_CHECKERS := tb/nle_lms_check.sv tb/nle_sample_delay_check.sv tb/nle_slice_output_check.sv

check-assertions: $(CELL_MODELS)
	python3 tests/assertions.py --rtl $(CHECK_RTL) --models rtl/models.f --design $(CHECK_TOP_DESIGN) \
	    $(addprefix --checker ,$(BOUND_CHECKERS)) --cells $(CELL_MODELS) --simulator $(SIMULATE_BENCH) \
	    $(addprefix --patch ,$(wildcard tests/cases/assertion_*.patch)) --folder $(CHECKS)/rtl/assertions

# ----------------------------------------------------------------------------
# Bench cases
# ----------------------------------------------------------------------------

# Each case is a deliberate bug in a copy of the RTL that the bench run
# named in its header must catch, while the same run passes on the design.
check-bench-cases: $(CELL_MODELS)
	python3 tests/bench_cases.py --rtl $(CHECK_RTL) --models rtl/models.f --design $(CHECK_TOP_DESIGN) \
	    --cells $(CELL_MODELS) --simulator $(SIMULATE_BENCH) \
	    $(addprefix --patch ,$(wildcard tests/cases/bench_*.patch)) --folder $(CHECKS)/rtl/bench_cases

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

# The kit update's lists against the cells that the rules of the
# specification select in the installed kit, which a speed grade reads as
# KIT_SOURCE while it builds on the updated one
check-banned-cells:
	python3 tests/banned_cells.py --kit $(KIT_SOURCE) --list doc/spec.rst --list eco/kit_update.py \
	    $(addprefix --spoiled ,$(wildcard tests/cases/banned_cells_*))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# A speed grade judges its own targets (TARGET_GRADE_SETTINGS, tests/fast.mk).
check-targets: $(LEVEL_INPUTS)
	TARGET_LEVEL=$(LEVEL) TARGET_STAGE=$(CHECK_STAGE) BUILD_ROOT=$(BUILD_ROOT) $(TARGET_GRADE_SETTINGS) \
	    $(VIEWER) tests/targets.tcl

# The specification's targets on the finished hierarchy after each ECO,
# read where it stands
.PHONY: check-targets-eco check-targets-meco

check-targets-eco check-targets-meco: check-targets-%:
	TARGET_LEVEL=nle TARGET_STAGE=final BUILD_ROOT=$(BUILD_ROOT) \
	    TARGET_SLICE_LAYOUT=$(BUILD_ROOT)/nle_slice_$*/final/nle_slice.def TARGET_TOP_LAYOUT=$(BUILD_ROOT)/nle_$*/final/nle.def \
	    $(VIEWER) tests/targets.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare of the placement's map stands in the stage's map with the
# same master and place. The slice holds each register within 25 um of a
# cluster.
SPARE_REACH_nle_slice := 25
SPARE_MAPS := $(RESULTS)/place/$(LEVEL).spares.txt $(if $(filter-out place,$(CHECK_STAGE)),$(RESULTS)/$(CHECK_STAGE)/$(LEVEL).spares.txt)

check-spares: $(LEVEL_INPUTS)
	python3 tests/spare_map.py $(SPARE_MAPS) $(if $(SPARE_REACH_$(LEVEL)),--reach $(SPARE_REACH_$(LEVEL)))

# A tied flop that no exemption names must stop the timing setup check,
# and a spare that moved must fail the map comparison.
check-spare-cases:
	tclsh tests/spare_cases.tcl
	python3 tests/spare_map.py --expect-fault tests/cases/spare_map_first.txt tests/cases/spare_map_moved.txt
