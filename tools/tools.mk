# ============================================================================
# tools.mk  --  tool names and command lines of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH        := gatesyn
LAYOUT       := laypnr
SIMULATOR    := poppy
EQUIVALENCE  := eqcheck

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,NETLIST,SDC,SOURCES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4)

# One module alone, built only of the cells named (one word, names apart by
# blanks): every other library cell is barred
# $(call synthesize_cells,TOP,NETLIST,SDC,CELLS,SOURCES)
synthesize_cells = $(SYNTH) tools/synth_trial.tcl $(1) $(2) $(3) "$(4)" $(5)

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -no_init -no_splash -threads $(FLOW_THREADS) -log $(2) -exit $(1)

# $(call equivalence,TOP,NETLIST,STAGES,WORK,SOURCES)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# Netlist cell count without buffers and ties
# $(call cell_count,TOP,NETLIST,REPORT)
cell_count = $(SYNTH) counts --top $(1) $(foreach lib,$(COUNT_LIBS),--lib $(lib)) -o $(3) $(2)

# Four-state simulation: $(SIMULATE) -f FILES --top TOP [+ARGS]
# Exit 1 on $error or a failed assertion
SIMULATE       = $(SIMULATOR) sim --threads $(FLOW_THREADS)

# Netlists with the kit's cell models, specify blocks off
SIMULATE_GATES = $(SIMULATE) -nospecify

# The same with every instance of MODULE started from random two-state values,
# one draw per SEED. The caller puts both words in place.
SIMULATE_RANDOM       = $(SIMULATE) --seed SEED --two-state=random:SEED --two-state-module MODULE
SIMULATE_GATES_RANDOM = $(SIMULATE_RANDOM) -nospecify

# Procedures of the layout flow that need the router's own options
LAYOUT_HOOKS   = tools/layout_hooks.tcl

# Layout tool up to the script, for scripts that run it themselves
LAYOUT_RUN     = $(LAYOUT) -no_init -no_splash -threads 1 -exit
