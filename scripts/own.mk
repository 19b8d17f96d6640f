# Own sign-off scripts: what the signoff command does not measure

# The scripts judge the final databases. OWN_STAGE=3_place runs them on placed databases,
# and the flat timing then reads placed netlists without parasitics, as a development run.
OWN_STAGE ?= 6_final
OWN_DIR := build/own
PD ?= build/pd

OWN_ENV = FLOW_BUILD=$(PD) FLOW_THREADS=1 FLOW_VT="$(or $(FLOW_VT),LVT RVT SLVT)" FLOW_CORNERS=ss \
  FLOW_NETLIST=unused FLOW_SDC_FUNC=constraints/$$block.func.sdc FLOW_SDC_SHIFT=constraints/$$block.shift.sdc \
  OWN_STAGE=$(OWN_STAGE)
OWN_OPENROAD = $(OWN_ENV) $(or $(OPENROAD),openroad) -no_init -no_splash -exit

# One script over some levels, a log each: $(call own_levels,SCRIPT,LEVELS,NAME)
define own_levels
	@mkdir -p $(OWN_DIR)
	@status=0; for block in $(2); do \
	  FLOW_BLOCK=$$block $(OWN_OPENROAD) scripts/own/$(1) > $(OWN_DIR)/$(3)_$$block.log 2>&1; \
	  code=$$?; grep -E '^(PASS|FAIL|own-)' $(OWN_DIR)/$(3)_$$block.log; \
	  if ! grep -q "^own-$(3) $$block: " $(OWN_DIR)/$(3)_$$block.log; then \
	    tail -n 5 $(OWN_DIR)/$(3)_$$block.log; echo "FAIL $(3) $$block: the script stopped, see $(OWN_DIR)/$(3)_$$block.log"; status=1; \
	  elif [ $$code != 0 ]; then \
	    status=1; \
	  fi; \
	done; exit $$status
endef

.PHONY: own-all own-flat own-slvt own-util own-channels own-eco
.PHONY: own-flat-bad own-flat-slew-bad own-flat-clocked-bad own-flat-parasitics-bad own-slvt-bad own-util-bad own-channels-bad own-eco-bad

own-flat:
	@PD=$(PD) OWN_STAGE=$(OWN_STAGE) scripts/own/flat.sh $(OWN_DIR)/flat

own-slvt:
	$(call own_levels,slvt.tcl,rqs xta rbp,slvt)

own-util:
	$(call own_levels,utilization.tcl,rqs xta,util)

own-channels:
	$(call own_levels,channels.tcl,rbp,channels)

own-eco:
	$(call own_levels,eco.tcl,rqs,eco)

# Every script runs, and the target fails if any of them failed.
OWN_CHECKS := own-flat own-slvt own-util own-channels own-eco
own-all:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-all: failed:$$failed"; exit 1; fi; \
	echo "own-all: all passed"

# Bad inputs. Each case edits a copy of a database (or slows one cell in the flat session),
# and the script must reject it with the item named here.
# $(call own_bad,CASE,LEVEL,SCRIPT,ITEM)
define own_bad
	@mkdir -p $(OWN_DIR)/cases
	@block=$(2); if ! FLOW_BLOCK=$(2) OWN_CASE_OUT=$(OWN_DIR)/cases/$(1).odb $(OWN_OPENROAD) tests/cases/$(1).tcl \
	    > $(OWN_DIR)/cases/$(1)_make.log 2>&1; then \
	  tail -n 20 $(OWN_DIR)/cases/$(1)_make.log; echo "$@: the case $(1) could not be made"; exit 1; \
	fi; \
	grep '^case:' $(OWN_DIR)/cases/$(1)_make.log; \
	if FLOW_BLOCK=$(2) OWN_ODB=$(OWN_DIR)/cases/$(1).odb $(OWN_OPENROAD) scripts/own/$(3) > $(OWN_DIR)/cases/$(1).log 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(OWN_DIR)/cases/$(1).log; echo "$@: $(1) was not caught"; exit 1; \
	elif grep -q '^FAIL $(4) ' $(OWN_DIR)/cases/$(1).log; then \
	  grep '^FAIL' $(OWN_DIR)/cases/$(1).log; echo "$@: $(1) rejected by $(4) as expected"; \
	else \
	  grep -E '^(PASS|FAIL)' $(OWN_DIR)/cases/$(1).log; echo "$@: $(1) failed for another reason"; exit 1; \
	fi
endef

own-slvt-bad:
	$(call own_bad,own_slvt_swapped,rqs,slvt.tcl,slvt_share)

own-util-bad:
	$(call own_bad,own_util_crowded,xta,utilization.tcl,utilization)

