# ============================================================================
# tools.mk  tool commands and their options
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT) threads=$(THREADS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A stage runs as: $(LAYOUT_RUN) -log LOG SCRIPT
LAYOUT       = laypnr
LAYOUT_RUN   = $(LAYOUT) -threads $(THREADS) -no_splash -no_init -exit

# Steps that need the router's own commands, sourced by the layout scripts
export FLOW_HOOKS := tools/hooks

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM          = poppy sim
SIM_VERILATE = poppy verilate
EQUIV        = eqcheck
