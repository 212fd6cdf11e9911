# ============================================================================
# model.mk : protocol model checks (Murphi, rumur)
# ============================================================================

MODEL_DIR     := model/protocol
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 4
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

# Configurations
# Each run is a model with some of its constants replaced, so that every run
# stays under five minutes. The pipe_live and pipe_car_live runs prove
# liveness with a single data value, which keeps every control state and
# leaves the data checks to the other runs. NAME:SOURCE:CONST=VALUE,...
MODEL_RUNS := msg_snoop:llc_msg:MAX_RESETS=0,VALUES=3 \
              msg_car:llc_msg:SNOOPS_ON=false,CAR_ON=true,MAX_RESETS=0 \
              msg_reset:llc_msg:SNOOPS_ON=false \
              pipe_snoop:llc_pipe:SNOOPS_ON=true,LIVENESS_ON=false \
              pipe_live:llc_pipe:SNOOPS_ON=true,VALUES=1 \
              pipe_car:llc_pipe:SNOOPS_ON=false,CAR_ON=true,LIVENESS_ON=false \
              pipe_car_live:llc_pipe:SNOOPS_ON=false,CAR_ON=true,VALUES=1

# Counterexamples
# Each run turns one design rule off and must end in an error, which keeps the
# properties from passing vacuously. Run with: make model-cex
MODEL_CEX := cex_forward:llc_pipe:ROW_FORWARD=false \
             cex_history:llc_pipe:RETRY_HISTORY=1 \
             cex_top_delay:llc_pipe:TOP_DELAY=3 \
             cex_victim:llc_pipe:VICTIM_AT_MISS=false \
             cex_fill_match:llc_pipe:FILL_STOPS_AT_CMP=false \
             cex_retry_queue:llc_pipe:RETRY_IN_PLACE=false \
             cex_pipe_hold:llc_pipe:MEM_RD_HOLD=false \
             cex_pipe_order:llc_pipe:FABRIC_ORDER=false \
             cex_pipe_sweep:llc_pipe:INIT_SWEEP=false \
             cex_lock_pend:llc_pipe:SNOOPS_ON=false,CAR_ON=true,LIVENESS_ON=false,LOCK_PEND_MASK=false \
             cex_pipe_drain:llc_pipe:SNOOPS_ON=false,CAR_ON=true,LIVENESS_ON=false,ENABLE_DRAIN=false \
             cex_no_install:llc_msg:MAX_RESETS=0,SNOOP_NO_INSTALL=false \
             cex_write_fill:llc_msg:MAX_RESETS=0,SNOOP_RETRY_WFILL=false \
             cex_serial:llc_msg:MAX_RESETS=0,SNOOP_SERIAL=false \
             cex_msg_hold:llc_msg:MAX_RESETS=0,MEM_RD_HOLD=false \
             cex_msg_order:llc_msg:MAX_RESETS=0,FABRIC_ORDER=false \
             cex_snoop_write:llc_msg:MAX_RESETS=0,SNOOP_DURING_WRITE=true \
             cex_init_clean:llc_msg:SNOOPS_ON=false,CAR_ON=true,MAX_RESETS=0,CAR_INIT_DIRTY=false \
             cex_flush_tags:llc_msg:SNOOPS_ON=false,CAR_ON=true,MAX_RESETS=0,FLUSH_WINDOW_TAGS=false \
             cex_msg_drain:llc_msg:SNOOPS_ON=false,CAR_ON=true,MAX_RESETS=0,ENABLE_DRAIN=false \
             cex_mem_sync:llc_msg:SNOOPS_ON=false,MEM_SYNC=false \
             cex_msg_sweep:llc_msg:SNOOPS_ON=false,INIT_SWEEP=false

model_name   = $(word 1,$(subst :, ,$(1)))
model_source = $(word 2,$(subst :, ,$(1)))
model_consts = $(subst $(comma), ,$(word 3,$(subst :, ,$(1))))
comma := ,

# A constant that is not found stops the run rather than leaving a default.
model_set = sed -i -E 's/^(  $(1)[[:space:]]*:)[^;]*;/\1 $(2);/' $(3) && \
            grep -Eq '^  $(1)[[:space:]]*: $(2);' $(3)

MODEL_LOGS := $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(call model_name,$(r)).log)

.PHONY: model
model: $(MODEL_LOGS)
	@for log in $^; do \
	  printf '%-28s %-60s %s\n' "$$(basename $$log .log)" \
	    "$$(grep -E '^[[:space:]]+[0-9]+ states' $$log | sed 's/^[[:space:]]*//')" \
	    "$$(grep '^real' $$log)"; \
	done

MODEL_CEX_LOGS := $(foreach r,$(MODEL_CEX),$(MODEL_BUILD)/$(call model_name,$(r)).log)

.PHONY: model-cex
model-cex: $(MODEL_CEX_LOGS)
	@for log in $^; do \
	  printf '%-20s %s\n' "$$(basename $$log .log)" \
	    "$$(grep -A2 'error trace for' $$log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	done

define model_source_rule
$(MODEL_BUILD)/$(call model_name,$(1)).m: $(MODEL_DIR)/$(call model_source,$(1)).m $(MODEL_DIR)/model.mk
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(foreach c,$(call model_consts,$(1)),$$(call model_set,$$(word 1,$$(subst =, ,$$(c))),$$(word 2,$$(subst =, ,$$(c))),$$@) &&) true

$(MODEL_BUILD)/$(call model_name,$(1)): $(MODEL_BUILD)/$(call model_name,$(1)).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck $$< -o $$<.c
	$(MODEL_CC) $(MODEL_CFLAGS) $$<.c -o $$@ -lpthread
endef

define model_cex_rule
$(MODEL_BUILD)/$(call model_name,$(1)).log: $(MODEL_BUILD)/$(call model_name,$(1))
	$$< > $$@.tmp 2>&1 || true
	grep -q 'error trace for' $$@.tmp || { echo "$$@: no counterexample"; exit 1; }
	! grep -q 'read of undefined' $$@.tmp || { echo "$$@: model fault"; exit 1; }
	mv $$@.tmp $$@
endef

define model_rule
$(MODEL_BUILD)/$(call model_name,$(1)).log: $(MODEL_BUILD)/$(call model_name,$(1))
	{ time $$< ; } > $$@.tmp 2>&1 || { tail -n 60 $$@.tmp; exit 1; }
	grep -q 'No error found' $$@.tmp || { tail -n 60 $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach r,$(MODEL_RUNS) $(MODEL_CEX),$(eval $(call model_source_rule,$(r))))
$(foreach r,$(MODEL_RUNS),$(eval $(call model_rule,$(r))))
$(foreach r,$(MODEL_CEX),$(eval $(call model_cex_rule,$(r))))
