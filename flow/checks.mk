# ============================================================================
# checks.mk : the project's own timing checks of both levels
# ============================================================================

CHECKS      := $(BUILD)/checks
TOP_RESULTS := $(abspath $(BUILD))/llc_slice/pnr/results/asap7/llc_slice/base

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------
# The flavours and files that the layout flow reads for ASAP7, by corner
# code (SS or FF).

NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_VTS  := LVT RVT SLVT
SRAM_LIBS  := $(foreach m,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(NLDM)/$(m).lib)
cell_libs   = $(foreach vt,$(CHECK_VTS),$(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

BANK_LIBS_slow := $(call cell_libs,SS) $(SRAM_LIBS)
BANK_LIBS_fast := $(call cell_libs,FF) $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Bank insertion delay
# ----------------------------------------------------------------------------
# Clock latency at the bank's port registers, mean, least and greatest, one
# line a corner in INSERTION_TABLE for the top's clock tree. PARASITICS is
# placement, global_route (a database with global routes) or a SPEF file.
#
# The plan puts the insertion delay at about 300 ps at the slow corner
# (specification, Clock tree). The window allows half of that below and a
# third above. Routing moves the latency by far less, so a mean outside the
# window means a tree built otherwise than planned, and the top's offset
# must be planned again. Above 400 ps the derates on the tree would also
# take about 60 ps from the bank's input paths, where the plan absorbs 45.
# The fast window is the slow one scaled by 0.56, the ratio of fast to slow
# latency (171.7 to 307.7 ps) on the bank's earlier tree with placement
# parasitics.

INSERTION_ODB         ?= $(BANK_RESULTS)/4_cts.odb
INSERTION_SDC         ?= $(basename $(INSERTION_ODB)).sdc
INSERTION_PARASITICS  ?= placement
INSERTION_WINDOW_slow ?= 150 400
INSERTION_WINDOW_fast ?= 85 225
INSERTION_TABLE       := $(CHECKS)/llc_bank_insertion.txt

# $(1) corner, $(2) window, $(3) table line
define insertion_run
	CHECK_CORNER=$(1) CHECK_LIBS="$(BANK_LIBS_$(1))" CHECK_ODB=$(INSERTION_ODB) \
	CHECK_SDC=$(INSERTION_SDC) CHECK_PARASITICS=$(INSERTION_PARASITICS) CHECK_WINDOW="$(2)" \
	CHECK_WORK=$(CHECKS)/insertion CHECK_TABLE=$(CHECKS)/insertion/$(3) \
	$(PNR_RUN) scripts/check_insertion.tcl
endef

.PHONY: check-insertion check-insertion-slow check-insertion-fast check-insertion-test

check-insertion-slow check-insertion-fast: check-insertion-%: $(INSERTION_ODB)
	$(call insertion_run,$*,$(INSERTION_WINDOW_$*),$*.txt)

check-insertion: check-insertion-slow check-insertion-fast
	cat $(CHECKS)/insertion/slow.txt $(CHECKS)/insertion/fast.txt > $(INSERTION_TABLE)
	cat $(INSERTION_TABLE)

# The slow corner once more with a window of 0 to 10 ps, which no tree meets
check-insertion-test: $(INSERTION_ODB)
	mkdir -p $(CHECKS)/insertion
	! $(call insertion_run,slow,0 10,wrong_window.txt) > $(CHECKS)/insertion/wrong_window.log 2>&1
	grep -q "FAIL: slow insertion delay .* window 0 to 10 ps" $(CHECKS)/insertion/wrong_window.log
	grep -q "insertion check of slow: FAILED" $(CHECKS)/insertion/wrong_window.log
	@echo "insertion check refused the window of 0 to 10 ps"

# ----------------------------------------------------------------------------
# Long top nets
# ----------------------------------------------------------------------------
# Transition at the slow corner of every top signal net whose farthest load
# lies more than LONG_NET_LENGTH from its driver, against the 110 ps of
# revision B0. The length is the specification's repeater spacing (Long
# wires). The top is timed with the bank view it was placed against.

LONG_NET_ODB        ?= $(TOP_RESULTS)/3_place.odb
LONG_NET_SDC        ?= $(basename $(LONG_NET_ODB)).sdc
LONG_NET_BANK_LIB   ?= $(BUILD)/llc_bank/abstract/llc_bank_slow.lib
LONG_NET_PARASITICS ?= placement
LONG_NET_LENGTH     ?= 150
LONG_NET_SLEW       := 110

# $(1) report
define long_net_run
	CHECK_LIBS="$(call cell_libs,SS) $(LONG_NET_BANK_LIB)" CHECK_ODB=$(LONG_NET_ODB) \
	CHECK_SDC=$(LONG_NET_SDC) CHECK_PARASITICS=$(LONG_NET_PARASITICS) \
	CHECK_LENGTH=$(LONG_NET_LENGTH) CHECK_SLEW=$(LONG_NET_SLEW) \
	CHECK_WORK=$(CHECKS)/long_nets CHECK_REPORT=$(CHECKS)/long_nets/$(1) \
	$(PNR_RUN) scripts/check_long_nets.tcl
endef

.PHONY: check-long-nets check-long-nets-test

check-long-nets: $(LONG_NET_ODB)
	mkdir -p $(CHECKS)/long_nets
	$(call long_net_run,transitions.rpt)

# The buffers that drive the ten longest nets are cut to the smallest
# buffer, and each of those nets must be refused.
check-long-nets-test: $(LONG_NET_ODB)
	mkdir -p $(CHECKS)/long_nets
	! CHECK_BREAK=drivers $(call long_net_run,spoiled.rpt) > $(CHECKS)/long_nets/spoiled.log 2>&1
	grep -q "long-net check of llc_slice: FAILED" $(CHECKS)/long_nets/spoiled.log
	test $$(grep -c '^spoiled: ' $(CHECKS)/long_nets/spoiled.log) -eq 10
	for net in $$(awk '/^spoiled: / {print $$2}' $(CHECKS)/long_nets/spoiled.log); do \
	  grep -q "^FAIL: net $$net " $(CHECKS)/long_nets/spoiled.log || exit 1; \
	done
	@echo "long-net check refused the ten nets with downsized drivers"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The top netlist with every bank instance linked to one bank netlist, each
# level with its own SPEF, timed in each mode with the top's own SDC of that
# mode. Until both levels are routed, the netlists and SPEFs are written
# from the latest databases with placement estimates, or with global-route
# estimates where FLAT_BANK_EST or FLAT_TOP_EST is global_route. The clocks
# stay ideal before the top's tree. Once both are routed, the bank is given
# by FLAT_BANK_NETLIST=$(BANK_FINAL)/llc_bank.v and its extracted SPEF, the
# top alike, with FLAT_CLOCKS=propagated.

FLAT_BANK_ODB     ?= $(BANK_RESULTS)/4_cts.odb
FLAT_BANK_EST     ?= placement
FLAT_TOP_ODB      ?= $(TOP_RESULTS)/3_place.odb
FLAT_TOP_EST      ?= placement
ESTIMATES         := $(CHECKS)/estimates
FLAT_BANK_NETLIST ?= $(ESTIMATES)/llc_bank.v
FLAT_BANK_SPEF    ?= $(ESTIMATES)/llc_bank.spef
FLAT_TOP_NETLIST  ?= $(ESTIMATES)/llc_slice.v
FLAT_TOP_SPEF     ?= $(ESTIMATES)/llc_slice.spef
FLAT_CLOCKS       ?= ideal
FLAT_BANKS        := u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7

$(ESTIMATES)/llc_bank.v $(ESTIMATES)/llc_bank.spef &: $(FLAT_BANK_ODB) scripts/write_estimates.tcl
	mkdir -p $(ESTIMATES)
	CHECK_LIBS="$(BANK_LIBS_slow)" CHECK_ODB=$< CHECK_PARASITICS=$(FLAT_BANK_EST) \
	CHECK_NETLIST=$(ESTIMATES)/llc_bank.v CHECK_SPEF=$(ESTIMATES)/llc_bank.spef \
	$(PNR_RUN) scripts/write_estimates.tcl

$(ESTIMATES)/llc_slice.v $(ESTIMATES)/llc_slice.spef &: $(FLAT_TOP_ODB) scripts/write_estimates.tcl
	mkdir -p $(ESTIMATES)
	CHECK_LIBS="$(call cell_libs,SS) $(LONG_NET_BANK_LIB)" CHECK_ODB=$< CHECK_PARASITICS=$(FLAT_TOP_EST) \
	CHECK_NETLIST=$(ESTIMATES)/llc_slice.v CHECK_SPEF=$(ESTIMATES)/llc_slice.spef \
	$(PNR_RUN) scripts/write_estimates.tcl

FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF)

# $(1) corner, $(2) mode, $(3) report
define flat_run
	CHECK_CORNER=$(1) CHECK_LIBS="$(BANK_LIBS_$(1))" FLAT_BANKS="$(FLAT_BANKS)" FLAT_MODE=$(2) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TOP_SDC=constraints/llc_slice.$(2).sdc \
	FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	CHECK_WORK=$(CHECKS)/flat/$(2)_$(1) FLAT_REPORT=$(CHECKS)/flat/$(3) \
	$(PNR_RUN) scripts/flat_timing.tcl
endef

FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing flat-timing-test $(addprefix flat-timing-,$(FLAT_RUNS))

# Every mode and corner is run, and the check fails if any of them does
flat-timing: $(FLAT_INPUTS)
	mkdir -p $(CHECKS)/flat
	failed=0; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory flat-timing-$$run > $(CHECKS)/flat/$$run.log 2>&1 || failed=1; \
	  grep -E "^(FAIL|pass): .* slack |clocks .*: setup WNS|^flat timing of" $(CHECKS)/flat/$$run.log \
	    || { echo "flat timing $$run: no verdict"; failed=1; }; \
	done; \
	test $$failed -eq 0

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_INPUTS)
	mkdir -p $(CHECKS)/flat
	$(call flat_run,$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*)),crossings_$*.rpt)

