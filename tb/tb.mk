# ============================================================================
# tb.mk : testbench build and local runs
# ============================================================================

TB_BUILD   ?= $(BUILD)/tb
TB_SOURCES := rtl/llc_pkg.sv model/llc_ref.sv $(filter-out rtl/llc_pkg.sv,$(TOP_RTL)) $(SRAM_MODELS) tb/llc_tb.sv
TB_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RUNS    := workload same_line evict snoop_race snoop_hold snoop_hit car teardown reset_core reset_reg errors backpressure random random:2
TEST       ?= workload
NEXT       ?=
SEED       ?= 1

# The clock gate cell comes from the kit at build time
$(TB_BUILD)/llc_tb: $(TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(THREADS) --top-module llc_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --Mdir $(TB_BUILD)/obj -o ../llc_tb $(TB_SOURCES) $(TB_CELLS)

.PHONY: bench-build bench-local bench-all bench-ecc
bench-build: $(TB_BUILD)/llc_tb

bench-local: $(TB_BUILD)/llc_tb
	$(TB_BUILD)/llc_tb +test=$(TEST) $(if $(NEXT),+next=$(NEXT)) +seed=$(SEED) +period_ns=0.909

# Every run once, with its verdict and the wall time of all together
bench-all: $(TB_BUILD)/llc_tb
	@start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  test=$${run%%:*}; seed=$(SEED); [ "$$test" = "$$run" ] || seed=$${run#*:}; \
	  log=$(TB_BUILD)/$$test.$$seed.log; \
	  $(TB_BUILD)/llc_tb +test=$$test +seed=$$seed +period_ns=0.909 > $$log 2>&1; \
	  printf '%-14s %-4s %s\n' $$test $$seed "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)"; \
	done; \
	echo "wall time $$(echo "$$(date +%s.%N) - $$start" | bc) s"

# ----------------------------------------------------------------------------
# SEC-DED code at every bit position
# ----------------------------------------------------------------------------
# The slice's ports reach only the injected bits of word 0, so the encoder
# and decoder are checked on their own for every single and many double
# errors.

ECC_TB_SOURCES := rtl/llc_ecc_enc.sv rtl/llc_ecc_dec.sv tb/llc_ecc_tb.sv

$(TB_BUILD)/llc_ecc_tb: $(ECC_TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(THREADS) --top-module llc_ecc_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(TB_BUILD)/ecc_obj -o ../llc_ecc_tb $(ECC_TB_SOURCES)

bench-ecc: $(TB_BUILD)/llc_ecc_tb
	set -o pipefail; $(TB_BUILD)/llc_ecc_tb | tee $(TB_BUILD)/ecc.log
	grep -q '^BENCH PASS$$' $(TB_BUILD)/ecc.log
