# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4

# Synthesis, placement and routing take a fixed thread count, so that a
# layout repeats exactly wherever it is made; the routed layouts of the run
# records were made at 8. THREADS sets the rest: the simulator's threads
# and the sign-off command's jobs.
LAYOUT_THREADS ?= 8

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
# four-state reset bench, the SEC-DED code's own bench and the sign-off
# summary's negative test.

SIGNOFF     ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-function-llc_bank ci-function-llc_slice ci-layout ci-early ci-reset

ci: ci-function ci-layout ci-early ci-reset bench-ecc signoff-summary-test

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

# The top does not route yet (review row F2), so the whole sign-off lays it
# out as a first pass (TOP_ROUTE_PASS=first, see flow/llc_slice/backend.mk):
# its global route keeps its overflow and the run goes on to GDS, so that
# every other check measures its misses. The global route's overflow is
# itself a miss, under the routing row of signoff/pending. Such a layout is
# never a release; TOP_SIGNOFF_PASS= (empty) takes the top through the
# flow's own route, which stops at the global route while it overflows.
TOP_SIGNOFF_PASS ?= first

# The parts run one after another, each to its end whatever the others
# gave, and the summary decides as the command does: PASS when every part
# passed, OPEN when each miss stands under a row of a pending list, FAIL
# (exit 1) otherwise, and for a part that could not run.
SIGNOFF_PARTS    := llc_bank own-llc_bank llc_slice own-llc_slice
SIGNOFF_VERDICTS := $(SIGNOFF_OUT)/verdicts

.PHONY: signoff signoff-summary-test $(addprefix signoff-,$(SIGNOFF_PARTS))

signoff:
	@rm -rf $(SIGNOFF_VERDICTS)
	@for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory signoff-$$part TOP_ROUTE_PASS=$(TOP_SIGNOFF_PASS) \
	    || echo "signoff-$$part: stopped, status $$?"; \
	done
	@scripts/signoff_summary.sh $(SIGNOFF_VERDICTS) "$(SIGNOFF_PARTS)" "$(TOP_SIGNOFF_PASS)" \
	  | tee $(SIGNOFF_OUT)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# The summary must refuse a part with no verdict and a part with a failure.
signoff-summary-test:
	@rm -rf $(BUILD)/checks/summary_test && mkdir -p $(BUILD)/checks/summary_test
	@printf 'check command pass SIGNOFF PASS\n' > $(BUILD)/checks/summary_test/llc_bank
	! scripts/signoff_summary.sh $(BUILD)/checks/summary_test "llc_bank llc_slice" first \
	  > $(BUILD)/checks/summary_test/missing.log
	grep -q '^llc_slice  *FAIL  *no verdict' $(BUILD)/checks/summary_test/missing.log
	@printf 'check command FAIL SIGNOFF FAIL\n' > $(BUILD)/checks/summary_test/llc_slice
	! scripts/signoff_summary.sh $(BUILD)/checks/summary_test "llc_bank llc_slice" first \
	  > $(BUILD)/checks/summary_test/failed.log
	grep -q '^sign-off summary: FAIL' $(BUILD)/checks/summary_test/failed.log
	@printf 'check command OPEN SIGNOFF OPEN\n' > $(BUILD)/checks/summary_test/llc_slice
	scripts/signoff_summary.sh $(BUILD)/checks/summary_test "llc_bank llc_slice" first \
	  > $(BUILD)/checks/summary_test/open.log
	grep -q '^sign-off summary: OPEN' $(BUILD)/checks/summary_test/open.log
	@echo "sign-off summary refused a part without a verdict and a failed part"

# One own check of a part: $(1) part, $(2) check, $(3) make goals and
# variables. Its verdict: pass; OPEN where the check itself printed an open
# item, or where it failed and signoff/pending holds a row $(1):$(2):*;
# FAIL otherwise, also for a pending row under which nothing fails. The
# part goes on to its next check either way.
define own_check
	@mkdir -p $(SIGNOFF_VERDICTS)/logs
	@log=$(SIGNOFF_VERDICTS)/logs/$(1)-$(2).log; \
	 row=$$(grep -m1 '^$(1):$(2):' signoff/pending | sed 's/^[^ ]*  *//' | cut -c1-100); \
	 if $(MAKE) --no-print-directory $(3) > $$log 2>&1; then \
	   if [ -n "$$row" ]; then v="FAIL pending row $(1):$(2) with no miss under it"; \
	   elif grep -q '^OPEN: ' $$log; then v="OPEN $$(grep -m1 '^OPEN: ' $$log | cut -c7-106)"; \
	   else v=pass; fi; \
	 elif [ -n "$$row" ]; then v="OPEN pending: $$row"; \
	 else v="FAIL see $$log"; fi; \
	 echo "check $(2) $$v" | tee -a $(SIGNOFF_VERDICTS)/$(1)
