# ============================================================================
# synth.mk : gatesyn synthesis and eqcheck equivalence targets
# ============================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# gatesyn takes at most 8 threads here, eqcheck 4
SYNTH_THREADS := $(shell t=$(LAYOUT_THREADS); echo $$(( t < 8 ? t : 8 )))
EQ_THREADS    := $(shell t=$(THREADS); echo $$(( t < 4 ? t : 4 )))

# Threshold flavours, the first one gives the flops
SYNTH_VTS ?= LVT RVT

SYNTH_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(sort $(wildcard $(SYNTH_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
              $(SYNTH_NLDM)/fakeram7_64x256.lib \
              $(SYNTH_NLDM)/fakeram_256x128.lib \
              $(SYNTH_NLDM)/fakeram7_256x32.lib

# eqcheck refuses a path through a symbolic link, and build/ is one
BUILD_REAL := $(shell realpath -m $(BUILD))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth-llc_bank synth-llc_slice synth-llc_slice-flat

synth-llc_bank: $(BUILD)/llc_bank/synth/llc_bank.v
synth-llc_slice: $(BUILD)/llc_slice/synth/llc_slice.v
synth-llc_slice-flat: $(BUILD)/llc_slice/synth_flat/llc_slice.v

# $(1) level, $(2) output folder, $(3) sources, $(4) black boxes
define run_gatesyn
	rm -rf $(2)
	mkdir -p $(2)
	set -o pipefail; \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_THREADS=$(SYNTH_THREADS) $(if $(4),SYNTH_BLACKBOX="$(4)") \
	$(GATESYN) tools/synth.tcl $(3) 2>&1 | tee $(2)/synth.log
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(2)/
	cp $(2)/$(1).func.sdc $(2)/$(1).sdc
endef

$(eval $(call content_stamp,synth-llc_bank,$(BANK_RTL) tools/synth.tcl constraints/llc_bank.func.sdc constraints/llc_bank.shift.sdc))
$(eval $(call content_stamp,synth-llc_slice,$(TOP_RTL) tools/synth.tcl constraints/llc_slice.func.sdc constraints/llc_slice.shift.sdc))

$(BUILD)/llc_bank/synth/llc_bank.v: $(STAMPS)/synth-llc_bank
	$(call run_gatesyn,llc_bank,$(BUILD)/llc_bank/synth,$(BANK_RTL),)

# The bank is a hardened block at the top
$(BUILD)/llc_slice/synth/llc_slice.v: $(STAMPS)/synth-llc_slice
	$(call run_gatesyn,llc_slice,$(BUILD)/llc_slice/synth,$(TOP_RTL),llc_bank)

# Flat build, used only to count every cell of the slice
$(BUILD)/llc_slice/synth_flat/llc_slice.v: $(STAMPS)/synth-llc_slice
	$(call run_gatesyn,llc_slice,$(BUILD)/llc_slice/synth_flat,$(TOP_RTL),)

# ----------------------------------------------------------------------------
# Equivalence, synthesized netlist against RTL
# ----------------------------------------------------------------------------

.PHONY: equiv-llc_bank equiv-llc_slice

comma   := ,
space   := $(subst ,, )
# The layout's repairs may also place SLVT cells, so equivalence reads them
EQ_VTS      := LVT RVT SLVT
EQ_LIB_LIST := $(foreach vt,$(EQ_VTS),$(sort $(wildcard $(SYNTH_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
               $(filter %fakeram7_64x256.lib %fakeram_256x128.lib %fakeram7_256x32.lib,$(SYNTH_LIBS))
EQ_LIBS     := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIB_LIST),'$(lib)')))

# $(1) level; runs in the level's real build folder with the inputs in synth/
define run_eqcheck
	mkdir -p $(BUILD_REAL)/$(1)/eqcheck
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	    tools/eqcheck/$(1).yaml.in > $(BUILD_REAL)/$(1)/eqcheck/job.yaml
	set -o pipefail; cd $(BUILD_REAL)/$(1) && \
	$(EQCHECK) --config eqcheck/job.yaml 2>&1 | tee eqcheck/eqcheck.log
endef

equiv-llc_bank: $(BUILD)/llc_bank/synth/llc_bank.v tools/eqcheck/llc_bank.yaml.in
	$(call run_eqcheck,llc_bank)

equiv-llc_slice: $(BUILD)/llc_slice/synth/llc_slice.v tools/eqcheck/llc_slice.yaml.in
	$(call run_eqcheck,llc_slice)

# ----------------------------------------------------------------------------
# Equivalence, placed bank against RTL
# ----------------------------------------------------------------------------
# The layout's netlist has scan flops swapped in and stitched, and taps
# added; it is compared in functional mode (scan_en low). The RTL ties the
# scan outputs low and the stitched netlist drives them from the chains, so
# both the reference and the netlist copy leave the scan outputs out.

.PHONY: equiv-llc_bank-placed

PLACED_BANK_ODB := $(abspath $(BUILD))/llc_bank/pnr/results/asap7/llc_bank/base/3_place.odb
PLACED_DIR      := $(BUILD_REAL)/llc_bank/placed
REF_LIBS        := $(foreach lib,$(SYNTH_LIBS),--lib $(lib))

equiv-llc_bank-placed: $(PLACED_BANK_ODB) $(BANK_RTL) tools/eqcheck/llc_bank_placed.yaml.in
	rm -rf $(PLACED_DIR) $(BUILD_REAL)/llc_bank/eqcheck_placed
	mkdir -p $(PLACED_DIR) $(BUILD_REAL)/llc_bank/eqcheck_placed
	set -o pipefail; $(GATESYN) ref --top llc_bank $(REF_LIBS) --remove-port scan_out \
	  --findings $(PLACED_DIR)/llc_bank.ref.findings -o $(PLACED_DIR)/llc_bank.ref.v \
	  $(BANK_RTL) 2>&1 | tee $(PLACED_DIR)/ref.log
	FLOW_ODB=$(PLACED_BANK_ODB) FLOW_NETLIST=$(PLACED_DIR)/llc_bank.v FLOW_DROP_PORTS='scan_out*' \
	  $(PNR_RUN) flow/common/write_netlist.tcl
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	    tools/eqcheck/llc_bank_placed.yaml.in > $(BUILD_REAL)/llc_bank/eqcheck_placed/job.yaml
	set -o pipefail; cd $(BUILD_REAL)/llc_bank && \
	$(EQCHECK) --config eqcheck_placed/job.yaml 2>&1 | tee eqcheck_placed/eqcheck.log

# The constraints are copied beside each netlist by its rule
$(BUILD)/llc_bank/synth/llc_bank.sdc: $(BUILD)/llc_bank/synth/llc_bank.v ;
$(BUILD)/llc_slice/synth/llc_slice.sdc: $(BUILD)/llc_slice/synth/llc_slice.v ;
