# ============================================================================
# tools.mk -- commands of the installed EDA tools
# ============================================================================

# Synthesis
SYNTH      ?= gatesyn

# Place and route
PNR        ?= laypnr

# Equivalence
EQUIV      ?= eqcheck

# Threads for every tool run, pinned so that runs repeat
THREADS    ?= 4

# Strict runs: a constraint that matches nothing, or any value that the
# tool would guess or drop, ends the run with a failure
SYNTH_RUN       ?= $(SYNTH) --no-guess
PNR_RUN         ?= $(PNR) --no-guess -exit
PNR_ANALYSIS_HOOK ?= tools/hooks/analysis_checks.tcl

# Tile synthesis, equivalence and the checks that end the placed report
SYNTH_TILE      ?= $(SYNTH_RUN) tools/synth_tile.tcl
EQUIV_TILE      ?= tools/equiv_tile.sh
PNR_REPORT_HOOK ?= tools/hooks/report_checks.tcl

# RTL benches: four-state runs, lint, and the two-state build that the
# sign-off command uses
SIM_RUN         ?= tools/sim.sh run -j $(THREADS)
SIM_LINT        ?= tools/sim.sh lint
SIM_COMPILE     ?= tools/sim.sh build -j $(THREADS)

# Four-state bench runs, on RTL or on netlists (-n) with the kit's cell
# models and no timing
SIM_NETLIST     ?= tools/sim_netlist.sh

# Equivalence of sign-off's surviving mutants with the unchanged RTL
EQUIV_MUTANTS   ?= tools/equiv_mutants.sh
