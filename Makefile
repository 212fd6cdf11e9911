# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4

# RTL sources
BANK_RTL := rtl/llc_pkg.sv \
            rtl/llc_clock_gate.sv \
            rtl/llc_sram_tag.sv \
            rtl/llc_sram_data.sv \
            rtl/llc_sram_check.sv \
            rtl/llc_ecc_enc.sv \
            rtl/llc_ecc_dec.sv \
            rtl/llc_plru.sv \
            rtl/llc_tag_pipe.sv \
            rtl/llc_data_array.sv \
            rtl/llc_fill_buf.sv \
            rtl/llc_wb_buf.sv \
            rtl/llc_bank.sv

TOP_RTL := $(BANK_RTL) \
           rtl/llc_sync.sv \
           rtl/llc_rst_sync.sv \
           rtl/llc_xbus.sv \
           rtl/llc_csr.sv \
           rtl/llc_mem_if.sv \
           rtl/llc_return.sv \
           rtl/llc_issue.sv \
           rtl/llc_miss_sb.sv \
           rtl/llc_car_ctrl.sv \
           rtl/llc_snoop.sv \
           rtl/llc_slice.sv

SRAM_MODELS := model/sram/fakeram7_64x256.sv \
               model/sram/fakeram_256x128.sv \
               model/sram/fakeram7_256x32.sv

.PHONY: all
all: ci

# Content stamps
# A stamp is rewritten only when the content of its files changes, so a
# stage that depends on it is redone on a change of content, not of dates.
STAMPS := $(BUILD)/stamps

define content_stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@cat $(2) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# Tool-specific rules live in tools/
-include tools/*.mk

# Flow, models and bench fragments
-include flow/*.mk
-include model/protocol/model.mk
-include tb/tb.mk

# ============================================================================
# Continuous integration
# ============================================================================
# Function at both levels, the bank's layout through placement with its
# checks and equivalence, the early constraint run of every level, the
# four-state reset bench and the SEC-DED code's own bench.

SIGNOFF     ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-function-llc_bank ci-function-llc_slice ci-layout ci-early ci-reset

ci: ci-function ci-layout ci-early ci-reset bench-ecc

# Only one sign-off run goes at a time, since runs side by side share its
# scratch files; the layout steps go beside them. The function checks are
# the longest part of CI, so a sign-off run takes every core.
SIGNOFF_THREADS ?= $(shell nproc 2>/dev/null || echo 8)

ci-function: ci-function-llc_bank ci-function-llc_slice

# Coverage is judged once, at the top, whose runs reach every module.
CI_CHECKS_llc_bank  := lock,design,bench,mutants
CI_CHECKS_llc_slice := lock,design,bench,coverage,mutants

ci-function-llc_slice: | ci-function-llc_bank

ci-function-llc_bank ci-function-llc_slice: ci-function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) --only $(CI_CHECKS_$*) \
	  --out $(SIGNOFF_OUT)/ci-$*

# Control outputs known after reset, in four states, with the negative run
ci-reset: reset-x reset-x-test

ci-layout: place-llc_bank check-floorplan-llc_bank check-floorplan-test check-cells-llc_bank \
           check-cells-test equiv-llc_bank-placed

ci-early: def-llc_bank synth-llc_slice | ci-function-llc_slice
	$(SIGNOFF) run signoff/llc_bank.toml -j $(SIGNOFF_THREADS) --early $(BUILD)/llc_bank/place/llc_bank.def \
	  --out $(SIGNOFF_OUT)/ci-llc_bank-early
	$(SIGNOFF) run signoff/llc_slice.toml -j $(SIGNOFF_THREADS) --early $(BUILD)/llc_slice/synth/llc_slice.v \
	  --out $(SIGNOFF_OUT)/ci-llc_slice-early

# ============================================================================
# Whole sign-off
# ============================================================================
# Every level from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks of what the command does not measure. The
# bank's checks read its final database and extracted parasitics. The top
# comes last, on the bank's routed views.

BANK_FINAL_ODB  := $(BANK_RESULTS)/6_final.odb
BANK_FINAL_SPEF := $(BANK_RESULTS)/6_final_backend.spef

.PHONY: signoff signoff-own-llc_bank signoff-llc_slice signoff-own-llc_slice

signoff: signoff-llc_bank signoff-own-llc_bank signoff-llc_slice signoff-own-llc_slice

signoff-own-llc_bank: final-llc_bank
	$(MAKE) check-floorplan-llc_bank check-floorplan-test
	$(MAKE) check-cells-llc_bank check-cells-test CELLS_STAGE=6_final
	$(MAKE) scan-sim-llc_bank scan-sim-llc_bank-broken
	$(MAKE) check-insertion check-insertion-test INSERTION_ODB=$(BANK_FINAL_ODB) \
	  INSERTION_PARASITICS=$(abspath $(BANK_FINAL_SPEF))
	$(MAKE) reset-x reset-x-test

signoff-llc_slice: final-llc_slice
	$(SIGNOFF) run signoff/llc_slice.toml --out $(SIGNOFF_OUT)/llc_slice -j $(THREADS)

# The top's own checks on its final database. Its wires are placement
# estimates until the top's routed layout can be extracted; the bank's are
# its extracted parasitics, and its timing view is the routed one.
TOP_FINAL_ODB := $(TOP_RESULTS)/6_final.odb

signoff-own-llc_slice: final-llc_slice
	$(MAKE) check-floorplan-llc_slice
	$(MAKE) check-cells-llc_slice CELLS_STAGE=6_final
	$(MAKE) scan-sim-llc_slice scan-sim-llc_slice-broken
	$(MAKE) check-long-nets check-long-nets-test LONG_NET_ODB=$(TOP_FINAL_ODB) \
	  LONG_NET_BANK_LIB=$(BANK_VIEWS)/llc_bank_slow.lib
	$(MAKE) flat-timing-test flat-timing FLAT_TOP_ODB=$(TOP_FINAL_ODB) \
	  FLAT_BANK_NETLIST=$(BANK_FINAL)/llc_bank.v FLAT_BANK_SPEF=$(abspath $(BANK_FINAL_SPEF)) \
	  FLAT_CLOCKS=propagated
