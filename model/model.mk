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

# The pipeline model must find the walk that overtakes an entry in the
# slice's fill input register once the snapshot leaves that entry out.
.PHONY: model-bad
model-bad:
	@mkdir -p $(MODEL_DIR)/bad
	sed -f tests/cases/model_no_snapshot_input.sed model/rbp_slice_pipeline.m > $(MODEL_DIR)/bad/rbp_slice_pipeline.m
	grep -q 'SNAPSHOT_INPUT: false' $(MODEL_DIR)/bad/rbp_slice_pipeline.m
	rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_DIR)/bad/pipeline.c $(MODEL_DIR)/bad/rbp_slice_pipeline.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/bad/pipeline $(MODEL_DIR)/bad/pipeline.c -lpthread
	@if timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/bad/pipeline > $(MODEL_DIR)/bad/pipeline.log 2>&1; then \
	  echo "model-bad: the pipeline model passed without the snapshot fix"; exit 1; \
	fi
	@grep -q -i 'error' $(MODEL_DIR)/bad/pipeline.log
	@grep -i -m1 -E 'failed|error' $(MODEL_DIR)/bad/pipeline.log
	@echo "model-bad: the pipeline model fails as expected"
