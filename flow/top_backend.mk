# ============================================================================
# top_backend.mk : top scan, clock tree, routing and final views
# ============================================================================

TOP_FINAL   := $(BUILD)/llc_slice/final
TOP_SCAN    := $(BUILD)/llc_slice/scan

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

$(llc_slice_RESULTS)/3_3_place_gp.odb: flow/llc_slice/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Cell models as for the bank. The banks run from their RTL without its
# assertions, which the shifted data would trip, and their own chains are
# not observed here. An earlier stage's netlist can be given as
# TOP_SCAN_NETLIST.

TOP_SCAN_NETLIST ?= $(TOP_FINAL)/llc_slice.v
TOP_SCAN_TB      := flow/llc_slice/scan_shift_tb.sv

# $(1) netlist, $(2) log
define top_scan_run
	$(GATE_SIM) +define+SYNTHESIS -f $(BANK_SCAN)/cells.f $(SRAM_MODELS) $(BANK_RTL) $(1) $(TOP_SCAN_TB) \
	    --top scan_shift_tb +flops=$$(grep -c '^ *SDFH' $(1)) > $(2) 2>&1
endef

.PHONY: scan-sim-llc_slice scan-sim-llc_slice-broken
scan-sim-llc_slice: $(BANK_SCAN)/cells.f $(TOP_SCAN_NETLIST) $(TOP_SCAN_TB)
	mkdir -p $(TOP_SCAN)
	$(call top_scan_run,$(TOP_SCAN_NETLIST),$(TOP_SCAN)/scan.log) || (tail -20 $(TOP_SCAN)/scan.log; exit 1)
	grep 'scan: chain\|SCAN PASS' $(TOP_SCAN)/scan.log

# The same run on a copy whose thousandth scan input is tied low must fail
scan-sim-llc_slice-broken: $(BANK_SCAN)/cells.f $(TOP_SCAN_NETLIST) $(TOP_SCAN_TB)
	mkdir -p $(TOP_SCAN)
	awk '/\.SI\(/ && ++count == 1000 {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")} {print}' \
	    $(TOP_SCAN_NETLIST) > $(TOP_SCAN)/broken.v
	! $(call top_scan_run,$(TOP_SCAN)/broken.v,$(TOP_SCAN)/broken.log)
	grep -q 'SCAN FAIL' $(TOP_SCAN)/broken.log
	grep 'scan: chain\|SCAN FAIL' $(TOP_SCAN)/broken.log
	@echo "scan simulation refused the broken chain"
