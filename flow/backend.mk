# ============================================================================
# backend.mk : bank clock tree, routing, views and sign-off
# ============================================================================

# flow.mk is read after this file, so the stage folder is spelled out here
BANK_RESULTS := $(abspath $(BUILD))/llc_bank/pnr/results/asap7/llc_bank/base
BANK_FINAL   := $(BUILD)/llc_bank/final
BANK_VIEWS   := $(BUILD)/llc_bank/views
BANK_SCAN    := $(BUILD)/llc_bank/scan

# Report of one saved stage: $(1) stage, $(2) database, $(3) SDC, $(4) parasitics
define bank_stage_report
	$(llc_bank_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_report.tcl \
	    RUN_LOG_NAME_STEM=$(1)_backend STAGE_NAME=$(1) STAGE_ODB=$(2) STAGE_SDC=$(3) \
	    STAGE_PARASITICS=$(4)
endef

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

$(BANK_RESULTS)/3_3_place_gp.odb: flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb flow/common/cts_sram_detach.tcl \
                           flow/common/cts_repair.tcl flow/common/dont_use.tcl
	$(llc_bank_ORFS) do-4_1_cts do-4_cts
	$(call bank_stage_report,4_cts,4_cts.odb,4_cts.sdc,placement)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing is judged on its own first: overflow and timing there decide
# whether the detailed router is worth its run time.

# A floorplan is judged by a global route of the placed bank, before the tree.
.PHONY: grt-llc_bank-placed
grt-llc_bank-placed: $(BANK_RESULTS)/3_place.odb
	$(llc_bank_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/place_route.tcl \
	    RUN_LOG_NAME_STEM=3_place_grt

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb
	$(llc_bank_ORFS) do-5_1_grt
	$(call bank_stage_report,5_1_grt,5_1_grt.odb,5_1_grt.sdc,global_routing)

# The routed database gets a timing ECO against extracted parasitics before
# fill, and keeps its first state as 5_route_pre_eco.odb.
$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb flow/common/eco_route.tcl
	$(llc_bank_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_route_pre_eco.odb
	$(llc_bank_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco

# Metal fill, the final database and netlist, then the flow's GDS merge
$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/5_route.odb
	$(llc_bank_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(llc_bank_ORFS) do-gds
	$(call bank_stage_report,6_final,6_final.odb,6_final.sdc,extracted)

$(BANK_FINAL)/llc_bank.gds: $(BANK_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(BANK_RESULTS)/6_final.def $(BANK_FINAL)/llc_bank.def
	cp $(BANK_RESULTS)/6_final.v $(BANK_FINAL)/llc_bank.v
	cp $< $@

$(BANK_FINAL)/llc_bank.def $(BANK_FINAL)/llc_bank.v: $(BANK_FINAL)/llc_bank.gds

.PHONY: cts-llc_bank grt-llc_bank route-llc_bank final-llc_bank
cts-llc_bank: $(BANK_RESULTS)/4_cts.odb
grt-llc_bank: $(BANK_RESULTS)/5_1_grt.odb
route-llc_bank: $(BANK_RESULTS)/5_route.odb
final-llc_bank: $(BANK_FINAL)/llc_bank.gds

# ----------------------------------------------------------------------------
# Views of the routed bank
# ----------------------------------------------------------------------------
# One corner a session, from the functional SDC without its driving cells,
# which would otherwise add the clock port's driver to every arc.

BANK_VIEW_CORNERS := slow typical fast

$(BANK_VIEWS)/llc_bank.lef: $(BANK_RESULTS)/6_final.gds constraints/llc_bank.func.sdc \
                            flow/common/views.tcl
	mkdir -p $(BANK_VIEWS)
	grep -v '^set_driving_cell' constraints/llc_bank.func.sdc > $(BANK_VIEWS)/llc_bank.sdc
	for corner in $(BANK_VIEW_CORNERS); do \
	  $(llc_bank_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_ODB=$(BANK_RESULTS)/6_final.odb \
	    VIEW_SDC=$(abspath $(BANK_VIEWS))/llc_bank.sdc VIEW_DIR=$(abspath $(BANK_VIEWS)) || exit 1; \
	  test -s $(BANK_VIEWS)/llc_bank_$$corner.lib || exit 1; \
	done
	test -s $@

.PHONY: views-llc_bank
views-llc_bank: $(BANK_VIEWS)/llc_bank.lef

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# The kit ships cell models of one flavour only. Run-time copies give the
# other flavours' names, and the flops' outputs a 10 ps delay, so that a
# zero-delay clock tree cannot race the data along a chain.

SCAN_NETLIST ?= $(BANK_FINAL)/llc_bank.v
SCAN_CELLS   := $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
SCAN_TB      := flow/llc_bank/scan_shift_tb.sv

$(BANK_SCAN)/cells.f: $(SCAN_CELLS)
	mkdir -p $(BANK_SCAN)/cells
	rm -f $@
	for model in $(SCAN_CELLS); do \
	  name=$$(basename $$model .v); \
	  sed 's/buf (QN, int_fwire_IQN)/buf #0.01 (QN, int_fwire_IQN)/' $$model \
	    > $(BANK_SCAN)/cells/$$name.v; \
	  echo $(abspath $(BANK_SCAN))/cells/$$name.v >> $@; \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      $(BANK_SCAN)/cells/$$name.v > $(BANK_SCAN)/cells/$${name}_$$flavour.v; \
	    echo $(abspath $(BANK_SCAN))/cells/$${name}_$$flavour.v >> $@; \
	  done; \
	done

# $(1) netlist, $(2) log
define bank_scan_run
	$(GATE_SIM) -f $(BANK_SCAN)/cells.f $(SRAM_MODELS) $(1) $(SCAN_TB) --top scan_shift_tb \
	    +flops=$$(grep -c '^ *SDFH' $(1)) > $(2) 2>&1
endef

.PHONY: scan-sim-llc_bank scan-sim-llc_bank-broken
scan-sim-llc_bank: $(BANK_SCAN)/cells.f $(SCAN_NETLIST) $(SCAN_TB)
	$(call bank_scan_run,$(SCAN_NETLIST),$(BANK_SCAN)/scan.log) || (tail -20 $(BANK_SCAN)/scan.log; exit 1)
	grep 'scan: chain\|SCAN PASS' $(BANK_SCAN)/scan.log

# The same run on a copy whose thousandth scan input is tied low must fail
scan-sim-llc_bank-broken: $(BANK_SCAN)/cells.f $(SCAN_NETLIST) $(SCAN_TB)
	awk '/\.SI\(/ && ++count == 1000 {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")} {print}' \
	    $(SCAN_NETLIST) > $(BANK_SCAN)/broken.v
	! $(call bank_scan_run,$(BANK_SCAN)/broken.v,$(BANK_SCAN)/broken.log)
	grep -q 'SCAN FAIL' $(BANK_SCAN)/broken.log
	grep 'scan: chain\|SCAN FAIL' $(BANK_SCAN)/broken.log
	@echo "scan simulation refused the broken chain"

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------

doc/img/llc_bank_routed.png: $(BANK_FINAL)/llc_bank.def
	mkdir -p $(llc_bank_PLACED)
	awk '/^SPECIALNETS/ {nets = 1} /^ *- V(DD|SS) .*USE (POWER|GROUND)/ {pin = 1} \
	     !nets && !pin {print} pin && / ;$$/ {pin = 0} /^END SPECIALNETS/ {nets = 0}' \
	    $< > $(BANK_FINAL)/llc_bank_image.def
	IMAGE_LEFS="$(llc_bank_IMAGE_LEFS)" IMAGE_DEF=$(BANK_FINAL)/llc_bank_image.def \
	IMAGE_PNG=$(abspath $(BANK_FINAL))/llc_bank_image.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit -no_init flow/common/save_image.tcl
	magick $(BANK_FINAL)/llc_bank_image.png -resize $(IMAGE_SIZE) -colors 32 PNG8:$@

.PHONY: image-llc_bank-routed
image-llc_bank-routed: doc/img/llc_bank_routed.png