endef

# A sign-off run of the command on a level: $(1) level
define signoff_command
	@mkdir -p $(SIGNOFF_VERDICTS) $(SIGNOFF_OUT)/logs
	@set -o pipefail; $(SIGNOFF) run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(THREADS) 2>&1 \
	  | tee $(SIGNOFF_OUT)/logs/$(1).log; status=$$?; \
	 verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/logs/$(1).log | tail -1); \
	 case "$$status $$verdict" in \
	   "0 SIGNOFF PASS"*) v=pass ;; "0 SIGNOFF OPEN"*) v=OPEN ;; *) v=FAIL ;; esac; \
	 echo "check command $$v $${verdict:-no verdict, status $$status}" > $(SIGNOFF_VERDICTS)/$(1); \
	 test $$v != FAIL
endef

signoff-llc_bank: $(BANK_FINAL)/llc_bank.gds $(BANK_VIEWS)/llc_bank.lef
	$(call signoff_command,llc_bank)

signoff-llc_slice: final-llc_slice
	$(call signoff_command,llc_slice)

# The bank's own checks read its final database and extracted parasitics.
signoff-own-llc_bank: final-llc_bank
	@mkdir -p $(SIGNOFF_VERDICTS); rm -f $(SIGNOFF_VERDICTS)/own-llc_bank
	$(call own_check,own-llc_bank,floorplan,check-floorplan-llc_bank)
	$(call own_check,own-llc_bank,floorplan_test,check-floorplan-test)
	$(call own_check,own-llc_bank,cells,check-cells-llc_bank CELLS_STAGE=6_final)
	$(call own_check,own-llc_bank,cells_test,check-cells-test)
	$(call own_check,own-llc_bank,scan,scan-sim-llc_bank)
	$(call own_check,own-llc_bank,scan_test,scan-sim-llc_bank-broken)
	$(call own_check,own-llc_bank,insertion,check-insertion INSERTION_ODB=$(BANK_FINAL_ODB) \
	  INSERTION_PARASITICS=$(abspath $(BANK_FINAL_SPEF)))
	$(call own_check,own-llc_bank,insertion_test,check-insertion-test INSERTION_ODB=$(BANK_FINAL_ODB) \
	  INSERTION_PARASITICS=$(abspath $(BANK_FINAL_SPEF)))
	$(call own_check,own-llc_bank,reset_x,reset-x)
	$(call own_check,own-llc_bank,reset_x_test,reset-x-test)
	@! grep -q '^check [^ ]* FAIL' $(SIGNOFF_VERDICTS)/own-llc_bank

# The top's own checks on its final database. Its wires are placement
# estimates until the top's routed layout can be extracted; the bank's are
# its extracted parasitics, and its timing view is the routed one.
TOP_FINAL_ODB := $(TOP_RESULTS)/6_final.odb

signoff-own-llc_slice: final-llc_slice
	@mkdir -p $(SIGNOFF_VERDICTS); rm -f $(SIGNOFF_VERDICTS)/own-llc_slice
	$(call own_check,own-llc_slice,floorplan,check-floorplan-llc_slice)
	$(call own_check,own-llc_slice,cells,check-cells-llc_slice CELLS_STAGE=6_final)
	$(call own_check,own-llc_slice,scan,scan-sim-llc_slice)
	$(call own_check,own-llc_slice,scan_test,scan-sim-llc_slice-broken)
	$(call own_check,own-llc_slice,long_nets_test,check-long-nets-test LONG_NET_ODB=$(TOP_FINAL_ODB) \
	  LONG_NET_BANK_LIB=$(BANK_VIEWS)/llc_bank_slow.lib)
	$(call own_check,own-llc_slice,long_nets,check-long-nets LONG_NET_ODB=$(TOP_FINAL_ODB) \
	  LONG_NET_BANK_LIB=$(BANK_VIEWS)/llc_bank_slow.lib)
	$(call own_check,own-llc_slice,flat_timing_test,flat-timing-test FLAT_TOP_ODB=$(TOP_FINAL_ODB) \
	  FLAT_BANK_NETLIST=$(BANK_FINAL)/llc_bank.v FLAT_BANK_SPEF=$(abspath $(BANK_FINAL_SPEF)) \
	  FLAT_CLOCKS=propagated)
	$(call own_check,own-llc_slice,flat_timing,flat-timing FLAT_TOP_ODB=$(TOP_FINAL_ODB) \
	  FLAT_BANK_NETLIST=$(BANK_FINAL)/llc_bank.v FLAT_BANK_SPEF=$(abspath $(BANK_FINAL_SPEF)) \
	  FLAT_CLOCKS=propagated)
	@! grep -q '^check [^ ]* FAIL' $(SIGNOFF_VERDICTS)/own-llc_slice
