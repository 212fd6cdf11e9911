# ============================================================================
# sim.mk : gate-level simulator for the flow's netlists
# ============================================================================

SIM_EXE ?= poppy

# Four states from X, cell timing off
GATE_SIM = $(SIM_EXE) sim -nospecify --threads $(THREADS)
