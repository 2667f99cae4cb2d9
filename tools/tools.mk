# ============================================================================
# tools.mk -- commands of the installed EDA tools
# ============================================================================

# Simulation
SIM        ?= poppy sim
SIM_BUILD  ?= poppy verilate

# Synthesis
SYNTH      ?= gatesyn

# Place and route
PNR        ?= laypnr

# Equivalence
EQUIV      ?= eqcheck

# Threads for every tool run, pinned so that runs repeat
THREADS    ?= 4