# Bank 3 gets no SPEF, and its nets must be reported without parasitics.
# Bank 4's late cell delays are tripled and its early data delays dropped,
# and both checks must fail on paths of bank 4.
flat-timing-test: $(FLAT_INPUTS)
	mkdir -p $(CHECKS)/flat
	! FLAT_NO_SPEF=u_bank3 $(call flat_run,slow,func,no_spef.rpt) > $(CHECKS)/flat/no_spef.log 2>&1
	grep -q "FAIL: .* driven nets without parasitics, first u_bank3/" $(CHECKS)/flat/no_spef.log
	grep -q "flat timing of func at slow: FAILED" $(CHECKS)/flat/no_spef.log
	@echo "flat timing refused bank 3 without parasitics"
	! FLAT_SPOIL=u_bank4 $(call flat_run,slow,func,spoiled.rpt) > $(CHECKS)/flat/spoiled.log 2>&1
	grep -q "^FAIL: setup slack -[0-9.]* ps, worst .*u_bank4/" $(CHECKS)/flat/spoiled.log
	grep -q "^FAIL: hold slack -[0-9.]* ps, worst .*u_bank4/" $(CHECKS)/flat/spoiled.log
	grep -q "flat timing of func at slow: FAILED" $(CHECKS)/flat/spoiled.log
	@echo "flat timing refused bank 4 with spoiled delays"
