# ============================================================================
# dont_use.tcl : platform's barred cells for in-stage repairs
# ============================================================================
# Stages that repair without setting these would pick the weak xp cells.

set_dont_use $::env(DONT_USE_CELLS)
