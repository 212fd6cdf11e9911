# ============================================================================
# flow.mk : floorplan, power grid and placement of both levels
# ============================================================================

SIGNOFF ?= signoff

# The top is placed against the placed bank's abstract
BANK_ABSTRACT    := $(BUILD)/llc_bank/abstract
llc_slice_INPUTS := $(BANK_ABSTRACT)/llc_bank.lef
llc_slice_EXTRA  := BANK_VIEWS=$(abspath $(BANK_ABSTRACT))

CELLS_STAGE ?= 3_place

# ----------------------------------------------------------------------------
# Per-level stages
# ----------------------------------------------------------------------------
# Each stage writes its database under build/LEVEL/pnr and is redone only
# when the stage before it, or the level's scripts, changed. The netlist and
# SDC default to the synthesis results and can be given on the command line.

# $(1) level
define flow_level

$(1)_NETLIST ?= $(BUILD)/$(1)/synth/$(1).v
$(1)_SDC     ?= $(BUILD)/$(1)/synth/$(1).sdc
$(1)_WORK    := $(abspath $(BUILD))/$(1)/pnr
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_PLACED  := $(BUILD)/$(1)/place
$(1)_SCRIPTS := flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) \
                $$(addprefix flow/common/,dont_use.tcl macros.tcl pins.tcl scan_swap.tcl \
                  place_checks.tcl place_repair.tcl)
# The stock flow's stages of one call run in order, even under make -j.
$(1)_ORFS     = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$($(1)_WORK) \
                SDC_FILE=$$(abspath $$($(1)_SDC)) NUM_CORES=$$(LAYOUT_THREADS) $$(PNR_VARS) $$($(1)_EXTRA)

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_INPUTS) $$(STAMPS)/scripts-$(1)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$(STAMPS)/scripts-$(1)
	$$($(1)_ORFS) do-floorplan

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/common/place_report.tcl \
	    RUN_LOG_NAME_STEM=3_place_report

# DEF of the placed level, for sign-off's early run and the pictures
$$($(1)_PLACED)/$(1).def: $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$(@D)
	FLOW_ODB=$$< FLOW_DEF=$$(abspath $$@) $$(PNR_RUN) flow/common/write_def.tcl
	test -s $$@

.PHONY: floorplan-$(1) place-$(1)-gpl place-$(1) def-$(1) early-$(1) check-floorplan-$(1) \
        check-cells-$(1) clean-flow-$(1)

floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1)-gpl: $$($(1)_RESULTS)/3_3_place_gp.odb
place-$(1): $$($(1)_RESULTS)/3_place.odb
def-$(1): $$($(1)_PLACED)/$(1).def

early-$(1): $$($(1)_PLACED)/$(1).def
	$$(SIGNOFF) run signoff/$(1).toml --early $$<

check-floorplan-$(1): $$($(1)_RESULTS)/3_place.odb
	CHECK_LEVEL=$(1) CHECK_ODB=$$< CHECK_CONFIG=flow/$(1)/config.mk \
	$$(PNR_RUN) scripts/check_floorplan.tcl

# SLVT share and hold-buffer area, on the latest stage named by CELLS_STAGE
check-cells-$(1): $$($(1)_RESULTS)/$$(CELLS_STAGE).odb
	CHECK_ODB=$$< $$(PNR_RUN) scripts/check_cells.tcl

clean-flow-$(1):
	rm -rf $$($(1)_WORK) $$($(1)_PLACED)

endef

$(eval $(call flow_level,llc_bank))
$(eval $(call flow_level,llc_slice))

# A change to a level's scripts redoes its floorplan only when their content
# changes
$(eval $(call content_stamp,scripts-llc_bank,$(llc_bank_SCRIPTS)))
$(eval $(call content_stamp,scripts-llc_slice,$(llc_slice_SCRIPTS)))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The placed DEF is drawn without its supply nets and pins, which would
# cover the cells. It is drawn large, because cells under a pixel are left
# out, then scaled down and cut to 32 colours to stay small. The pictures in
# doc/img are made by these rules.

IMAGE_EXE   ?= openroad
IMAGE_WIDTH ?= 5000
IMAGE_SIZE  ?= 900
ASAP7_LEF   := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS   := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
               $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
               $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

llc_bank_IMAGE_LEFS  := $(CELL_LEFS) \
                        $(foreach m,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(ASAP7_LEF)/$(m).lef)
