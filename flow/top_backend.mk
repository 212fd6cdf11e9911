# ============================================================================
# top_backend.mk : top scan, clock tree, routing and final views
# ============================================================================

TOP_FINAL   := $(BUILD)/llc_slice/final
TOP_SCAN    := $(BUILD)/llc_slice/scan

# Timing views of the bank from its clock tree stage on. The placed
# abstract does not serve, because its clock pin carries the bank's whole
# unbuffered clock net.
TOP_BANK_VIEWS ?= $(BANK_VIEWS)
TOP_BANK_GDS   ?= $(BUILD)/llc_bank/final/llc_bank.gds
BANK_CTS_VIEWS := $(BUILD)/llc_bank/cts_views

TOP_ORFS = $(llc_slice_ORFS) BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) \
           BANK_GDS=$(abspath $(TOP_BANK_GDS))

# Report of one saved stage: $(1) stage, $(2) database, $(3) SDC, $(4) parasitics
define top_stage_report
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_report.tcl \
	    RUN_LOG_NAME_STEM=$(1)_backend STAGE_NAME=$(1) STAGE_ODB=$(2) STAGE_SDC=$(3) \
	    STAGE_PARASITICS=$(4)
endef

# ----------------------------------------------------------------------------
# Bank views before routing
# ----------------------------------------------------------------------------
# The bank after its tree, with placement wires, lets the top's tree be
# built before the bank is routed (TOP_BANK_VIEWS=$(BANK_CTS_VIEWS)).

$(BANK_CTS_VIEWS)/llc_bank_slow.lib: $(BANK_RESULTS)/4_cts.odb constraints/llc_bank.func.sdc \
                                     flow/common/views_cts.tcl
	mkdir -p $(BANK_CTS_VIEWS)
	grep -v '^set_driving_cell' constraints/llc_bank.func.sdc > $(BANK_CTS_VIEWS)/llc_bank.sdc
	for corner in slow fast; do \
	  $(llc_bank_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/views_cts.tcl \
	    RUN_LOG_NAME_STEM=cts_views_$$corner VIEW_ODB=$(BANK_RESULTS)/4_cts.odb \
	    VIEW_SDC=$(abspath $(BANK_CTS_VIEWS))/llc_bank.sdc VIEW_DIR=$(abspath $(BANK_CTS_VIEWS)) || exit 1; \
	  test -s $(BANK_CTS_VIEWS)/llc_bank_$$corner.lib || exit 1; \
	done

.PHONY: views-llc_bank-cts
views-llc_bank-cts: $(BANK_CTS_VIEWS)/llc_bank_slow.lib

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

$(llc_slice_RESULTS)/3_3_place_gp.odb: flow/llc_slice/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The route pass (TOP_ROUTE_PASS, see flow/llc_slice/backend.mk) sets the
# tree's bank-pin limit and the routers' settings, so it is an input of the
# tree and of every stage after it: a change of pass redoes them.
$(STAMPS)/llc_slice-route-pass: FORCE
	@mkdir -p $(@D)
	@echo "TOP_ROUTE_PASS=$(TOP_ROUTE_PASS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(llc_slice_RESULTS)/4_cts.odb: $(llc_slice_RESULTS)/3_place.odb flow/llc_slice/backend.mk \
                                flow/common/cts_bank_sinks.tcl flow/common/cts_top_repair.tcl \
                                flow/common/dont_use.tcl $(STAMPS)/llc_slice-route-pass
	@test -s $(TOP_BANK_VIEWS)/llc_bank_slow.lib || { echo "no bank views in $(TOP_BANK_VIEWS)"; exit 1; }
	$(TOP_ORFS) do-4_1_cts do-4_cts
	$(call top_stage_report,4_cts,4_cts.odb,4_cts.sdc,placement)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing is judged on its own first: overflow and timing there decide
# whether the detailed router is worth its run time.

$(llc_slice_RESULTS)/5_1_grt.odb: $(llc_slice_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt
	$(call top_stage_report,5_1_grt,5_1_grt.odb,5_1_grt.sdc,global_routing)

$(llc_slice_RESULTS)/5_route.odb: $(llc_slice_RESULTS)/5_1_grt.odb flow/common/first_pass_route.tcl
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------------
# Final database and views
# ----------------------------------------------------------------------------
# Metal fill, the final database, DEF and netlist, then the GDS merged with
# the bank's routed GDS, which must exist by then.

# In a first pass (TOP_ROUTE_PASS=first) the extractor refuses the shorted
# layout. The final database, DEF and netlist are written before the
# extraction, so the pass goes on from them, and its stage report reads
# placement parasitics.
ifeq ($(TOP_ROUTE_PASS),first)
TOP_FINAL_REPORT     = $(TOP_ORFS) do-6_report || test -s $(llc_slice_RESULTS)/6_final.def
TOP_FINAL_PARASITICS = placement
else
TOP_FINAL_REPORT     = $(TOP_ORFS) do-6_report
TOP_FINAL_PARASITICS = extracted
endif

$(llc_slice_RESULTS)/6_final.odb: $(llc_slice_RESULTS)/5_route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(TOP_FINAL_REPORT)
	$(call top_stage_report,6_final,6_final.odb,6_final.sdc,$(TOP_FINAL_PARASITICS))

$(TOP_FINAL)/llc_slice.def: $(llc_slice_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(llc_slice_RESULTS)/6_final.def $(TOP_FINAL)/llc_slice.def
	cp $(llc_slice_RESULTS)/6_final.v $(TOP_FINAL)/llc_slice.v

$(TOP_FINAL)/llc_slice.v: $(TOP_FINAL)/llc_slice.def

$(TOP_FINAL)/llc_slice.gds: $(TOP_FINAL)/llc_slice.def
	@test -s $(TOP_BANK_GDS) || { echo "no routed bank GDS at $(TOP_BANK_GDS)"; exit 1; }
	$(TOP_ORFS) do-gds
	cp $(llc_slice_RESULTS)/6_final.gds $@

.PHONY: cts-llc_slice grt-llc_slice route-llc_slice final-llc_slice
cts-llc_slice: $(llc_slice_RESULTS)/4_cts.odb
grt-llc_slice: $(llc_slice_RESULTS)/5_1_grt.odb
route-llc_slice: $(llc_slice_RESULTS)/5_route.odb
final-llc_slice: $(TOP_FINAL)/llc_slice.gds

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

# ----------------------------------------------------------------------------
# Picture of the routed top
# ----------------------------------------------------------------------------
# Drawn as the placed pictures are, from the final DEF without its supply
# nets, with the routed bank's LEF.

TOP_IMAGE_LEFS := $(CELL_LEFS) $(abspath $(BANK_VIEWS))/llc_bank.lef

doc/img/llc_slice_routed.png: $(TOP_FINAL)/llc_slice.def
	awk '/^SPECIALNETS/ {nets = 1} /^ *- V(DD|SS) .*USE (POWER|GROUND)/ {pin = 1} \
	     !nets && !pin {print} pin && / ;$$/ {pin = 0} /^END SPECIALNETS/ {nets = 0}' \
	    $< > $(TOP_FINAL)/llc_slice_image.def
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$(TOP_FINAL)/llc_slice_image.def \
	IMAGE_PNG=$(abspath $(TOP_FINAL))/llc_slice_image.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit -no_init flow/common/save_image.tcl
	magick $(TOP_FINAL)/llc_slice_image.png -resize $(IMAGE_SIZE) -colors 32 PNG8:$@

.PHONY: image-llc_slice-routed
image-llc_slice-routed: doc/img/llc_slice_routed.png
