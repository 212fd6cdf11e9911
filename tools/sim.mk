# ============================================================================
# sim.mk : simulator runs of the testbench and netlists
# ============================================================================

SIM_EXE ?= poppy

# Four states from X, cell timing off
GATE_SIM = $(SIM_EXE) sim -nospecify --threads $(THREADS)

# ----------------------------------------------------------------------------
# Testbench in four states
# ----------------------------------------------------------------------------
# Every run of the top-level testbench from unknown register contents. A run
# passes with the bench's pass line and a clean exit, so that a failed
# assertion fails it too.
# The kit's clock-gate cell model is read at run time.

BENCH4_OUT := $(BUILD)/bench4

.PHONY: bench-4state

bench-4state: $(TB_SOURCES)
	mkdir -p $(BENCH4_OUT)
	@status=0; \
	for run in $(TB_RUNS); do \
	  test=$${run%%:*}; seed=$(SEED); [ "$$test" = "$$run" ] || seed=$${run#*:}; \
	  log=$(BENCH4_OUT)/$$test.$$seed.log; \
	  $(SIM_EXE) sim $(TB_SOURCES) $(TB_CELLS) --top llc_tb --threads $(THREADS) \
	    +test=$$test +seed=$$seed +period_ns=0.909 > $$log 2>&1; \
	  code=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-14s %-4s %-12s exit %s\n' $$test $$seed "$${result:-no verdict}" $$code; \
	  if [ "$$result" != "BENCH PASS" ] || [ $$code -ne 0 ]; then status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Control outputs after reset, in four states
# ----------------------------------------------------------------------------
# Every register starts unknown. After both resets the slice idles with every
# ready high, and no valid or ready output may be unknown. The negative run
# leaves the core reset out, which the check must refuse. The sources are
# named in the recipes because the bench's list is read after this file.

RESET_X_OUT     := $(BUILD)/reset_x
RESET_X_SOURCES = $(filter-out tb/llc_tb.sv model/llc_ref.sv,$(TB_SOURCES)) tb/llc_reset_x_tb.sv

.PHONY: reset-x reset-x-test

reset-x:
	mkdir -p $(RESET_X_OUT)
	set -o pipefail; $(SIM_EXE) sim $(RESET_X_SOURCES) $(TB_CELLS) --top llc_reset_x_tb \
	  --threads $(THREADS) 2>&1 | tee $(RESET_X_OUT)/reset_x.log
	grep -q '^RESET_X PASS$$' $(RESET_X_OUT)/reset_x.log

reset-x-test:
	mkdir -p $(RESET_X_OUT)
	! $(SIM_EXE) sim $(RESET_X_SOURCES) $(TB_CELLS) --top llc_reset_x_tb \
	  --threads $(THREADS) +skip_core_reset > $(RESET_X_OUT)/reset_x_test.log 2>&1
	grep -q '^RESET_X FAIL$$' $(RESET_X_OUT)/reset_x_test.log
	@echo "reset check refused the run without a core reset"