llc_slice_IMAGE_LEFS := $(CELL_LEFS) $(abspath $(BANK_ABSTRACT))/llc_bank.lef

define flow_image
doc/img/$(1)_placed.png: $$($(1)_PLACED)/$(1).def
	awk '/^SPECIALNETS/ {nets = 1} /^ *- V(DD|SS) .*USE (POWER|GROUND)/ {pin = 1} \
	     !nets && !pin {print} pin && / ;$$$$/ {pin = 0} /^END SPECIALNETS/ {nets = 0}' \
	    $$< > $$($(1)_PLACED)/$(1)_image.def
	IMAGE_LEFS="$$($(1)_IMAGE_LEFS)" IMAGE_DEF=$$($(1)_PLACED)/$(1)_image.def \
	IMAGE_PNG=$$(abspath $$($(1)_PLACED))/$(1)_image.png IMAGE_WIDTH=$$(IMAGE_WIDTH) \
	QT_QPA_PLATFORM=offscreen $$(IMAGE_EXE) -exit -no_init flow/common/save_image.tcl
	magick $$($(1)_PLACED)/$(1)_image.png -resize $$(IMAGE_SIZE) -colors 32 PNG8:$$@

.PHONY: image-$(1)
image-$(1): doc/img/$(1)_placed.png
endef

$(eval $(call flow_image,llc_bank))
$(eval $(call flow_image,llc_slice))

# ----------------------------------------------------------------------------
# Bank abstract for the top
# ----------------------------------------------------------------------------
# LEF and timing views of the placed bank, one corner per session. The SDC
# loses its set_driving_cell lines, which would otherwise add the clock
# port's driver to every arc of the view.

$(BANK_ABSTRACT)/llc_bank.lef: $(llc_bank_RESULTS)/3_place.odb
	mkdir -p $(BANK_ABSTRACT)
	grep -v '^set_driving_cell' $(llc_bank_RESULTS)/3_place.sdc > $(BANK_ABSTRACT)/llc_bank.sdc
	for corner in slow fast; do \
	  $(llc_bank_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_ODB=$< \
	    ABSTRACT_SDC=$(abspath $(BANK_ABSTRACT))/llc_bank.sdc \
	    ABSTRACT_DIR=$(abspath $(BANK_ABSTRACT)) || exit 1; \
	done
	test -s $(BANK_ABSTRACT)/llc_bank_slow.lib
	test -s $(BANK_ABSTRACT)/llc_bank_fast.lib
	test -s $@

.PHONY: abstract-llc_bank
abstract-llc_bank: $(BANK_ABSTRACT)/llc_bank.lef

# ----------------------------------------------------------------------------
# Floorplan check, negative test
# ----------------------------------------------------------------------------
# The placed bank is checked once more with its top routing layer raised to
# M7, which the check must refuse.

.PHONY: check-floorplan-test
check-floorplan-test: $(llc_bank_RESULTS)/3_place.odb
	mkdir -p $(llc_bank_PLACED)
	! CHECK_LEVEL=llc_bank CHECK_ODB=$< CHECK_CONFIG=flow/llc_bank/config.mk \
	  CHECK_OVERRIDE="MAX_ROUTING_LAYER=M7" \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(llc_bank_PLACED)/check_wrong_layer.log 2>&1
	grep -q "FAIL: MAX_ROUTING_LAYER is M7" $(llc_bank_PLACED)/check_wrong_layer.log
	@echo "floorplan check refused the wrong routing layer"

# ----------------------------------------------------------------------------
# Cell check, negative test
# ----------------------------------------------------------------------------
# The placed bank is spoiled in memory twice, every cell made SLVT and every
# cell but the registers taken as a hold buffer, and the check must refuse
# both.

.PHONY: check-cells-test
check-cells-test: $(llc_bank_RESULTS)/3_place.odb
	mkdir -p $(llc_bank_PLACED)
	for kind in slvt hold; do \
	  ! CHECK_BREAK=$$kind CHECK_ODB=$< $(PNR_RUN) scripts/check_cells.tcl \
	    > $(llc_bank_PLACED)/check_cells_$$kind.log 2>&1 || exit 1; \
	  grep -q "cell check of llc_bank: FAILED" $(llc_bank_PLACED)/check_cells_$$kind.log || exit 1; \
	done
	@echo "cell check refused the SLVT and the hold-buffer spoils"
