# ============================================================================
# tools.mk : the command behind each step of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTHESIS_SCRIPT = tools/synthesis.tcl
SYNTHESIZE   = gatesyn $(SYNTHESIS_SCRIPT)
REFERENCE    = gatesyn ref

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT       = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit
LAYOUT_HOOKS = tools/hooks
LAYOUT_LOG   = tools/check_log.sh
LAYOUT_FILES = $(wildcard $(LAYOUT_HOOKS)/*.tcl) $(LAYOUT_LOG)

# ----------------------------------------------------------------------------
# Pictures and checks on written DEF
# ----------------------------------------------------------------------------

VIEWER       = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Equivalence and simulation
# ----------------------------------------------------------------------------

EQUIVALENCE  = tools/equivalence.sh
SIMULATE       = poppy sim
SIMULATE_BENCH = tools/simulate.sh

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version; openroad -version
