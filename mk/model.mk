# ============================================================================
# model.mk
# Murphi models of request order and slice pipeline
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_CFLAGS  := -O2 -mcx16 -pthread
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

# Verifier from one model, with constants overridden by sed
# $(1) run name, $(2) model, $(3) sed expression or empty
define model_verifier
	mkdir -p $(MODEL_BUILD)
	$(if $(3),sed -e '$(3)',cat) $(2) > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
endef

# Design must pass
define model_pass
	$(call model_verifier,$(1),$(2),$(3))
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -40 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	@grep -h 'states,' $(MODEL_BUILD)/$(1).log | sed 's/^\s*/$(1): /'
endef

# Variant must fail with the named check
define model_fail
	$(call model_verifier,$(1),$(2),$(3))
	! $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q '$(4)' $(MODEL_BUILD)/$(1).log || { grep -m1 -A2 "error trace" $(MODEL_BUILD)/$(1).log; exit 1; }
	@echo "$(1): fails as expected, $(4)"
endef

model: model-tools
	$(call model_pass,sf_order,model/sf_order.m,)
	$(call model_fail,sf_order_no_queue,model/sf_order.m,s/ORDER_QUEUE   : true/ORDER_QUEUE   : false/,ownership: probe misses)
	$(call model_fail,sf_order_no_queue_updates,model/sf_order.m,s/ORDER_QUEUE   : true/ORDER_QUEUE   : false/;s/LOOKUPS       : true/LOOKUPS       : false/,ownership: filter covers)
	$(call model_pass,sf_pipe,model/sf_pipe.m,)
	$(call model_fail,sf_pipe_no_forward,model/sf_pipe.m,s/FORWARD     : true/FORWARD     : false/,data: )
