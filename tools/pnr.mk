# ============================================================================
# pnr.mk : place-and-route tool for the layout flow
# ============================================================================

PNR_EXE ?= /usr/local/bin/laypnr

# Passed to every call of the OpenROAD flow scripts
PNR_VARS := OPENROAD_EXE=$(PNR_EXE) NET_LAYERS_TCL=$(abspath tools/hooks/net_layers.tcl)

# A script of our own in the same tool, outside the stock flow
PNR_RUN := $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS)
