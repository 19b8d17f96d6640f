# RBP engine build, sign-off and CI

SHELL := /bin/bash
.DEFAULT_GOAL := synth

# Sign-off's jobs. The flow's stages run at fixed thread counts, since the placer and the
# router repeat a result exactly only at one count: 4 threads, and ROUTE_THREADS for the
# detailed routes and routed rounds.
THREADS ?= 4
export FLOW_THREADS := 4
export ROUTE_THREADS := 8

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

# Q=64 synthesizes every level with 64 queues per slice, in a folder of its own.
Q ?=
SYNTH_DIR ?= build/synth$(if $(Q),/q$(Q))

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

# The slice keeps each compare site's PASID hit, page hit and match as nets, where the
# Global invalidate ECO taps in. Without them synthesis merged the PASID compare into the
# page compare trees, and the ECO had to copy 40 of them.
KEEP_rqs := rqs_pasid_match/hit rqs_slot_match/*page_hit rqs_slot_match/match

$(SYNTH_DIR)/%/synth.v: designs/%.json synth/synth.tcl $(RTL)
	mkdir -p $(@D)
	SYNTH_DESIGN=$< SYNTH_OUT=$(@D) SYNTH_ESTIMATE=$(ESTIMATE_$*) SYNTH_KEEP_WIRES="$(KEEP_$*)" \
	  SYNTH_DEFINES="$(if $(Q),RBP_QUEUES_PER_SLICE=$(Q))" \
	  yosys -q -l $(@D)/yosys.log -c synth/synth.tcl

# Each bad input must stop synthesis with its own message, and the good one must pass.
.PHONY: check-synth-guards
check-synth-guards:
	@failed=0; \
	while IFS='|' read -r name vt expected keep; do \
	  case $$name in ''|'#'*) continue ;; esac; \
	  out=build/synth/guards/$$name$${vt:+-$${vt// /-}}$${keep:+-keep}; mkdir -p $$out; \
	  SYNTH_DESIGN=tests/cases/synth/$$name.json SYNTH_OUT=$$out SYNTH_ESTIMATE=100 SYNTH_VT="$$vt" SYNTH_KEEP_WIRES="$$keep" \
	    yosys -q -l $$out/yosys.log -c synth/synth.tcl > $$out/result.txt 2>&1; \
	  if grep -qF -- "$$expected" $$out/result.txt; then \
	    echo "ok    $$name $$vt: $$expected"; \
	  else \
	    echo "MISS  $$name $$vt: expected '$$expected', see $$out/result.txt"; failed=1; \
	  fi; \
	done < tests/cases/synth/expected.txt; \
	exit $$failed

# Global invalidate revision
# The frozen RTL and testbench stay as they are. The revision's are copies of
# rtl/ and tb/ with a patch applied to each, and a patch must apply exactly,
# with no offset or fuzz, because it was written against the frozen files.
ECO_DIR := build/eco
ECO_PATCH := eco/global_invalidate.patch
ECO_TB_PATCH := eco/global_invalidate_tb.patch
TB := $(wildcard tb/*.sv)

.PHONY: eco-rtl synth-rqs-eco
eco-rtl: $(ECO_DIR)/rtl/patched.txt $(ECO_DIR)/tb/patched.txt

# copy of one folder with its patch applied
define eco_copy
	rm -rf $(ECO_DIR)/$(1)
	mkdir -p $(ECO_DIR)
	cp -r $(1) $(ECO_DIR)/$(1)
	@if ! patch -d $(ECO_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(CURDIR)/$(2) > $(ECO_DIR)/$(1)-patch.log 2>&1 \
	    || grep -Eq 'offset|fuzz' $(ECO_DIR)/$(1)-patch.log; then \
	  cat $(ECO_DIR)/$(1)-patch.log; rm -rf $(ECO_DIR)/$(1); \
	  echo "eco-rtl: $(2) does not apply cleanly to $(1)/"; exit 1; \
	fi
	cp $(ECO_DIR)/$(1)-patch.log $@
endef

$(ECO_DIR)/rtl/patched.txt: $(ECO_PATCH) $(RTL)
	$(call eco_copy,rtl,$(ECO_PATCH))

$(ECO_DIR)/tb/patched.txt: $(ECO_TB_PATCH) $(TB)
	$(call eco_copy,tb,$(ECO_TB_PATCH))

synth-rqs-eco: $(ECO_DIR)/synth/rqs/synth.v

$(ECO_DIR)/synth/rqs/synth.v: designs/rqs_eco.json synth/synth.tcl $(ECO_DIR)/rtl/patched.txt
	mkdir -p $(@D)
	SYNTH_DESIGN=$< SYNTH_OUT=$(@D) SYNTH_ESTIMATE=$(ESTIMATE_rqs) SYNTH_KEEP_WIRES="$(KEEP_rqs)" \
	  yosys -q -l $(@D)/yosys.log -c synth/synth.tcl

# physical design
include flow/flow.mk
include scripts/own.mk

# sign-off
SIGNOFF := signoff run -j $(THREADS)

# The test command: the bench and the coverage of each level's own RTL.
.PHONY: test $(addprefix bench-,$(LEVELS))
test: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage --out build/signoff/$*-bench

# Mutants are drawn over the whole RTL from the top's configuration.
MUTANT_THREADS ?= 8

.PHONY: mutants
mutants:
	signoff run -j $(MUTANT_THREADS) signoff/rbp.toml --only mutants --out build/signoff/rbp-mutants

# Four-state run: no control output unknown after reset
.PHONY: xcheck xcheck-bad
xcheck:
	tests/xcheck/run.sh

# With no reset the check must report unknown control outputs.
xcheck-bad:
	@if XCHECK_DIR=build/xcheck-bad tests/xcheck/run.sh tests/cases/xcheck_no_reset.args; then \
	  echo "xcheck-bad: the four-state check passed with no reset"; exit 1; \
	fi
	@echo "xcheck-bad: the four-state check fails with no reset, as it must"

# Early runs take the placed database where the flow has made one, else the netlist. The
# top's run reads the partitions' views at every corner.
EARLY_rqs = $(firstword $(wildcard $(PD)/rqs/3_place.odb) $(SYNTH_DIR)/rqs/synth.v)
EARLY_xta = $(firstword $(wildcard $(PD)/xta/3_place.odb) $(SYNTH_DIR)/xta/synth.v)
EARLY_rbp = $(firstword $(wildcard $(PD)/rbp/3_place.odb) $(SYNTH_DIR)/rbp/synth.v)

.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) signoff/$*.toml --early $(EARLY_$*) $(if $(filter rbp,$*),-D views=$(VIEWS))
early-rbp: $(PD_VIEWS)

# Every level of both revisions from its netlist to GDS and its full sign-off run, then the
# hand-off folders and the project's own scripts on the final databases. Every step runs, and
# the target fails if any of them failed. Steps in one group run side by side. After both
# floorplans, the slice's queue (its flow, its sign-off, the Global invalidate revision and
# that revision's sign-off) runs beside XTA's flow, which is the longest. The top's flow needs
# only the partitions' views; XTA's sign-offs run beside it. The two top sign-offs run side
# by side, each after its partitions' sign-offs, whose folders their level checks read. The
# detailed routes take the flow's route lock, so that two never run at once.
SIGNOFF_GROUPS := floorplans final-rqs,signoff-rqs,eco-pd,signoff-rqs-eco+final-xta \
  pd-top+signoff-xta,signoff-xta-eco signoff-rbp+eco-top,signoff-rbp-eco \
  handoff,handoff-check-bad+own-all+scan-shift+xcheck

# $(call step_groups,LOG,GROUPS): groups in order, separated by spaces. In a group, queues
# joined by + run side by side, and each queue's steps, joined by commas, run in order.
define step_groups
	@rm -f build/$(1)-steps.txt build/$(1)-failed.txt; \
	run_queue() { \
	  for step in $${1//,/ }; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -k $$step > build/$(1)-$$step.log 2>&1; then result=pass; else result=FAIL; echo $$step >> build/$(1)-failed.txt; fi; \
	    echo "$(1): $$step $$result $$(( $$(date +%s) - start )) s" | tee -a build/$(1)-steps.txt; \
	    if [ $$result = FAIL ]; then tail -n 40 build/$(1)-$$step.log; fi; \
	  done; \
	}; \
	for group in $(2); do \
	  for queue in $${group//+/ }; do run_queue $$queue & done; \
	  wait; \
	done; \
	if [ -s build/$(1)-failed.txt ]; then echo "$(1): failed:" $$(cat build/$(1)-failed.txt); exit 1; fi; \
	echo "$(1): all steps passed"
endef

signoff: export SCAN_STAGE := 6_final
.PHONY: signoff
signoff:
	$(call step_groups,signoff,$(SIGNOFF_GROUPS))

.PHONY: $(addprefix signoff-,$(LEVELS))
signoff-rqs: $(PD)/rqs/6_final.gds
	$(SIGNOFF) signoff/rqs.toml
signoff-xta: $(PD)/xta/6_final.gds
	$(SIGNOFF) signoff/xta.toml
signoff-rbp: $(PD)/rbp/6_final.gds $(PD_VIEWS)
	$(SIGNOFF) signoff/rbp.toml

.PHONY: signoff-rqs-eco signoff-xta-eco signoff-rbp-eco
signoff-rqs-eco: eco-pd eco-rtl
	$(SIGNOFF) signoff/rqs_eco.toml
signoff-xta-eco: $(PD)/xta/6_final.gds eco-rtl
	$(SIGNOFF) signoff/xta_eco.toml
signoff-rbp-eco: eco-top eco-rtl
	$(SIGNOFF) signoff/rbp_eco.toml

# CI: every step runs, and the run fails if any of them failed. The RTL checks share no files
# with the flow, so the queues run side by side, the mutants in a queue of their own.
CI_GROUPS := check-synth-guards,test,xcheck,xcheck-bad+mutants+synth-all,place-partitions,pd-views,early-rqs,early-xta,early-rbp,check-floorplan,check-floorplan-bad

.PHONY: synth-all
synth-all:
	@$(MAKE) --no-print-directory -j3 synth

# CI stops at placement, so the top's early run reads views of the placed partitions.
.PHONY: ci
ci: export ABSTRACT_STAGE := 3_place
ci:
	$(call step_groups,ci,$(CI_GROUPS))

# protocol models, outside CI
.PHONY: model

-include model/model.mk