own-channels-bad:
	$(call own_bad,own_channels_wide_spine,rbp,channels.tcl,channel/u_rqs0/u_rqs1)

own-eco-bad:
	$(call own_bad,own_eco_crowded,rqs,eco.tcl,eco_density/compare)

# The flat case slows the top's cell that drives one slice input, so the worst path across
# a partition edge must be the one through it.
own-flat-bad:
	@mkdir -p $(OWN_DIR)/cases
	@if PD=$(PD) OWN_STAGE=$(OWN_STAGE) OWN_MODE=func OWN_CORNER=SS OWN_FLAT_CASE=tests/cases/own_flat_slow_driver.tcl \
	    sta -no_init -no_splash -exit scripts/own/flat_timing.tcl > $(OWN_DIR)/cases/own_flat_slow_driver.log 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(OWN_DIR)/cases/own_flat_slow_driver.log; echo "$@: the slowed driver was not caught"; exit 1; \
	fi; \
	grep -E '^(case:|PASS|FAIL|  setup)' $(OWN_DIR)/cases/own_flat_slow_driver.log; \
	driver=$$(sed -n 's/^case: slowed \([^ ]*\) .*/\1/p' $(OWN_DIR)/cases/own_flat_slow_driver.log); \
	if [ -n "$$driver" ] && grep -F "FAIL boundary_setup/func/SS" $(OWN_DIR)/cases/own_flat_slow_driver.log | grep -qF "from $$driver/"; then \
	  echo "$@: the path from $$driver rejected by boundary_setup/func/SS as expected"; \
	else \
	  echo "$@: the flat run failed for another reason"; exit 1; \
	fi

# The slew case puts the weak ring link of the third top pass back between u_rqs1 and
# u_rqs2, so the crossing slew item must fail on that net.
own-flat-slew-bad:
	@mkdir -p $(OWN_DIR)/cases
	@if PD=$(PD) OWN_STAGE=$(OWN_STAGE) OWN_MODE=func OWN_CORNER=SS OWN_FLAT_CASE=tests/cases/own_flat_weak_link.tcl \
	    sta -no_init -no_splash -exit scripts/own/flat_timing.tcl > $(OWN_DIR)/cases/own_flat_weak_link.log 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(OWN_DIR)/cases/own_flat_weak_link.log; echo "$@: the weak link was not caught"; exit 1; \
	fi; \
	grep -E '^(case:|PASS crossing_slew|FAIL crossing_slew|  slew)' $(OWN_DIR)/cases/own_flat_weak_link.log; \
	net=$$(sed -n 's/^case: weakened \([^ ]*\), .*/\1/p' $(OWN_DIR)/cases/own_flat_weak_link.log); \
	if [ -n "$$net" ] && grep -F "FAIL crossing_slew/func/SS" $(OWN_DIR)/cases/own_flat_weak_link.log | grep -qF "on $$net ("; then \
	  echo "$@: the weak link $$net rejected by crossing_slew/func/SS as expected"; \
	else \
	  echo "$@: the flat run failed for another reason"; exit 1; \
	fi

# The clocked case closes one of the top's leaf clock gates in shift mode, so the clocked
# item must fail on the registers behind it.
own-flat-clocked-bad:
	@mkdir -p $(OWN_DIR)/cases
	@if PD=$(PD) OWN_STAGE=$(OWN_STAGE) OWN_MODE=shift OWN_CORNER=FF OWN_FLAT_CASE=tests/cases/own_flat_gate_closed.tcl \
	    sta -no_init -no_splash -exit scripts/own/flat_timing.tcl > $(OWN_DIR)/cases/own_flat_gate_closed.log 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(OWN_DIR)/cases/own_flat_gate_closed.log; echo "$@: the closed gate was not caught"; exit 1; \
	fi; \
	grep -E '^(case:|PASS clocked|FAIL)' $(OWN_DIR)/cases/own_flat_gate_closed.log; \
	if grep -q '^case: closed ' $(OWN_DIR)/cases/own_flat_gate_closed.log \
	    && grep -q '^FAIL clocked/shift/FF ' $(OWN_DIR)/cases/own_flat_gate_closed.log; then \
	  echo "$@: the registers behind the closed gate rejected by clocked/shift/FF as expected"; \
	else \
	  echo "$@: the flat run failed for another reason"; exit 1; \
	fi

# XTA's SPEF without the nets on its pins: the flat run's parasitics item must name the
# crossing nets that miss a piece. It reads sign-off's parasitics, so it runs after sign-off.
own-flat-parasitics-bad:
	@tests/cases/own_flat_missing_pins.sh $(OWN_DIR)/cases/flat_xta_pins
