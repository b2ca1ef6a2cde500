# =============================================================================
# model.mk : model checking of the flit replay rules
# =============================================================================

MODEL_DIR   ?= model
MODEL_BUILD ?= build/model
MODEL_CC    ?= gcc
MODEL_FLAGS ?= -O2 -mcx16
MODEL_RUMUR ?= rumur
MODELS      := flit_link flit_pipeline

.PHONY: model
.SECONDARY: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name))

# Each verifier prints its result; grep fails the target on any error
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))
	@for name in $(MODELS); do \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || { echo "model $$name FAILED"; exit 1; }; \
	  echo "model $$name passed:$$(grep 'states, ' $(MODEL_BUILD)/$$name.log | tail -1)"; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --quiet --threads 4 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_FLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $(abspath $<) > $@ 2>&1 || { tail -40 $@; rm -f $@; exit 1; }
