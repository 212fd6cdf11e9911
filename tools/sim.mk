# ============================================================================
# sim.mk : simulator runs of the testbench and netlists
# ============================================================================

SIM_EXE ?= poppy

# Four states from X, cell timing off
GATE_SIM = $(SIM_EXE) sim -nospecify --threads $(THREADS)

# ----------------------------------------------------------------------------
# Testbench in four states
# ----------------------------------------------------------------------------
# Every run of the top-level testbench from unknown register contents, so an
# output that stays X after reset, or a check that reads X, fails the run.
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
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-14s %-4s %s\n' $$test $$seed "$${result:-no verdict}"; \
	  if [ "$$result" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status
