# Murphi models of the invalidation protocol, run outside CI

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := rbp_messages rbp_slice_pipeline

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

# The verifier exits non-zero on an error; timeout gives 124.
$(MODEL_DIR)/%.pass: model/%.m
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	command -v rumur
	rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log
	touch $@
