# RBP engine build, sign-off and CI

SHELL := /bin/bash
.DEFAULT_GOAL := synth

THREADS ?= 4
export FLOW_THREADS := $(THREADS)

# build/ is a link to a cache on the team's machines; a fresh checkout gets a folder.
$(shell [ -e build ] || mkdir -p build)

# Yosys's abc hangs with a long TMPDIR when TERM is unset, so keep the system default.
unexport TMPDIR

LEVELS := rqs xta rbp
RTL := $(wildcard rtl/*/*.sv)

# synthesis
# Estimates of each level's own logic cells; synthesis fails under half of one.
ESTIMATE_rqs := 20000
ESTIMATE_xta := 19000
ESTIMATE_rbp := 10000

# Q=32 synthesizes every level with 32 queues per slice.
Q ?=
SYNTH_DIR ?= build/synth

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

$(SYNTH_DIR)/%/synth.v: designs/%.json synth/synth.tcl $(RTL)
	mkdir -p $(@D)
	SYNTH_DESIGN=$< SYNTH_OUT=$(@D) SYNTH_ESTIMATE=$(ESTIMATE_$*) \
	  SYNTH_PARAMS="$(if $(Q),QUEUES_PER_SLICE=$(Q))" \
	  yosys -q -l $(@D)/yosys.log -c synth/synth.tcl

# Each bad input must stop synthesis with its own message, and the good one must pass.
.PHONY: check-synth-guards
check-synth-guards:
	@failed=0; \
	while IFS='|' read -r name vt expected; do \
	  case $$name in ''|'#'*) continue ;; esac; \
	  out=build/synth/guards/$$name$${vt:+-$${vt// /-}}; mkdir -p $$out; \
	  SYNTH_DESIGN=tests/cases/synth/$$name.json SYNTH_OUT=$$out SYNTH_ESTIMATE=100 SYNTH_VT="$$vt" \
	    yosys -q -l $$out/yosys.log -c synth/synth.tcl > $$out/result.txt 2>&1; \
	  if grep -qF -- "$$expected" $$out/result.txt; then \
	    echo "ok    $$name $$vt: $$expected"; \
	  else \
	    echo "MISS  $$name $$vt: expected '$$expected', see $$out/result.txt"; failed=1; \
	  fi; \
	done < tests/cases/synth/expected.txt; \
	exit $$failed

# sign-off
SIGNOFF := signoff run -j $(THREADS)

.PHONY: test $(addprefix bench-,$(LEVELS))
test: bench-rbp

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench

# Early runs take the placed database where the flow has made one, else the netlist.
EARLY_rqs = $(firstword $(wildcard build/pd/rqs/3_place.odb) $(SYNTH_DIR)/rqs/synth.v)
EARLY_xta = $(SYNTH_DIR)/xta/synth.v
EARLY_rbp = $(SYNTH_DIR)/rbp/synth.v

.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) signoff/$*.toml --early $(EARLY_$*)

.PHONY: signoff
signoff: $(addprefix signoff-,$(LEVELS))

.PHONY: $(addprefix signoff-,$(LEVELS))
signoff-rqs: build/pd/rqs/6_final.odb
	$(SIGNOFF) signoff/rqs.toml
signoff-xta: build/pd/xta/6_final.odb
	$(SIGNOFF) signoff/xta.toml
signoff-rbp: signoff-rqs signoff-xta build/pd/rbp/6_final.odb
	$(SIGNOFF) signoff/rbp.toml

# CI: every step runs, and the run fails if any of them failed.
CI_STEPS := check-synth-guards bench-rqs bench-xta bench-rbp synth-rqs synth-xta synth-rbp \
  place-rqs early-rqs early-xta early-rbp check-floorplan

.PHONY: ci
ci:
	@rm -f build/ci-steps.txt; failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed="$$failed $$step"; fi; \
	  echo "ci: $$step $$result $$(( $$(date +%s) - start )) s" | tee -a build/ci-steps.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: all steps passed"

# protocol models, outside CI
.PHONY: model

-include model/model.mk
-include flow/flow.mk
