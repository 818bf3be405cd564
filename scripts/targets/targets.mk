# Project targets beyond the sign-off: clock trees, TX and RX pin timing, Vt mix and utilization
# Included after flow/flow.mk, whose FLOW_* names it uses.

.PHONY: targets targets-measure targets-fault

TARGETS_WORK       ?= $(CURDIR)/build/targets
TARGETS_ODB        ?= $(FLOW_RESULTS)/6_final.odb
TARGETS_SPEF       ?= $(FLOW_RESULTS)/6_final.spef
TARGETS_SPEF_SS    ?= $(TARGETS_SPEF)
TARGETS_SPEF_FF    ?= $(TARGETS_SPEF)
TARGETS_SPEF_TT    ?= $(TARGETS_SPEF)
TARGETS_SDC        ?= constraints/vireo_d2d.sdc
# spef, or placement for a database without routing (estimates from the placement)
TARGETS_PARASITICS ?= spef
TARGETS_JOBS       ?= 2
TARGETS_MAKEFILE   := $(firstword $(MAKEFILE_LIST))

# Limits of the specification, section Clock trees and pin timing, and the floorplan's ceiling
TARGETS_INSERTION_MAX       ?= 350
TARGETS_SKEW_MAX            ?= 80
TARGETS_BALANCE_MAX         ?= 80
TARGETS_RX_SPREAD_MAX       ?= 80
TARGETS_TX_SKEW_MAX         ?= 80
TARGETS_SLVT_MAX            ?= 32
TARGETS_UTILIZATION_MAX     ?= 75

# Plan figures, warned about only
TARGETS_RX_INSERTION_GOAL   ?= 140
TARGETS_TX_DATA_SPREAD_GOAL ?= 25
TARGETS_STROBE_LAG_MIN      ?= 40
TARGETS_STROBE_LAG_MAX      ?= 50

TARGETS_BOUNDS = insertion_max=$(TARGETS_INSERTION_MAX) skew_max=$(TARGETS_SKEW_MAX) \
  balance_max=$(TARGETS_BALANCE_MAX) rx_spread_max=$(TARGETS_RX_SPREAD_MAX) \
  rx_insertion_goal=$(TARGETS_RX_INSERTION_GOAL) tx_skew_max=$(TARGETS_TX_SKEW_MAX) \
  tx_data_spread_goal=$(TARGETS_TX_DATA_SPREAD_GOAL) strobe_lag_min=$(TARGETS_STROBE_LAG_MIN) \
  strobe_lag_max=$(TARGETS_STROBE_LAG_MAX) slvt_max=$(TARGETS_SLVT_MAX) \
  utilization_max=$(TARGETS_UTILIZATION_MAX) slice_bits=128

TARGETS_FACTS    = $(TARGETS_WORK)/facts
TARGETS_OUT      = $(TARGETS_WORK)/out
TARGETS_SESSIONS = func_SS func_FF func_TT shift_SS shift_FF shift_TT
TARGETS_INPUTS   = $(TARGETS_ODB) $(TARGETS_SDC) \
  $(if $(filter spef,$(TARGETS_PARASITICS)),$(sort $(TARGETS_SPEF_SS) $(TARGETS_SPEF_FF) $(TARGETS_SPEF_TT)))

# Corners by the platform's names
TARGETS_LIB_CORNER_SS = WC
TARGETS_LIB_CORNER_FF = BC
TARGETS_LIB_CORNER_TT = TC

# The Liberty list comes from ORFS without the flow's lock, so that a running flow does not hold the check up.
TARGETS_LIBS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
  DESIGN_CONFIG=$(FLOW_CONFIG) CORNER=$(1) print-LIB_FILES | sed -n 's/^LIB_FILES: //p'

# Settings stamp
# Rewritten only when a setting changes, so that another database or parasitics file is measured again
# even when it is older than the facts.
$(TARGETS_FACTS)/settings: FORCE
	@mkdir -p $(@D)
	@echo '$(abspath $(TARGETS_INPUTS)) $(TARGETS_PARASITICS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One openroad session for each mode and corner
$(TARGETS_FACTS)/%.facts: $(TARGETS_INPUTS) $(TARGETS_FACTS)/settings $(CURDIR)/scripts/targets/measure_targets.tcl \
  $(FLOW_CONFIG_FILES)
	@set -e; \
	libs="$$($(call TARGETS_LIBS,$(TARGETS_LIB_CORNER_$(lastword $(subst _, ,$*)))))"; \
	if [ -z "$$libs" ]; then echo "FAIL facts: no Liberty files for $*"; exit 1; fi; \
	rm -f $@; \
	TARGETS_MODE=$(firstword $(subst _, ,$*)) TARGETS_CORNER=$(lastword $(subst _, ,$*)) TARGETS_LIBS="$$libs" \
	TARGETS_ODB=$(abspath $(TARGETS_ODB)) TARGETS_SDC=$(TARGETS_SDC) TARGETS_PARASITICS=$(TARGETS_PARASITICS) \
	TARGETS_SPEF=$(abspath $(TARGETS_SPEF_$(lastword $(subst _, ,$*)))) \
	TARGETS_LAYER_RC=$(FLOW_SCRIPTS)/parasitics.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	TARGETS_CONFIG="$(FLOW_CONFIG_FILES)" TARGETS_FACTS=$@ \
	openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/targets/measure_targets.tcl \
	  > $(TARGETS_FACTS)/$*.log 2>&1 || { tail -20 $(TARGETS_FACTS)/$*.log; echo "FAIL facts: session $* stopped"; exit 1; }; \
	test -s $@ || { echo "FAIL facts: session $* wrote no facts"; exit 1; }; \
	echo "measured $*"

targets-measure: $(addprefix $(TARGETS_FACTS)/,$(addsuffix .facts,$(TARGETS_SESSIONS)))

targets:
	@$(MAKE) --no-print-directory -f $(TARGETS_MAKEFILE) -j$(TARGETS_JOBS) targets-measure
	tclsh scripts/targets/check_targets.tcl $(TARGETS_FACTS) $(TARGETS_OUT) $(abspath $(TARGETS_ODB)) $(TARGETS_BOUNDS)

# Each case in tests/cases breaks a copy of the facts or moves a bound, and must fail the rule that it names
targets-fault:
	@$(MAKE) --no-print-directory -f $(TARGETS_MAKEFILE) -j$(TARGETS_JOBS) targets-measure
	tclsh scripts/targets/fault_targets.tcl tests/cases/targets_faults.txt $(TARGETS_FACTS) $(TARGETS_WORK)/fault \
	  $(abspath $(TARGETS_ODB)) $(TARGETS_BOUNDS)
